# Worst setup and hold per domain pair of Gunnera-SAS

# Run by tclsh, this file starts one OpenROAD session for each mode and
# corner, two at a time, each with one corner's Liberty loaded, and writes the
# table for chip integration. Run by OpenROAD with DOMAIN_TIMING_MODE and
# DOMAIN_TIMING_CORNER set, it times one mode at one corner.
# The wires are each corner's SPEF beside the DEF, or with LAYOUT_SPEF_DIR
# set, in that folder. DOMAIN_TIMING_TABLE names the table.
set script [file normalize [info script]]
set project_root [file dirname [file dirname $script]]
set build_dir [file normalize [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]]
set report_dir $build_dir/reports/domains
set modes {func shift}
set parallel 2
set corners {ss_100C_1v60 ff_n40C_1v95}
set setup_corners {ss_100C_1v60}

if {![info exists ::env(DOMAIN_TIMING_MODE)]} {
  file mkdir $report_dir
  set def_file [expr {[info exists ::env(DOMAIN_TIMING_DEF)] ? $::env(DOMAIN_TIMING_DEF) : "$build_dir/final/gunnera_sas.def"}]
  set table_file [file rootname $def_file]_domain_timing.txt
  if {[info exists ::env(DOMAIN_TIMING_TABLE)]} {
    set table_file [file normalize $::env(DOMAIN_TIMING_TABLE)]
  }
  set wires "each corner's SPEF beside the DEF"
  if {[info exists ::env(LAYOUT_SPEF_DIR)]} {
    set wires "each corner's SPEF in [file normalize $::env(LAYOUT_SPEF_DIR)]"
  }
  file delete $table_file
  if {![file exists $def_file]} {
    puts "domain timing: FAIL no layout at $def_file"
    exit 1
  }

  # Time every mode and corner
  set jobs {}
  foreach mode $modes {
    foreach corner $corners {
      set result $report_dir/${mode}_$corner.tsv
      file delete $result
      lappend jobs [list $mode $corner $result $report_dir/${mode}_$corner.log]
    }
  }
  set ::env(DOMAIN_TIMING_DEF) $def_file
  set finished {}
  for {set first 0} {$first < [llength $jobs]} {incr first $parallel} {
    set running {}
    foreach job [lrange $jobs $first [expr {$first + $parallel - 1}]] {
      lassign $job mode corner result log
      puts "timing $mode at $corner"
      set ::env(DOMAIN_TIMING_MODE) $mode
      set ::env(DOMAIN_TIMING_CORNER) $corner
      lappend running [list {*}$job [open "|openroad -no_splash -exit $script >& $log" w]]
    }
    foreach job $running {
      set channel [lindex $job end]
      lappend finished [list {*}[lrange $job 0 end-1] [catch {close $channel}]]
    }
  }
  unset ::env(DOMAIN_TIMING_MODE)

  # Collect the slacks into one table
  # Setup is judged at the slow corner and hold at every corner.
  set failures 0
  set lines [list [format "%-6s %-13s %-8s %-8s %9s %9s  %s" mode corner launch capture setup_ns hold_ns verdict]]
  foreach job $finished {
    lassign $job mode corner result log crashed
    if {$crashed || ![file exists $result]} {
      puts "domain timing: FAIL $mode $corner did not finish, see $log"
      incr failures
      continue
    }
    set input [open $result]
    foreach line [split [string trim [read $input]] \n] {
      lassign [split $line \t] launch capture setup hold
      set bad {}
      if {$corner in $setup_corners && $setup ne "-" && $setup < 0} {
        lappend bad setup
      }
      if {$hold ne "-" && $hold < 0} {
        lappend bad hold
      }
      if {[llength $bad]} {
        incr failures
      }
      set verdict [expr {[llength $bad] ? "FAIL [join $bad {, }]" : "pass"}]
      if {$setup eq "-" && $hold eq "-"} {
        set verdict "no path"
      }
      lappend lines [format "%-6s %-13s %-8s %-8s %9s %9s  %s" $mode $corner $launch $capture $setup $hold $verdict]
    }
    close $input
  }
  set table [open $table_file w]
  puts $table "# Worst slack in ns per launch and capture domain, with 5% OCV"
  puts $table "# Layout [file normalize $def_file], wires from $wires"
  foreach line $lines {
    puts $line
    puts $table $line
  }
  close $table
  if {$table_file ne "$report_dir/domain_timing.txt"} {
    file copy -force $table_file $report_dir/domain_timing.txt
  }
  puts "wrote $table_file"
  if {$failures} {
    puts "domain timing: $failures failed"
    exit 1
  }
  puts "domain timing: pass"
  exit 0
}

# Read the final layout with one corner's views
set mode $::env(DOMAIN_TIMING_MODE)
set corner $::env(DOMAIN_TIMING_CORNER)
source $project_root/scripts/layout_session.tcl
read_layout $::env(DOMAIN_TIMING_DEF) $mode $corner

# Group the registers by domain, with the inputs and outputs as two more
# In shift every register is clocked by clk_link, so the groups follow the
# clock network and not the SDC's clocks.
set domain_of [register_domains]
set groups {}
dict for {inst domain} $domain_of {
  dict lappend groups $domain [sta::find_instance $inst]
}
set domains [lsort [dict keys $groups]]
dict set groups inputs [all_inputs -no_clocks]
dict set groups outputs [all_outputs]

# Find the worst slack from one group to another
proc worst_slack {from to delay} {
  set worst ""
  foreach path [find_timing_paths {*}$from {*}$to -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  format %.3f $worst
}

# Write one row for each pair, those without a path too
# The pairs are the domains among themselves, inputs to each domain, each
# domain to outputs, and inputs to outputs.
set pairs {}
foreach launch $domains {
  foreach capture $domains {
    lappend pairs $launch $capture
  }
}
foreach domain $domains {
  lappend pairs inputs $domain
}
foreach domain $domains {
  lappend pairs $domain outputs
}
lappend pairs inputs outputs
set output [open $report_dir/${mode}_$corner.tsv w]
foreach {launch capture} $pairs {
  set from [list -from [dict get $groups $launch]]
  set to [list -to [dict get $groups $capture]]
  set setup [worst_slack $from $to max]
  set hold [worst_slack $from $to min]
  puts "$launch to $capture: setup $setup, hold $hold"
  puts $output [join [list $launch $capture $setup $hold] \t]
}
close $output
puts "wrote $report_dir/${mode}_$corner.tsv"
