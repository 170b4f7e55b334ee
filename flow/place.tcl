# Global placement of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
load_stage 3_pdn
set_dont_use $dont_use_cells

# Place once to find where the registers lie
global_placement -density $place_density -random_seed $place_seed

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en
# get their buffers by hand. Behind its buffer scan_en is an ordinary net, and
# repair builds its buffer tree for fanout and slew. That tree is not balanced,
# which the shift timing does not need.
buffer_ports
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell $port_buffer_cell -net [[port_net $port] getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Place again for timing, with the chains and port buffers in
global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed

# Give each constant input a tie cell of its own beside it
# Repair may otherwise keep one tie cell for loads far apart, and a constant
# net then crosses the die behind buffers that no later repair sees whole.
# With a separation set, repair leaves the tie cells apart.
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

save_stage 4_place
