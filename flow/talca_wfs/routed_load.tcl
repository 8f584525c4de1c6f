# the database after the clock tree: propagated clocks, port budgets at the registers' mean arrival
source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
