# Clock trees of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
load_stage 5_detail corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Time scan shift paths for hold as well
# The functional SDC holds scan_en at 0. Left free here, the repair after the
# tree also pads the short scan paths, which shift mode times.
unset_case_analysis [get_ports scan_en]

# Macro outlines with their halo, which clock cells keep out of
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
    [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}] \
    [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# Move a point into the core and out of every macro
proc free_point {x y} {
  global macro_boxes core_box
  lassign $core_box core_lx core_ly core_ux core_uy
  set x [expr {min(max($x, $core_lx + 5.0), $core_ux - 5.0)}]
  set y [expr {min(max($y, $core_ly + 5.0), $core_uy - 5.0)}]
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
      [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Find the output net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the middle of a pin
proc pin_xy {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Make a clock cell at x, y, driven from input_net, with a new output net
set clock_cells {}
set clock_nets {}
proc clock_cell {name master_name input_net x y} {
  global block dbu clock_cells clock_nets
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_point $x $y] x y
  set width [expr {[$master getWidth] / double($dbu)}]
  $inst setLocation [expr {round(($x - $width / 2.0) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $net
  lappend clock_cells $inst
  lappend clock_nets $net
  return $inst
}

# Cut a list of {item x y} in halves across its longer side until each part
# holds at most size items within span um of half perimeter
proc bisect {items size span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]
}

# Find the centre of a list of {item x y}
proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Hang a group of pins on a new net
proc move_pins {pins net} {
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Gather the clock divider beside the clock pin
# The divided clocks then start at the pin, where clk_link arrives, and not
# behind the 0.8 mm run to the die centre.
set pin_net [port_net clk_link]
lassign [pin_xy [lindex [$pin_net getBTerms] 0]] pin_x pin_y
lassign [free_point $pin_x [expr {$pin_y + 20.0}]] source_x source_y
set offset 0.0
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match $clock_divider_cells $inst]} continue
  set inst [$block findInst $inst]
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
  $inst setLocation [expr {round(($source_x - 30.0 - $offset) * $dbu)}] [expr {round($source_y * $dbu)}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu) + 1.0}]
}

# Copy each functional clock gate beside every group of its registers
# A copy takes the same enable and test enable, and drives at most
# clock_copy_size registers within clock_copy_span um, which keeps the
# clock pins' slew inside its bar at the typical corner.
set copies 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  if {[string match $clock_divider_cells [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  set net [output_net $inst]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [concat [list $iterm] [pin_xy $iterm]]
    }
  }
  set groups [bisect $pins $clock_copy_size $clock_copy_span]
  lassign [centroid [lindex $groups 0]] x y
  lassign [free_point $x $y] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set count 0
  foreach group [lrange $groups 1 end] {
    incr count
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$count"]
    lassign [centroid $group] x y
    lassign [free_point $x $y] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$inst getName]_copy${count}_clock"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    move_pins $group $copy_net
    incr copies
  }
  incr gates
}
puts "functional clock gates: $gates, copies: $copies"

# Build the tree of one clock below its source net
# Registers and macro pins hang in groups on leaf buffers, and clock gates
# stand at the same level. Each level of clock_levels then drives groups of
# the level below from their centre, or from a point pulled that share of the
# way towards the source, which splits a long run between two stages.
proc build_tree {name source_net trunk_x trunk_y} {
  global clock_leaf_size clock_leaf_span clock_leaf_cell clock_levels clock_gate_pattern
  global clock_divider_cells
  set elements {}
  set others {}
  foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $clock_divider_cells [$inst getName]] && [string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set pin [concat [list $iterm] [pin_xy $iterm]]
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend elements $pin
    } else {
      lappend others $pin
    }
  }
  set summary "[llength $elements] clock gates"

  # Leaves
  set count 0
  foreach group [bisect $others $clock_leaf_size $clock_leaf_span] {
    lassign [centroid $group] x y
    set leaf [clock_cell ${name}_leaf$count $clock_leaf_cell $source_net $x $y]
    move_pins $group [output_net $leaf]
    lappend elements [concat [list [$leaf findITerm A]] [pin_xy [$leaf findITerm A]]]
    incr count
  }
  set summary "$count leaves, $summary"

  # Levels up to the trunk
  foreach level $clock_levels {
    lassign $level level_name cell size span pull
    set drivers {}
    set count 0
    foreach group [bisect $elements $size $span] {
      lassign [centroid $group] x y
      if {$pull ne ""} {
        set x [expr {$x + $pull * ($trunk_x - $x)}]
        set y [expr {$y + $pull * ($trunk_y - $y)}]
      }
      set driver [clock_cell ${name}_$level_name$count $cell $source_net $x $y]
      move_pins $group [output_net $driver]
      lappend drivers [concat [list [$driver findITerm A]] [pin_xy [$driver findITerm A]]]
      incr count
    }
    set elements $drivers
    set summary "$count ${level_name}s, $summary"
  }
  puts "$name: $summary"
}

# Build the three trees
# clk_link starts behind a head buffer, which keeps the load on the clock pin
# small. It still reaches its trunks ahead of the divided clocks, and the
# balancing below delays them to match.
set head [clock_cell clk_link_head $clock_head_cell $pin_net $source_x $source_y]
foreach iterm [$pin_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $head} continue
  if {[string match $clock_divider_cells [$inst getName]] && [string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  $iterm disconnect
  $iterm connect [output_net $head]
}
build_tree clk_link [output_net $head] [expr {$source_x + 10.0}] [expr {$source_y + 10.0}]
foreach {clock gate} $clock_divider_gate_names {
  set gate [$block findInst $gate]
  lassign [pin_xy [$gate findITerm GCLK]] x y
  build_tree $clock [output_net $gate] $x [expr {$y + 10.0}]
}
connect_supplies

# Legalize the clock cells and hold them
# Other cells make room around them, and the clock cells then stay where they
# are. The nets above the leaves and clock gates are routed at double width
# and spacing.
proc hold_clock_cells {} {
  global clock_cells
  detailed_placement
  foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
  }
}
hold_clock_cells
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $clock_nets {
  if {[string match *_leaf* [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Find the clock cells above each register
# The walk goes up from every register's clock pin through the tree's cells,
# clock gates and delay cells to the clock pin or a divider gate.
proc register_chains {} {
  global block clock_divider_cells
  set chains [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *__*df* $master]} continue
    set chain {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[string match $clock_divider_cells [$cell getName]]} break
      lappend chain $cell
      set iterm [$cell findITerm A]
      if {$iterm eq "NULL"} {
        set iterm [$cell findITerm CLK]
      }
    }
    dict set chains [$inst getName] $chain
  }
  return $chains
}

# Balance the trees
# Each round takes the clock cells of one level, from the trunks down, and
# puts delay cells ahead of every cell whose latest register is clocked more
# than the balance window before the latest register of all three clocks.
# A round adds only as many cells as fit in the deficit at the step given,
# which is above the cell's real delay there, so padding never makes the
# latest register later. The last rounds use a smaller cell.
set_propagated_clock [all_clocks]
set delay_count 0
foreach round $clock_balance_rounds {
  lassign $round level delay_cell step
  estimate_parasitics -placement
  set chains [register_chains]
  set arrivals [dict create]
  set block_latest 0.0
  dict for {register chain} $chains {
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    dict set arrivals $register $arrival
    set block_latest [expr {max($block_latest, $arrival)}]
  }
  set latest [dict create]
  dict for {register chain} $chains {
    foreach cell $chain {
      if {$level eq "gate"} {
        if {![string match $clock_gate_pattern [[$cell getMaster] getName]]} continue
      } elseif {![string match *_${level}\[0-9\]* [$cell getName]]} {
        continue
      }
      set arrival [dict get $arrivals $register]
      if {![dict exists $latest $cell] || $arrival > [dict get $latest $cell]} {
        dict set latest $cell $arrival
      }
    }
  }
  set padded 0
  dict for {cell arrival} $latest {
    set count [expr {int(($block_latest - $arrival - $clock_balance_window) / $step)}]
    if {$count <= 0} continue
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    lassign [pin_xy $input] x y
    for {set k 0} {$k < $count} {incr k} {
      set delay [clock_cell clock_delay$delay_count $delay_cell [$input getNet] $x $y]
      $input disconnect
      $input connect [output_net $delay]
      incr delay_count
    }
    incr padded
  }
  connect_supplies
  hold_clock_cells
  puts [format "balance %s: latest register %.3f ns, %d of %d cells padded" $level $block_latest $padded [dict size $latest]]
}

# Read the constraints again on the built tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
foreach clock {clk_link clk_cmd clk_reg} {
  report_clock_latency -clock [get_clocks $clock]
}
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
