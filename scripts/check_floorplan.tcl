# Floorplan and scan check of Gunnera-SAS

# Take the flow's settings and the DEF that FLOW_CHECK_DEF names
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set def_file $::env(FLOW_CHECK_DEF)
set report [open $report_dir/check_floorplan.txt w]
set failures 0

# Report one check
proc verdict {name ok text} {
  global report failures
  set line [format "%-24s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

# Read the placed design with its functional constraints
puts "reading $def_file"
read_views
read_def $def_file
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# Check the flow's settings against the floorplan targets
puts "checking the settings"
verdict settings_utilization [expr {$core_utilization == 0.45}] "starting utilization $core_utilization"
verdict settings_channels [expr {$channel_width >= 60.0 && $address_channel_width >= 80.0}] \
  "channels $channel_width um, beside read address corners $address_channel_width um"
verdict settings_layers [expr {$signal_layers eq "met1-met4"}] "signal layers $signal_layers"
verdict settings_chains [expr {$chain_counts eq {clk_link 4 clk_cmd 3 clk_reg 1}}] "chains $chain_counts"

# Check the outline and the utilization
puts "checking the outline"
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - 2.0) < 0.005}] [format "die %.1f x %.1f um, width over height %.3f" \
  [um [$die dx]] [um [$die dy]] $aspect]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set start_utilization ""
set channel [open $report_dir/floorplan.txt]
foreach line [split [read $channel] \n] {
  regexp {^utilization_pct (\S+)} $line -> start_utilization
}
close $channel
verdict utilization [expr {$start_utilization ne "" && abs($start_utilization - 45.0) <= 3.0
  && $placed_utilization >= $start_utilization && $placed_utilization <= 70.0}] \
  [format "starting %s%%, placed %.1f%% of the core" $start_utilization $placed_utilization]

# Check the macros: orientation, channels and keep-outs
puts "checking the macros"
set targets {
  u_rxbuf0 R0 u_txbuf0 MX u_txbuf1 MX u_rxbuf1 R0
  u_key_lo R0 u_key_hi R0 u_ctx_lo R0 u_ctx_hi R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
dict for {name orient} $targets {
  set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] *$name*]
  if {[llength $found] != 1} {
    verdict orient_$name 0 "[llength $found] macros match"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  verdict orient_$name [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], target $orient"
}

# Check that the key macros end on the core's centre line
# The floorplan snaps the macro to the site grid, so one site is allowed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] *u_key_hi*]
if {[llength $found] == 1} {
  set east [[[$block findInst [lindex $found 0]] getBBox] xMax]
  verdict key_centre [expr {abs($east - $core_centre) <= $site_width}] \
    [format "u_key_hi east edge at %.2f um, core centre line at %.2f um from the core's west edge" \
    [um [expr {$east - [$core xMin]}]] [um [expr {$core_centre - [$core xMin]}]]]
} else {
  verdict key_centre 0 "[llength $found] macros match u_key_hi"
}

# Find the free distance from a macro side to the next macro or core edge
proc clearance {inst side} {
  global macros core
  set box [$inst getBBox]
  switch $side {
    W { set gap [expr {[$box xMin] - [$core xMin]}] }
    E { set gap [expr {[$core xMax] - [$box xMax]}] }
    S { set gap [expr {[$box yMin] - [$core yMin]}] }
    N { set gap [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    set beside_y [expr {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]}]
    set beside_x [expr {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]}]
    if {$side eq "W" && $beside_y && [$o xMax] <= [$box xMin]} { set gap [expr {min($gap, [$box xMin] - [$o xMax])}] }
    if {$side eq "E" && $beside_y && [$o xMin] >= [$box xMax]} { set gap [expr {min($gap, [$o xMin] - [$box xMax])}] }
    if {$side eq "S" && $beside_x && [$o yMax] <= [$box yMin]} { set gap [expr {min($gap, [$box yMin] - [$o yMax])}] }
    if {$side eq "N" && $beside_x && [$o yMin] >= [$box yMax]} { set gap [expr {min($gap, [$o yMin] - [$box yMax])}] }
  }
  um $gap
}

# Find the sides of a macro that hold pins of a group
proc pin_sides {inst group} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {![string match $group\\\[* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
      S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sides $side
  }
  return $sides
}

foreach inst $macros {
  set name [$inst getName]
  set narrow {}
  foreach side {W E S N} {
    set gap [clearance $inst $side]
    if {$gap < $channel_width} {
      lappend narrow [format "%s %.1f um" $side $gap]
    }
  }
  verdict channels_[lindex [split $name .] 0] [expr {![llength $narrow]}] \
    [expr {[llength $narrow] ? "narrow: [join $narrow {, }]" : "at least $channel_width um on every side"}]

  # The side with most read address pins faces a wide channel
  set sides [pin_sides $inst addr1]
  set corner [lindex [lsort -integer -stride 2 -index 1 -decreasing [dict filter $sides key W E]] 0]
  set gap [clearance $inst $corner]
  verdict address_[lindex [split $name .] 0] [expr {$gap >= $address_channel_width}] \
    [format "read address pins %s, channel on %s %.1f um" $sides $corner $gap]

  # No cell stands in the halo, and the halo is a hard blockage
  set box [$inst getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  set lx [expr {[$box xMin] - $halo}]
  set ly [expr {[$box yMin] - $halo}]
  set ux [expr {[$box xMax] + $halo}]
  set uy [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set c [$cell getBBox]
    if {[$c xMin] < $ux && $lx < [$c xMax] && [$c yMin] < $uy && $ly < [$c yMax]} {
      incr intruders
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= $lx && [$b yMin] <= $ly && [$b xMax] >= $ux && [$b yMax] >= $uy} {
      set covered 1
    }
  }
  verdict keepout_[lindex [split $name .] 0] [expr {$covered && !$intruders}] \
    [format "halo %.1f um blocked %s, %d cells inside" $macro_halo [expr {$covered ? "yes" : "no"}] $intruders]
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict soft_channels [expr {$soft >= 7}] "$soft soft blockages over the channels"

# Check the pin sides
puts "checking the pins"
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
    S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
  list [lindex [lsort -integer -stride 2 -index 1 $distances] 0] $x $y
}
set groups {
  phy {phy0_* phy1_*} S {}
  buffer_manager {bm_*} E {}
  pass_in {pt_in*} W {}
  pass_out {pt_out*} E {}
  ftl {ftl_*} N west
  register {reg_*} N east
  clock_reset {clk_link rst_*} S centre
  test {test_mode scan_en scan_in* scan_out*} N {}
}
foreach {group patterns edge where} $groups {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} continue
    incr count
    lassign [pin_edge $bterm] side x y
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$side ne $edge || $layer ni {met2 met3}
        || ($where eq "west" && $x >= $centre_x) || ($where eq "east" && $x <= $centre_x)
        || ($where eq "centre" && abs($x - $centre_x) > 100 * $dbu)} {
      lappend wrong "$name $side $layer"
    }
  }
  verdict pins_$group [expr {$count > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced: [lrange $wrong 0 3]" : "$count pins on $edge $where"}]
}
set uneven 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set out [$block findBTerm pt_out\[$bit\]]
  if {$out eq "NULL" || [lindex [pin_edge $bterm] 2] != [lindex [pin_edge $out] 2]} {
    incr uneven
  }
}
verdict pins_pass_height [expr {!$uneven}] "$uneven pt_in bits without a pt_out bit at the same height"

# Every signal pin on its rectangle of the pin plan
set plan [read_pin_plan $pin_plan]
set off_plan {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $plan $name]} {
    lappend unplanned $name
    continue
  }
  lassign [dict get $plan $name] layer_name xmin ymin xmax ymax
  set boxes [join [lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  set box [lindex $boxes 0]
  if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer_name
      || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $xmin $ymin $xmax $ymax]} {
    lappend off_plan $name
  }
}
set missing [lmap name [dict keys $plan] { expr {[$block findBTerm $name] eq "NULL" ? $name : [continue]} }]
verdict pins_plan [expr {![llength $off_plan] && ![llength $unplanned] && ![llength $missing]}] \
  "[dict size $plan] pins in the plan; [llength $off_plan] off their rectangle[expr {[llength $off_plan] ? " ([lrange $off_plan 0 4])" : ""}], [llength $unplanned] ports not in it, [llength $missing] names not ports"

# Check the scan chains
# Each chain runs from scan_in[k] through the scan inputs of its registers to
# scan_out[k], through buffers where repair put them.
puts "checking the scan chains"
set walked_nets {}
proc loads_through_repeaters {net} {
  lappend ::walked_nets $net
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set out [$inst findITerm X]
      if {$out eq "NULL"} {
        set out [$inst findITerm Y]
      }
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[loads_through_repeaters [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set register_clocks $inst [join [lmap clock [get_property $pin clocks] { get_name $clock }] ","]
}
proc register_clock {inst} {
  if {[dict exists $::register_clocks $inst]} {
    return [dict get $::register_clocks $inst]
  }
  return none
}
set scan_registers 0
set plain_registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  } elseif {[regexp {__(df|edf)[a-z]+_[0-9]+$} $master]} {
    incr plain_registers
  }
}
verdict scan_registers [expr {!$plain_registers}] "$scan_registers scan registers, $plain_registers without scan"
set lengths {}
set stitched 0
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set chain {}
  set clocks {}
  set ended 0
  while {$net ne "NULL" && [llength $chain] <= $scan_registers} {
    set next NULL
    foreach load [loads_through_repeaters $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$k\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq "NULL"} break
    lappend chain $next
    dict incr clocks [register_clock $next]
    set net [[$next findITerm Q] getNet]
  }
  set domain [join [dict keys $clocks] ,]
  set last [expr {[llength $chain] ? [[lindex $chain end] getName] : ""}]
  set ok [expr {$ended && [dict size $clocks] == 1 && ![string match *first_stage* $last]}]
  verdict chain_$k $ok [format "%d registers on %s%s" [llength $chain] $domain \
    [expr {$ended ? "" : ", does not reach scan_out\[$k\]"}]]
  dict lappend lengths $domain [llength $chain]
  incr stitched [llength $chain]
}
verdict chains_cover [expr {$stitched == $scan_registers}] "$stitched of $scan_registers scan registers on chains"
set chain_nets $walked_nets
foreach {domain count} $chain_counts {
  set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
  set balanced [expr {[llength $found] && [tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] <= 1}]
  verdict chains_$domain [expr {[llength $found] == $count && $balanced}] "lengths $found, target $count chains"
}

# Check that every synchronizer's first stage feeds its second stage alone
# Through repeaters, the first stage's output may reach only the D and scan
# inputs of one register, the second stage that follows it on its chain.
set first_stages 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![string match *first_stage* [$inst getName]]} continue
  incr first_stages
  set net [[$inst findITerm Q] getNet]
  set pins {}
  set ports {}
  if {$net ne "NULL"} {
    foreach load [loads_through_repeaters $net] {
      if {[string match *dbBTerm* $load]} {
        lappend ports [$load getName]
      } else {
        dict lappend pins [[$load getInst] getName] [[$load getMTerm] getName]
      }
    }
  }
  set second ""
  dict for {name inputs} $pins {
    if {"D" in $inputs} {
      set second $name
    }
  }
  set others [lmap {name inputs} $pins {
    if {$name eq $second} continue
    string cat $name/[join $inputs ,]
  }]
  set ok [expr {$second ne "" && [lsort [dict get $pins $second]] eq {D SCD} && ![llength $others]
    && ![llength $ports]}]
  if {$ok} {
    set text "feeds D and SCD of $second only"
  } elseif {$second eq ""} {
    set text "drives no register's D input"
  } else {
    set text "second stage $second takes [join [lsort [dict get $pins $second]] ,]"
    if {[llength $others] || [llength $ports]} {
      append text ", also drives [join [lrange [concat $others $ports] 0 2] { }]"
    }
  }
  verdict sync_[lindex [split [$inst getName] .] 0] $ok $text
}
verdict synchronizers [expr {$first_stages > 0}] "$first_stages first stages on chains"

# Read the list of used spares
# FLOW_USED_SPARES names a file of spare instances that a metal change has
# connected, one a line. Without it no spare is in use.
set used [dict create]
set list_problems {}
if {[info exists ::env(FLOW_USED_SPARES)] && $::env(FLOW_USED_SPARES) ne ""} {
  set list_file $::env(FLOW_USED_SPARES)
  puts "reading the used spares from $list_file"
  if {[catch {open $list_file} channel]} {
    lappend list_problems "cannot read $list_file"
  } else {
    set line_number 0
    foreach line [split [read $channel] \n] {
      incr line_number
      set name [string trim $line]
      if {$name eq ""} continue
      if {![regexp {^spare_[^_\s]+_[a-z]+[0-9]*$} $name]} {
        lappend list_problems "line $line_number is not a spare's name"
      } else {
        dict set used $name 1
      }
    }
    close $channel
  }
}

# Check the spare cells
# A cluster is a tie cell, two NAND gates, a NOR, two inverters, an a21oi, an
# o21ai, a multiplexer and in some clusters a buffer, named
# spare_<cluster>_<kind><n>. Used spares count toward their cluster.
puts "checking the spare cells"
set spare_kinds {nand nor inv aoi oai mux buf}
set cluster_contents {tie 1 nand 2 nor 1 inv 2 aoi 1 oai 1 mux 1}
set clusters [dict create]
set cluster_kinds [dict create]
set kind_counts [dict create]
set gate_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_([a-z]+)[0-9]*$} [$inst getName] -> cluster kind]} continue
  dict lappend clusters $cluster $inst
  dict lappend cluster_kinds $cluster $kind
  dict incr kind_counts $kind
  if {$kind ne "tie"} {
    incr gate_count
  }
}
set incomplete 0
dict for {cluster kinds} $cluster_kinds {
  set complete [expr {[llength [lsearch -all $kinds buf]] <= 1}]
  foreach {kind count} $cluster_contents {
    if {[llength [lsearch -all $kinds $kind]] != $count} {
      set complete 0
    }
  }
  foreach kind $kinds {
    if {$kind ni [concat $spare_kinds tie]} {
      set complete 0
    }
  }
  if {!$complete} {
    incr incomplete
  }
}
set missing [lmap kind $spare_kinds { if {[dict exists $kind_counts $kind]} continue; set kind }]
verdict spares [expr {[dict size $clusters] && ![llength $missing] && !$incomplete}] \
  [format "%d clusters, %d gates: %s%s%s" [dict size $clusters] $gate_count \
  [join [lmap kind [concat $spare_kinds tie] {
    string cat [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}] " " $kind
  }] ", "] [expr {[llength $missing] ? ", no $missing" : ""}] \
  [expr {$incomplete ? ", $incomplete clusters incomplete" : ""}]]

# Check the pins of the unused spares
set driving {}
set untied {}
set inputs 0
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {[dict exists $used [$inst getName]]} continue
    set is_tie [expr {[[$inst getMaster] getName] eq $tie_cell}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} continue
        set readers [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {$load eq $iterm || [string match *__diode_* [[[$load getInst] getMaster] getName]]} continue
          if {!$is_tie || ![string match spare_${cluster}_* [[$load getInst] getName]]} {
            incr readers
          }
        }
        if {$readers} {
          lappend driving [$inst getName]/[[$iterm getMTerm] getName]
        }
      } elseif {[$iterm isInputSignal]} {
        incr inputs
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_cell
            || [[$driver getInst] getName] ne "spare_${cluster}_tie"} {
          lappend untied [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
}
verdict spares_open [expr {![llength $driving]}] [expr {[llength $driving]
  ? "[llength $driving] spare outputs drive cells or ports: [lrange $driving 0 3]" : "no spare output drives anything"}]
verdict spares_tied [expr {$inputs && ![llength $untied]}] [expr {[llength $untied]
  ? "[llength $untied] of $inputs spare inputs not on their cluster's tie cell: [lrange $untied 0 3]"
  : "$inputs spare inputs on their cluster's tie cell"}]

# Check that every used spare is in the layout and off its tie net
# A used spare may take a one from its cluster's HI pin.
set absent {}
set still_tied {}
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend absent $name
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match spare_*_tie [[$driver getInst] getName]]
        && [[$driver getMTerm] getName] eq "LO"} {
      lappend still_tied $name/[[$iterm getMTerm] getName]
    }
  }
}
set problems [concat $list_problems \
  [expr {[llength $absent] ? [list "[llength $absent] not in the layout: [lrange $absent 0 3]"] : {}}] \
  [expr {[llength $still_tied] ? [list "[llength $still_tied] inputs still tied: [lrange $still_tied 0 3]"] : {}}]]
verdict spares_used [expr {![llength $problems]}] [expr {[llength $problems]
  ? "[dict size $used] spares listed in use, [join $problems {, }]"
  : "[dict size $used] spares listed in use, all in the layout and off their tie nets"}]

# Check that no spare sits on a scan chain
# A used spare may read a register's output, which is also a chain net, so
# only its outputs are held.
set on_chains {}
foreach net [lsort -unique $chain_nets] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match spare_* $name] && (![dict exists $used $name] || [$iterm isOutputSignal])} {
      lappend on_chains $name
    }
  }
}
verdict spares_scan [expr {![llength $on_chains]}] [expr {[llength $on_chains]
  ? "[llength $on_chains] spares on scan chains: [lrange $on_chains 0 3]" : "no spare on a scan chain"}]

# Check that every unit's logic has a cluster within reach
# A gate takes the unit of the nearest register or macro that it feeds, or
# else of a cell that drives it, as in the spare stage. A unit's cells are
# grouped by 100 um square of the core, and the centre of every square with
# ten of them or more must lie within spare_limit of a cluster's centre. A
# unit with no such square is held cell by cell. Centres in a blockage are
# left out, because no spare may stand in a channel and the middle of one is
# up to 200 um from a free row.
set spare_reach 100.0
set spare_limit 110.0

# Label the logic cells with their unit
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isBlock] && ![string match spare_* [$inst getName]]
    && ![regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]}
}
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {([is_logic $inst] || [[$inst getMaster] isBlock]) && [regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}
set seen_nets [dict create]
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $seen_nets $net]} continue
    dict set seen_nets $net 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $unit_of [$driver getInst]] || ![is_logic [$driver getInst]]} continue
    dict set unit_of [$driver getInst] [dict get $unit_of $inst]
    lappend queue [$driver getInst]
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set sink [$load getInst]
      if {[dict exists $unit_of $sink] || ![is_logic $sink]} continue
      dict set unit_of $sink [dict get $unit_of $inst]
      lappend queue $sink
    }
  }
}
set units [dict create]
set unlabelled 0
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  if {[dict exists $unit_of $inst]} {
    dict lappend units [dict get $unit_of $inst] [centre $inst]
  } else {
    incr unlabelled
  }
}
verdict units [expr {[dict size $units] >= 20}] "[dict size $units] units, $unlabelled logic cells in none"

# Find the distance from a point to the nearest cluster centre
# Used spares are left out, and a cluster whose gates are all used is gone.
set cluster_points {}
dict for {cluster insts} $clusters {
  set insts [lmap inst $insts { if {[dict exists $used [$inst getName]]} continue; set inst }]
  if {![llength [lsearch -all -not -glob [lmap inst $insts { $inst getName }] *_tie]]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend cluster_points [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set bins [dict create]
foreach point $cluster_points {
  lassign $point x y
  dict lappend bins [list [expr {int($x / 100.0)}] [expr {int($y / 100.0)}]] $point
}
set near_bins [dict create]
proc cluster_distance {x y} {
  global bins near_bins cluster_points
  set bin_x [expr {int($x / 100.0)}]
  set bin_y [expr {int($y / 100.0)}]
  if {![dict exists $near_bins $bin_x,$bin_y]} {
    set near {}
    for {set dx -2} {$dx <= 2} {incr dx} {
      for {set dy -2} {$dy <= 2} {incr dy} {
        set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {[dict exists $bins $key]} {
          lappend near {*}[dict get $bins $key]
        }
      }
    }
    dict set near_bins $bin_x,$bin_y $near
  }
  set best 1e30
  set near [dict get $near_bins $bin_x,$bin_y]
  foreach point $near {
    set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  if {$best > 200.0} {
    foreach point $cluster_points {
      set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
  }
  return $best
}
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set blocked_boxes [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
proc is_blocked {x y} {
  foreach box $::blocked_boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# Measure each unit and hold its groups
foreach unit [lsort [dict keys $units]] {
  set points [dict get $units $unit]
  set distances [lsort -real [lmap point $points { cluster_distance {*}$point }]]
  set within [llength [lmap distance $distances { if {$distance > $spare_reach} continue; set distance }]]
  set p95 [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}]]
  set squares [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend squares [list [expr {int(($x - $core_lx) / 100.0)}] [expr {int(($y - $core_ly) / 100.0)}]] $point
  }
  set groups [lmap group [dict values $squares] {
    if {[llength $group] < 10} continue
    set group
  }]
  if {![llength $groups]} {
    set groups [lmap point $points { list $point }]
  }
  set far {}
  set farthest 0.0
  set blocked 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {[is_blocked $x $y]} {
      incr blocked
      continue
    }
    set distance [cluster_distance $x $y]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $spare_limit} {
      lappend far [format "%d cells at (%.0f, %.0f) %.0f um" [llength $group] $x $y $distance]
    }
  }
  verdict reach_$unit [expr {![llength $far]}] [format "%d cells, %.1f%% within %.0f um, 95%% within %.1f um,\
    groups within %.1f um%s%s" [llength $points] [expr {100.0 * $within / [llength $points]}] $spare_reach $p95 \
    $farthest [expr {$blocked ? ", $blocked in channels" : ""}] \
    [expr {[llength $far] ? ", [llength $far] beyond $spare_limit um: [join [lrange $far 0 2] {; }]" : ""}]]
}

# Check the layers
# Signal pins and wires stay on met1 to met4. Supply straps run on met1, met4
# and met5; the grid's vias leave short pads on the layers between.
puts "checking the layers"
set signal_layer_names {li1 met1 met2 met3 met4}
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] in {met1 met4 met5}} continue
        if {max([$box getDX], [$box getDY]) > 5 * $dbu} {
          incr high
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getName] ni $signal_layer_names} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? {met4 met5} : $signal_layer_names}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        incr high
      }
    }
  }
}
verdict layers [expr {!$high}] "$high shapes outside their layers"

close $report
if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
