# Final stage of a functional ECO

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage 7_route corners $db_dir/7_route
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir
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
proc record_layout {} {
  global before_nets before_cells
  set before_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_signature $net]
  }
  set before_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
  }
}

# Legalize the new and resized cells, and take the wires off changed nets
proc legalize_and_unroute {} {
  global before_nets before_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "nets to route again: $rerouted"
}

# Route the changes and repair antennas
# Rerouted long nets can break the ratio again, so the check and repair are
# repeated.
# The cells are not locked here: with every cell locked the first route of
# run 066 swung between 1 and 89 violations for 25 minutes.
proc route_changes {} {
  global report_dir bottom_layer top_layer diode_cell antenna_iterations antenna_margin
  global_route -end_incremental
  detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $report_dir/8_eco_antennas.rpt]
    puts "antenna round $round: $violations violations"
    if {!$violations} break
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
  }
}

# Fill the rows and write the final database, DEF and netlist
# The extraction reads the DEF, and the session then times the extracted wires.
proc write_final {} {
  global final_dir design filler_cells
  filler_placement $filler_cells
  connect_supplies
  check_placement -verbose
  set block [ord::get_db_block]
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
  extract_corners $final_dir/$design
}

# Count the pins over the slew and load limits on the extracted wires
proc limit_violations {} {
  unset_case_analysis [get_ports test_mode]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports test_mode]
  puts "extracted wires: $slews slew and $loads load violations"
  expr {$slews + $loads}
}

# Repair antennas, fill and write the layout
# The clock trees stay as released, so the release's clock trim does not run
# here.
record_layout
remove_fillers
global_route -start_incremental
route_changes
write_final

# Repair slew and load again on the extracted wires
# Each round repairs on the extracted wires and routes only what it changed.
# The second ECO's round added buffers whose routes had not settled after 40
# minutes in the congested change (run 061), so the ECO takes no such round
# and sign-off judges slew and load on the first write.
set eco_limit_rounds 0
limit_violations
for {set round 1} {[limit_violations] && $round <= $eco_limit_rounds} {incr round} {
  puts "limit repair round $round"
  record_layout
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports test_mode]
  legalize_and_unroute
  route_changes
  write_final
}

# Time the final routes
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $report_dir/8_eco_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/8_eco_hold.txt
