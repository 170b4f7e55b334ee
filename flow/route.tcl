# Routing of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]

# Time the built tree
# The constraints propagate the clocks and count the port budgets from the
# tree's mean arrival only when they know that the tree is built.
set ::clock_tree_built 1
load_stage 6_cts corners
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Keep signals on met1 to met4
# The power grid holds met5, and the signal layers stop at met4.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_route_congestion.rpt -verbose

# Repair timing on the global routes
# The edits stay in one incremental session, so only the nets they touch are
# routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair antennas on the global routes
# The margin of 30% leaves room for the detailed routes, which run longer.
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# Route in detail
detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $report_dir/7_route_antennas.rpt

# Fill the rows
filler_placement $filler_cells
connect_supplies
check_placement -verbose

save_stage 7_route

# Extract the routed wires for the ECO
extract_corners $db_dir/7_route
report_tns
report_worst_slack -max
report_worst_slack -min
