# Functional ECO on the released Gunnera-SAS layout

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
set base_dir [file normalize $::env(ECO_BASE)]
set eco_name $::env(ECO_NAME)
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]
set_thread_count $thread_count
read_corner_views
read_db $base_dir/$design.odb
read_extracted $base_dir/$design
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONE)
puts "cones: [llength $eco_roots] points, [llength $eco_cells] cells, [llength $eco_inputs] inputs"

# Find whether a master is a non-inverting repeater
proc is_buffer {master} {
  regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]
}

# Find the net that a net repeats, through buffers and delay cells
# A tie cell's output stands for its constant, because synthesis and repair
# give each load a tie cell of its own.
proc source_of {net} {
  global tie_cell
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq $tie_cell} {
      return [expr {[[$driver getMTerm] getName] eq "HI" ? "const1" : "const0"}]
    }
    if {![is_buffer $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# List the cell pins that read a net, through buffers and delay cells
proc loads_of {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        set out [net_driver_of_inst $inst]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Name a cell's function without its drive strength
proc function_of {master_name} {
  regsub {_[0-9]+$} $master_name {}
}

# Find whether a function takes its inputs in any order
proc is_symmetric {function} {
  regexp {__(and|nand|or|nor|xor|xnor)[2-4]$} $function
}

# Record every net's pins and every cell's place and size
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  lsort $pins
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_signature $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# Find the cells that drive nothing before the change
proc is_unread {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set unread_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [is_unread $inst]} {
    dict set unread_before [$inst getName] 1
  }
}
puts "cells that drove nothing before the change: [dict size $unread_before]"

# Make the added registers
# Each is the scan twin of its patched master, under its patched name, with a
# new net on each output. Its clock and scan input are joined once it is
# placed. A replaced register keeps its cell, place and chain position, and
# takes the twin of its new master only where the function changed.
# Order clock gates ahead of registers, so that a register finds its gate
proc gates_first {a b} {
  global clock_gate_pattern
  expr {[string match $clock_gate_pattern [lindex $b 2]] - [string match $clock_gate_pattern [lindex $a 2]]}
}
proc scan_master {master_name} {
  global db
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master_name -> prefix cell]} {
    error "register master $master_name has no scan twin"
  }
  set twin [$db findMaster ${prefix}s$cell]
  if {$twin eq "NULL"} {
    error "register master $master_name has no scan twin"
  }
  return $twin
}
set scan_enable [port_net scan_en]
set state_cells {}
set added_registers {}
set state_index 0
set state_nets [dict create]
foreach entry [lsort -command gates_first $eco_state] {
  lassign $entry name kind master_name outputs siblings clock_from
  if {[string match $clock_gate_pattern $master_name]} {
    # Added gates drive at strength 4, as the release's own gates do, because
    # the placer may spread their registers
    set twin [$db findMaster $clock_gate_cell]
  } else {
    set twin [scan_master $master_name]
  }
  set inst [$block findInst $name]
  if {$kind eq "added"} {
    if {$inst ne "NULL"} {
      error "added register $name is already in the layout"
    }
    set inst [odb::dbInst_create $block $twin $name]
    [$inst findITerm SCE] connect $scan_enable
    lappend added_registers [list $inst $siblings $clock_from]
  } else {
    if {$inst eq "NULL"} {
      error "replaced register $name is not in the layout"
    }
    if {[function_of [[$inst getMaster] getName]] ne [function_of [$twin getName]]} {
      set connections {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && $pin in {CLK SCD SCE Q Q_N}} {
          lappend connections $pin [$iterm getNet]
        }
      }
      set location [$inst getLocation]
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $twin $name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
  foreach {pin net} $outputs {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      set layout_net [odb::dbNet_create $block ${eco_name}_state_$state_index]
      incr state_index
      $iterm connect $layout_net
    }
    dict set state_nets $net [$iterm getNet]
  }
  lappend state_cells $inst
}
puts "registers and clock gates added: [llength $added_registers], replaced: [expr {[llength $state_cells] - [llength $added_registers]}]"

# Map the cones' inputs onto the layout
# Register, clock gate and macro outputs keep their names. An input port maps
# to the net behind its port buffer.
set mapped [dict create]
foreach input $eco_inputs {
  lassign $input net source
  if {[lindex $source 0] eq "port"} {
    set layout_net [port_net [lindex $source 1]]
    foreach load [$layout_net getITerms] {
      if {[is_buffer [[$load getInst] getMaster]]} {
        set layout_net [net_driver_of_inst [$load getInst]]
        break
      }
    }
  } else {
    lassign $source kind inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "cone input $inst_name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cone input $inst_name/$pin has no net in the layout"
    }
    set layout_net [$iterm getNet]
  }
  dict set mapped $net [source_of $layout_net]
}

# Take the nets that the released layout already computes
# A proof found each listed patched net equal to a released net, which the
# layout still holds under its name where its driver kept its name and
# function. Such a net is read from the layout, and the cone cells behind it
# are not copied.
set premapped 0
set file [open $::env(ECO_EQUAL_NETS)]
while {[gets $file line] >= 0} {
  lassign $line patched released driver function
  set net [$block findNet $released]
  if {$net eq "NULL"} continue
  set source [net_driver $net]
  if {$source eq "NULL" || [[$source getInst] getName] ne $driver
      || [function_of [[[$source getInst] getMaster] getName]] ne $function} continue
  dict set mapped $patched [source_of $net]
  incr premapped
}
close $file
puts "patched nets read from the layout: $premapped"

# Keep the cone cells that a changed point still needs
set cell_pins [dict create]
set driver_cell [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  dict set cell_pins $name [list $master $pins]
  set master [$db findMaster $master]
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set driver_cell $net $name
    }
  }
}
set needed [dict create]
set walk [lmap root $eco_roots { lindex $root 2 }]
while {[llength $walk]} {
  set net [lindex $walk end]
  set walk [lrange $walk 0 end-1]
  if {[dict exists $mapped $net] || ![dict exists $driver_cell $net]} continue
  set name [dict get $driver_cell $net]
  if {[dict exists $needed $name]} continue
  dict set needed $name 1
  lassign [dict get $cell_pins $name] master_name pins
  set master [$db findMaster $master_name]
  foreach {pin input} $pins {
    if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} {
      lappend walk $input
    }
  }
}
puts "cone cells still needed: [dict size $needed] of [llength $eco_cells]"

# Match each cone cell with a layout cell of the same function and inputs
# A cell whose inputs all map to layout nets, and which the layout already has
# with those inputs, is reused; the others are new. Cells are taken from the
# inputs forward.
set pending [dict keys $needed]
set new_cells {}
set new_nets [dict create]
set reused 0
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    lassign [dict get $cell_pins $name] master_name pins
    set master [$db findMaster $master_name]
    set inputs {}
    set outputs {}
    set ready 1
    set fresh 0
    foreach {pin net} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        lappend outputs $pin $net
        continue
      }
      if {[dict exists $new_nets $net]} {
        set fresh 1
      } elseif {![dict exists $mapped $net]} {
        set ready 0
        break
      }
      lappend inputs $pin $net
    }
    if {!$ready} {
      lappend next $name
      continue
    }
    set match NULL
    if {!$fresh && [llength $inputs]} {
      set function [function_of $master_name]
      set wanted {}
      foreach {pin net} $inputs {
        lappend wanted $pin [dict get $mapped $net]
      }
      set first const0
      foreach value [dict values $wanted] {
        if {$value ni {const0 const1}} {
          set first $value
          break
        }
      }
      if {$first ni {const0 const1}} {
        foreach load [loads_of $first] {
          set candidate [$load getInst]
          if {[function_of [[$candidate getMaster] getName]] ne $function} continue
          set have {}
          foreach {pin net} $inputs {
            set iterm [$candidate findITerm $pin]
            set candidate_net [expr {[$iterm getNet] eq "NULL" ? "NULL" : [source_of [$iterm getNet]]}]
            lappend have $pin $candidate_net
          }
          if {[is_symmetric $function]} {
            set same [expr {[lsort [dict values $have]] eq [lsort [dict values $wanted]]}]
          } else {
            set same [expr {$have eq $wanted}]
          }
          if {$same} {
            set match $candidate
            break
          }
        }
      }
    }
    if {$match ne "NULL"} {
      foreach {pin net} $outputs {
        dict set mapped $net [[$match findITerm $pin] getNet]
      }
      incr reused
    } else {
      lappend new_cells $name
      foreach {pin net} $outputs {
        dict set new_nets $net 1
      }
    }
  }
  if {[llength $next] == [llength $pending]} {
    error "cone cells whose inputs never resolve: [lrange $next 0 9]"
  }
  set pending $next
}
puts "cone cells reused: $reused, new: [llength $new_cells]"

# Find what drives each changed point
# The database escapes the brackets in names that the netlist gives plainly,
# so copies are found by their plain names.
set gate_copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_copy[0-9]+$} [string map {\\ {}} [$inst getName]] -> gate]} {
    dict lappend gate_copies $gate $inst
  }
}
set changes {}
foreach root $eco_roots {
  lassign $root name pin net
  if {[dict exists $new_nets $net]} {
    set target "new $net"
  } elseif {[dict exists $mapped $net]} {
    set target "net [dict get $mapped $net]"
  } else {
    error "point $name has no driver in the cones"
  }
  set insts [list [$block findInst $name]]
  if {[lindex $insts 0] eq "NULL"} {
    error "point $name is not in the layout"
  }
  # Copies of a clock gate share its enable
  set plain [string map {\\ {}} $name]
  if {[dict exists $gate_copies $plain]} {
    lappend insts {*}[dict get $gate_copies $plain]
  }
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kind [lindex $target 0]
    set value [lindex $target 1]
    if {$kind eq "net" && $value ni {const0 const1} && $old ne "NULL" && [source_of $old] eq $value} continue
    lappend changes [list $inst $pin $target]
  }
}
puts "pins to connect again: [llength $changes]"

# Measure the released cones that the change replaces
# Only their cells, and the antenna diodes on their nets, can be left without a
# load, which bounds what the ECO removes. The figures are printed before any
# edit.
set released_cells [dict create]
set released_nets [dict create]
set walk {}
foreach change $changes {
  set net [[[lindex $change 0] findITerm [lindex $change 1]] getNet]
  if {$net ne "NULL"} {
    lappend walk $net
  }
}
while {[llength $walk]} {
  set net [lindex $walk end]
  set walk [lrange $walk 0 end-1]
  if {[dict exists $released_nets [$net getName]]} continue
  dict set released_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict set released_cells [[$iterm getInst] getName] 1
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(s?df|s?dl|sedf|edf)[a-z]*_[0-9]+$} [$master getName]]} continue
  dict set released_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend walk [$iterm getNet]
    }
  }
}
puts "ECO_FIGURE cone_cells [llength $eco_cells]"
puts "ECO_FIGURE cone_inputs [llength $eco_inputs]"
puts "ECO_FIGURE new_cells [llength $new_cells]"
puts "ECO_FIGURE reconnected_pins [llength $changes]"
puts "ECO_FIGURE released_cone_cells [dict size $released_cells]"
puts "ECO_FIGURE released_cone_nets [dict size $released_nets]"
if {$dry_run} {
  puts "new cells: [lsort $new_cells]"
  exit 0
}

# Take the fill out for the new cells
remove_fillers

# Make the new nets and cells
set name_index 0
proc new_name {prefix} {
  global block eco_name name_index
  while {[$block findInst ${eco_name}_${prefix}_$name_index] ne "NULL"
         || [$block findNet ${eco_name}_${prefix}_$name_index] ne "NULL"} {
    incr name_index
  }
  set name ${eco_name}_${prefix}_$name_index
  incr name_index
  return $name
}
set layout_nets [dict create]
foreach net [dict keys $new_nets] {
  dict set layout_nets $net [odb::dbNet_create $block [new_name net]]
}

# Give each constant input a tie cell of its own
proc tie_net {value} {
  global block db tie_cell
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] [new_name tie]]
  set net [odb::dbNet_create $block [new_name net]]
  [$tie findITerm [expr {$value eq "const1" ? "HI" : "LO"}]] connect $net
  return $net
}

proc layout_net_of {net} {
  global layout_nets mapped
  if {[dict exists $layout_nets $net]} {
    return [dict get $layout_nets $net]
  }
  set value [dict get $mapped $net]
  if {$value in {const0 const1}} {
    return [tie_net $value]
  }
  return $value
}

set added {}
foreach name $new_cells {
  lassign [dict get $cell_pins $name] master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [new_name cell]]
  lappend added $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [layout_net_of $net]
  }
}

# Connect each changed point to its new driver
foreach change $changes {
  lassign $change inst pin target
  lassign $target kind value
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  if {$kind eq "new"} {
    $iterm connect [dict get $layout_nets $value]
  } elseif {$value in {const0 const1}} {
    $iterm connect [tie_net $value]
  } else {
    $iterm connect $value
  }
}

# Find whether a cell may stand on a chain between two registers
# Repair puts buffers, delay cells and pairs of inverters there.
proc is_scan_repeater {master} {
  expr {[is_buffer $master] || [regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [$master getName]]}
}

# Find the scan input or scan_out port that follows a register on its chain
# The chain may run through repeaters, which stay in place.
proc chain_successor {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {Q Q_N} && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list pin $iterm]
      } elseif {[is_scan_repeater [[$iterm getInst] getMaster]]} {
        set out [net_driver_of_inst [$iterm getInst]]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "register [$inst getName] has [llength $found] successors on its chain"
  }
  return [lindex $found 0]
}

# Find the register whose scan input a net reaches, through buffers
proc scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [$iterm getInst]
      } elseif {[is_scan_repeater [[$iterm getInst] getMaster]]} {
        set out [net_driver_of_inst [$iterm getInst]]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Join a scan input or scan_out port to another net
# A held register is freed for the edit and held again.
proc rejoin {successor net} {
  lassign $successor kind term
  set held 0
  if {$kind eq "pin"} {
    set held [[$term getInst] isDoNotTouch]
    [$term getInst] setDoNotTouch 0
  }
  $term disconnect
  $term connect $net
  if {$held} {
    [$term getInst] setDoNotTouch 1
  }
}

# Take the removed registers out of their chains
# The register's successor reads what the register read, and the register
# goes. Its cone then drives nothing and is removed below.
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the layout"
  }
  rejoin [chain_successor $inst] [[$inst findITerm SCD] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend removed_outputs [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}
puts "registers removed: [llength $eco_removed]"

# Remove the cells that no longer drive anything
# The loop repeats until no cell is left without a load, and takes the antenna
# diodes of the emptied nets with it. Registers and cells that drove nothing
# before the change stay.
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [dict exists $unread_before [$inst getName]]} continue
    if {[regexp {__(s?df|s?dl|sedf|edf)[a-z]*_[0-9]+$} [$master getName]]} continue
    if {[is_unread $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "cells removed: $removed"

# Tie low what still reads a removed register
# A released net that the proof found equal to a patched one can still read
# the register in its structure, though its value does not depend on it.
set tied 0
foreach name [lsort -unique [concat {} [expr {[info exists removed_outputs] ? $removed_outputs : {}}]]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_driver $net] ne "NULL" || ![llength [$net getITerms]]} continue
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${eco_name}_tie_removed_$tied]
  [$tie findITerm LO] connect $net
  incr tied
}
puts "nets of removed registers tied low: $tied"

# Check that every read net has a driver
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  if {[net_driver $net] eq "NULL"} {
    error "net [$net getName] is read by [llength [$net getITerms]] pins and has no driver"
  }
}

# Hold every released cell
# Repair may then add buffers and size new cells, but never resizes, moves or
# removes a released cell, so the released placement stays as it is. The mark
# is kept in the database for the later stages.
foreach name [dict keys $before_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# Place each new cell between its drivers and its loads
# A cell is pulled to the drivers of its inputs and the loads of its output.
# Cells joined only to other new cells take their places in later rounds, and
# every round starts from the places of the one before.
foreach inst [$block getInsts] {
  if {[string match ${eco_name}_tie_* [$inst getName]]} {
    lappend added $inst
  }
}
proc place_new_cells {cells rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          set others [lsearch -all -inline -not [$net getITerms] $iterm]
        } else {
          set others [net_driver $net]
        }
        foreach other $others {
          if {$other eq "NULL"} continue
          set other_inst [$other getInst]
          if {[$other_inst getPlacementStatus] eq "NONE"} continue
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach entry $added_registers {
  lappend added [lindex $entry 0]
}
place_new_cells $added 4
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

# Read each input from the nearest copy of its signal
# A released signal often reaches its loads through a tree of buffers. A new
# cell reads the net of that tree whose driver is nearest, not the root, to
# keep long wires and loads off the root. Delay cells are not entered, since
# their nets carry the signal late, and neither are new buffers: two of them on
# one net could each take the other's output and close a loop.
proc buffer_tree {net} {
  global eco_name
  set nets [list $net]
  set walk [list $net]
  while {[llength $walk]} {
    set net [lindex $walk end]
    set walk [lrange $walk 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
          || [string match ${eco_name}_* [$inst getName]]} continue
      set out [net_driver_of_inst $inst]
      if {$out ne "NULL"} {
        lappend nets $out
        lappend walk $out
      }
    }
  }
  return $nets
}
set moved_inputs 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match ${eco_name}_* [$net getName]]
        || [[$iterm getMTerm] getName] eq "CLK"} continue
    set best $net
    set best_distance inf
    foreach candidate [buffer_tree $net] {
      set driver [net_driver $candidate]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "inputs moved to a nearer copy: $moved_inputs"

# Clock each added register from the nearest released register of its clock
# The clock tree has split the patched netlist's clock net, and the nearest
# leaf keeps the new register's latency close to its neighbours'.
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  expr {abs($x - $ox) + abs($y - $oy)}
}
# A leaf takes at most two added registers, because in run 062 the nearest
# clk_cmd leaves took 58 and 54 of the added registers, and they
# read 548 and 496 fF against a limit of 330 fF, which made one released
# register 1.45 ns late.
set leaf_added_limit 2
set leaf_added [dict create]
foreach entry $added_registers {
  lassign $entry inst siblings clock_from
  if {$clock_from ne ""} {
    set gate_net [dict get $state_nets $clock_from]
    [$inst findITerm CLK] connect $gate_net
    dict set clock_sibling [$inst getName] [dict get $clock_sibling [[[net_driver $gate_net] getInst] getName]]
    continue
  }
  set best NULL
  foreach limit [list $leaf_added_limit inf] {
    foreach name $siblings {
      set sibling [$block findInst $name]
      if {$sibling eq "NULL"} continue
      set leaf [[[$sibling findITerm CLK] getNet] getName]
      if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $limit} continue
      if {$best eq "NULL" || [distance $inst $sibling] < [distance $inst $best]} {
        set best $sibling
      }
    }
    if {$best ne "NULL"} break
  }
  if {$best eq "NULL"} {
    error "added register [$inst getName] has no released register on its clock in the layout"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  dict incr leaf_added [[[$best findITerm CLK] getNet] getName]
  dict set clock_sibling [$inst getName] $best
}

# Walk the chains from their scan_in ports
proc walk_chains {} {
  global chain_counts
  set chains {}
  set chain 0
  foreach {domain count} $chain_counts {
    for {set k 0} {$k < $count} {incr k} {
      set members {}
      set inst [scan_load [port_net scan_in\[$chain\]]]
      while 1 {
        lappend members $inst
        lassign [chain_successor $inst] kind term
        if {$kind eq "port"} {
          if {[$term getName] ne "scan_out\[$chain\]"} {
            error "chain $chain ends at [$term getName]"
          }
          break
        }
        set inst [$term getInst]
        if {[llength $members] > 100000} {
          error "chain $chain does not end"
        }
      }
      lappend chains [list $domain $members]
      incr chain
    }
  }
  return $chains
}

# Put each added register on a chain of its clock's domain
# It follows the nearest register of the domain's shortest chain, so that the
# chains stay within one register of each other. A synchronizer's first stage
# is passed over, since it must feed its second stage alone.
set chains [walk_chains]
set chain_of [dict create]
set index 0
foreach chain $chains {
  foreach member [lindex $chain 1] {
    dict set chain_of [$member getName] $index
  }
  incr index
}
foreach entry [lsort -index 0 $added_registers] {
  set inst [lindex $entry 0]
  if {[$inst findITerm SCD] eq "NULL"} continue
  set sibling [dict get $clock_sibling [$inst getName]]
  if {![dict exists $chain_of [$sibling getName]]} {
    error "register [$sibling getName] is on no chain"
  }
  set domain [lindex $chains [dict get $chain_of [$sibling getName]] 0]
  set shortest {}
  foreach chain $chains {
    if {[lindex $chain 0] eq $domain} {
      lappend shortest [llength [lindex $chain 1]]
    }
  }
  set shortest [tcl::mathfunc::min {*}$shortest]
  set best NULL
  set best_chain -1
  set index 0
  foreach chain $chains {
    lassign $chain chain_domain members
    if {$chain_domain eq $domain && [llength $members] == $shortest} {
      foreach member $members {
        if {[string match *first_stage* [$member getName]]} continue
        if {$best eq "NULL" || [distance $inst $member] < [distance $inst $best]} {
          set best $member
          set best_chain $index
        }
      }
    }
    incr index
  }
  set successor [chain_successor $best]
  [$inst findITerm SCD] connect [[lindex $successor 1] getNet]
  rejoin $successor [[$inst findITerm Q] getNet]
  lassign [lindex $chains $best_chain] chain_domain members
  set at [expr {[lsearch -exact $members $best] + 1}]
  lset chains $best_chain [list $chain_domain [linsert $members $at $inst]]
  dict set chain_of [$inst getName] $best_chain
  puts "[$inst getName] joins chain $best_chain after [$best getName]"
}

# Even out each domain's chains
# Removed registers can leave a chain two shorter than another of its domain.
# The register of the longest chain that lies nearest to the shortest chain
# then moves to it, after its nearest register. Synchronizer stages stay.
proc movable_on_chain {inst members} {
  set at [lsearch -exact $members $inst]
  if {[string match *first_stage* [$inst getName]]} {
    return 0
  }
  expr {$at == 0 || ![string match *first_stage* [[lindex $members [expr {$at - 1}]] getName]]}
}
while 1 {
  set moved 0
  foreach {domain count} $chain_counts {
    set longest -1
    set shortest -1
    set index 0
    foreach chain $chains {
      if {[lindex $chain 0] eq $domain} {
        set length [llength [lindex $chain 1]]
        if {$longest < 0 || $length > [llength [lindex $chains $longest 1]]} {
          set longest $index
        }
        if {$shortest < 0 || $length < [llength [lindex $chains $shortest 1]]} {
          set shortest $index
        }
      }
      incr index
    }
    set long_members [lindex $chains $longest 1]
    set short_members [lindex $chains $shortest 1]
    if {[llength $long_members] - [llength $short_members] <= 1} continue
    set best {}
    set best_distance inf
    set step [expr {max(1, [llength $short_members] / 200)}]
    for {set i 0} {$i < [llength $short_members]} {incr i $step} {
      set target [lindex $short_members $i]
      if {[string match *first_stage* [$target getName]]} continue
      foreach member $long_members {
        set d [distance $member $target]
        if {$d < $best_distance && [movable_on_chain $member $long_members]} {
          set best [list $member $target]
          set best_distance $d
        }
      }
    }
    lassign $best member target
    rejoin [chain_successor $member] [[$member findITerm SCD] getNet]
    set successor [chain_successor $target]
    rejoin [list pin [$member findITerm SCD]] [[lindex $successor 1] getNet]
    rejoin $successor [[$member findITerm Q] getNet]
    set long_members [lsearch -all -inline -not -exact $long_members $member]
    set at [expr {[lsearch -exact $short_members $target] + 1}]
    lset chains $longest [list $domain $long_members]
    lset chains $shortest [list $domain [linsert $short_members $at $member]]
    puts "[$member getName] moves from chain $longest to chain $shortest after [$target getName]"
    set moved 1
  }
  if {!$moved} break
}

# Record the chains for the scan shift simulation
set chain_report [open $report_dir/scan_chains.txt w]
set index 0
foreach chain [walk_chains] {
  lassign $chain domain members
  set line [format "chain %d %s %d registers, ends at %s" $index $domain [llength $members] [[lindex $members end] getName]]
  puts $chain_report $line
  puts $line
  incr index
}
close $chain_report
place_new_cells $added 2

# Spread the new cells by wire length
# Every released cell is locked, so the placer moves only the new cells, from
# the places that the pull above gave them into free sites near their nets.
# A density a little above the released rows' keeps a new cell near the
# cells that it reads; a trial at 0.75 left an overflow of 40,934 when only
# the changed nets were routed again.
set eco_density 0.6
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_placement -incremental -density $eco_density -random_seed $place_seed
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Clock each added register and gate again from a leaf near its new place
# The leaves above were chosen before the placer spread the new cells, and in
# run 063 it put registers 270 to 1,180 um from their leaves: 263 of the 388
# pins over the slew limit on its routed change were clock pins, and the
# clock divider's leaf, loaded with one of them, made clk_link's skew 4.66 ns.
# A register now takes the leaf of its clock whose driver is nearest, among
# those with fewer than two added registers. An added gate takes the net that
# feeds the nearest buffer leaf, so that it stands in the tree as a leaf does.
# The divider's leaf is never taken, because its registers set the phase of
# clk_cmd and clk_reg.
set leaf_cache [dict create]
proc sibling_leaves {siblings} {
  global block leaf_cache
  if {[dict exists $leaf_cache $siblings]} {
    return [dict get $leaf_cache $siblings]
  }
  set leaves [dict create]
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} continue
    set net [[$sibling findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set divider 0
    foreach iterm [$net getITerms] {
      if {[string match u_clk_gen.* [[$iterm getInst] getName]]} {
        set divider 1
        break
      }
    }
    if {$divider} continue
    dict set leaves [$net getName] [list $net [$driver getInst]]
  }
  dict set leaf_cache $siblings $leaves
  return $leaves
}
proc leaf_feed {driver} {
  global clock_pad_cells
  if {![is_buffer [$driver getMaster]]} {
    return NULL
  }
  set feed NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
      break
    }
  }
  # Step past a trim delay cell that drives this leaf alone
  # The release's trim puts a delay cell ahead of an early leaf, and a new
  # cell hung on its output arrives late with that leaf: in run 068 the new
  # leaf eco2_clock_leaf38 on clock_trim_delay217 clocked its registers at
  # 3.80 ns at ss, over the 3.5 ns insertion limit, where the tap's other
  # leaves arrive at about 3.05 ns.
  while {$feed ne "NULL" && [llength [$feed getITerms]] == 2} {
    set trim [net_driver $feed]
    if {$trim eq "NULL" || [[[$trim getInst] getMaster] getName] ni $clock_pad_cells} break
    set upstream [[$trim getInst] findITerm A]
    if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} break
    set feed [$upstream getNet]
  }
  return $feed
}

# Split each added gate's registers into groups of a leaf's span
# In run 062 an added gate's unbuffered clock net to registers far off read a
# slew of 3.1 ns, and in run 063, with the gate amid its registers, 2.25 ns
# over 560 um. A group whose pins span more than clock_leaf_span is halved across its
# longer side until each fits. The gate keeps the first group from its centre,
# and a copy with the same enable and test enable drives each other group, as
# the release's clock tree does with its gates.
proc pin_span {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_pins {items limit {most 1000000}} {
  lassign [pin_span $items] width height
  if {($width + $height <= $limit && [llength $items] <= $most) || [llength $items] < 2} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $index $items]
  set half [expr {[llength $items] / 2}]
  concat [split_pins [lrange $items 0 [expr {$half - 1}]] $limit $most] \
    [split_pins [lrange $items $half end] $limit $most]
}
proc group_centre {items} {
  set n [llength $items]
  list [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double($n))}] \
    [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double($n))}]
}
set dbu [$block getDbUnitsPerMicron]
set reclock {}
set gate_copy_count 0
foreach entry $added_registers {
  lassign $entry inst siblings clock_from
  if {$clock_from ne ""} continue
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend reclock [list $inst $siblings 0]
    continue
  }
  set items {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }
  set groups [split_pins $items [expr {round($clock_leaf_span * $dbu)}]]
  $inst setLocation {*}[group_centre [lindex $groups 0]]
  lappend reclock [list $inst $siblings 1]
  set copy_index 0
  foreach group [lrange $groups 1 end] {
    incr copy_index
    set name "[$inst getName]_copy$copy_index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    lappend reclock [list $copy $siblings 1]
    incr gate_copy_count
  }
}
puts "copies of added clock gates: $gate_copy_count"

# Find the leaf of a clock whose driver is nearest to a point
# With gates set, only buffer leaves count; with a limit, only leaves with
# fewer added registers than the limit.
proc nearest_leaf {leaves x y gates limit {spare_trims 0}} {
  global leaf_added feed_added
  set best ""
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    if {$gates} {
      set feed [leaf_feed $driver]
      if {$feed eq "NULL"} continue
      if {[dict exists $feed_added [$feed getName]] && [dict get $feed_added [$feed getName]] >= $limit} continue
      if {$spare_trims && [drives_delay_cell $feed]} continue
    } elseif {[dict exists $leaf_added $name] && [dict get $leaf_added $name] >= $limit} {
      continue
    }
    lassign [$driver getLocation] lx ly
    set d [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  list $best $best_distance
}

# Find the feed for a new leaf or gate
# A feed that drives one of the balance's delay cells is passed over while
# any other feed of the clock serves: such a cell's delay follows the slew at
# its input, and in run 069 the new cells on two such tap nets (one on one,
# eight on the other) made the released registers behind their delay cells
# 0.36 to 0.37 ns later than in the release, over the 3.5 ns insertion limit
# at ss.
# A feed takes one new cell while another feed within a leaf's span is free,
# and two while another such feed has one, because several new
# leaves on one net slowed it: in run 065 a leaf's input read 1.37 ns of slew,
# and the clock divider's registers, on a leaf of such a net, came 0.29 ns
# later. Keeping the divider's feeds free, or the limit without the reach,
# sent groups up to 900 um away.
proc drives_delay_cell {net} {
  global clock_pad_cells
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_pad_cells} {
      return 1
    }
  }
  return 0
}
proc nearest_feed {leaves x y} {
  global feed_added clock_leaf_span dbu
  foreach spare_trims {1 0} {
    foreach limit {1 2 inf} {
      lassign [nearest_leaf $leaves $x $y 1 $limit $spare_trims] best best_distance
      if {$best ne "" && ($best_distance <= $clock_leaf_span * $dbu || $limit eq "inf")} break
    }
    if {$best ne ""} break
  }
  if {$best ne ""} {
    dict incr feed_added [[leaf_feed [lindex [dict get $leaves $best] 1]] getName]
  }
  list $best $best_distance
}

set feed_added [dict create]

# A register takes a leaf whose driver stands within half a leaf's span.
# Added registers that the placer put in a cluster outgrow the leaves nearby
# (the first try of this stage, with no bound, clocked them over a median of
# 139 um and up to 575 um), so the rest get new leaf buffers of their own, in
# groups of a leaf's span and at most 16 registers, each fed from the net
# that feeds the nearest buffer leaf of its clock, as an added gate is. Where
# the nearest leaf is a released clock gate or its copy, another copy of
# that gate drives the group instead.
set leaf_added [dict create]
set leaf_reach [expr {round($clock_leaf_span / 2.0 * $dbu)}]
set leaf_distances {}
set gate_feeds 0
set unplaced [dict create]
foreach entry $reclock {
  lassign $entry inst siblings is_gate
  lassign [$inst getLocation] x y
  set leaves [sibling_leaves $siblings]
  set clk [$inst findITerm CLK]
  if {$is_gate} {
    lassign [nearest_feed $leaves $x $y] best best_distance
    if {$best eq ""} {
      puts "added clock gate [$inst getName] keeps its leaf: no buffer leaf of its clock"
      continue
    }
    $clk disconnect
    $clk connect [leaf_feed [lindex [dict get $leaves $best] 1]]
    incr gate_feeds
    lappend leaf_distances [expr {$best_distance / double($dbu)}]
    continue
  }
  lassign [nearest_leaf $leaves $x $y 0 $leaf_added_limit] best best_distance
  if {$best eq "" || $best_distance > $leaf_reach} {
    dict lappend unplaced $siblings [list $clk $x $y]
    continue
  }
  $clk disconnect
  $clk connect [lindex [dict get $leaves $best] 0]
  dict incr leaf_added $best
  lappend leaf_distances [expr {$best_distance / double($dbu)}]
}
set new_leaves 0
set leaf_master [$db findMaster [lindex $clock_leaf_sizes 0 0]]
set new_gate_copies 0
dict for {siblings items} $unplaced {
  set leaves [sibling_leaves $siblings]
  foreach group [split_pins $items [expr {round($clock_leaf_span * $dbu)}] 16] {
    lassign [group_centre $group] x y
    lassign [nearest_leaf $leaves $x $y 0 inf] best best_distance
    if {$best eq ""} {
      error "added register [[[lindex $group 0 0] getInst] getName] has no leaf of its clock"
    }
    set driver [lindex [dict get $leaves $best] 1]
    if {[string match $clock_gate_pattern [[$driver getMaster] getName]]} {
      # A gated clock's leaves are the gate and its copies: another copy
      # drives the group, with the gate's clock, enable and test enable
      regsub {_copy[0-9]+$} [$driver getName] {} gate_name
      set k 1
      while {[$block findInst ${gate_name}_copy$k] ne "NULL"} {
        incr k
      }
      set name ${gate_name}_copy$k
      set leaf [odb::dbInst_create $block [$driver getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$leaf findITerm $pin] connect [[$driver findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$leaf findITerm GCLK] connect $net
      incr new_gate_copies
    } else {
      lassign [nearest_feed $leaves $x $y] best best_distance
      if {$best eq ""} {
        error "added register [[[lindex $group 0 0] getInst] getName] has no buffer leaf of its clock"
      }
      set name ${eco_name}_clock_leaf$new_leaves
      set leaf [odb::dbInst_create $block $leaf_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [leaf_feed [lindex [dict get $leaves $best] 1]]
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
    }
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend added $leaf
    incr new_leaves
    lappend leaf_distances [expr {$best_distance / double($dbu)}]
  }
}
set leaf_distances [lsort -real $leaf_distances]
puts "added registers on released leaves: [dict size $leaf_added] leaves, new leaves: $new_leaves\
  (of which copies of released gates: $new_gate_copies),\
  gates on a leaf's feed: $gate_feeds, feed or leaf distance median\
  [lindex $leaf_distances [expr {[llength $leaf_distances] / 2}]] um, largest [lindex $leaf_distances end] um"
connect_supplies

# Estimate the wires of the new nets
# The new cells are legalized first, so that the estimates follow their real
# places. The released nets then take their extracted parasitics back.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
read_corner_spefs $base_dir/$design

# Repair slew, load, setup and hold around the change
# The estimates read slower than the routed wires: in run 069 the global
# routes gave 0.26 ns of setup slack where the extracted wires gave 0.78 ns,
# and repair for a 0.3 ns margin on them took 1,611 buffers and 3,656 larger
# cells, so the change ended 11,600 um2 over the cell-area goal. Setup is therefore repaired here without a margin, and
# the next stage repairs it on the extracted wires with one. Setup repair
# holds scan_en low, as the functional mode does, and hold repair leaves it
# free for the shift paths. Slew and load keep smaller margins than the
# release's, because the final stage repairs both on its extracted wires.
set eco_setup_margin 0.0
set eco_slew_margin 10
set eco_cap_margin 5
proc repair_change {} {
  global eco_setup_margin eco_slew_margin eco_cap_margin hold_margin
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
}
repair_change

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "cells added or resized: $changed"

# Route every signal net again
# Routing only the changed nets left an overflow of 40,934 and a detailed
# route that rested at 16,768 violations, because the change replaces a
# quarter of the logic. The whole block is routed again as the flow's routing
# stage does, with the clock nets, whose cells stay as released.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets to route again: $rerouted"
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_change_congestion.rpt -verbose

# Repair slew, load, setup and hold on the global routes
# The routes of the whole block run longer than the placement estimates, and
# run 061 left this to the repair stage, which added 2,133 buffers after the
# detailed route and took 27 minutes to route them. The steps are the routing
# stage's, with the released cells held and locked until the detailed route
# ends. Repair on the global routes legalizes the buffers that it inserts,
# and in run 066 it moved 1,834 released cells by a few um while they were
# only held. Antenna repair and the detailed route's own legalize their diodes
# in the same way.
set released_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released_locked $inst
  }
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_change
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $report_dir/7_change_congestion_repair.rpt
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
detailed_route -output_drc $report_dir/7_change_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
foreach inst $released_locked {
  $inst setPlacementStatus PLACED
}

# Save the routed change for timing repair
# The next stages repair setup and hold on these wires, and the release's ECO
# stage then repairs antennas, fills the rows and writes the final layout.
connect_supplies
save_stage 7_change
extract_corners $db_dir/7_change
report_tns
report_worst_slack -max
report_worst_slack -min
