# Layout tool options

# The clock trees are built by script, so no option of the tree builder is set.
set tool_cts_options {}

# Sizing down for area moves no cell, and counts only the ends under 0.1 ns
# of setup slack as missed
set tool_recover_options {-setup_target 0.1 -skip_cell_moves}
