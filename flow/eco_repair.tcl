# Timing repair of a functional ECO on its routed wires

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage 7_change corners $db_dir/7_change
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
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

# Repair setup and hold with a margin
# The release's ECO stage follows without a setup margin, and sign-off's
# extraction reads some paths slower than the layout tool's.
# The released cells, which the change stage held, stay locked through the
# repair and the route, because repair on the global routes legalizes its
# buffers around them.
set eco_setup_margin 0.3
set released_locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released_locked $inst
  }
}
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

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

# Route the changes and save them for the final stage
# The cells stay locked through the route, whose own antenna repair
# legalizes its diodes.
global_route -end_incremental
detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
foreach inst [concat $locked $released_locked] {
  $inst setPlacementStatus PLACED
}
connect_supplies
save_stage 7_route
extract_corners $db_dir/7_route
report_tns
report_worst_slack -max
report_worst_slack -min
