# Final stage of a functional ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_clock_fix.tcl]
set eco_name $::env(ECO_NAME)
set ::clock_tree_built 1

# Read the kit views of the slow, typical and fast corners
# Sign-off bars the clock pins' slew at the typical corner, so this stage
# times that corner too.
set typical_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners slow typical fast
read_liberty -corner slow $slow_lib
read_liberty -corner typical $typical_lib
read_liberty -corner fast $fast_lib
foreach liberty $macro_libs {
  foreach corner {slow typical fast} {
    read_liberty -corner $corner $liberty
  }
}
set timing_corners {slow typical fast}
read_db $db_dir/7_route.odb
read_extracted $db_dir/7_route

# Wire estimates, for the nets that this stage changes
# The typical corner takes the slow corner's values, which the wire script
# holds for the slow and fast corners only.
set timing_corners {slow fast}
source $rc_script
set timing_corners {slow typical fast}
foreach {layer resistance capacitance} [dict get $layer_rc slow] {
  set_layer_rc -corner typical -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_rc {
  set_layer_rc -corner typical -via $via -resistance $resistance
}
foreach kind {signal clock} {
  lassign [dict get $wire_rc slow $kind] h_resistance v_resistance h_capacitance v_capacitance
  set_wire_rc -corner typical -$kind -h_resistance $h_resistance -v_resistance $v_resistance \
    -h_capacitance $h_capacitance -v_capacitance $v_capacitance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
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

# Hold every placed cell while the fixes and repair run
# Repair legalizes the buffers it inserts by moving the cells round them: in
# run 068 it moved four released cells a few um, which the frozen check
# counts. The held cells are freed again before the legalization below.
proc hold_cells {} {
  global held_cells
  set held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_cells $inst
    }
  }
}

# Legalize the new and resized cells, and take the wires off changed nets
proc legalize_and_unroute {} {
  global before_nets before_cells held_cells
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  set held_cells {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The release's clock cells stay fixed: one that changed kind fits in its
  # place (eco_clock_fix.tcl)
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

# Repair setup behind the slew and load repair
# Buffers that repair puts on a long net can cost a path its slack: in run
# 073 the last round's buffers on a net into u_rx_buffer0.stage1_valid left
# it at -0.67 ns. Setup is repaired on the new cells with scan_en held low,
# as the functional mode does.
set final_setup_margin 0.05
proc repair_setup_behind {} {
  global final_setup_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $final_setup_margin
  unset_case_analysis [get_ports scan_en]
}

# Whether setup misses on the extracted wires, with scan_en held low
proc setup_missed {} {
  set_case_analysis 0 [get_ports scan_en]
  set missed [expr {[sta::worst_slack_cmd max] < 0.0}]
  unset_case_analysis [get_ports scan_en]
  puts "extracted wires: setup [expr {$missed ? "missed" : "met"}]"
  return $missed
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

# Mend clock-pin slew and the slew and load limits, route, repair antennas,
# fill and write the layout
# The clock trees otherwise stay as released, so the release's clock trim does
# not run here. The clock bar keeps 3 ps below sign-off's for the routes of
# moved cells; the feed bar is the slew above which a leaf's feed, not the
# leaf, takes the larger kind; the input bar and the signal bar are the
# constraints' transition limit of 0.75 ns less a tenth. Released cells on
# branch nets keep their kind (eco_clock_fix.tcl). The slew and load repair
# takes small margins, since it acts on the routed wires (run 067 left 12
# slew and 1 load misses on buffers that the repair stage had placed on
# global routes).
set clock_pin_slew_bar 0.147
set clock_feed_slew_bar 0.2
set clock_fix_rounds 8
set clock_input_slew_bar [expr {0.75 * 0.9}]
set signal_slew_bar [expr {0.75 * 0.9}]
set final_slew_margin 10
set final_cap_margin 5
set held_cells {}
record_layout
remove_fillers
global_route -start_incremental
hold_cells
clock_pin_slews_over $clock_pin_slew_bar
refeed_new_clock_cells $clock_feed_slew_bar $clock_input_slew_bar
fix_clock_net_slews $clock_input_slew_bar
fix_clock_pin_slews $clock_pin_slew_bar $clock_feed_slew_bar $clock_input_slew_bar $clock_fix_rounds
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $final_slew_margin -cap_margin $final_cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_setup_behind
legalize_and_unroute
route_changes
write_final
clock_pin_slews_over $clock_pin_slew_bar

# Repair slew and load again on the extracted wires
# Each round repairs on the extracted wires, with the clock fix again, and
# routes only what it changed. Run 068's first write left 10 pins over the
# slew limit: a repair buffer whose route to its loads detoured round the
# congested change (0.27 pF of wire), and a branch that a tap of clkinv_16
# loaded, which the clock fix now refuses. A round first steps up the new
# drivers of nets over the bar on their routed wires, and repair then buffers
# what remains, and setup is repaired behind it. A round also runs where setup
# misses. Rounds are two at most, because in run 061 a round's buffers had not
# routed after 40 minutes in that change.
set eco_limit_rounds 2
for {set round 1} {([limit_violations] + [setup_missed]) && $round <= $eco_limit_rounds} {incr round} {
  puts "limit repair round $round"
  record_layout
  remove_fillers
  global_route -start_incremental
  hold_cells
  fix_clock_net_slews $clock_input_slew_bar
  fix_clock_pin_slews $clock_pin_slew_bar $clock_feed_slew_bar $clock_input_slew_bar $clock_fix_rounds
  unset_case_analysis [get_ports test_mode]
  fix_signal_slews $signal_slew_bar 4
  repair_design -slew_margin $final_slew_margin -cap_margin $final_cap_margin
  set_case_analysis 0 [get_ports test_mode]
  repair_setup_behind
  legalize_and_unroute
  route_changes
  write_final
  clock_pin_slews_over $clock_pin_slew_bar
}

# Time the final routes
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $report_dir/8_eco_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/8_eco_hold.txt
