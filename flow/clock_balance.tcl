# Clock tree balance by cell choice

# Find the output net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the clock cells above each register
# The walk goes up from every register's clock pin through the tree's cells,
# clock gates and delay cells to the clock pin or a divider gate.
proc register_chains {} {
  global clock_divider_cells
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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

# Find the cells of one tree level by their names
# The leaf level also holds every functional clock gate and its copies.
proc level_cells {level} {
  global clock_gate_pattern clock_divider_cells
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^clk_(link|cmd|reg)_${level}\[0-9\]+\$" $name]} {
      lappend cells $inst
    } elseif {$level eq "leaf" && [string match $clock_gate_pattern [[$inst getMaster] getName]]
        && ![string match $clock_divider_cells $name] && $name ne "clk_link_head"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Find the latest arrival at ss over a list of clock pins
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Find the slew at a cell's output
proc output_slew {inst} {
  set iterm [net_driver [output_net $inst]]
  get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max
}

# Find the worst slew at the loads of a cell's output net
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Find the worst slew at the loads of the net into a cell
proc input_load_slew {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL"} {
    return 0.0
  }
  load_slew [$driver getInst]
}

# Balance the trees by the choice of their own cells
# Levels are {name slew_limit pad_limit ?pad_window?}, from the roots down. A
# cell gets delay cells only while its latest register is more than
# pad_window early (by default the window). At each level
# every cell's registers are timed, and the latest register of all three
# clocks sets the target, or the limit where that is earlier, so that one
# late branch cannot draw the whole tree past the insertion budget. A cell whose latest register comes within a window
# of the target first tries the faster cells of its kind, and keeps one that
# brings that register earlier, and then tries without a delay cell ahead of
# it. Then every cell whose latest register is more
# than the window early takes the slower cell of its kind (a weaker size, or a
# clock delay buffer in place of a buffer) that brings it closest to half a
# window below the target, as far as its output slew allows. A cell that is
# still early gets up to pad_limit delay cells ahead of it, through the
# procedure pad_proc, which makes one. Each delay cell takes the kind of
# clock_pad_cells that leaves the subtree latest while still pad_margin below
# the target, and one that no kind keeps there is taken out again, and its
# cell and net are listed in removed_clock_objects. Every change must also
# keep the slew at each load of the nets that it touches within load_limit,
# which counts on routed wires only: a faster cell or a delay cell taken out
# loads the input net more. Returns the counts of cells changed and of delay
# cells added, less those taken out.
proc balance_clocks {levels window limit kinds {pad_proc ""} {pad_margin 0.0} {load_limit 1e9}} {
  set registers_below [dict create]
  dict for {register chain} [register_chains] {
    set pin [get_pins $register/CLK]
    foreach cell $chain {
      dict lappend registers_below $cell $pin
    }
  }
  set resized 0
  set delays 0
  foreach level $levels {
    lassign $level level_name slew_limit pad_limit pad_window
    if {$pad_window eq ""} {
      set pad_window $window
    }
    set arrivals [dict create]
    foreach cell [level_cells $level_name] {
      if {[dict exists $registers_below $cell]} {
        dict set arrivals $cell [latest_arrival [dict get $registers_below $cell]]
      }
    }
    if {![dict size $arrivals]} continue
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set sped 0
    dict for {cell arrival} $arrivals {
      if {$target - $arrival > $window} continue
      set pins [dict get $registers_below $cell]
      set master [[$cell getMaster] getName]
      set best $master
      set best_arrival $arrival
      foreach kind $kinds {
        set current [lsearch -exact $kind $master]
        if {$current < 0} continue
        foreach candidate [lrange $kind [expr {$current + 1}] end] {
          $cell swapMaster [[ord::get_db] findMaster $candidate]
          set trial [latest_arrival $pins]
          if {$trial < $best_arrival - 0.02 && [input_load_slew $cell] <= $load_limit} {
            set best $candidate
            set best_arrival $trial
          }
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $master} {
        incr sped
      }

      # Take out a delay cell ahead of the cell where that helps
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      set driver [net_driver [$input getNet]]
      if {$driver eq "NULL"} continue
      set delay [$driver getInst]
      if {![string match clock_delay* [$delay getName]] || [llength [[$input getNet] getITerms]] != 2} continue
      set delay_net [$input getNet]
      $input disconnect
      $input connect [[$delay findITerm A] getNet]
      if {[latest_arrival $pins] < $best_arrival - 0.02 && [input_load_slew $cell] <= $load_limit} {
        lappend ::removed_clock_objects $delay $delay_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        incr sped
        incr delays -1
      } else {
        $input disconnect
        $input connect $delay_net
      }
    }
    foreach cell [dict keys $arrivals] {
      dict set arrivals $cell [latest_arrival [dict get $registers_below $cell]]
    }
    set target [expr {min([tcl::mathfunc::max {*}[dict values $arrivals]], $limit)}]
    set aim [expr {$target - $window / 2.0}]
    set slowed 0
    set padded 0
    dict for {cell arrival} $arrivals {
      if {$target - $arrival <= $window} continue
      set pins [dict get $registers_below $cell]
      set master [[$cell getMaster] getName]
      set best $master
      set best_error [expr {abs($aim - $arrival)}]
      foreach kind $kinds {
        set current [lsearch -exact $kind $master]
        if {$current < 0} continue
        foreach candidate [lrange $kind 0 [expr {$current - 1}]] {
          $cell swapMaster [[ord::get_db] findMaster $candidate]
          set trial [latest_arrival $pins]
          set error [expr {abs($aim - $trial)}]
          if {$trial <= $target && [output_slew $cell] <= $slew_limit && $error < $best_error
              && [load_slew $cell] <= $load_limit} {
            set best $candidate
            set best_error $error
          }
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $master} {
        incr slowed
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      for {set count 0} {$count < $pad_limit} {incr count} {
        if {$target - [latest_arrival $pins] <= max($window, $pad_window)} break
        # Choose the delay cell's kind that leaves the subtree latest while
        # still the margin below the target, within the level's slew limit
        set delay [$pad_proc $input]
        set best_kind ""
        set best_arrival -1e9
        foreach kind $::clock_pad_cells {
          $delay swapMaster [[ord::get_db] findMaster $kind]
          set trial [latest_arrival $pins]
          if {$trial <= $target - $pad_margin && [output_slew $delay] <= $slew_limit && $trial > $best_arrival} {
            set best_kind $kind
            set best_arrival $trial
          }
        }
        if {$best_kind ne ""} {
          $delay swapMaster [[ord::get_db] findMaster $best_kind]
        }
        if {$best_kind eq ""} {
          $input disconnect
          $input connect [[$delay findITerm A] getNet]
          lappend ::removed_clock_objects $delay [output_net $delay]
          odb::dbNet_destroy [output_net $delay]
          odb::dbInst_destroy $delay
          break
        }
        incr delays
        if {$count == 0} {
          incr padded
        }
      }
    }
    incr resized [expr {$sped + $slowed}]
    puts [format "balance %s: latest %.3f ns, %d of %d cells faster, %d slower, %d padded" $level_name $target \
      $sped [dict size $arrivals] $slowed $padded]
  }
  list $resized $delays
}
