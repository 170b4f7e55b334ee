# Fan-in cones of the changed registers

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_views
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

# Read the changed compare points
# Each line names a register or clock gate whose next state or enable changed,
# or a macro and one of its inputs.
set points {}
set file [open $::env(ECO_POINTS)]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lappend points $line
}
close $file
if {![llength $points]} {
  error "no changed points in $::env(ECO_POINTS)"
}
puts "changed points: [llength $points]"

# Read the registers that the patch adds, removes or replaces
# An added or replaced register takes every input but its clock from the
# patched netlist, so each of those pins is a point of its own.
set added_names {}
set removed_names {}
set replaced_names {}
set file [open $::env(ECO_STATE_CHANGES)]
while {[gets $file line] >= 0} {
  if {![regexp {^(added|removed|replaced) (\S+)$} $line -> kind name]} {
    error "unparsed line in $::env(ECO_STATE_CHANGES): $line"
  }
  lappend ${kind}_names $name
}
close $file
puts "state cells added: [llength $added_names], removed: [llength $removed_names], replaced: [llength $replaced_names]"
# Drop the points of removed registers, and root a changed clear or preset
# at the register's asynchronous pins
set kept_points {}
foreach point $points {
  lassign $point name pin
  if {$name in $removed_names} continue
  if {$pin eq "control"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "point $name is not in the netlist"
    }
    foreach async {RESET_B SET_B} {
      if {[$inst findITerm $async] ne "NULL"} {
        lappend kept_points [list $name $async]
      }
    }
    continue
  }
  lappend kept_points $point
}
set points $kept_points
set listed [dict create]
foreach point $points {
  if {[lindex $point 1] in {"" D GATE}} {
    dict set listed [lindex $point 0] 1
  }
}
foreach name [concat $added_names $replaced_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "state cell $name is not in the patched netlist"
  }
  set gate [string match $clock_gate_pattern [[$inst getMaster] getName]]
  if {!$gate && ![regexp {__(s?df|sedf|edf)[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
    error "state cell $name ([[$inst getMaster] getName]) is neither a flip-flop nor a clock gate"
  }
  if {$gate && $name in $replaced_names} {
    error "clock gate $name is replaced, which the ECO cannot do"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin eq "CLK" || [$iterm getNet] eq "NULL"} continue
    if {$gate && $pin eq "SCE"} continue
    if {$gate && $pin eq "GATE" && [dict exists $listed $name]} continue
    if {$pin eq "D" && [dict exists $listed $name]} continue
    lappend points [list $name $pin]
  }
}

# Find whether a cell ends a cone
# Registers, latches, clock gates and macros hold state, so a cone stops at
# their outputs. Tie cells are copied with the cone.
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  regexp {__(s?df|s?dl|sedf|edf)[a-z]*_[0-9]+$} [$master getName]
}

# Walk back from each point to the cone's inputs
set cone_cells [dict create]
set inputs [dict create]
set roots {}
set pending {}
foreach point $points {
  set name [lindex $point 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "point $name is not in the netlist"
  }
  set pin [lindex $point 1]
  if {$pin eq ""} {
    set pin [expr {[string match $clock_gate_pattern [[$inst getMaster] getName]] ? "GATE" : "D"}]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "point $name has no net on pin $pin"
  }
  lappend roots [list $name $pin [[$iterm getNet] getName]]
  lappend pending [$iterm getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net_name [$net getName]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1

  # Stop at a port, a state-holding cell or an undriven net
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    dict set inputs $net_name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "net $net_name in a cone has no driver"
  }
  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    dict set inputs $net_name [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }

  # Take the cell into the cone and follow its inputs
  dict set cone_cells [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# Write the cones as Tcl lists
set out [open $::env(ECO_CONE) w]
puts $out "# Cones of [llength $points] changed points in [file tail $::env(ECO_NETLIST)], written by flow/eco_cone.tcl"
puts $out "set eco_roots {"
foreach root $roots {
  puts $out "  [list $root]"
}
puts $out "}"
puts $out "set eco_inputs {"
dict for {net source} $inputs {
  puts $out "  [list [list $net $source]]"
}
puts $out "}"
puts $out "set eco_removed {"
foreach name $removed_names {
  puts $out "  [list $name]"
}
puts $out "}"

# Record each added or replaced register with registers on its clock net
# The new register takes its clock from the nearest of them in the layout,
# where the clock tree has split that net.
puts $out "set eco_state {"
foreach name [concat $added_names $replaced_names] {
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set siblings {}
  foreach iterm [$clock getITerms] {
    set other [string map {\\ {}} [[$iterm getInst] getName]]
    if {[[$iterm getMTerm] getName] ne "CLK" || $other in $added_names || $other in $replaced_names
        || ![regexp {__(s?df|sedf|edf)[a-z]*_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} continue
    lappend siblings $other
  }
  # A register under an added clock gate takes that gate's clock
  set clock_from ""
  set driver [net_driver $clock]
  if {$driver ne "NULL" && [string map {\\ {}} [[$driver getInst] getName]] in $added_names} {
    set clock_from [$clock getName]
    set siblings {}
  } elseif {![llength $siblings]} {
    error "added cell $name shares its clock [$clock getName] with no released register"
  }
  set step [expr {max(1, [llength $siblings] / 200)}]
  set kept {}
  for {set i 0} {$i < [llength $siblings]} {incr i $step} {
    lappend kept [lindex $siblings $i]
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  set kind [expr {$name in $added_names ? "added" : "replaced"}]
  puts $out "  [list [list [$inst getName] $kind [[$inst getMaster] getName] $outputs $kept $clock_from]]"
}
puts $out "}"
puts $out "set eco_cells {"
dict for {name master} $cone_cells {
  set pins {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  puts $out "  [list [list $name $master $pins]]"
}
puts $out "}"
close $out
puts "cone cells: [dict size $cone_cells]"
puts "cone inputs: [dict size $inputs]"
