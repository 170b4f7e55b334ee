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

# Size the new cells down, and repair setup and hold with a margin
# The change comes close to the cell-area goal (run 071: 980,454 um2 against
# 980,000 after this stage), so the new cells are first sized down where
# their paths have slack, on the extracted wires before anything changes
# them. The sizing is taken back whole where it ends under its margin, and
# its end does not follow the margin in order: at eight threads on run 073's
# change, 0.05 ns ended at 0.017 ns and was taken back, while 0.1 ns gave back
# 4,090 um2 and ended at 0.10 ns (run 071's change at four threads: 0.1 ns
# taken back, 0.05 ns gave 4,470 um2). The margin is 0.1 ns, and the repair
# below restores the setup margin.
# The change stage repairs setup on estimates without a margin, so this stage
# repairs it on the extracted wires. Sign-off read the same setup slack as
# the layout tool on the final wires of runs 067 and 068 (0.467 and 0.47 ns,
# 0.580 and 0.58 ns), so the margin is 0.15 ns, for the clock fixes of the
# final stage. Setup repair and sizing hold scan_en low, as the functional
# mode does, and hold repair leaves it free for the shift paths. Slew and
# load keep the change stage's margins.
# The released cells, which the change stage held, stay locked through the
# repair and the route, because repair on the global routes legalizes its
# buffers around them.
set eco_setup_margin 0.15
set eco_recover_margin 0.1
set eco_slew_margin 10
set eco_cap_margin 5
set released_places {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend released_places [list $inst {*}[$inst getLocation]]
  }
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -recover_power 100 -setup_margin $eco_recover_margin
unset_case_analysis [get_ports scan_en]

# Put back any released cell that the sizing moved
# The sizing was taken back whole while the released cells were locked (run
# 074), so they are only held by their mark during it, and each keeps its
# released place.
set moved_back 0
set released_locked {}
foreach entry $released_places {
  lassign $entry inst x y
  if {[$inst getLocation] ne [list $x $y]} {
    $inst setLocation $x $y
    incr moved_back
  }
  $inst setPlacementStatus LOCKED
  lappend released_locked $inst
}
puts "released cells put back after sizing: $moved_back"
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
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
