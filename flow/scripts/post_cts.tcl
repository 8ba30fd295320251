# ----------------------------------------------------------------------
# post_cts.tcl            Port budgets on the built tree, then repair
# ----------------------------------------------------------------------
# The SDC is read again so that at_mean_arrival counts the port budgets
# from the tree's mean arrival; SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
