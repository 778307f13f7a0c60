# Final layout at one corner

# Load the final layout and its parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(DUC_SPEF)

# Read the constraints after the parasitics
# The port budgets count from the mean clock arrival, which the SDC measures as it is read.
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]
