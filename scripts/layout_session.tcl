# Final layout in an OpenROAD session

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Read the routed design of one mode at one corner
# The SRAMs have a typical view only, which serves at every corner. The
# corner's SPEF beside the DEF (DESIGN_CORNER.spef) is read again after the
# SDC, because a load set by the SDC is timed wrongly until then.
# LAYOUT_SDC_DIR can name another folder of SDCs, and LAYOUT_SPEF_DIR another
# folder of SPEFs.
proc read_layout {def_file mode corner} {
  global kit_dir platform_dir srams project_root build_dir
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach sram $srams {
    read_lef $build_dir/lef/$sram.lef
  }
  read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach sram $srams {
    read_liberty $build_dir/lib/${sram}_TT_1p8V_25C.lib
  }
  read_def $def_file
  set spef [file rootname $def_file]_$corner.spef
  if {[info exists ::env(LAYOUT_SPEF_DIR)]} {
    set spef [file normalize $::env(LAYOUT_SPEF_DIR)]/[file rootname [file tail $def_file]]_$corner.spef
  }
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
  set sdc_dir $project_root/constraints
  if {[info exists ::env(LAYOUT_SDC_DIR)]} {
    set sdc_dir $::env(LAYOUT_SDC_DIR)
  }
  read_sdc $sdc_dir/gunnera_sas_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  report_worst_slack -max
  report_worst_slack -min
}

# Find whether a cell is a flip-flop or latch, or a clock gate
proc is_register {master_name} {
  regexp {__(sedf|edf|sdf|df|dlx|dlr)[a-z]*_[0-9]+$} $master_name
}
proc is_clock_gate {master_name} {
  regexp {__s?dlclkp_[0-9]+$} $master_name
}
proc is_buffer {master_name} {
  regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master_name
}

# Map each flip-flop to its clock domain
# The walk starts at the clk_link pin and passes buffers, inverters and clock
# gates. Behind the divider gates of clk_gen it continues as clk_cmd or clk_reg.
proc register_domains {} {
  set block [ord::get_db_block]
  set dividers {*u_clk_gen.u_gate_cmd* clk_cmd *u_clk_gen.u_gate_reg* clk_reg}
  set domains {}
  set queue [list [list [[$block findBTerm clk_link] getNet] clk_link]]
  set seen {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net domain
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_clock_gate $master]} {
        if {$pin ne "CLK"} continue
        set gated $domain
        foreach {pattern clock} $dividers {
          if {[string match $pattern [$inst getName]]} {
            set gated $clock
          }
        }
        lappend queue [list [[$inst findITerm GCLK] getNet] $gated]
      } elseif {[is_register $master]} {
        if {$pin in {CLK CLK_N GATE GATE_N}} {
          dict set domains [$inst getName] $domain
        }
      } elseif {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $domain]
          }
        }
      }
    }
  }
  if {![dict size $domains]} {
    error "no register found behind clk_link"
  }
  foreach clock {clk_link clk_cmd clk_reg} {
    if {$clock ni [dict values $domains]} {
      error "no register found in $clock"
    }
  }
  return $domains
}

# Spread the registers' latencies forward through the logic
# Returns, for each register, the earliest and latest latency of the
# registers of each domain that reach its D input, as {domain {{time name}
# {time name}}}. Registers, clock gates and macros end the walk.
proc crossing_latencies {domain_of latency} {
  set block [ord::get_db_block]
  set labels {}
  set queue {}

  # Start at the registers' outputs
  dict for {name domain} $domain_of {
    set inst [$block findInst $name]
    set time [dict get $latency $name]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set net [[$iterm getNet] getName]
      if {[merge_span labels $net $domain [list [list $time $name] [list $time $name]]]} {
        lappend queue $net
      }
    }
  }

  # Walk through the logic until no span widens
  set reach {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net_name [lindex $queue $next]
    set spans [dict get $labels $net_name]
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [is_clock_gate $master]} continue
      if {[is_register $master]} {
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$inst getName]]} {
          dict for {domain span} $spans {
            merge_span reach [$inst getName] $domain $span
          }
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        set out [[$output getNet] getName]
        set changed 0
        dict for {domain span} $spans {
          if {[merge_span labels $out $domain $span]} {
            set changed 1
          }
        }
        if {$changed} {
          lappend queue $out
        }
      }
    }
  }
  return $reach
}

# Widen the span of one domain at a key; returns 1 if it changed
proc merge_span {table_name key domain span} {
  upvar 1 $table_name table
  lassign $span earliest latest
  if {![dict exists $table $key $domain]} {
    dict set table $key $domain $span
    return 1
  }
  lassign [dict get $table $key $domain] old_earliest old_latest
  set changed 0
  if {[lindex $earliest 0] < [lindex $old_earliest 0]} {
    set old_earliest $earliest
    set changed 1
  }
  if {[lindex $latest 0] > [lindex $old_latest 0]} {
    set old_latest $latest
    set changed 1
  }
  if {$changed} {
    dict set table $key $domain [list $old_earliest $old_latest]
  }
  return $changed
}
