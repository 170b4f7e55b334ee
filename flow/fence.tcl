# Divided-domain region

# Sort the registers by the clock at their clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set divided_members {}
set divided_area 0.0
set divided_registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    error "register [get_full_name [get_cells -of_objects $pin]] has clocks {$clocks}"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[lindex $clocks 0] in $divided_clocks && ![[$inst getMaster] isBlock]} {
    dict set divided_members $inst register
    incr divided_registers
  }
}

# Add the functional clock gates that clock only divided registers
foreach inst [$block getInsts] {
  if {![string match $functional_gate_cell [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [list]} }]
  set loads [lsearch -all -inline -not $loads {}]
  set inside 1
  foreach load $loads {
    if {![dict exists $divided_members $load]} {
      set inside 0
    }
  }
  if {$inside && [llength $loads]} {
    dict set divided_members $inst gate
  }
}

# Mark the logic in front of each kind of endpoint
# A walk backward from the data inputs of registers, macros and output ports
# through combinational cells marks each cell with the domains it feeds.
proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc mark_cone {start_iterms kind} {
  upvar marks marks
  set stack $start_iterms
  while {[llength $stack]} {
    set iterm [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_stop $inst]} continue
    if {[dict exists $marks $inst] && $kind in [dict get $marks $inst]} continue
    dict lappend marks $inst $kind
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend stack $input
      }
    }
  }
}

set marks {}
set divided_inputs {}
set other_inputs {}
foreach inst [$block getInsts] {
  if {![is_stop $inst]} continue
  set divided [dict exists $divided_members $inst]
  if {[$inst getName] in $divided_macros} {
    set divided 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $clock_pin_names} continue
    if {$divided} {
      lappend divided_inputs $iterm
    } else {
      lappend other_inputs $iterm
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend other_inputs $iterm
    }
  }
}
mark_cone $divided_inputs divided
mark_cone $other_inputs other

# Take the logic that feeds only divided endpoints
# Logic that also feeds clk_link endpoints or ports stays outside, so that the
# crossing paths settle at the region's border.
dict for {inst kinds} $marks {
  if {$kinds eq "divided"} {
    dict set divided_members $inst logic
  }
}
dict for {inst kind} $divided_members {
  set master [$inst getMaster]
  set divided_area [expr {$divided_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Find the band between the macro rows
set band_lo 0.0
set band_hi 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [lindex [split [$inst getName] .] 0]
  if {[lsearch -index 0 $frame_buffers $name] >= 0} {
    set band_lo [expr {max($band_lo, [$box yMax] / double($dbu) + $macro_halo)}]
  } else {
    set band_hi [expr {min($band_hi, [$box yMin] / double($dbu) - $macro_halo)}]
  }
}

# Size the region around the die centre
# It spans the band between the macro rows and grows east and west from the
# centre until the members fill it at the region density. Cells of other
# domains may use what room is left.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set region_height [expr {$band_hi - $band_lo}]
set region_width [expr {$divided_area / $region_density / $region_height}]
set region_box [list [expr {$centre_x - $region_width / 2.0}] $band_lo \
  [expr {$centre_x + $region_width / 2.0}] $band_hi]
set region [odb::dbRegion_create $block divided_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $region_box { expr {round($value * $dbu)} }]
set group [odb::dbGroup_create $region divided_group]
dict for {inst kind} $divided_members {
  $group addInst $inst
}
puts [format "divided region %.1f %.1f %.1f %.1f um: %d cells, %d registers, %.0f um2 at density %.2f" \
  {*}$region_box [dict size $divided_members] $divided_registers $divided_area $region_density]
