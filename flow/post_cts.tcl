# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
estimate_parasitics -placement

# Repair setup, then hold, and legalize the new cells
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
source $::env(DUC_FLOW)/supplies.tcl
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
