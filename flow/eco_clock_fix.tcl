# Clock-pin slew repair of a functional ECO on its routed database
# Sign-off bars the slew at registers' clock pins (150 ps at the typical
# corner). The ECO's added registers, new leaves and gate copies load the
# released taps and leaves near them: on run 067's final layout 154 clock pins
# read up to 290 ps, all on nets that the ECO had loaded, under taps of 14 to
# 19 loads where the release's take at most 12 (sign-off's clocks group). The
# procedures below time the typical corner on the extracted wires and, for
# each leaf net over the bar, take the smallest step: a larger kind of its
# feed where the leaf's input is slow, else a larger kind of the leaf driver,
# else a new leaf that takes half of a new driver's registers. A larger kind
# stands only while its input keeps within the slew limit at the slow corner:
# on the first try, a tap of clkinv_16 loaded its branch to 0.89 ns against
# the constraints' 0.75 ns. Released cells change only in kind, and the
# sign-off configuration lists them.

# Typical-corner slew of a pin, the worse edge
proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_corner typical]
  set worst 0.0
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge [list $scene] max 0 5]
    if {![regexp {^\s*(-?[0-9.eE+-]+)\s*$} $text -> value]} {
      error "clock fix: cannot read the slew '$text' at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Next larger kind of a clock cell within its kind list, or "" at the largest
proc larger_clock_cell {master_name} {
  global clock_balance_cells
  foreach kinds $clock_balance_cells {
    set index [lsearch -exact $kinds $master_name]
    if {$index >= 0} {
      return [lindex $kinds [expr {$index + 1}]]
    }
  }
  return ""
}

proc clock_input_iterm {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}
proc clock_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc resizable_clock_cell {inst} {
  global clock_divider_cells
  if {$inst eq "NULL"} { return 0 }
  if {[string match $clock_divider_cells [$inst getName]]} { return 0 }
  expr {[larger_clock_cell [[$inst getMaster] getName]] ne ""}
}

# Feed new clock cells past the release's delay cells
# A new leaf or gate that the change stage hung on a released delay cell's
# output slows it (run 067: 1.38 ns at the slow corner on clock_trim_delay402,
# whose leaf is trimmed late), so where that output is over the feed bar, the
# new cell takes the delay cell's own input, and that net's driver a larger
# kind where the input then reads over the input bar.
proc refeed_new_clock_cells {feed_bar input_bar} {
  global clock_pad_cells clock_gate_pattern
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__clk* $master] && ![string match $clock_gate_pattern $master]} continue
    set input [clock_input_iterm $inst]
    if {$input eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    set feed [net_driver_inst [$input getNet]]
    if {$feed eq "NULL" || ![$feed isDoNotTouch] || [[$feed getMaster] getName] ni $clock_pad_cells} continue
    set output [clock_output_iterm $feed]
    if {[typical_slew [get_pins [$feed getName]/[[$output getMTerm] getName]]] <= $feed_bar} continue
    set upstream [clock_input_iterm $feed]
    if {$upstream eq "NULL"} continue
    set net [$upstream getNet]
    $input disconnect
    $input connect $net
    puts "clock fix: [$inst getName] now fed from [$net getName], ahead of [$feed getName]"
    incr moved
    set upstream_driver [net_driver_inst $net]
    if {[input_over $inst $input_bar] && [resizable_clock_cell $upstream_driver]} {
      step_clock_cell $upstream_driver $input_bar
    }
  }
  return $moved
}

# Give a clock cell the next larger kind, and keep it only while the slew at
# its input, on the net that the larger input loads, stays within the
# electrical bar at the slow corner. Returns 1 if the step stands.
proc step_clock_cell {inst input_bar} {
  global clock_leaf_span
  set from [[$inst getMaster] getName]
  set to [larger_clock_cell $from]
  if {[$inst isDoNotTouch]} {
    # A released cell on a branch net stays: a larger kind moves it, the
    # whole net is routed again, and the extracted slew no longer holds (run
    # 068: a branch net that read under 0.68 ns read 0.76 ns once its tap had
    # moved and the net was routed again). Tap nets, which feed the leaves,
    # span up to about 400 um and branch nets 750 um and more, so the bar is
    # four leaf spans.
    set span [net_span [[clock_input_iterm $inst] getNet]]
    if {$span > 4 * $clock_leaf_span} {
      puts "clock fix: [$inst getName] kept as $from: its input net spans [format %.0f $span] um"
      return 0
    }
  }
  set kept [$inst isDoNotTouch]
  if {$kept && ![fits_in_place $inst $to]} {
    puts "clock fix: [$inst getName] kept as $from: $to does not fit in its place"
    return 0
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $to]
  set input [clock_input_iterm $inst]
  set slew [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] slew_max]
  if {$slew > $input_bar} {
    $inst swapMaster [[ord::get_db] findMaster $from]
    $inst setDoNotTouch $kept
    puts "clock fix: [$inst getName] kept as $from: as $to its input reads [format %.3f $slew] ns"
    return 0
  }
  $inst setDoNotTouch $kept
  puts "clock fix: [$inst getName] $from -> $to"
  return 1
}

# Whether a cell of another kind fits at a cell's place
# A released cell keeps its place, because the ECO moves no released cell:
# in run 068 the legalizer moved 7 of the 20 released clock cells that took
# a larger kind. The wider kind must end within the row and clear every other
# cell, with a site's room beside a tie cell for its padding.
proc fits_in_place {inst master_name} {
  global tie_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [$inst getLocation] x y
  set x_end [expr {$x + [$master getWidth]}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x_end <= [$box xMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} { return 0 }
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box yMin] >= $y + [$master getHeight] || [$box yMax] <= $y} continue
    set pad [expr {[[$other getMaster] getName] eq $tie_cell ? $site_width : 0}]
    if {[$box xMin] - $pad < $x_end && [$box xMax] + $pad > $x} { return 0 }
  }
  return 1
}

# Half perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# Whether a clock cell's input reads over a bar at the slow corner
proc input_over {inst bar} {
  set input [clock_input_iterm $inst]
  expr {[get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] slew_max] > $bar}
}

# Step up clock drivers until every register clock pin meets the bar
# For each leaf net over the bar, in this order: a larger feed where the
# leaf's input is over the feed bar; for a new driver a larger kind, else half
# of its registers on a new copy of it (and a larger feed if the copy's input
# then reads over the input bar); a larger released driver; a larger feed. On
# the first try new drivers came after the released ones, and a released tap
# took a larger kind for new gate copies that a split later mended alone. A
# released driver steps only where the larger kind fits in its place, and
# otherwise hands its new loads to a copy. A cell takes one step a round.
# Returns the number of cells that changed kind.
proc fix_clock_pin_slews {bar feed_bar input_bar rounds} {
  global eco_name
  set block [ord::get_db_block]
  set resized [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    set over 0
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
      set slew [typical_slew $pin]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $bar} continue
      incr over
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [net_driver_inst [$iterm getNet]]
      if {$driver ne "NULL"} { dict set drivers [$driver getName] $driver }
    }
    puts "clock fix round $round: $over register clock pins over [format %.3f $bar] ns at the typical corner, worst [format %.3f $worst] ns"
    if {!$over} break
    set stepped [dict create]
    set changes 0
    dict for {name driver} $drivers {
      set input [clock_input_iterm $driver]
      set feed [expr {$input eq "NULL" ? "NULL" : [net_driver_inst [$input getNet]]}]
      set in_slew [expr {$input eq "NULL" ? 0.0 : [typical_slew [get_pins [$driver getName]/[[$input getMTerm] getName]]]}]
      set feed_free [expr {$feed ne "NULL" && [resizable_clock_cell $feed] && ![dict exists $stepped [$feed getName]]}]
      set driver_free [expr {[resizable_clock_cell $driver] && ![dict exists $stepped $name]}]
      if {$in_slew > $feed_bar && $feed_free && [step_clock_cell $feed $input_bar]} {
        dict set stepped [$feed getName] 1
        dict set resized [$feed getName] 1
        incr changes
        continue
      }
      if {![$driver isDoNotTouch] && ![dict exists $stepped $name]} {
        # A new driver changes before a released one: a larger kind, else
        # half its registers on a copy, whose input the feed then carries
        if {$driver_free && [step_clock_cell $driver $input_bar]} {
          dict set stepped $name 1
          dict set resized $name 1
          incr changes
          continue
        }
        set copy [split_new_leaf $driver]
        if {$copy ne ""} {
          dict set stepped $name 1
          incr changes
          if {[input_over $copy $input_bar] && $feed_free && [step_clock_cell $feed $input_bar]} {
            dict set stepped [$feed getName] 1
            dict set resized [$feed getName] 1
          }
          continue
        }
      }
      if {$driver_free && [step_clock_cell $driver $input_bar]} {
        dict set stepped $name 1
        dict set resized $name 1
        incr changes
        continue
      }
      if {[$driver isDoNotTouch] && ![dict exists $stepped $name]} {
        # A released driver that cannot step in place hands the ECO's loads
        # to a copy of itself
        set copy [split_new_leaf $driver 1]
        if {$copy ne ""} {
          dict set stepped $name 1
          incr changes
          if {[input_over $copy $input_bar] && $feed_free && [step_clock_cell $feed $input_bar]} {
            dict set stepped [$feed getName] 1
            dict set resized [$feed getName] 1
          }
          continue
        }
      }
      if {$feed_free && $in_slew <= $feed_bar && [step_clock_cell $feed $input_bar]} {
        dict set stepped [$feed getName] 1
        dict set resized [$feed getName] 1
        incr changes
        continue
      }
      if {![dict exists $stepped $name]} {
        puts "clock fix: no step left for [$driver getName]"
      }
    }
    if {!$changes} break
  }
  puts "clock fix: [dict size $resized] clock cells resized"
  return [dict size $resized]
}

# Hand the new loads of overloaded released clock nets to copies
# A released tap whose net the change stage gave many new leaves and gates
# can read over the slew limit at its loads, where no register clock pin is
# over the typical bar: in run 072 clk_link_tap4, which took 14 new cells and
# cannot take a larger kind in its place, read 0.86 ns at 31 leaf and gate
# inputs at ss, and slew repair leaves clock nets alone. Where such a net's
# worst load is over the input bar and its driver cannot step up (a released
# one only in place), a copy of the driver on the same input takes the ECO's
# loads, or half the loads of a new driver.
proc fix_clock_net_slews {input_bar} {
  global clock_divider_cells
  set block [ord::get_db_block]
  set changes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    if {[string match $clock_divider_cells [$driver getName]]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
    }
    if {$worst <= $input_bar} continue
    puts "clock fix: [$net getName] reads [format %.3f $worst] ns at its loads"
    if {[resizable_clock_cell $driver] && [step_clock_cell $driver $input_bar]} {
      incr changes
      continue
    }
    if {[split_new_leaf $driver [$driver isDoNotTouch]] ne ""} {
      incr changes
    }
  }
  return $changes
}

# Count the register clock pins over a bar at the typical corner
proc clock_pin_slews_over {bar} {
  set over 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [typical_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $bar} { incr over }
  }
  puts "register clock pins over [format %.3f $bar] ns at the typical corner: $over, worst [format %.3f $worst] ns"
  return $over
}

# Split the registers of a new leaf driver that is at its largest kind
# The registers are halved across the longer side of their box, and a copy of
# the driver, on the same inputs, clocks the second half from its centre.
# With only_new, the copy takes every load that the ECO added to a released
# driver, which then drives its released loads alone. Returns the copy, or ""
# where there is nothing to split.
proc split_new_leaf {driver {only_new 0}} {
  global eco_name clock_gate_pattern
  set block [ord::get_db_block]
  set output [clock_output_iterm $driver]
  set items {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $driver} continue
    if {$only_new && [[$iterm getInst] isDoNotTouch]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }
  if {$only_new} {
    if {![llength $items]} { return "" }
    set half $items
  } else {
    if {[llength $items] < 2} { return "" }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set items [lsort -integer -index $index $items]
    set half [lrange $items [expr {[llength $items] / 2}] end]
  }
  set master [$driver getMaster]
  if {[string match $clock_gate_pattern [$master getName]]} {
    regsub {_copy[0-9]+$} [$driver getName] {} base
    set k 1
    while {[$block findInst ${base}_copy$k] ne "NULL"} { incr k }
    set name ${base}_copy$k
    set net_name ${name}_clock
  } else {
    set k 0
    while {[$block findInst ${eco_name}_clock_leaf$k] ne "NULL"} { incr k }
    set name ${eco_name}_clock_leaf$k
    set net_name ${name}_net
  }
  set copy [odb::dbInst_create $block $master $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [clock_output_iterm_of_master $copy] connect $net
  foreach item $half {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  set n [llength $half]
  $copy setLocation [expr {round([tcl::mathop::+ {*}[lmap item $half { lindex $item 1 }]] / double($n))}] \
    [expr {round([tcl::mathop::+ {*}[lmap item $half { lindex $item 2 }]] / double($n))}]
  $copy setPlacementStatus PLACED
  puts "clock fix: $name takes $n of the [llength $items] registers of [$driver getName]"
  return $copy
}
proc clock_output_iterm_of_master {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock fix: [$inst getName] has no output"
}

# Step up the drivers of signal nets over the slew limit on the routed wires
# Repair buffers its nets on straight estimates, and a net routed round the
# congested change can be many times longer: in run 068 a buffer's 195 um
# connection was routed over 1,185 um (0.27 pF) and read 1.15 ns at the slow
# corner. Where a pin is over the bar, the net's driver, if the change added
# it, takes the next larger kind of its function until the pin keeps within
# the bar. The routes stay, so the extracted wires judge each step.
proc larger_signal_cell {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" [$master getName] -> other]
          && $other > $size && $other < $best_size && ![dont_use_master [$master getName]]} {
        set best [$master getName]
        set best_size $other
      }
    }
  }
  return $best
}
proc dont_use_master {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc slew_violators {bar} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $bar} {
      lappend pins $pin
    }
  }
  return $pins
}
proc fix_signal_slews {bar rounds} {
  set block [ord::get_db_block]
  set steps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    set pins [slew_violators $bar]
    foreach pin $pins {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set driver [net_driver_inst [$iterm getNet]]
      if {$driver ne "NULL" && ![$driver isDoNotTouch] && ![[$driver getMaster] isBlock]} {
        dict set drivers [$driver getName] $driver
      }
    }
    puts "signal slew round $round: [llength $pins] pins over [format %.3f $bar] ns, [dict size $drivers] new drivers to step up"
    set changed 0
    dict for {name driver} $drivers {
      set from [[$driver getMaster] getName]
      set to [larger_signal_cell $from]
      if {$to eq ""} {
        puts "signal slew: no larger kind for $name ($from)"
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster $to]
      puts "signal slew: $name $from -> $to"
      incr changed
      incr steps
    }
    if {!$changed} break
  }
  return $steps
}
