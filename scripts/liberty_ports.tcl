# Liberty port arcs against the layout

# Run by the layout tool with LIBERTY_PORTS_CORNER and LIBERTY_PORTS_STEP set.
# The layout step times every port on the final layout with the constraints
# that the timing model was written from, and turns the slacks into the setup
# and hold times and output arrivals that the model should hold. The model step
# times a wrapper of the model alone and compares.
set script [file normalize [info script]]
set project_root [file dirname [file dirname $script]]
source $project_root/flow/settings.tcl
set corner $::env(LIBERTY_PORTS_CORNER)
set step $::env(LIBERTY_PORTS_STEP)
set check_dir [file normalize $::env(VIEWS_CHECK_DIR)]
file mkdir $check_dir
set view_dir $build_dir/views
set layout_table $check_dir/liberty_ports_${corner}_layout.tsv
set model_sdc $report_dir/views_${corner}_func.sdc
set corner_lib [dict get [dict create ss_100C_1v60 $slow_lib ff_n40C_1v95 $fast_lib] $corner]
set link_period 13.333
set output_load 0.020

# Allow the model under half the 50 ps hold uncertainty
set tolerance 0.020
set_thread_count $thread_count

# Sort the ports by interface
proc interface {name} {
  foreach {pattern group} {phy* phy bm_* bm pt_* pt ftl_* ftl reg_* reg scan_* test test_mode test rst_* reset} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

if {$step eq "layout"} {

  # Read the final layout as the model was written
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $corner_lib
  foreach liberty $macro_libs {
    read_liberty $liberty
  }
  read_db $build_dir/final/$design.odb
  set spef $view_dir/${design}_$corner.spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $model_sdc
  read_spef $spef
  report_worst_slack -max
  report_worst_slack -min

  # Take each clock's uncertainty from the constraints
  set uncertainty {}
  set hold_uncertainty {}
  set channel [open $model_sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks\s+(\w+)\]} $line -> value clock]} {
      dict set uncertainty $clock $value
    }
    if {[regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+(\w+)\]} $line -> value clock]} {
      dict set hold_uncertainty $clock $value
    }
  }
  close $channel

  # Find the setup relation of two clocks that rise together
  proc setup_relation {launch capture} {
    set launch_period [get_property $launch period]
    set capture_period [get_property $capture period]
    set relation $capture_period
    for {set edge 0} {$edge < 8} {incr edge} {
      set start [expr {$edge * $launch_period}]
      set next [expr {(floor($start / $capture_period + 1e-6) + 1) * $capture_period}]
      set relation [expr {min($relation, $next - $start)}]
    }
    return $relation
  }

  # Turn each input's slacks into the setup and hold times at the pin
  # The model holds one setup and one hold arc for each input, from the
  # capture edge, without uncertainty. The layout's worst path of each capture
  # clock is turned into such a time, and the largest of them is kept.
  set output [open $layout_table w]
  set skipped {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name eq "clk_link"} continue

    # Leave out the resets, whose bound counts from the pin and not from a
    # clock edge.
    if {[interface $name] eq "reset"} {
      lappend skipped $name
      continue
    }
    set late_arrival [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set early_arrival [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    set setup ""
    set hold ""
    set clocks {}
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch in {"" NULL} || $capture in {"" NULL}} continue
      set capture_name [get_name $capture]
      set time [expr {[setup_relation $launch $capture] - [dict get $uncertainty $capture_name] \
        - $late_arrival - [get_property $path slack]}]
      if {$setup eq "" || $time > $setup} {
        set setup $time
      }
      lappend clocks $capture_name
    }
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1] {
      set capture [get_property $path endpoint_clock]
      if {$capture in {"" NULL}} continue
      set time [expr {$early_arrival - [get_property $path slack] - [dict get $hold_uncertainty [get_name $capture]]}]
      if {$hold eq "" || $time > $hold} {
        set hold $time
      }
    }
    if {$setup eq "" || $hold eq ""} {
      lappend skipped $name
      continue
    }
    puts $output [join [list input $name [join [lsort -unique $clocks] ,] [format %.4f $setup] [format %.4f $hold]] \t]
  }

  # Take each output's latest and earliest arrival from the clk_link edge
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      lappend skipped $name
      continue
    }
    set clock_name [get_name [get_property [lindex $paths 0] startpoint_clock]]
    set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    puts $output [join [list output $name $clock_name [format %.4f $late] [format %.4f $early]] \t]
  }
  close $output
  puts "ports without a clocked path: [llength $skipped] ([join $skipped {, }])"
  puts "wrote $layout_table"
  exit
}

# Write a wrapper that holds the model as its only cell
# The ports are declared as in the hand-off netlist.
set channel [open $layout_table]
set rows [split [string trim [read $channel]] \n]
close $channel
set declarations {}
set names {}
set channel [open $view_dir/$design.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[[^]]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $line"
    lappend names $name
  } elseif {[regexp {^\s*(wire|[a-z0-9_]+__)} $line] && [llength $names]} {
    break
  }
}
close $channel
set wrapper $check_dir/liberty_ports_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
puts "wrote [file tail $wrapper] with [llength $names] ports"
read_liberty $view_dir/${design}_$corner.lib

# Time the wrapper from clk_link without uncertainty
# The clock is propagated, as the model holds the block's own insertion delay
# as a clock tree arc that an ideal clock leaves out.
read_verilog $wrapper
link_design ${design}_wrapper
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_propagated_clock [get_clocks clk_link]
set data_inputs [lsearch -all -inline -not [get_ports -filter "direction == input" *] [get_ports clk_link]]
set_input_delay -clock clk_link 0 $data_inputs
set_output_delay -clock clk_link 0 [get_ports -filter "direction == output" *]
set_load $output_load [get_ports -filter "direction == output" *]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Derate the model's delays as a top level does
# The model's setup and hold times hold the layout's derates, but its output
# delays do not, and a top's own 5% cell derates put them back.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Compare each port with the layout
set report_file $check_dir/liberty_ports_$corner.txt
set report [open $report_file w]
puts $report [format "%-6s %-9s %-24s %9s %9s %9s" kind interface port layout model difference]
set worst {}
set compared 0
set missing {}
foreach row $rows {
  lassign [split $row \t] direction name clock first second
  set port [get_ports $name]
  set group [interface $name]
  if {$direction eq "input"} {
    set model_setup [expr {$link_period - [get_property $port slack_max]}]
    set model_hold [expr {-[get_property $port slack_min]}]
    if {abs($model_setup) > 1e20 || abs($model_hold) > 1e20} {
      lappend missing $name
      continue
    }
    set pairs [list setup $first $model_setup hold $second $model_hold]
  } else {
    set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    if {abs($late) > 1e20 || abs($early) > 1e20} {
      lappend missing $name
      continue
    }
    set pairs [list late $first $late early $second $early]
  }
  incr compared
  foreach {kind layout model} $pairs {
    set difference [expr {$model - $layout}]
    puts $report [format "%-6s %-9s %-24s %9.4f %9.4f %+9.4f" $kind $group $name $layout $model $difference]
    set key [list $kind $group]
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $difference $name]
    }
  }
}

# Summarize by interface
puts $report ""
puts $report [format "%-6s %-9s %12s  %s" kind interface "worst (ns)" port]
set failures 0
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] difference name
  puts $report [format "%-6s %-9s %+12.4f  %s" {*}$key $difference $name]
  if {abs($difference) > $tolerance} {
    incr failures
  }
}
if {[llength $missing]} {
  puts $report "ports without an arc in the model: [join $missing {, }]"
  incr failures [llength $missing]
}
set verdict [expr {$failures ? "FAIL" : "pass"}]
set largest 0.0
dict for {key value} $worst {
  set largest [expr {max($largest, abs([lindex $value 0]))}]
}
set summary [format "liberty ports %s: %s, %d ports compared, largest difference %.4f ns (at most %.3f)" \
  $corner $verdict $compared $largest $tolerance]
puts $report $summary
close $report
puts $summary
if {$failures} {
  exit 1
}
