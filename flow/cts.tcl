# Clock trees of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
load_stage 5_detail corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Time scan shift paths for hold as well
# The functional SDC holds scan_en at 0. Left free here, the repair after the
# tree also pads the short scan paths, which shift mode times.
unset_case_analysis [get_ports scan_en]

# Gather the divider beside the die centre
# The counter and both divider gates stand west of the root buffer, so the
# divided trees start where the clk_link tree starts.
set offset 0
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match $clock_divider_cells $inst]} continue
  set inst [$block findInst $inst]
  $inst setLocation [expr {$centre_x - 12 * $dbu - $offset}] [expr {$centre_y - 6 * $dbu}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [[$inst getMaster] getWidth] + $dbu}]
  puts "moved [$inst getName] beside the die centre"
}

# Root the clk_link tree at the die centre
# The root drives the two divider gates and one trunk buffer, which takes
# every other clk_link sink. The divided trees then start one gate behind the
# root, level with the clk_link tree behind the trunk buffer.
set centre [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
insert_buffer -buffer_cell $clock_root_cell -net [[port_net clk_link] getName] -location $centre \
  -buffer_name clk_link_root -net_name clk_link_root
set root [get_cells clk_link_root*]
set trunk_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]] \
    -filter "direction == input"] {
  if {![string match $clock_divider_gates [get_full_name $pin]]} {
    lappend trunk_loads $pin
  }
}
insert_buffer -buffer_cell $clock_root_cell -load_pins $trunk_loads \
  -location [list [expr {[lindex $centre 0] + 8.0}] [lindex $centre 1]] \
  -buffer_name clk_link_trunk -net_name clk_link_trunk
set trunk [get_cells clk_link_trunk*]
detailed_placement
set_dont_touch $root
set_dont_touch $trunk
puts "root [get_full_name $root], trunk [get_full_name $trunk] with [llength $trunk_loads] loads"

# Build the trees
# Every gated branch, the divided trees included, is balanced against the
# clk_link registers, so registers at both ends of a crossing are clocked
# within the skew bound. The tree's own nets, all but those at the registers,
# are routed with double spacing, which cuts the coupling capacitance of the
# long clock wires and about 0.17 ns of insertion delay at the slow corner.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -apply_ndr full {*}$tool_cts_options

# Give a clock that has no buffer of its own one
# The tree builder can leave a clock with few registers driven straight from
# its source.
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set net [get_nets -of_objects $source]
  set buffered 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $load] ref_name]]
    if {$master ne "NULL" && [is_repeater $master]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_full_name $net] \
      -buffer_name [get_name $clock]_tree -net_name [get_name $clock]_tree
    puts "buffered clock [get_name $clock]"
  }
}

# Read the constraints again on the built tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $report_dir/6_cts_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/6_cts_hold.txt

save_stage 6_cts
