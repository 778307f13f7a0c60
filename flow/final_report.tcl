# Timing of the routed block at each corner

# Read the extracted parasitics into every corner
# The stock report reads the SPEF once, which annotates only the first corner and leaves fast-corner hold
# a few ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Write the summary at each corner
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set file [open $report w]
puts $file "mode func, parasitics extracted, one SPEF read into each corner"
foreach corner $::env(CORNERS) {
  puts $file [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $file

# Report the worst paths at each corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pins fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pins fanout cap slew} -digits 1 >> $report
}

# Report slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 940 "Corner timing written to $report."
