# Hand-off views of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
set final_dir $build_dir/final
set view_dir $build_dir/views
file mkdir $view_dir
if {![file exists $final_dir/$design.odb]} {
  error "no final layout in $final_dir"
}

# Pick the corner's cells
set corner_views [dict create \
  ss_100C_1v60 [list slow $slow_lib] \
  ff_n40C_1v95 [list fast $fast_lib]]

# Write the constraints of one mode as read on the final layout
# Both corners are loaded with their extracted wires, so that the reference
# register of each port budget is the one nearest the mean clock arrival at
# both. The written file names the layout's own objects and needs neither the
# project's files nor the sign-off command's procedures, which the committed
# SDC sources.
if {[info exists ::env(FLOW_VIEW_MODE)]} {
  set mode $::env(FLOW_VIEW_MODE)
  set mode_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
  set_thread_count $thread_count
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  dict for {corner view} $corner_views {
    lassign $view role corner_lib
    read_liberty -corner $role $corner_lib
    foreach liberty $macro_libs {
      read_liberty -corner $role $liberty
    }
  }
  read_db $final_dir/$design.odb
  proc read_view_spefs {} {
    global corner_views view_dir design
    dict for {corner view} $corner_views {
      read_spef -corner [lindex $view 0] $view_dir/${design}_$corner.spef
    }
  }
  read_view_spefs
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  read_view_spefs
  with_output_to_variable text { check_setup -verbose }
  set checks [open $report_dir/views_${mode}_check_setup.txt w]
  puts -nonewline $checks $text
  close $checks
  set slack [open $report_dir/views_${mode}_slack.txt w]
  puts $slack [format "setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
  close $slack
  report_worst_slack -max
  report_worst_slack -min

  # Name the SRAM cells by any library
  # The timer writes each cell with the name of the file it came from, which a
  # top level that reads the kit's views under other names would not find.
  set written $report_dir/views_${mode}_written.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
  set channel [open $view_dir/${design}_$mode.sdc w]
  puts -nonewline $channel $text
  close $channel
  puts "wrote ${design}_$mode.sdc"
  exit
}

set corner $::env(FLOW_VIEW_CORNER)
if {![dict exists $corner_views $corner]} {
  error "unknown corner $corner, not one of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] role corner_lib

# Load the final layout with this corner alone
# With both corners loaded, the fast timing model takes the slow corner's
# delays.
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $corner_lib
foreach liberty $macro_libs {
  read_liberty $liberty
}
read_db $final_dir/$design.odb
set block [ord::get_db_block]
puts "loaded $design at $corner"

# Write the abstract and the netlist in the slow corner's session
# Both are the same at every corner. The netlist leaves out the cells without
# a signal pin, fill and taps, but keeps the antenna diodes, because the SPEF
# holds their pins and the timer counts their load.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "wrote $design.lef"
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v
  puts "wrote $design.v without [join $physical {, }]"
}

# Take the final layout's SPEF of the corner
# The ECO stage extracted it as sign-off does. It is read before the
# constraints, whose port budgets count from the clock arrival at the
# registers.
set spef $view_dir/${design}_$corner.spef
if {![file exists $final_dir/${design}_$corner.spef]} {
  error "no extracted wires at $final_dir/${design}_$corner.spef"
}
file copy -force $final_dir/${design}_$corner.spef $spef
read_spef $spef
puts "wrote [file tail $spef] from the final layout's extraction"

# Read the functional constraints without the port drivers
# The timing model would count a driver's delay into every arc, and the top
# level brings its own drivers. The SPEF is read once more afterwards, because
# a load set after it is timed wrongly until then.
set model_sdc $report_dir/views_${corner}_func.sdc
set channel [open $func_sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $channel $line
}
close $channel
if {!$dropped} {
  error "no set_driving_cell line found in $func_sdc"
}
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef
puts "read the functional constraints without $dropped driver lines"
report_worst_slack -max
report_worst_slack -min

# Write the timing model of the corner
set model $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "wrote [file tail $model]"
