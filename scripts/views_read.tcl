# Hand-off views read back

# Run by the layout tool with VIEWS_READ_STEP set, one fresh session a view:
# lef, lib_CORNER, or sdc_MODE. Each step adds one line to views_read.txt.
set script [file normalize [info script]]
set project_root [file dirname [file dirname $script]]
source $project_root/flow/settings.tcl
set step $::env(VIEWS_READ_STEP)
set check_dir [file normalize $::env(VIEWS_CHECK_DIR)]
file mkdir $check_dir
set view_dir $build_dir/views
set corner_libs [dict create ss_100C_1v60 $slow_lib ff_n40C_1v95 $fast_lib]
set_thread_count $thread_count

# Write the step's verdict and end the session
proc verdict {faults summary} {
  global check_dir step
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  set line [format "%-14s %s: %s" $step [expr {[llength $faults] ? "FAIL" : "pass"}] $summary]
  if {[llength $faults]} {
    append line ", [llength $faults] faults, first: [lindex $faults 0]"
  }
  set channel [open $check_dir/views_read.txt a]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {[llength $faults] ? 1 : 0}]
}

# List the block's pins in the abstract as {name direction use}
proc abstract_pins {} {
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    return {}
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]] [$mterm getSigType]]
  }
  return $pins
}

read_lef $tech_lef
set faults {}

# Abstract alone
if {$step eq "lef"} {
  read_lef $view_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    verdict [list "no macro $design in the LEF"] "no macro"
  }
  set dbu [[ord::get_db] getDbuPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set supplies 0
  set signals 0
  foreach pin [abstract_pins] {
    lassign $pin name direction use
    if {$use in {POWER GROUND}} {
      incr supplies
    } else {
      incr signals
    }
  }
  if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
  }
  if {$supplies != 2} {
    lappend faults "$supplies supply pins, not 2"
  }

  # Check that every metal is blocked over the block
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      dict set blocked [$layer getName] 1
    }
  }
  foreach layer {met1 met2 met3 met4 met5} {
    if {![dict exists $blocked $layer]} {
      lappend faults "no obstruction on $layer"
    }
  }
  verdict $faults [format "macro %s, %.2f x %.2f um, %d signal and %d supply pins, obstructions on %s" \
    $design $width $height $signals $supplies [join [lsort [dict keys $blocked]] {, }]]
}

# Timing model of one corner, against the abstract
if {[string match lib_* $step]} {
  set corner [string range $step 4 end]
  read_lef $view_dir/$design.lef
  read_liberty $view_dir/${design}_$corner.lib
  set cell [get_lib_cells */$design]
  if {$cell eq ""} {
    verdict [list "no cell $design"] "no cell"
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  set compared 0
  foreach pin [abstract_pins] {
    lassign $pin name direction use
    if {$use in {POWER GROUND}} continue
    incr compared
    if {![dict exists $lib_pins $name]} {
      lappend faults "$name in the LEF only"
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend faults "$name is [dict get $lib_pins $name] in the Liberty, $direction in the LEF"
    }
    dict unset lib_pins $name
  }
  dict for {name direction} $lib_pins {
    lappend faults "$name in the Liberty only"
  }

  # Check the clock pin and count the arcs by kind
  set clock_pin [get_lib_pins */$design/clk_link]
  if {$clock_pin eq "" || ![get_property $clock_pin is_clock]} {
    lappend faults "clk_link is not a clock pin"
  }
  set arcs {}
  set channel [open $view_dir/${design}_$corner.lib]
  while {[gets $channel line] >= 0} {
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
      dict incr arcs $kind
    }
  }
  close $channel
  foreach kind {setup_rising hold_rising rising_edge} {
    if {![dict exists $arcs $kind]} {
      lappend faults "no $kind arc"
    }
  }
  verdict $faults "$compared signal pins agree with the LEF, arcs [join [lmap {kind count} $arcs {string cat $kind " " $count}] {, }]"
}

# Constraints of one mode, against the netlist
# Unmatched objects print warnings while the file is read, so they are caught.
# check_setup and the slack with both corners' SPEF must equal those of the
# layout session that wrote the file from the committed constraints. That
# session's check_setup lists the inputs that nothing reads.
if {[string match sdc_* $step]} {
  set mode [string range $step 4 end]
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach {role corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_liberty -corner $role [dict get $corner_libs $corner]
    foreach liberty $macro_libs {
      read_liberty -corner $role $liberty
    }
  }
  read_verilog $view_dir/$design.v
  link_design $design
  with_output_to_variable text { read_sdc $view_dir/${design}_$mode.sdc }
  set warnings 0
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend faults [string trim $line]
      incr warnings
    }
  }
  with_output_to_variable text { check_setup -verbose }
  set channel [open $report_dir/views_${mode}_check_setup.txt]
  set layout_text [read $channel]
  close $channel
  if {[string trim $text] ne [string trim $layout_text]} {
    lappend faults "check_setup differs from the layout's: [lindex [split [string trim $text] \n] 0]"
  }
  foreach {role corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_spef -corner $role $view_dir/${design}_$corner.spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set channel [open $report_dir/views_${mode}_slack.txt]
  lassign [read $channel] - layout_setup - layout_hold
  close $channel
  if {abs($setup - $layout_setup) > 0.001 || abs($hold - $layout_hold) > 0.001} {
    lappend faults [format "worst slack %.3f and %.3f ns against %.3f and %.3f on the layout" \
      $setup $hold $layout_setup $layout_hold]
  }
  set setup_lines [llength [lsearch -all -regexp [split $text \n] {\S}]]
  verdict $faults [format "%d warnings while read, check_setup %d lines, worst setup %.3f and hold %.3f ns (layout %.3f and %.3f)" \
    $warnings $setup_lines $setup $hold $layout_setup $layout_hold]
}

error "unknown step $step"
