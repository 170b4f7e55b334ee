# Floorplan of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]

# Read the synthesized netlist
set_thread_count $thread_count
read_views
read_verilog $netlist
link_design $design
read_sdc $func_sdc
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Size the core
# The die is twice as wide as tall with equal margins, so a core of height h
# and width 2h + 2m holds the netlist at the starting utilization.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
if {[info exists ::env(FLOW_CORE_HEIGHT)]} {
  set core_height $::env(FLOW_CORE_HEIGHT)
}
if {$core_height eq ""} {
  set needed [expr {($cell_area + $macro_area) / $core_utilization}]
  set height [expr {(-2.0 * $core_ly + sqrt(4.0 * $core_ly * $core_ly + 8.0 * $needed)) / 4.0}]
  set rows [expr {int(ceil($height / $row_height))}]
} else {
  set rows [expr {int(round($core_height / $row_height))}]
}
set core_h [expr {$rows * $row_height}]
set die_h [expr {$core_h + 2.0 * $core_ly}]
set die_w [expr {2.0 * $die_h}]
set sites [expr {int(floor(($die_w - 2.0 * $core_lx) / $site_width))}]
set core_w [expr {$sites * $site_width}]
set core_ux [expr {$core_lx + $core_w}]
set core_uy [expr {$core_ly + $core_h}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $core_w $core_h $rows [expr {100.0 * $utilization}]]

# Find a macro by its instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$pattern* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# Snap a length to a grid of pitch, from an origin, to the nearest point or
# the next one up or down
proc snap {value pitch {origin 0.0} {way round}} {
  expr {$origin + [tcl::mathfunc::$way [expr {($value - $origin) / $pitch}]] * $pitch}
}

# Place a macro with its lower left corner at x and its top edge near top
# The top edge is set 0.8 um above a multiple of the 6.9 um routing cell
# (15 met2 tracks), where the router met the macros' edge pins best. x moves
# to the site grid, up or down as way says, so that no channel gets narrower.
proc put_macro {inst x top orient way} {
  global core_lx site_width dbu
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set top [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
  set y [expr {round(($top - $height) / 0.005) * 0.005}]
  set x [snap $x $site_width $core_lx $way]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [list $x $y [expr {$x + [$master getWidth] / double($dbu)}] [expr {$y + $height}]]
}

proc macro_width {inst} {
  global dbu
  expr {[[$inst getMaster] getWidth] / double($dbu)}
}

proc macro_height {inst} {
  global dbu
  expr {[[$inst getMaster] getHeight] / double($dbu)}
}

# Place the frame buffers
# Port 0 stands west and port 1 east. Each buffer's read port address corner
# faces east, so the channel east of every buffer gets the wider width, and the
# spare width goes to the centre channel that carries the clock and resets.
set frame_insts [lmap entry $frame_buffers { find_macro [lindex $entry 0] }]
set frame_w [macro_width [lindex $frame_insts 0]]
set frame_h [macro_height [lindex $frame_insts 0]]
set centre_channel [expr {$core_w - 4.0 * $frame_w - $channel_width - 3.0 * $address_channel_width}]
if {$centre_channel < $address_channel_width} {
  error [format "core width %.1f um leaves a centre channel of %.1f um for the frame buffers" $core_w $centre_channel]
}
set frame_top [expr {$core_ly + $frame_row_offset + $frame_h}]
set macro_boxes {}
lassign $frame_buffers rx0 tx0 tx1 rx1
set box [put_macro [lindex $frame_insts 0] [expr {$core_lx + $channel_width}] $frame_top [lindex $rx0 1] ceil]
dict set macro_boxes [lindex $rx0 0] $box
set box [put_macro [lindex $frame_insts 1] [expr {[lindex $box 2] + $address_channel_width}] $frame_top [lindex $tx0 1] ceil]
dict set macro_boxes [lindex $tx0 0] $box
set box [put_macro [lindex $frame_insts 3] [expr {$core_ux - $address_channel_width - $frame_w}] $frame_top [lindex $rx1 1] floor]
dict set macro_boxes [lindex $rx1 0] $box
set box [put_macro [lindex $frame_insts 2] [expr {[lindex $box 0] - $address_channel_width - $frame_w}] $frame_top [lindex $tx1 1] floor]
dict set macro_boxes [lindex $tx1 0] $box

# Place the key and context macros
# The key macros end on the core's centre line, the context macros at the east
# channel.
set key_insts [lmap entry $key_macros { find_macro [lindex $entry 0] }]
set context_insts [lmap entry $context_macros { find_macro [lindex $entry 0] }]
set small_w [macro_width [lindex $key_insts 0]]
set north_top [expr {$core_uy - $north_strip_height}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
lassign $key_macros key_lo key_hi
lassign $context_macros context_lo context_hi
set box [put_macro [lindex $key_insts 1] [expr {$centre_x - $small_w}] $north_top [lindex $key_hi 1] floor]
dict set macro_boxes [lindex $key_hi 0] $box
set box [put_macro [lindex $key_insts 0] [expr {[lindex $box 0] - $address_channel_width - $small_w}] $north_top [lindex $key_lo 1] floor]
dict set macro_boxes [lindex $key_lo 0] $box
set box [put_macro [lindex $context_insts 1] [expr {$core_ux - $address_channel_width - $small_w}] $north_top [lindex $context_hi 1] floor]
dict set macro_boxes [lindex $context_hi 0] $box
set box [put_macro [lindex $context_insts 0] [expr {[lindex $box 0] - $address_channel_width - $small_w}] $north_top [lindex $context_lo 1] floor]
dict set macro_boxes [lindex $context_lo 0] $box

# Keep cells off the macro edges
dict for {name box} $macro_boxes {
  lassign $box lx ly ux uy
  create_blockage -region [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] \
    [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
}

# Keep global placement out of the channels
# Logic in the channels between macros blocks the routes into their pins, so
# only buffers and legalized cells may stand there. A wide channel is blocked
# only along the macro edges, so that its middle still takes logic.
proc soft_channel {left right} {
  global address_channel_width
  lassign $left lx1 ly1 ux1 uy1
  lassign $right lx2 ly2 ux2 uy2
  set ly [expr {max($ly1, $ly2)}]
  set uy [expr {min($uy1, $uy2)}]
  if {$lx2 - $ux1 <= 2.0 * $address_channel_width} {
    create_blockage -soft -region [list $ux1 $ly $lx2 $uy]
  } else {
    create_blockage -soft -region [list $ux1 $ly [expr {$ux1 + $address_channel_width}] $uy]
    create_blockage -soft -region [list [expr {$lx2 - $address_channel_width}] $ly $lx2 $uy]
  }
}
set row_south [lmap entry $frame_buffers { dict get $macro_boxes [lindex $entry 0] }]
set row_north [lmap entry [concat $key_macros $context_macros] { dict get $macro_boxes [lindex $entry 0] }]
set edge_west [list $core_lx $core_ly $core_lx $core_uy]
set edge_east [list $core_ux $core_ly $core_ux $core_uy]
foreach {left right} [list \
    $edge_west [lindex $row_south 0] \
    [lindex $row_south 0] [lindex $row_south 1] \
    [lindex $row_south 1] [lindex $row_south 2] \
    [lindex $row_south 2] [lindex $row_south 3] \
    [lindex $row_south 3] $edge_east \
    [lindex $row_north 0] [lindex $row_north 1] \
    [lindex $row_north 2] [lindex $row_north 3] \
    [lindex $row_north 3] $edge_east] {
  soft_channel $left $right
}

# Cut the rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Band between the macro rows
set band_lo [expr {[lindex [lindex $row_south 0] 3] + $macro_halo}]
set band_hi [expr {[tcl::mathfunc::min {*}[lmap box $row_north { lindex $box 1 }]] - $macro_halo}]

# Place the pass-through bus
# pt_in and pt_out sit at the same heights in the band between the macro rows,
# two met3 tracks apart, so the bus crosses the die on straight tracks.
set pass_in [lsort -dictionary [lmap port [get_ports pt_in*] { get_name $port }]]
set pass_out [lsort -dictionary [lmap port [get_ports pt_out*] { get_name $port }]]
set pass_span [expr {([llength $pass_in] - 1) * $pass_through_pitch}]
set pass_lo [snap [expr {$band_hi - $pin_edge_clearance - $pass_span}] 0.68 0.34]
foreach in_name $pass_in out_name $pass_out {
  regexp {\[(\d+)\]} $in_name -> bit
  set y [expr {$pass_lo + $bit * $pass_through_pitch}]
  place_pin -pin_name $in_name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name pt_out\[$bit\] -layer $pin_layer_horizontal -location [list $die_w $y] -force_to_die_boundary
}

# Constrain the other pins by side
# Names in a group that match no port are an error, so the list follows the
# top level's ports.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "no port matches $pattern"
    }
    foreach port [lsort -dictionary [lmap port $ports { get_name $port }]] {
      lappend names $port
    }
  }
  return $names
}

# Find the span in x of a macro's pins of one group
proc pin_span {inst group} {
  global dbu
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $group\\\[* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# Spread pins evenly over a span of the south edge
proc spread_south {names span} {
  global pin_layer_vertical
  lassign $span lo hi
  set step [expr {($hi - $lo) / max(1, [llength $names] - 1)}]
  set x $lo
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Place the PHY pins under the frame buffer ports that they feed
# Receive pins lie under the write data of their receive buffer, transmit pins
# under the read data of their transmit buffer, so each link engine stands
# between its pins and its buffers.
foreach port {0 1} {
  set rx_names [port_names [list phy${port}_rx_data* phy${port}_rx_k* phy${port}_ready]]
  set tx_names [port_names [list phy${port}_tx_data* phy${port}_tx_k*]]
  spread_south $rx_names [pin_span [find_macro u_rxbuf$port] din0]
  spread_south $tx_names [pin_span [find_macro u_txbuf$port] dout1]
}

# Give a stretch of the north or south edge by its span from the die centre
proc edge_span {edge span} {
  global centre_x
  format "%s:%.2f-%.2f" $edge [expr {$centre_x + [lindex $span 0]}] [expr {$centre_x + [lindex $span 1]}]
}

# Constrain the other groups to their edges
set phy [port_names {phy0_* phy1_*}]
set clock_reset [port_names {clk_link rst_link_n rst_cmd_n rst_reg_n}]
set buffer_manager [port_names {bm_*}]
set ftl [port_names {ftl_*}]
set register [port_names {reg_*}]
set test [port_names {test_mode scan_en scan_in* scan_out*}]
set placed [concat $pass_in $pass_out $phy $clock_reset $buffer_manager $ftl $register $test]
set others {}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    lappend others [get_name $port]
  }
}
set_io_pin_constraint -pin_names $clock_reset -region [edge_span bottom $clock_pin_span]
set_io_pin_constraint -pin_names $ftl -region [edge_span top $ftl_pin_span]
set_io_pin_constraint -pin_names $register -region [edge_span top $register_pin_span]
set_io_pin_constraint -pin_names $test -region [edge_span top $test_pin_span]
set_io_pin_constraint -pin_names $buffer_manager -region [format "right:%.2f-%.2f" \
  [expr {$band_lo + $pin_edge_clearance}] [expr {$pass_lo - $pin_edge_clearance}]]
if {[llength $others]} {
  puts "ports without a group, held to the south centre: $others"
  set_io_pin_constraint -pin_names $others -region [edge_span bottom {-200 200}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Put every signal pin where the pin plan has it
# The plan holds the pins of the released layout, so that a new layout keeps
# every pin at its place. The placement above stands only for a pin that the
# plan does not hold, and the stage stops on any such pin, on a name in the
# plan that is not a port, and on a pin that does not land on its rectangle.
set plan [read_pin_plan $pin_plan]
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $plan [$bterm getName]]} {
    lappend unplanned [$bterm getName]
  }
}
if {[llength $unplanned]} {
  error "pins not in the pin plan: $unplanned"
}
dict for {name pin} $plan {
  lassign $pin layer_name xmin ymin xmax ymax status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin plan names $name, which is not a port"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin plan puts $name on $layer_name, which is not a layer"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $xmin $ymin $xmax $ymax
  # DEF's FIXED is the database's FIRM
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
}
set moved 0
dict for {name pin} $plan {
  lassign $pin layer_name xmin ymin xmax ymax status
  set bpins [[$block findBTerm $name] getBPins]
  set boxes [lmap bpin $bpins { $bpin getBoxes }]
  set box [lindex [join $boxes] 0]
  if {[llength $bpins] != 1 || [llength [join $boxes]] != 1 || [[$box getTechLayer] getName] ne $layer_name
      || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $xmin $ymin $xmax $ymax]} {
    incr moved
  }
}
if {$moved} {
  error "$moved pins are not on their rectangles of the pin plan"
}
puts "pins placed from the pin plan: [dict size $plan]"

# Swap every register for its scan twin
source $flow_dir/scan_replace.tcl

# Record the floorplan
set report [open $report_dir/floorplan.txt w]
puts $report "# Floorplan"
puts $report [format "standard_cells %d" $cell_count]
puts $report [format "standard_cell_area_um2 %.1f" $cell_area]
puts $report [format "macros %d" $macro_count]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_utilization_target %.2f" $core_utilization]
puts $report [format "die_um %.2f %.2f" $die_w $die_h]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "core_height_um %.2f" $core_h]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $utilization}]]
puts $report [format "centre_channel_um %.1f" $centre_channel]
puts $report [format "band_um %.2f %.2f" $band_lo $band_hi]
dict for {name box} $macro_boxes {
  puts $report [format "macro %s %s %.3f %.3f %.3f %.3f" $name \
    [[find_macro $name] getOrient] {*}$box]
}
close $report

# Tabulate the macro pin sides
source $flow_dir/macro_pins.tcl

save_stage 2_floorplan
