# Spare cells of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
load_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] core_lx core_ly core_ux core_uy

# Find the centre of a cell in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

# Find whether a cell carries logic
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isBlock]
    && ![regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]}
}

# Find the unit of every logic cell
# Registers, clock gates and macros keep the name of their unit's instance,
# while synthesis names the gates between them anew. A gate takes the unit of
# the nearest register or macro that it feeds, or else of a cell that drives
# it. The tie cells of output ports belong to no unit.
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {([is_logic $inst] || [[$inst getMaster] isBlock])
      && [regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}
set seen_nets [dict create]
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $seen_nets $net]} continue
    dict set seen_nets $net 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $unit_of [$driver getInst]] || ![is_logic [$driver getInst]]} continue
    dict set unit_of [$driver getInst] [dict get $unit_of $inst]
    lappend queue [$driver getInst]
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set sink [$load getInst]
      if {[dict exists $unit_of $sink] || ![is_logic $sink]} continue
      dict set unit_of $sink [dict get $unit_of $inst]
      lappend queue $sink
    }
  }
}
set cells {}
set units [dict create]
set unlabelled 0
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  if {![dict exists $unit_of $inst]} {
    incr unlabelled
    continue
  }
  set point [centre $inst]
  lappend cells $point
  dict lappend units [dict get $unit_of $inst] $point
}
puts "logic cells: [llength $cells] in [dict size $units] units, $unlabelled in none"

# Collect the keep-outs
# Every blockage counts, the channels' soft ones too, and a cluster keeps
# clearance from them and from the core edge, about its own row's width.
set clearance 10.0
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
    [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}] \
    [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# Find whether a cluster may stand at a point
proc is_free {x y} {
  global keepouts clearance core_lx core_ly core_ux core_uy
  if {$x < $core_lx + $clearance || $x > $core_ux - $clearance
      || $y < $core_ly + $clearance || $y > $core_uy - $clearance} {
    return 0
  }
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if {$x > $lx - $clearance && $x < $ux + $clearance && $y > $ly - $clearance && $y < $uy + $clearance} {
      return 0
    }
  }
  return 1
}

# Find the nearest of a list of points, with its distance
proc nearest {x y points} {
  set best {}
  set best_distance 1e30
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Lay the sites on a hexagonal lattice
# Sites stand spare_pitch apart in rows 1.5 spare_reach apart, so that no
# point is further than spare_reach from a site. The lattice is centred on
# the core.
set spare_reach 100.0
set spare_pitch [expr {sqrt(3.0) * $spare_reach}]
set row_pitch [expr {1.5 * $spare_reach}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set row_count [expr {int(($core_uy - $core_ly) / $row_pitch) + 1}]
set first_row_y [expr {($core_ly + $core_uy - ($row_count - 1) * $row_pitch) / 2.0}]

proc site_xy {column row} {
  global spare_pitch row_pitch centre_x first_row_y
  list [expr {$centre_x + ($column + 0.5 * ($row % 2)) * $spare_pitch}] [expr {$first_row_y + $row * $row_pitch}]
}

proc nearest_site {x y} {
  global spare_pitch row_pitch centre_x first_row_y row_count
  set below [expr {int(floor(($y - $first_row_y) / $row_pitch))}]
  set best {}
  set best_distance 1e30
  for {set row [expr {$below - 1}]} {$row <= $below + 2} {incr row} {
    if {$row < 0 || $row >= $row_count} continue
    set column [expr {int(round(($x - $centre_x) / $spare_pitch - 0.5 * ($row % 2)))}]
    set distance [expr {hypot([lindex [site_xy $column $row] 0] - $x, [lindex [site_xy $column $row] 1] - $y)}]
    if {$distance < $best_distance} {
      set best [list $column $row]
      set best_distance $distance
    }
  }
  return $best
}

# Keep the sites that gather ten logic cells or more
# A site that is not free moves to the nearest free cell that it gathers.
set site_cells [dict create]
foreach cell $cells {
  dict lappend site_cells [nearest_site {*}$cell] $cell
}
set clusters {}
foreach site [lsort -dictionary [dict keys $site_cells]] {
  set gathered [dict get $site_cells $site]
  if {[llength $gathered] < 10} continue
  lassign [site_xy {*}$site] x y
  if {[is_free $x $y]} {
    lappend clusters [list $x $y]
    continue
  }
  set free [lmap cell $gathered {
    if {![is_free {*}$cell]} continue
    set cell
  }]
  if {[llength $free]} {
    lappend clusters [lindex [nearest $x $y $free] 0]
  }
}
set lattice_count [llength $clusters]

# Group a unit's cells as the floorplan check does
# Cells are grouped by 100 um square of the core, and squares of fewer than
# ten cells are left out. A unit with no such square is taken cell by cell.
proc unit_groups {points} {
  global core_lx core_ly
  set squares [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend squares [list [expr {int(($x - $core_lx) / 100.0)}] [expr {int(($y - $core_ly) / 100.0)}]] $point
  }
  set groups [lmap key [lsort -dictionary [dict keys $squares]] {
    set group [dict get $squares $key]
    if {[llength $group] < 10} continue
    set group
  }]
  if {![llength $groups]} {
    set groups [lmap point $points { list $point }]
  }
  return $groups
}

# Fill the gaps that the lattice leaves
# A group whose centre is further than spare_reach from every cluster gets
# one at the free logic cell nearest that centre. Groups in the middle of a
# channel, or over a macro until legalization, have no free place in reach.
set free_cells [lmap cell $cells {
  if {![is_free {*}$cell]} continue
  set cell
}]
set out_of_reach 0
foreach unit [lsort [dict keys $units]] {
  foreach group [unit_groups [dict get $units $unit]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {[lindex [nearest $x $y $clusters] 1] <= $spare_reach} continue
    lassign [nearest $x $y $free_cells] place distance
    if {$distance > $spare_reach} {
      puts [format "%s: %d cells at (%.1f, %.1f) have no free place within %.0f um" \
        $unit [llength $group] $x $y $spare_reach]
      incr out_of_reach
      continue
    }
    lappend clusters $place
  }
}
puts "clusters: $lattice_count on the lattice, [expr {[llength $clusters] - $lattice_count}] in gaps,\
  $out_of_reach groups out of reach"

# Choose each cluster's gates
# The AND-OR and OR-AND spares are the inverting a21oi and o21ai, which
# synthesis picked about ten times as often as a21o and o21a in this design,
# and which take two thirds of their area. A buf_4 stands in a cluster when
# the nearest buffer is further away than the nearest cluster without one,
# which gives one to about every second cluster.
set spare_kinds {
  nand sky130_fd_sc_hd__nand2_1
  nand sky130_fd_sc_hd__nand2_1
  nor sky130_fd_sc_hd__nor2_1
  inv sky130_fd_sc_hd__inv_2
  inv sky130_fd_sc_hd__inv_2
  aoi sky130_fd_sc_hd__a21oi_1
  oai sky130_fd_sc_hd__o21ai_1
  mux sky130_fd_sc_hd__mux2_1
}
set turn_places [dict create buf {} none {}]
set cluster_kinds {}
foreach cluster $clusters {
  set turn buf
  set best_distance -1
  foreach candidate {buf none} {
    set distance 1e30
    if {[llength [dict get $turn_places $candidate]]} {
      set distance [lindex [nearest {*}$cluster [dict get $turn_places $candidate]] 1]
    }
    if {$distance > $best_distance} {
      set turn $candidate
      set best_distance $distance
    }
  }
  dict lappend turn_places $turn $cluster
  lappend cluster_kinds [concat $spare_kinds [expr {$turn eq "buf" ? {buf sky130_fd_sc_hd__buf_4} : {}}]]
}

# Create each cluster in a row, inputs tied low
# The spares, their tie cell and its net are held (dont_touch), so that
# repair neither sizes, buffers nor removes them.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set counts [dict create]
set index 0
foreach cluster $clusters kinds $cluster_kinds {
  set prefix spare_[format c%03d $index]
  incr index
  set parts [list tie [$db findMaster $tie_cell]]
  set numbers [dict create]
  foreach {kind master_name} $kinds {
    dict incr numbers $kind
    lappend parts $kind[expr {[dict get $numbers $kind] - 1}] [$db findMaster $master_name]
  }
  set width 0.0
  foreach {name master} $parts {
    set width [expr {$width + [$master getWidth] / double($dbu) + 1.0}]
  }
  lassign $cluster x y
  set x [expr {$x - $width / 2.0}]
  set y [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach {name master} $parts {
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth] / double($dbu) + 1.0}]
    if {$name eq "tie"} {
      [$inst findITerm LO] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      dict incr counts [string trimright $name 0123456789]
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}
connect_supplies
puts "spares: [llength $clusters] clusters, [tcl::mathop::+ {*}[dict values $counts]] gates:\
  [join [lmap {kind count} $counts { string cat $count " " $kind }] {, }]"

save_stage 4_spares
