# Clock trees of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_balance.tcl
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

# Find the input capacitance of a cell pin at the slow corner, in pF
set pin_caps [dict create]
proc pin_cap {iterm} {
  global pin_caps
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $pin_caps $key]} {
    set lib_pin [get_lib_pins -quiet */$key]
    if {![llength $lib_pin]} {
      error "no Liberty pin $key"
    }
    dict set pin_caps $key [get_property [lindex $lib_pin 0] capacitance]
  }
  dict get $pin_caps $key
}

# Estimate the load of a net that joins a list of {iterm x y cap}
# The wire is the bounding box's half perimeter, stretched for the number of
# pins as a Steiner tree is, at the clock layers' capacitance per um.
proc group_load {items} {
  global clock_wire_cap
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  set load [expr {$span * (0.9 + 0.05 * $count) * $clock_wire_cap}]
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  return $load
}

# Cut a list of {item x y cap} across its longer side until each part loads
# its driver with at most load pF within span um of half perimeter
# Each cut splits the parts that the list needs in two as evenly as it can,
# so the groups come out close to the bar and few are left nearly empty.
proc bisect {items load span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([group_load $items] <= $load && $width + $height <= $span)} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil([group_load $items] / $load)), int(ceil(($width + $height) / $span)))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($parts / 2) / $parts)))}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $load $span] \
    [bisect [lrange $sorted $cut end] $load $span]
}

# Fold each group that loads its driver with a quarter of the bar or less into
# its nearest group that stays within the bar and half again the span
# A lone register far from its neighbours would otherwise get a driver of its
# own, which is much faster than every other leaf.
proc fold_light {groups load span} {
  set kept {}
  foreach group [lsort -command {apply {{a b} {expr {[group_load $b] > [group_load $a] ? 1 : -1}}}} $groups] {
    if {[group_load $group] > $load / 4.0 || ![llength $kept]} {
      lappend kept $group
      continue
    }
    lassign [centroid $group] x y
    set best -1
    set best_distance 1e12
    for {set k 0} {$k < [llength $kept]} {incr k} {
      set joined [concat [lindex $kept $k] $group]
      if {[group_load $joined] > $load} continue
      set xs [lmap item $joined { lindex $item 1 }]
      set ys [lmap item $joined { lindex $item 2 }]
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys] > 1.5 * $span} continue
      lassign [centroid [lindex $kept $k]] kx ky
      set distance [expr {abs($kx - $x) + abs($ky - $y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    if {$best < 0} {
      lappend kept $group
    } else {
      lset kept $best [concat [lindex $kept $best] $group]
    }
  }
  return $kept
}

# Pick the smallest cell of a size list whose load bar covers a load
# The bars are set so that each size has about the same delay at its bar.
proc sized_cell {sizes load} {
  foreach size $sizes {
    lassign $size cell bar
    if {$load <= $bar} {
      return $cell
    }
  }
  return [lindex $sizes end 0]
}

# Describe a pin for grouping
proc pin_item {iterm} {
  concat [list $iterm] [pin_xy $iterm] [list [pin_cap $iterm]]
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

# Copy a clock gate at x, y with the same enable and test enable
proc gate_copy {gate x y} {
  global block dbu gate_copies clock_cells
  dict incr gate_copies [$gate getName]
  set name "[$gate getName]_copy[dict get $gate_copies [$gate getName]]"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  lassign [free_point $x $y] x y
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  lappend clock_cells $copy
  return $copy
}

# Give every register of a functional clock gate its leaf driver
# The registers are cut into leaf groups that load a driver up to the clock
# pins' slew bar, and a copy of the gate, with the same enable and test
# enable, drives each group from its centre. The gate itself takes the first
# group.
set gate_copies [dict create]
set leaf_gates {}
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  if {[string match $clock_divider_cells [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  incr gate_count
  set pins {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [pin_item $iterm]
    }
  }
  set first 1
  foreach group [fold_light [bisect $pins $clock_leaf_load $clock_leaf_span] $clock_leaf_load $clock_leaf_span] {
    lassign [centroid $group] x y
    if {$first} {
      set copy $inst
      lassign [free_point $x $y] x y
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      lappend clock_cells $inst
      set first 0
    } else {
      set copy [gate_copy $inst $x $y]
      move_pins $group [output_net $copy]
    }
    lappend leaf_gates $copy
  }
}
puts "functional clock gates: $gate_count, with copies: [llength $leaf_gates]"

# Build the tree of one clock below its source net
# Free registers and macro pins hang in groups on leaf buffers, beside the
# gate copies, so every register sits the same number of cells below its
# clock's source. Each level of clock_levels then drives groups of the level
# below from their centre, or from a point pulled that share of the way
# towards the source. Every cell is sized for its load from the level's size
# list.
proc build_tree {name source_net trunk_x trunk_y} {
  global clock_leaf_load clock_leaf_span clock_leaf_sizes clock_levels clock_gate_pattern
  global clock_divider_cells leaf_gates
  set elements {}
  set others {}
  foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $clock_divider_cells [$inst getName]] && [string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    if {$inst in $leaf_gates} {
      lappend elements [pin_item $iterm]
    } else {
      lappend others [pin_item $iterm]
    }
  }
  set summary "[llength $elements] gates and copies"

  # Leaves
  set count 0
  foreach group [fold_light [bisect $others $clock_leaf_load $clock_leaf_span] $clock_leaf_load $clock_leaf_span] {
    lassign [centroid $group] x y
    set cell [sized_cell $clock_leaf_sizes [group_load $group]]
    set leaf [clock_cell ${name}_leaf$count $cell $source_net $x $y]
    move_pins $group [output_net $leaf]
    lappend elements [pin_item [$leaf findITerm A]]
    incr count
  }
  set summary "$count leaves, $summary"

  # Levels up to the source
  foreach level $clock_levels {
    lassign $level level_name sizes size span pull
    set drivers {}
    set count 0
    foreach group [fold_small [bisect_count $elements $size $span] $size $span] {
      lassign [centroid $group] x y
      if {$pull ne ""} {
        set x [expr {$x + $pull * ($trunk_x - $x)}]
        set y [expr {$y + $pull * ($trunk_y - $y)}]
      }
      set cell [sized_cell $sizes [group_load [concat $group [list [list {} $x $y 0.0]]]]]
      set driver [clock_cell ${name}_$level_name$count $cell $source_net $x $y]
      move_pins $group [output_net $driver]
      lappend drivers [pin_item [$driver findITerm A]]
      incr count
    }
    set elements $drivers
    set summary "$count ${level_name}s, $summary"
  }
  puts "$name: $summary"
}

# Cut a list of {item x y cap} until each part holds at most size items within
# span um of half perimeter, as evenly as the parts allow
proc bisect_count {items size span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil([llength $items] / double($size))))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($parts / 2) / $parts)))}]
  concat [bisect_count [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [bisect_count [lrange $sorted $cut end] $size $span]
}

# Fold each group of a quarter of size or less into its nearest group
# A driver with one or two loads is much faster than its neighbours, so a
# small group joins the nearest group that stays within size items and half
# again the span.
proc fold_small {groups size span} {
  set small [expr {max(1, $size / 4)}]
  set kept {}
  set folded 0
  foreach group [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] {
    if {[llength $group] > $small || ![llength $kept]} {
      lappend kept $group
      continue
    }
    lassign [centroid $group] x y
    set best -1
    set best_distance 1e12
    for {set k 0} {$k < [llength $kept]} {incr k} {
      set joined [concat [lindex $kept $k] $group]
      if {[llength $joined] > $size} continue
      set xs [lmap item $joined { lindex $item 1 }]
      set ys [lmap item $joined { lindex $item 2 }]
      set joined_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$joined_span > 1.5 * $span} continue
      lassign [centroid [lindex $kept $k]] kx ky
      set distance [expr {abs($kx - $x) + abs($ky - $y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    if {$best < 0} {
      lappend kept $group
    } else {
      lset kept $best [concat [lindex $kept $best] $group]
      incr folded
    }
  }
  return $kept
}

# Start clk_link behind a gate like the divided clocks' own
# A copy of the divider's gate cell, always enabled, stands beside the two
# divider gates on the clock pin. All three clocks then leave the pin through
# the same cell with the same kind of load, so no clock is padded to match the
# divider's delay.
set input [clock_cell clk_link_input $clock_input_cell $pin_net $source_x [expr {$source_y - 10.0}]]
set input_net [output_net $input]
set head [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_cell] clk_link_head]
lassign [free_point [expr {$source_x + 10.0}] $source_y] head_x head_y
$head setLocation [expr {round($head_x * $dbu)}] [expr {round($head_y * $dbu)}]
$head setPlacementStatus PLACED
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] clk_link_head_tie]
$tie setLocation [expr {round(($head_x + 8.0) * $dbu)}] [expr {round($head_y * $dbu)}]
$tie setPlacementStatus PLACED
set enable_net [odb::dbNet_create $block clk_link_head_enable]
[$tie findITerm HI] connect $enable_net
[$head findITerm GATE] connect $enable_net
set test_net [odb::dbNet_create $block clk_link_head_test]
[$tie findITerm LO] connect $test_net
[$head findITerm SCE] connect $test_net
set head_net [odb::dbNet_create $block clk_link_head_clock]
$head_net setSigType CLOCK
[$head findITerm GCLK] connect $head_net
foreach iterm [$pin_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $input} continue
  $iterm disconnect
  if {[string match $clock_divider_cells [$inst getName]] && [string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    $iterm connect $input_net
  } else {
    $iterm connect $head_net
  }
}
[$head findITerm CLK] connect $input_net
lappend clock_cells $head $tie

# Build the three trees
build_tree clk_link $head_net [expr {$source_x + 10.0}] [expr {$source_y + 10.0}]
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
  foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
  }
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

# Balance the trees by the choice of their own cells
# Every register sits the same number of cells below the pin, and every cell
# is sized for its load, so the balance only closes what wire lengths and
# loads leave open. Delay cells go only ahead of the cells of the upper levels
# and the taps, so any padding stays high in the tree and few cells carry it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_count 0
proc pad_cell {input} {
  global clock_delay_cell delay_count
  lassign [pin_xy $input] x y
  set delay [clock_cell clock_delay$delay_count $clock_delay_cell [$input getNet] $x $y]
  incr delay_count
  $input disconnect
  $input connect [output_net $delay]
  return $delay
}
set removed_clock_objects {}
lassign [balance_clocks $clock_balance_levels $clock_balance_window $clock_balance_limit $clock_balance_cells \
  pad_cell] resized delays
set clock_cells [lmap inst $clock_cells { expr {$inst in $removed_clock_objects ? [continue] : $inst} }]
set clock_nets [lmap net $clock_nets { expr {$net in $removed_clock_objects ? [continue] : $net} }]
puts "balance: $resized cells changed, $delays delay cells"
connect_supplies
hold_clock_cells

# Report the trees: register arrivals per clock, cells by class, power
# Arrivals are the late rising edge at ss on placement estimates. The power is
# the layout tool's estimate at ss with its default activity, which serves to
# compare trees and not to judge the goal.
proc report_clock_trees {title} {
  global block clock_divider_gate_names
  estimate_parasitics -placement
  set clocks [dict create]
  foreach {clock gate} $clock_divider_gate_names {
    dict set clocks $gate $clock
  }
  set arrivals [dict create]
  dict for {register chain} [register_chains] {
    set top [lindex $chain end]
    set driver [net_driver [[$top findITerm [expr {[$top findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]]
    set clock clk_link
    if {$driver ne "NULL" && [dict exists $clocks [[$driver getInst] getName]]} {
      set clock [dict get $clocks [[$driver getInst] getName]]
    }
    dict lappend arrivals $clock [get_property [get_pins $register/CLK] arrival_max_rise]
  }
  dict for {clock values} $arrivals {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "%s: %s %d registers, arrival %.3f to %.3f ns, mean %.3f, 1%% %.3f, 99%% %.3f" $title $clock \
      [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] \
      [lindex $values [expr {[llength $values] / 100}]] [lindex $values [expr {[llength $values] * 99 / 100}]]]
  }
  set classes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set class ""
    foreach {pattern label} {
      *clk_link_head* head *_root[0-9]* root *_trunk[0-9]* trunk *_branch[0-9]* branch *_mid[0-9]* mid
      *_tap[0-9]* tap *_leaf[0-9]* leaf clock_delay* delay
    } {
      if {[string match $pattern $name]} {
        set class $label
        break
      }
    }
    if {$class eq "" && [string match *sdlclkp* $master]} {
      set class [expr {[string match u_clk_gen.* $name] ? "divider" : "gate"}]
    }
    if {$class eq ""} continue
    dict incr classes "$class [regsub {^.*__} $master {}]"
  }
  foreach key [lsort [dict keys $classes]] {
    puts "$title: cells $key [dict get $classes $key]"
  }
  report_power -corner slow
}
report_clock_trees built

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
report_clock_trees repaired
report_checks -path_delay max -group_path_count 5 > $report_dir/6_cts_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/6_cts_hold.txt

save_stage 6_cts
