# Timing repair of a functional ECO on its routed wires

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage 7_change corners $db_dir/7_change
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
report_tns
report_worst_slack -max
report_worst_slack -min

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

# Size the new cells down, and repair setup and hold with a margin
# The change comes close to the cell-area goal (run 071: 980,454 um2 against
# 980,000 after this stage), so the new cells are first sized down where
# their paths have slack, on the extracted wires before anything changes
# them. The sizing is taken back whole where it ends under its margin, and
# its end does not follow the margin in order: at eight threads on run 073's
# change, 0.05 ns ended at 0.017 ns and was taken back, while 0.1 ns gave back
# 4,090 um2 and ended at 0.10 ns (run 071's change at four threads: 0.1 ns
# taken back, 0.05 ns gave 4,470 um2). The margin is 0.1 ns, and the repair
# below restores the setup margin.
# The change stage repairs setup on estimates without a margin, so this stage
# repairs it on the extracted wires. Sign-off read the same setup slack as
# the layout tool on the final wires of runs 067 and 068 (0.467 and 0.47 ns,
# 0.580 and 0.58 ns), so the margin is 0.15 ns, for the clock fixes of the
# final stage. Setup repair and sizing hold scan_en low, as the functional
# mode does, and hold repair leaves it free for the shift paths. Slew and
# load keep the change stage's margins.
# The released cells, which the change stage held, stay locked through the
# repair and the route, because repair on the global routes legalizes its
# buffers around them.
set eco_setup_margin 0.15
set eco_recover_margin 0.1
set eco_slew_margin 10
set eco_cap_margin 5
set released_places {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend released_places [list $inst [$inst getOrient] {*}[$inst getLocation]]
  }
}

# Size the released logic cells down where their paths keep slack
# The change alone ended above the cell-area goal in every setting tried
# (runs 069 to 087), while most released paths keep over 1 ns of setup slack.
# Only logic cells take part: registers, clock and delay cells, tie cells,
# diodes and the spares keep their kind, and no cell moves. The sizing is
# taken back whole where any path ends under its margin, which happened at
# some margins and not at others with no order among them (run 089), so the
# margins are tried in turn until one stands. The layout tool's own options
# keep every cell in its place during the sizing.
set released_recover_margins {0.25 0.3 0.2 0.35}
set released_sized [dict create]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {df|dl|clk|conb|diode|fill|decap|tap} [$master getName]]} continue
  dict set released_sized [$inst getName] [list $inst $master]
  $inst setDoNotTouch 0
}
proc released_changed {} {
  global released_sized
  set changed 0
  dict for {name entry} $released_sized {
    lassign $entry inst master
    if {[$inst getMaster] ne $master} {
      incr changed
    }
  }
  return $changed
}
proc give_back_kind {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]
foreach margin $released_recover_margins {
  repair_timing -recover_power 100 -setup_margin $margin {*}$tool_recover_options
  if {[released_changed] > 0} {
    puts "released cells sized at a setup margin of $margin"
    break
  }
}
unset_case_analysis [get_ports scan_en]
dict for {name entry} $released_sized {
  [lindex $entry 0] setDoNotTouch 1
}

# Give back the released kind to every cell that the sizing made wider
# A wider released cell that fitted in its own place still shut in a pin: in
# run 090 the new cells were legalized against rebuffer7326 as bufinv_8, and
# its input then had no access as inv_6 either. Released cells therefore only
# keep their outline or shrink inside it. On release 2.0's layout this gave
# back 52 cells and no setup slack (run 089).
set given_back 0
dict for {name entry} $released_sized {
  lassign $entry inst master
  if {[[$inst getMaster] getWidth] > [$master getWidth]} {
    give_back_kind $inst $master
    incr given_back
  }
}

# Give back the released kind on nets that break the slew or load limit
for {set round 0} {$round < 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violations [sta::redirect_string_end]
  set round_back 0
  foreach line [split $violations "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set iterm [$block findITerm [lindex $line 0]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach pin [[$iterm getNet] getITerms] {
      set name [[$pin getInst] getName]
      if {![dict exists $released_sized $name]} continue
      lassign [dict get $released_sized $name] inst master
      if {[$inst getMaster] ne $master} {
        give_back_kind $inst $master
        incr round_back
      }
    }
  }
  incr given_back $round_back
  if {$round_back == 0} break
}
puts "released cells of another kind: [released_changed], given back their kind: $given_back"
report_worst_slack -max

# Size the new cells down
set_case_analysis 0 [get_ports scan_en]
repair_timing -recover_power 100 -setup_margin $eco_recover_margin
unset_case_analysis [get_ports scan_en]

# Put back any released cell that the sizing moved
# The sizing was taken back whole while the released cells were locked (run
# 074), so they are only held by their mark during it, and each keeps its
# released place and orientation. A cell moved to another row takes that
# row's orientation, and put back without its own it shorted the rails (run
# 090: 327 shorts of VPWR and VGND on met1).
set moved_back 0
set released_locked {}
foreach entry $released_places {
  lassign $entry inst orient x y
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved_back
  }
  $inst setPlacementStatus LOCKED
  lappend released_locked $inst
}
puts "released cells put back after sizing: $moved_back"
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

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

# Take the wires off every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets to route again: $rerouted"

# Route the changes and save them for the final stage
# The cells stay locked through the route, whose own antenna repair
# legalizes its diodes.
# A resized cell's pins stand elsewhere in its outline, where the finished
# wires of other nets can cover every access point, and a wider kind can shut
# in a neighbour's pin: in run 090 the route stopped on three such pins. Each
# resized released cell within a few um of a pin without access then takes
# back its released kind, and the route starts again.
global_route -end_incremental
set access_reach [expr {3 * [$block getDbUnitsPerMicron]}]
for {set round 0} {1} {incr round} {
  set failed [catch {with_output_to_variable route_log {
    detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
  }} message]
  puts $route_log
  if {!$failed} break
  set shut_in [regexp -all -inline {No access point for ([^ ]+)/[^ /]+ } $route_log]
  if {$round == 4 || $shut_in eq ""} {
    error $message
  }
  set round_back 0
  foreach {line inst_name} $shut_in {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    dict for {name entry} $released_sized {
      lassign $entry near master
      if {[$near getMaster] eq $master} continue
      set near_box [$near getBBox]
      if {[$near_box xMin] > [$box xMax] + $access_reach || [$near_box xMax] < [$box xMin] - $access_reach} continue
      if {[$near_box yMin] > [$box yMax] + $access_reach || [$near_box yMax] < [$box yMin] - $access_reach} continue
      give_back_kind $near $master
      incr round_back
    }
  }
  puts "pins without access, round $round: released kind given back to $round_back cells"
  if {$round_back == 0} {
    error $message
  }
}
foreach inst [concat $locked $released_locked] {
  $inst setPlacementStatus PLACED
}
connect_supplies
save_stage 7_route
extract_corners $db_dir/7_route
report_tns
report_worst_slack -max
report_worst_slack -min
