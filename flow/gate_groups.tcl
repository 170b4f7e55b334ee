# Clock gate groups

# Keep the registers behind each large functional clock gate together
# After the first placement each gate with gate_group_min registers or more
# gets a small region, sized at the gate group density, and its registers and
# the gate move into it. The regions must not overlap, or gates of one array
# share one heap again, so each is put at the free spot nearest the centre of
# its registers on a grid of gate_group_bin um, the largest groups first. A
# gate then drives one compact group, which keeps the branch behind it short.
proc group_gated_registers {} {
  global functional_gate_cell clock_divider_gates gate_group_min gate_group_density gate_group_bin macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin $gate_group_bin
  set origin_x [expr {[$core xMin] / double($dbu)}]
  set origin_y [expr {[$core yMin] / double($dbu)}]
  set columns [expr {int(([$core xMax] - [$core xMin]) / double($dbu) / $bin)}]
  set rows [expr {int(([$core yMax] - [$core yMin]) / double($dbu) / $bin)}]

  # Mark the bins under macros with their halos, and under blockages, as
  # taken
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach box $boxes {
    lassign $box lx ly ux uy
    for {set c [expr {int(floor(($lx - $origin_x) / $bin))}]} {$c <= int(floor(($ux - $origin_x) / $bin))} {incr c} {
      for {set r [expr {int(floor(($ly - $origin_y) / $bin))}]} {$r <= int(floor(($uy - $origin_y) / $bin))} {incr r} {
        dict set taken $c,$r 1
      }
    }
  }

  # Measure each large gate's group
  set groups {}
  foreach gate [$block getInsts] {
    if {![string match $functional_gate_cell [[$gate getMaster] getName]]} continue
    if {[$gate getName] in $clock_divider_gates} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set members [list $gate]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend members [$iterm getInst]
      }
    }
    if {[llength $members] <= $gate_group_min} continue
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    set side [expr {int(ceil(sqrt($area / $gate_group_density) / $bin))}]
    lappend groups [list $gate $members $side [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Put the groups, the largest first, each at the nearest free spot
  # A group stays inside the divided region if its gate is in it.
  set made 0
  set unplaced 0
  foreach entry [lsort -integer -decreasing -index 2 $groups] {
    lassign $entry gate members side centre_x centre_y
    set bound_group [$gate getGroup]
    if {$bound_group ne "NULL"} {
      set bound [lindex [[$bound_group getRegion] getBoundaries] 0]
    } else {
      set bound $core
    }
    set c_min [expr {int(ceil(([$bound xMin] / double($dbu) - $origin_x) / $bin))}]
    set c_max [expr {int(floor(([$bound xMax] / double($dbu) - $origin_x) / $bin)) - $side}]
    set r_min [expr {int(ceil(([$bound yMin] / double($dbu) - $origin_y) / $bin))}]
    set r_max [expr {int(floor(([$bound yMax] / double($dbu) - $origin_y) / $bin)) - $side}]
    set want_c [expr {int(round(($centre_x - $origin_x) / $bin - $side / 2.0))}]
    set want_r [expr {int(round(($centre_y - $origin_y) / $bin - $side / 2.0))}]
    set found ""
    for {set ring 0} {$ring <= 80 && $found eq ""} {incr ring} {
      set spots {}
      for {set dc -$ring} {$dc <= $ring} {incr dc} {
        if {abs($dc) == $ring} {
          for {set dr -$ring} {$dr <= $ring} {incr dr} {
            lappend spots [list $dc $dr]
          }
        } else {
          lappend spots [list $dc -$ring] [list $dc $ring]
        }
      }
      foreach spot $spots {
        set c [expr {$want_c + [lindex $spot 0]}]
        set r [expr {$want_r + [lindex $spot 1]}]
        if {$c < $c_min || $c > $c_max || $r < $r_min || $r > $r_max} continue
        set free 1
        for {set i 0} {$i < $side && $free} {incr i} {
          for {set j 0} {$j < $side} {incr j} {
            if {[dict exists $taken [expr {$c + $i}],[expr {$r + $j}]]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set found [list $c $r]
          break
        }
      }
    }
    if {$found eq ""} {
      incr unplaced
      continue
    }
    lassign $found c r
    for {set i 0} {$i < $side} {incr i} {
      for {set j 0} {$j < $side} {incr j} {
        dict set taken [expr {$c + $i}],[expr {$r + $j}] 1
      }
    }
    set lx [expr {$origin_x + $c * $bin}]
    set ly [expr {$origin_y + $r * $bin}]
    set name [string map {. _ [ _ ] _} [$gate getName]]
    set region [odb::dbRegion_create $block ${name}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
      [expr {round(($lx + $side * $bin) * $dbu)}] [expr {round(($ly + $side * $bin) * $dbu)}]
    set kind [expr {$bound_group ne "NULL" ? "divided" : "link"}]
    set group [odb::dbGroup_create $region ${name}_${kind}_gate_group]
    foreach inst $members {
      set old [$inst getGroup]
      if {$old ne "NULL"} {
        $old removeInst $inst
      }
      $group addInst $inst
    }
    incr made
  }
  puts "gate groups: $made, $unplaced without a free spot"
}

# Remove every group
# The groups only guide global placement. Legalization and the clock and
# repair cells that later stages add join no group, and with the groups in
# place they were pushed out of the divided region, up to 300 um from where
# they belong. The divided region itself stays, without members, as a record
# of its box for the clock stage.
proc release_groups {} {
  set block [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {[$region getName] ne "divided_region"} {
      odb::dbRegion_destroy $region
    }
    incr released
  }
  puts "released $released groups"
}
