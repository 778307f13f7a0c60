# Timing of a routed database at one corner

# Load the routed block
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DUC_SPEF)
read_spef $::env(DUC_SPEF)

# Read the constraints after the parasitics
# The port budgets count from the mean clock arrival, which the SDC measures as it is read.
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]

# Write the summary and the worst paths
set report [open $::env(DUC_REPORT) w]
puts $report "database $::env(DUC_FINAL_ODB)"
puts $report [format "mode func, %s corner, parasitics extracted" $::env(CORNERS)]
puts $report [format "setup wns %.1f ps, tns %.1f ps, %d endpoints below 0" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
puts $report [format "hold wns %.1f ps, tns %.1f ps, %d endpoints below 0" \
  [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
close $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {input_pins fanout cap slew} -digits 1 >> $::env(DUC_REPORT)
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {input_pins fanout cap slew} -digits 1 >> $::env(DUC_REPORT)
utl::info FLW 960 "Timing at the $::env(CORNERS) corner written to $::env(DUC_REPORT)."
