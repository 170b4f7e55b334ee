# Wire estimates of Gunnera-SAS

# Pick the corners to set
# A session with one corner is timed at the slow corner and takes its values.
set rc_roles [expr {[llength $timing_corners] ? $timing_corners : {slow}}]

# Set the routing layers and vias
# The layer values are fitted to the routed layout of commit a7b0861 as
# sign-off extracts it, with the kit's maximum rules at the slow corner and its
# minimum rules at the fast one. They are per um, in kohm and pF, and count
# the coupling to neighbours as ground. The via values are the kit's per cut.
set layer_rc {
  slow {met1 1.673e-3 1.871e-4 met2 1.669e-3 1.693e-4 met3 2.308e-4 2.021e-4 met4 2.313e-4 1.985e-4}
  fast {met1 9.412e-4 1.539e-4 met2 9.393e-4 1.330e-4 met3 1.262e-4 1.680e-4 met4 1.265e-4 1.603e-4}
}
set via_rc {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}
foreach role $rc_roles {
  set corner [expr {[llength $timing_corners] ? [list -corner $role] : {}}]
  foreach {layer resistance capacitance} [dict get $layer_rc $role] {
    set_layer_rc {*}$corner -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $via_rc {
    set_layer_rc {*}$corner -via $via -resistance $resistance
  }
}

# Set the wires before global routing
# Signal wires take met1 and met3 across and met2 and met4 upright, weighted by
# the routed length of nets over 200 um (30, 29, 22 and 18%), because the long
# nets decide slew and delay. Clock wires take met3 across and met4 upright.
set wire_rc {
  slow {signal {9.58e-4 1.023e-3 1.945e-4 1.825e-4} clock {2.308e-4 2.313e-4 2.021e-4 1.985e-4}}
  fast {signal {5.37e-4 5.74e-4 1.609e-4 1.453e-4} clock {1.262e-4 1.265e-4 1.680e-4 1.603e-4}}
}
foreach role $rc_roles {
  set corner [expr {[llength $timing_corners] ? [list -corner $role] : {}}]
  foreach kind {signal clock} {
    lassign [dict get $wire_rc $role $kind] h_resistance v_resistance h_capacitance v_capacitance
    set_wire_rc {*}$corner -$kind -h_resistance $h_resistance -v_resistance $v_resistance \
      -h_capacitance $h_capacitance -v_capacitance $v_capacitance
  }
}
