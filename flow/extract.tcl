# Extraction of one corner

# The layout stages start one run a corner, with EXTRACT_DEF, EXTRACT_ROLE
# (slow, typical or fast) and EXTRACT_SPEF set. Any error ends the run with
# exit code 1, so that the stage stops.
if {[catch {
  source [file join [file dirname [info script]] settings.tcl]
  set def_file $::env(EXTRACT_DEF)
  set rules [dict get $rc_rules $::env(EXTRACT_ROLE)]
  set spef $::env(EXTRACT_SPEF)

  # Read the routed layout
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $def_file

  # Set the kit's resistance on every cut
  foreach {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  # Extract with the corner's rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no SPEF written at $spef"
  }
} message]} {
  puts "extraction: FAIL $message"
  exit 1
}
puts "extraction: wrote $spef"
