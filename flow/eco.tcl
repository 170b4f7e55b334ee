# Timing ECO on the routed Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_balance.tcl
set ::clock_tree_built 1
load_stage 7_route corners $db_dir/7_route
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir

# Time the routed wires
# The routing stage extracted them, and the stage was loaded with their SPEFs.
report_tns
report_worst_slack -max
report_worst_slack -min

# Record every net's pins and every cell's place and size
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  lsort $pins
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_signature $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# Trim the clock trees on the extracted wires
# The trees were balanced on placement estimates, and routing moves the
# arrivals of weak cells on long nets most. Every level takes a faster or
# slower cell of its kind again, on the wires as routed, and early branches
# and taps get delay cells. The cells that change are legalized and their nets
# routed again below, with the repair.
# A delay cell goes in at the clock cell's input, and the legalization below
# finds it a place.
set trim_delays 0
proc trim_pad {input} {
  global clock_delay_cell trim_delays
  set block [ord::get_db_block]
  set name clock_trim_delay$trim_delays
  incr trim_delays
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] $name]
  set box [$input getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$delay findITerm X] connect $net
  $input disconnect
  $input connect $net
  return $delay
}
lassign [balance_clocks $clock_trim_levels $clock_trim_window $clock_balance_limit $clock_balance_cells \
  trim_pad] trimmed padded
puts "clock trim: $trimmed cells changed, $padded delay cells"

# Repair setup and hold on the routed design
remove_fillers
global_route -start_incremental

# Free test_mode while slew and load are repaired. Case analysis hides the
# slew of its select nets, which sign-off still holds to the limit.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair slew and load again after the hold buffers
# A small hold buffer can land in front of an output port, where it breaks the
# slew limit, and no later repair would see it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]

# Buffer every input that has lost its port buffer
# Repair can take a port buffer out, and sign-off wants a buffer between each
# switching input and the cells it fans out to. An input with one load, and
# antenna diodes, need none.
foreach port [get_ports -filter "direction == input" *] {
  set net [port_net [get_name $port]]
  if {[get_name $port] eq "clk_link"} continue
  set loads 0
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *__diode_* $master]} continue
    incr loads
    if {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
      set unbuffered 1
    }
  }
  set bare [expr {$loads > 1 && $unbuffered}]
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -buffer_name [get_name $port]_input -net_name [get_name $port]_input
    puts "buffered input [get_name $port]"
  }
}

# Legalize the new and resized cells only
# Cells that kept their size are locked, so the placer leaves them and their
# wires where they are. Clock cells that the trim resized are held firm, so
# they are freed for the legalization and held again after it.
set locked {}
set firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kept [expr {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]}]
  if {$kept && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$kept && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "cells added or resized: $changed"

# Take the wires off every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets to route again: $rerouted"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Repair antennas that the new routes broke
# Rerouted long nets can break the ratio again, so the check and repair are
# repeated before the rows are filled.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/8_eco_antennas.rpt]
  puts "antenna round $round: $violations violations"
  if {!$violations} break
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}

# Fill the rows and join the supplies
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Write the final database, DEF and netlist
# The extraction reads the DEF.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[[[ord::get_db] findMaster $master] getType] ne "CORE"
      && ![[[ord::get_db] findMaster $master] isBlock]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $final_dir/$design.v
puts "saved the final database"

# Time the final routes
extract_corners $final_dir/$design
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $report_dir/8_eco_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/8_eco_hold.txt
