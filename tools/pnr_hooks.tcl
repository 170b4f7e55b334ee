# Layout tool options

# The clock trees are built by script, so no option of the tree builder is set.
set tool_cts_options {}
