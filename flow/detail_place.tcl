# Detailed placement of Gunnera-SAS

source [file join [file dirname [info script]] settings.tcl]
load_stage 4_spares

# Legalize
# A tie cell abutting some cells breaks the kit's npc.2 rule, so it keeps one
# free site on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
improve_placement
check_placement -verbose

save_stage 5_detail
