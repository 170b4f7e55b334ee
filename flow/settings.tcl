# Gunnera-SAS flow settings

# Design and folders
set design gunnera_sas
set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [file normalize $::env(FLOW_BUILD)]
set db_dir $build_dir/db
set report_dir $build_dir/reports
file mkdir $db_dir $report_dir
set thread_count $::env(FLOW_THREADS)

# Kit views
# The SRAM Liberty files are run-time copies without the 0.04 ns input slew
# limit, which no cell meets. The SDC holds those pins to its own limit.
# The SRAM LEF files are run-time copies with a gate area on every input pin,
# because the kit's give none and antenna repair would leave those nets alone.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs [list \
  $build_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $build_dir/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set macro_libs [list \
  $build_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $build_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set rc_script $flow_dir/rc.tcl
set layer_map $platform_dir/sky130hd.lyt
set tracks_script $platform_dir/make_tracks.tcl
set func_sdc $project_root/constraints/gunnera_sas_func.sdc
set shift_sdc $project_root/constraints/gunnera_sas_shift.sdc
set netlist $build_dir/synth/$design.v

# Extraction
# The routed wires are extracted as sign-off extracts them: by OpenROAD from
# the saved DEF, with the kit's maximum rules at the slow corner, its nominal
# rules at the typical one, its minimum rules at the fast one, and one SPEF a
# corner. The layout tool's own extractor adds capacitance on every via that
# sign-off does not count. The flow times the slow and fast corners, and the
# clock report reads the typical SPEF as well. The technology LEF gives the
# cuts no resistance, so the kit's resistance per cut, in ohms, is set before
# each extraction.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
  slow $rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rules_dir/rules.openrcx.sky130A.min.calibre]
set spef_corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# The extractor runs on one thread whatever count it is given, so each corner
# takes one and the corners run side by side.
set extract_threads 1

# Cells
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1
# Pin plan: every signal pin's layer and rectangle, from the released layout
set pin_plan $flow_dir/pin_plan.tsv
# Gap between a tie cell and its one load (um)
set tie_separation 2.0
set dont_use_cells {
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dlclkp_*
}

# Floorplan: outline and core
# The core is sized from the synthesized netlist (standard cells and macros) at
# the starting utilization, unless core_height is set, which freezes it. The die
# is twice as wide as tall. The height was fixed at RTL freeze, where the
# netlist's 2,477,845 um2 of cells and macros filled 44.8% of the core.
set core_utilization 0.45
set core_height 1656.48
set core_margin 10.0

# Floorplan: macro rows
# The frame buffers stand in one row above the link engines, port 0 west. The
# 256x32 macros stand in a row below the north strip that holds the command
# and register logic.
set frame_row_offset 150.0
set north_strip_height 150.0
set channel_width 60.0
set address_channel_width 80.0
set macro_halo 10.0
set frame_buffers {
  {u_rxbuf0 R0} {u_txbuf0 MX} {u_txbuf1 MX} {u_rxbuf1 R0}
}
set key_macros {{u_key_lo R0} {u_key_hi R0}}
set context_macros {{u_ctx_lo R0} {u_ctx_hi R0}}

# Floorplan: pins
# The north pins stand within a millimetre of the die centre, FTL west of it and
# register east of it, with the test pins further west. Spans are in um from
# the die centre.
set pin_layer_vertical met2
set pin_layer_horizontal met3
set pass_through_pitch 1.36
set pin_edge_clearance 20.0
set clock_pin_span {-40 40}
set ftl_pin_span {-700 -20}
set register_pin_span {20 500}
set test_pin_span {-1000 -720}

# Power grid
# The met4 straps stand twice the kit's usual pitch apart, which leaves more
# met4 tracks to the signals in the channels. The met5 straps carry the supply
# across the die from the feed points at both ends.
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 1.6
set strap5_pitch 27.2

# Placement
# A low density target spreads the cells over the whole free core. Denser
# placements left the command-domain register arrays short of routing tracks.
set place_density 0.30
set place_seed 1
set port_buffer_cell sky130_fd_sc_hd__buf_4
set chain_counts {clk_link 4 clk_cmd 3 clk_reg 1}

# Clock trees
# The trees are built by script with the divider at the clock pin. Every
# register sits six cells below the pin: a gate (a divider gate, or the
# always-enabled head of clk_link), root, trunk, branch, mid, a tap or a gate
# copy of the tap level, and a leaf buffer or a gate copy of the leaf level.
# Leaf drivers take registers up to a load that keeps the clock pins inside
# the slew bar at the typical corner, and every tree cell is sized for its
# load so that cells of one level have about the same delay. Level entries are
# name, size list, group size, group span in um, and the share of the way
# towards the source that the cell is pulled. Size lists give each cell with
# the largest load in pF that it takes.
set clock_divider_cells {u_clk_gen.*}
set clock_divider_gate_names {clk_cmd u_clk_gen.u_gate_cmd.u_cell clk_reg u_clk_gen.u_gate_reg.u_cell}
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_input_cell sky130_fd_sc_hd__clkbuf_8
set clock_wire_cap 0.0002
set clock_leaf_load 0.036
set clock_leaf_span 150.0
set clock_leaf_sizes {{sky130_fd_sc_hd__clkbuf_4 1e9}}
set clock_inverter_sizes {
  {sky130_fd_sc_hd__clkinv_4 0.045} {sky130_fd_sc_hd__clkinv_8 0.1} {sky130_fd_sc_hd__clkinv_16 1e9}
}
set clock_levels [list \
  [list tap $clock_inverter_sizes 12 300.0] \
  [list branch $clock_inverter_sizes 4 1e9 0.5] \
  [list trunk $clock_inverter_sizes 3 1e9 1.0] \
  [list root $clock_inverter_sizes 16 1e9 1.0]]
set clock_balance_window 0.15
set clock_balance_limit 3.25
set clock_balance_levels {{root 0.55 2} {trunk 0.55 2} {branch 0.55 2} {tap 0.45 2} {leaf 0.18 0}}
set clock_delay_cell sky130_fd_sc_hd__clkbuf_2
# Kinds that a delay cell of the balance may take, from the shortest delay
set clock_pad_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s25_1}
set clock_trim_window 0.1
set clock_trim_pad_margin 0.1
# Rounds of trim, repair and routing in the ECO stage, until a trim changes
# nothing
set clock_trim_rounds 3
# Levels of the trim: {name slew_limit delay_cells ?delay_window?}. A leaf
# driver with a few registers is fast, has no slower kind within the leaf
# slew limit, and sits under a tap whose latest register is on time, so the
# trim may put one delay cell ahead of it, where it drives only the leaf's
# input. Only leaves more than 0.35 ns early get one: the 0.6 ns skew limit
# less the 0.15 ns that routing after a trim has moved registers by and a
# 0.1 ns margin. With the level's own window, the trials at every early leaf
# ran over 30 minutes in one round without ending (run 057).
set clock_trim_levels {{root 0.55 0} {trunk 0.55 0} {branch 0.55 1} {tap 0.45 2} {leaf 0.18 1 0.35}}
# Worst slew that the trim leaves at the loads of a clock net, on the routed
# wires at ss: the constraints' 0.75 ns less a tenth, for the rounds of
# routing after the trim. A faster cell loads its input net more, and a
# slower one drives its own net less.
set clock_load_slew_limit 0.675
set clock_balance_cells {
  {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_16}
  {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16}
  {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}

# Timing repair
# The slew and load margins leave room for the nets that the ECO routes after
# its repair, and the ECO stage repairs again on the extracted wires where one
# still comes out over a limit.
set setup_margin 0.0
set hold_margin 0.1
set slew_margin 25
set cap_margin 10
# Rounds of slew and load repair on the final extracted wires, each with its
# own incremental route, when a rerouted net comes out over a limit
set final_repair_rounds 2

# Routing layers
# The layer adjustments keep room on met1 to met3 around the macro rows, where
# global routes would otherwise crowd the channel mouths.
set signal_layers met1-met4
set clock_layers met3-met4
set bottom_layer met1
set top_layer met4
set layer_adjustments {met1 0.45 met2 0.45 met3 0.35 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
set filler_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Options that only the layout tool of tools/ takes
# The make include names a file that sets them. Without it they stay empty.
set tool_cts_options {}
set tool_recover_options {}
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
  source $::env(FLOW_TOOL_HOOKS)
}

# Read the kit views into a session
proc read_views {} {
  global tech_lef cell_lef macro_lefs slow_lib macro_libs timing_corners
  set timing_corners {}
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $slow_lib
  foreach liberty $macro_libs {
    read_liberty $liberty
  }
}

# Read the kit views of the slow and fast corners
# The SRAMs have a typical view only, which serves at both corners.
proc read_corner_views {} {
  global tech_lef cell_lef macro_lefs slow_lib fast_lib macro_libs timing_corners
  set timing_corners {slow fast}
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
  foreach liberty $macro_libs {
    read_liberty -corner slow $liberty
    read_liberty -corner fast $liberty
  }
}

# Load the database of an earlier stage with its constraints
# With corners set, the stage is timed at the slow and the fast corner. With a
# SPEF prefix, it is timed on each corner's extracted wires.
proc load_stage {name {corners ""} {spef_prefix ""}} {
  global db_dir func_sdc rc_script thread_count signal_layers clock_layers timing_corners
  set_thread_count $thread_count
  if {$corners eq "corners"} {
    read_corner_views
  } else {
    read_views
  }
  read_db $db_dir/$name.odb
  if {$spef_prefix eq ""} {
    read_sdc $func_sdc
  } else {
    read_extracted $spef_prefix
  }
  source $rc_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Save a stage as database and DEF
proc save_stage {name} {
  global db_dir
  write_db $db_dir/$name.odb
  write_def $db_dir/$name.def
  puts "saved $name"
}

# Extract a saved stage at every corner and time it
# OpenROAD reads PREFIX.def, so save the stage first. Each corner's SPEF is
# written as PREFIX_CORNER.spef, and its log goes to the logs folder.
proc extract_corners {prefix} {
  global flow_dir build_dir spef_corners extract_threads
  set def_file $prefix.def
  if {![file exists $def_file]} {
    error "extraction: no layout at $def_file"
  }
  file mkdir $build_dir/logs
  set start [clock milliseconds]

  # Start one extraction a corner
  set jobs {}
  dict for {role corner} $spef_corners {
    set spef ${prefix}_$corner.spef
    set log $build_dir/logs/extract_[file tail $prefix]_$corner.log
    file delete $spef
    set ::env(EXTRACT_DEF) $def_file
    set ::env(EXTRACT_ROLE) $role
    set ::env(EXTRACT_SPEF) $spef
    puts "extracting $corner from [file tail $def_file]"
    set command [list openroad -no_splash -no_init -threads $extract_threads -exit $flow_dir/extract.tcl]
    lappend jobs $corner $spef $log [open "|$command >& $log" w]
  }
  unset ::env(EXTRACT_DEF) ::env(EXTRACT_ROLE) ::env(EXTRACT_SPEF)

  # Wait for every corner and stop on any failure
  set failed {}
  foreach {corner spef log channel} $jobs {
    if {[catch {close $channel}] || ![file exists $spef] || [file size $spef] == 0} {
      puts "extraction of $corner failed, see $log"
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    error "extraction failed at [join $failed {, }]"
  }
  puts "extracted [dict size $spef_corners] corners in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
  read_extracted $prefix
}

# Read the SPEF of each corner for that corner
proc read_corner_spefs {prefix} {
  global spef_corners timing_corners
  dict for {role corner} $spef_corners {
    if {$role ni $timing_corners} continue
    set spef ${prefix}_$corner.spef
    if {![file exists $spef]} {
      error "no parasitics at $spef"
    }
    read_spef -corner $role $spef
  }
}

# Read the constraints between two reads of the SPEFs
# The port budgets count from the register whose clock arrival lies nearest
# the mean, which is found on the wires loaded when the constraints are read,
# and sign-off finds it on the extracted ones. A load that the constraints set
# is timed wrongly until the SPEF is read again.
proc read_extracted {prefix} {
  global func_sdc
  read_corner_spefs $prefix
  read_sdc $func_sdc
  read_corner_spefs $prefix
}

# Read the pin plan: a dictionary from each pin to its layer, rectangle in
# database units and placement status
proc read_pin_plan {path} {
  set plan [dict create]
  set file [open $path]
  set header 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line "\t"]
    if {!$header} {
      if {$fields ne {pin layer xmin ymin xmax ymax status}} {
        error "pin plan $path: unknown header '$line'"
      }
      set header 1
      continue
    }
    if {[llength $fields] != 7} {
      error "pin plan $path: cannot read '$line'"
    }
    dict set plan [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  if {!$header || ![dict size $plan]} {
    error "pin plan $path: no pins"
  }
  return $plan
}
# Join the supply pins of every cell, new ones too
proc connect_supplies {} {
  global power_net ground_net
  add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
  add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
  add_global_connection -net $power_net -pin_pattern {^vccd1$} -power
  add_global_connection -net $ground_net -pin_pattern {^vssd1$} -ground
  global_connect
}

# Find the net of a top-level port, or make one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Find the cell pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find whether a master is a buffer, an inverter or a delay cell
proc is_repeater {master} {
  regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
    [$master getName]
}

# Find whether a net carries a tie cell's constant, through repeaters
proc is_constant {net} {
  global tie_cell
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq $tie_cell} {
      return 1
    }
    if {![is_repeater $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Remove the cells that drove a net that nothing reads now
# Repeaters and tie cells go back to the first cell that still has a load.
proc remove_unread_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
    set driver [net_driver $net]
    set upstream NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set used 0
      foreach iterm [$inst getITerms] {
        if {$iterm ne $driver && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {$used || ([$master getName] ne $::tie_cell && ![is_repeater $master])} {
        return
      }
      if {[is_repeater $master]} {
        set upstream [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}
