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
proc record_layout {} {
  global before_nets before_cells
  set block [ord::get_db_block]
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_signature $net]
  }
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
  }
}
record_layout

# Trim the clock trees on the extracted wires
# The trees were balanced on placement estimates, and routing moves the
# arrivals of weak cells on long nets most. Every level takes a faster or
# slower cell of its kind again, on the wires as routed, and early branches
# and taps get delay cells. The cells that change are legalized and their nets
# routed again below, with the repair.
# A delay cell goes in at the clock cell's input, and the legalization below
# finds it a place. Its own nets have no extracted wire in this session, so a
# delay cell must leave its subtree a margin below the target.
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
proc trim_clocks {round} {
  global clock_trim_levels clock_trim_window clock_balance_limit clock_balance_cells clock_trim_pad_margin
  global clock_load_slew_limit
  lassign [balance_clocks $clock_trim_levels $clock_trim_window $clock_balance_limit $clock_balance_cells \
    trim_pad $clock_trim_pad_margin $clock_load_slew_limit] trimmed padded
  puts "clock trim $round: $trimmed cells changed, $padded delay cells"
  expr {$trimmed + abs($padded)}
}

# Repair setup and hold on the routed design
# Free test_mode while slew and load are repaired. Case analysis hides the
# slew of its select nets, which sign-off still holds to the limit.
# Slew and load are repaired again after the hold buffers: a small hold buffer
# can land in front of an output port, where it breaks the slew limit.
proc repair_routed {} {
  global slew_margin cap_margin setup_margin hold_margin port_buffer_cell
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports test_mode]

  # Buffer every input that has lost its port buffer
  # Repair can take a port buffer out, and sign-off wants a buffer between
  # each switching input and the cells it fans out to. An input with one
  # load, and antenna diodes, need none.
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
    if {$loads > 1 && $unbuffered} {
      set name [get_name $port]_input
      for {set n 1} {[[ord::get_db_block] findInst $name] ne "NULL"} {incr n} {
        set name [get_name $port]_input$n
      }
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $name -net_name $name
      puts "buffered input [get_name $port]"
    }
  }
}

# Legalize the new and resized cells only
# Cells that kept their size are locked, so the placer leaves them and their
# wires where they are. Clock cells that the trim resized are held firm, so
# they are freed for the legalization and held again after it.
proc legalize_changes {} {
  global before_cells
  set block [ord::get_db_block]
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
}

# Take the wires off every net whose pins changed or moved
proc unroute_changes {} {
  global before_nets
  set block [ord::get_db_block]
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
}

# Route the changes, repair antennas and fill the rows
# Rerouted long nets can break the ratio again, so the check and repair are
# repeated before the rows are filled.
proc route_changes {} {
  global report_dir bottom_layer top_layer diode_cell antenna_iterations antenna_margin filler_cells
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
  filler_placement $filler_cells
  connect_supplies
  check_placement -verbose
}

# Write the final database, DEF and netlist, and extract them
# The extraction reads the DEF, and the session then times the extracted wires.
proc write_final {} {
  global final_dir design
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
# test_mode is free here, as in the repair, since sign-off holds its select
# nets to the limits too.
proc limit_violations {} {
  unset_case_analysis [get_ports test_mode]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports test_mode]
  puts "extracted wires: $slews slew and $loads load violations"
  expr {$slews + $loads}
}

trim_clocks 1
repair_routed
legalize_changes
unroute_changes
route_changes
write_final

# Trim the clock trees again on the wires as routed
# Clock nets that the trim changed are routed again around the signal wires,
# and came out with up to a fifth more capacitance than the tree stage's
# routes, which moved whole branches by 0.1 to 0.4 ns against the trim's
# measure. Each further round measures the new routes, changes fewer cells and
# routes fewer nets, and the rounds end when a trim changes nothing.
for {set round 2} {$round <= $clock_trim_rounds} {incr round} {
  record_layout
  if {![trim_clocks $round]} break
  repair_routed
  legalize_changes
  unroute_changes
  route_changes
  write_final
}

# Repair slew and load again on the extracted wires
# Nets that the stage routed again, antenna repair among them, were repaired
# on estimates, and a long one can come out over the limit. Each round repairs
# on the extracted wires and routes only what it changed.
for {set round 1} {[limit_violations] && $round <= $final_repair_rounds} {incr round} {
  puts "limit repair round $round"
  record_layout
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports test_mode]
  legalize_changes
  unroute_changes
  route_changes
  write_final
}

# Time the final routes
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $report_dir/8_eco_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/8_eco_hold.txt
