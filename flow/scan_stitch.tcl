# Scan chain stitching by location

# Chains by clock domain, in the order of the scan ports
# Each domain's registers are cut into vertical stripes of equal count, one a
# chain. A chain runs down the west half of its stripe and back up the east
# half, so that both ends lie near the scan ports on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {30.0 * $dbu}]

# Order registers in bands, alternating direction
proc serpentine {entries downward} {
  global band_height
  set bands {}
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend bands [expr {int($y / $band_height)}] $entry
  }
  set order [lsort -integer [dict keys $bands]]
  if {$downward} {
    set order [lreverse $order]
  }
  set result {}
  set east 1
  foreach band $order {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set east [expr {!$east}]
  }
  return $result
}

# Collect the scan registers by the clock at their clock pin
set domains {}
set seen {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    error "register [$inst getName] has clocks {$clocks}"
  }
  set domain [lindex $clocks 0]
  dict set seen [$inst getName] $domain
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $seen [$inst getName]]} {
    error "register [$inst getName] has no clock"
  }
}
foreach domain [dict keys $domains] {
  if {![dict exists $chain_counts $domain]} {
    error "registers on $domain, which has no scan chains"
  }
}

# Pair each synchronizer's first stage with its second stage
# A first stage may go metastable in function, so its output must reach
# nothing but the second stage's D pin. On the chain the second stage comes
# right after it, so its output also reaches no other register's scan input.
set second_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![string match *first_stage* [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $loads] registers"
  }
  set second [lindex $loads 0]
  if {[dict get $seen [$inst getName]] ne [dict get $seen [$second getName]]} {
    error "synchronizer stages [$inst getName] and [$second getName] have different clocks"
  }
  dict set second_stages $inst $second
}

# Find the net on a register output, or make one
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $q connect $net
  }
  return $net
}

# Find the stripe that holds a register
proc stripe_of {stripes inst} {
  set index 0
  foreach stripe $stripes {
    if {[lsearch -exact -index 0 $stripe $inst] >= 0} {
      return $index
    }
    incr index
  }
  error "register [$inst getName] is on no stripe"
}

# Stitch each domain
set chain 0
set summary {}
dict for {domain count} $chain_counts {
  set registers [lsort -real -index 1 [dict get $domains $domain]]
  set total [llength $registers]
  set stripes {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend stripes [lrange $registers $first $last]
  }

  # Move a first stage into its second stage's stripe
  # The register of that stripe nearest to the first stage goes the other way,
  # so that every chain keeps its length.
  set paired [concat [dict keys $second_stages] [dict values $second_stages]]
  dict for {first_stage second} $second_stages {
    if {[dict get $seen [$first_stage getName]] ne $domain} continue
    set from [stripe_of $stripes $first_stage]
    set to [stripe_of $stripes $second]
    if {$from == $to} continue
    set source [lindex $stripes $from]
    set at [lsearch -exact -index 0 $source $first_stage]
    set moved [lindex $source $at]
    set source [lreplace $source $at $at]
    set target [lindex $stripes $to]
    set nearest -1
    set distance Inf
    for {set i 0} {$i < [llength $target]} {incr i} {
      lassign [lindex $target $i] candidate x
      if {$candidate in $paired} continue
      set gap [expr {abs($x - [lindex $moved 1])}]
      if {$gap < $distance} {
        set nearest $i
        set distance $gap
      }
    }
    if {$nearest < 0} {
      error "no register to trade for [$first_stage getName] on $domain"
    }
    puts "[$first_stage getName] joins chain [expr {$chain + $to}], [[lindex $target $nearest 0] getName] chain [expr {$chain + $from}]"
    lappend source [lindex $target $nearest]
    set target [lreplace $target $nearest $nearest $moved]
    lset stripes $from [lsort -real -index 1 $source]
    lset stripes $to [lsort -real -index 1 $target]
  }

  foreach stripe $stripes {
    set plain {}
    foreach entry $stripe {
      if {![dict exists $second_stages [lindex $entry 0]]} {
        lappend plain $entry
      }
    }
    set middle [expr {[llength $plain] / 2}]
    set order [concat [serpentine [lrange $plain 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $plain $middle end] 0]]

    # Put each first stage right before its second stage
    foreach entry $stripe {
      set inst [lindex $entry 0]
      if {![dict exists $second_stages $inst]} continue
      set at [lsearch -exact -index 0 $order [dict get $second_stages $inst]]
      set order [linsert $order $at $entry]
      puts "chain $chain: [$inst getName] ahead of its second stage"
    }

    # Connect scan_in, the registers in turn, and scan_out
    set previous [port_net scan_in\[$chain\]]
    foreach entry $order {
      set inst [lindex $entry 0]
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [output_net $inst]
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL"} {
      remove_unread_drivers $tie_net
    }
    lappend summary [format "chain %d %s %d registers, ends at %s" $chain $domain \
      [llength $order] [[lindex $order end 0] getName]]
    incr chain
  }
}

# Record the chains
set chain_report [open $report_dir/scan_chains.txt w]
foreach line $summary {
  puts $chain_report $line
  puts $line
}
close $chain_report
