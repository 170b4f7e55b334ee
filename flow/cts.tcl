# Clock trees of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
load_stage 5_detail corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Time scan shift paths for hold as well
# The functional SDC holds scan_en at 0. Left free here, the repair after the
# tree also pads the short scan paths, which shift mode times.
unset_case_analysis [get_ports scan_en]

# Make a clock cell at x, y with its output net, driven from input_net
set clock_cells {}
set clock_nets {}
proc clock_cell {name master_name input_net x y} {
  global block dbu clock_cells clock_nets
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set width [expr {[$master getWidth] / double($dbu)}]
  $inst setLocation [expr {round(($x - $width / 2.0) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[$inst findITerm X] ne "NULL"} {
    [$inst findITerm X] connect $net
  } else {
    [$inst findITerm Y] connect $net
  }
  lappend clock_cells $inst
  lappend clock_nets $net
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Move the loads of one net to another, but for the cells given
proc move_loads {from to {except {}}} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $except} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# Find the middle of a pin
proc pin_xy {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Place a cell on free sites of the clock root box
# The place stage keeps the box at the die centre clear of other cells, all
# but the taps. The cells fill every second row from the south-west corner.
lassign [clock_root_box] root_lx root_ly root_ux root_uy
set root_taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box xMax] > round($root_lx * $dbu) && [$box xMin] < round($root_ux * $dbu) &&
      [$box yMax] > round($root_ly * $dbu) && [$box yMin] < round($root_uy * $dbu)} {
    lappend root_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set root_row 0
set root_x $root_lx
proc place_root_cell {inst} {
  global root_row root_x root_lx root_ux root_ly root_uy dbu site_width row_height block root_taken
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  while 1 {
    set y [expr {$root_ly + $root_row * $row_height}]
    if {$y + $row_height > $root_uy} {
      error "clock root box is full"
    }
    if {$root_x + $width > $root_ux} {
      incr root_row 2
      set root_x $root_lx
      continue
    }
    set lx [expr {round($root_x * $dbu)}]
    set ux [expr {round(($root_x + $width) * $dbu)}]
    set ly [expr {round($y * $dbu)}]
    set blocked 0
    foreach box $root_taken {
      lassign $box bx1 by1 bx2 by2
      if {$bx2 > $lx && $bx1 < $ux && $by2 > $ly && $by1 < $ly + round($row_height * $dbu)} {
        set blocked 1
        set root_x [expr {$bx2 / double($dbu) + $site_width}]
        break
      }
    }
    if {!$blocked} break
  }
  set orient ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $ly && [[$row getBBox] xMin] <= $lx && [[$row getBBox] xMax] >= $ux} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    error "no row under the clock root box at y $y"
  }
  $inst setOrient $orient
  $inst setLocation $lx $ly
  $inst setPlacementStatus FIRM
  lappend root_taken [list $lx $ly $ux [expr {$ly + round($row_height * $dbu)}]]
  set root_x [expr {$root_x + $width + 2 * $site_width}]
}

# Buffer the clock pin
# The buffer at the pin drives the 0.8 mm wire to the die centre and there
# the two divider gates and the trunk cell. A slow edge from the pin alone
# made the first cell at the centre 0.4 ns slower.
set pin_net [port_net clk_link]
lassign [pin_xy [lindex [$pin_net getBTerms] 0]] pin_x pin_y
set root [clock_cell clk_link_root $clock_root_cell $pin_net $pin_x $core_ly]
move_loads $pin_net [output_net $root] [list clk_link_root]

# Put the divider gates at the die centre
# Each divider gate takes the kit's largest clock gate, since it drives a
# whole divided tree.
foreach name $clock_divider_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no divider gate $name"
  }
  $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  place_root_cell $gate
  set_dont_touch [get_cells $name]
}

# Split the clk_link sinks from the divider gates at the trunk cell
set trunk [clock_cell clk_link_trunk $clock_trunk_cell [output_net $root] $centre_x $centre_y]
move_loads [output_net $root] [output_net $trunk] [concat $clock_divider_gates [list clk_link_trunk]]
place_root_cell $trunk

# Give every functional clock gate the largest size
# The smallest gate took 1.5 ns at ss to drive eleven registers.
set resized 0
foreach inst [$block getInsts] {
  if {![string match $functional_gate_cell [[$inst getMaster] getName]]} continue
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    incr resized
  }
}
puts "functional clock gates resized: $resized"

# Find the three rows of clk_link sinks
# South of the frame buffers, between the macro rows, and north of the 256x32
# macros. Each row gets a spine along its middle.
set frame_bottom 1e9
set north_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[lsearch -index 0 $frame_buffers [lindex [split [$inst getName] .] 0]] >= 0} {
    set frame_bottom [expr {min($frame_bottom, [$box yMin] / double($dbu))}]
  } else {
    set north_top [expr {max($north_top, [$box yMax] / double($dbu))}]
  }
}
set spine_rows [list \
  south [expr {($core_ly + $frame_bottom) / 2.0}] \
  middle $centre_y \
  north [expr {($north_top + $core_uy) / 2.0}]]

# Build the clk_link trunk
# The trunk cell drives one spine cell for each row, each spine cell two
# branch cells a quarter of the core width east and west, and each branch
# cell two taps an eighth of the width further out. The trunk has four
# inverting levels, so every tap carries clk_link in its own sense.
set link_taps {}
foreach {row y} $spine_rows {
  set spine [clock_cell clk_link_spine_$row $clock_trunk_cell [output_net $trunk] $centre_x $y]
  foreach side {-1 1} side_name {west east} {
    set branch_x [expr {$centre_x + $side * $core_width / 4.0}]
    set branch [clock_cell clk_link_branch_${row}_$side_name $clock_trunk_cell [output_net $spine] $branch_x $y]
    foreach offset {-3 -1 1 3} offset_name {w3 w1 e1 e3} {
      set tap_x [expr {$branch_x + $offset * $core_width / 16.0}]
      set tap [clock_cell clk_link_tap_${row}_${side_name}_$offset_name $clock_trunk_cell \
        [output_net $branch] $tap_x $y]
      lappend link_taps [list [output_net $tap] $tap_x $y]
    }
  }
}

# Build the clk_cmd trunk across the divided region
# The cell behind the divider gate drives two branch cells a quarter of the
# region's width east and west of its centre, and each of them four taps an
# eighth of the width east and west and a quarter of the height north and
# south. Two inverting levels and a buffer keep the sense of clk_cmd.
set region_box [lindex [[$block findRegion divided_region] getBoundaries] 0]
set region_lx [expr {[$region_box xMin] / double($dbu)}]
set region_ux [expr {[$region_box xMax] / double($dbu)}]
set region_ly [expr {[$region_box yMin] / double($dbu)}]
set region_uy [expr {[$region_box yMax] / double($dbu)}]
set region_width [expr {$region_ux - $region_lx}]
set region_height [expr {$region_uy - $region_ly}]
set region_x [expr {($region_lx + $region_ux) / 2.0}]
set region_y [expr {($region_ly + $region_uy) / 2.0}]
lassign $clock_divider_gates cmd_gate_name reg_gate_name
set cmd_gate_net [output_net [$block findInst $cmd_gate_name]]
set cmd_root [clock_cell clk_cmd_root $clock_trunk_cell $cmd_gate_net $centre_x $centre_y]
move_loads $cmd_gate_net [output_net $cmd_root] [list clk_cmd_root]
place_root_cell $cmd_root
set cmd_taps {}
foreach side {-3 -1 1 3} side_name {w3 w1 e1 e3} {
  set branch_x [expr {$region_x + $side * $region_width / 8.0}]
  set branch [clock_cell clk_cmd_branch_$side_name $clock_trunk_cell [output_net $cmd_root] $branch_x $region_y]
  foreach dx {-3 -1 1 3} dx_name {w3 w1 e1 e3} {
    foreach dy {-1 1} dy_name {south north} {
      set tap_x [expr {$branch_x + $dx * $region_width / 32.0}]
      set tap_y [expr {$region_y + $dy * $region_height / 4.0}]
      set tap [clock_cell clk_cmd_tap_${side_name}_${dx_name}_$dy_name $clock_root_cell \
        [output_net $branch] $tap_x $tap_y]
      lappend cmd_taps [list [output_net $tap] $tap_x $tap_y]
    }
  }
}

# Drive clk_reg from one buffer beside its divider gate
set reg_gate_net [output_net [$block findInst $reg_gate_name]]
set reg_root [clock_cell clk_reg_root $clock_root_cell $reg_gate_net $centre_x $centre_y]
move_loads $reg_gate_net [output_net $reg_root] [list clk_reg_root]
place_root_cell $reg_root

# Hang every sink on its nearest tap
proc hang_on_taps {net taps} {
  global clock_cells
  set cells [lmap inst $clock_cells { $inst getName }]
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $cells} continue
    lassign [pin_xy $iterm] x y
    set best ""
    set best_distance 1e12
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance < $best_distance} {
        set best $tap_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  return $moved
}
puts "clk_link: [hang_on_taps [output_net $trunk] $link_taps] sinks on [llength $link_taps] taps"
puts "clk_cmd: [hang_on_taps [output_net $cmd_root] $cmd_taps] sinks on [llength $cmd_taps] taps"

# Cut a set of sinks in halves across their longer side until each part
# holds at most size sinks within clock_leaf_span um of half perimeter
proc bisect_sinks {sinks size span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect_sinks [lrange $sorted $half end] $size $span]
}

# Move each clock gate with more than clock_leaf_size registers to their
# centre, from where it drives them through leaf buffers
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match $functional_gate_cell [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $clock_divider_gates} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] <= $clock_leaf_size} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved_gates
}
puts "clock gates moved to their registers: $moved_gates"

# Drive clusters of sinks from leaf buffers at their centres
# Clock gates and registers are clustered apart, so that the balancing below
# can delay the registers that no gate holds back.
proc make_leaves {net prefix {gates_direct 0}} {
  global clock_leaf_size clock_leaf_span clock_gate_leaf_size clock_gate_leaf_span clock_leaf_cell functional_gate_cell
  set classes [dict create gate {} register {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set class [expr {[string match $functional_gate_cell [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
    dict lappend classes $class [concat [list $iterm] [pin_xy $iterm]]
  }
  set made {}
  set count 0
  dict for {class sinks} $classes {
    if {![llength $sinks]} continue
    if {$class eq "gate" && $gates_direct} continue
    if {$class eq "gate"} {
      set clusters [bisect_sinks $sinks $clock_gate_leaf_size $clock_gate_leaf_span]
    } else {
      set clusters [bisect_sinks $sinks $clock_leaf_size $clock_leaf_span]
    }
    foreach cluster $clusters {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $cluster {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set leaf [clock_cell ${prefix}_leaf$count $clock_leaf_cell $net \
        [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect [output_net $leaf]
      }
      lappend made $leaf
      incr count
    }
  }
  return $made
}
# Put a level of buffers under a net that drives more than clock_fanout
# cells, each buffer at the centre of its group, until it drives no more
# Leaf buffers go one level down first and clock gates stay, because a
# register behind a gate is clocked a gate's delay later than one behind a
# leaf buffer alone.
proc limit_fanout {net prefix} {
  global clock_fanout clock_leaf_cell functional_gate_cell
  set level 0
  while 1 {
    set gates {}
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [concat [list $iterm] [pin_xy $iterm]]
      if {[string match $functional_gate_cell [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $load
      } else {
        lappend others $load
      }
    }
    set total [expr {[llength $gates] + [llength $others]}]
    if {$total <= $clock_fanout} {
      return $level
    }
    set mids [expr {int(ceil([llength $others] / double($clock_fanout)))}]
    if {[llength $gates] + $mids <= $clock_fanout} {
      set groups [bisect_sinks $others $clock_fanout 1e9]
    } else {
      set groups [bisect_sinks [concat $gates $others] $clock_fanout 1e9]
    }
    set count 0
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set mid [clock_cell ${prefix}_mid${level}_$count $clock_leaf_cell $net \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect [output_net $mid]
      }
      incr count
    }
    incr level
  }
}

set leaves {}
foreach tap_net [concat [lmap tap [concat $link_taps $cmd_taps] { lindex $tap 0 }] [list [output_net $reg_root]]] {
  set prefix [string map {_net ""} [$tap_net getName]]
  lappend leaves {*}[make_leaves $tap_net $prefix 1]
  limit_fanout $tap_net $prefix
}
puts "leaf buffers: [llength $leaves]"

# Drive the registers behind a clock gate through leaf buffers
# A gate drives up to clock_leaf_size registers itself, which stand in one
# group, and more through one level of leaf buffers.
set gate_leaves 0
foreach inst [$block getInsts] {
  if {![string match $functional_gate_cell [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $clock_divider_gates} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= $clock_leaf_size} continue
  $net setSigType CLOCK
  set prefix [string map {. _ [ _ ] _} [$inst getName]]
  incr gate_leaves [llength [make_leaves $net $prefix]]
  limit_fanout $net $prefix
}
puts "leaf buffers behind clock gates: $gate_leaves"
connect_supplies

# Legalize the clock cells and hold them
# Other cells make room around them, and the clock cells then stay where they
# are. The trunk's nets are routed at double width and spacing.
proc hold_clock_cells {} {
  global clock_cells
  detailed_placement
  foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
hold_clock_cells
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $clock_nets {
  if {[string match *_leaf* [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Find the balance point above a register's clock pin
# Balance points are the leaf buffers and the clock gates on the taps.
proc point_above {iterm points} {
  for {set step 0} {$step < 12} {incr step} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $points [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Balance the clock
# A balance point whose latest register is clocked more than the balance
# window before the latest register of the block gets delay cells at its
# clock input. Two rounds take the spread below the window.
set points [dict create]
foreach leaf $leaves {
  dict set points [$leaf getName] [$leaf findITerm A]
}
foreach inst [$block getInsts] {
  if {[string match $functional_gate_cell [[$inst getMaster] getName]] && [$inst getName] ni $clock_divider_gates} {
    dict set points [$inst getName] [$inst findITerm CLK]
  }
}
set register_points {}
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  set point [point_above [sta::sta_to_db_pin $pin] $points]
  if {$point ne ""} {
    lappend register_points [list $pin $point]
  }
}
puts "balance points: [dict size $points], registers below them: [llength $register_points] of [llength $register_pins]"
set_propagated_clock [all_clocks]
set delay_count 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set block_latest 0.0
  foreach pin $register_pins {
    set block_latest [expr {max($block_latest, [get_property $pin arrival_max_rise])}]
  }
  set latest [dict create]
  foreach entry $register_points {
    lassign $entry pin point
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $point] || $arrival > [dict get $latest $point]} {
      dict set latest $point $arrival
    }
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 $latest]
  puts "latest points: [lrange $ranked 0 9]"
  set padded 0
  dict for {point arrival} $latest {
    set deficit [expr {$block_latest - $arrival - $clock_balance_window}]
    if {$deficit <= 0} continue
    set cells [expr {int(ceil($deficit / $clock_delay_step))}]
    set input [dict get $points $point]
    set inst [$input getInst]
    if {[lsearch -exact $clock_cells $inst] >= 0} {
      unset_dont_touch [get_cells $point]
    }
    for {set k 0} {$k < $cells} {incr k} {
      set net [$input getNet]
      lassign [pin_xy $input] x y
      set delay [clock_cell clock_delay$delay_count $clock_delay_cell $net $x $y]
      $input disconnect
      $input connect [output_net $delay]
      incr delay_count
    }
    incr padded
  }
  puts [format "balance round %d: latest register %.3f ns, %d points padded" $round $block_latest $padded]
  connect_supplies
  hold_clock_cells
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
repair_design -max_wire_length $max_wire_length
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
