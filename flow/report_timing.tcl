# Slow-corner timing of a stage

# Load the stage at the slow corner
# Read the slow libraries alone, because sign-off times one corner at a time.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(DUC_STAGE).odb
read_sdc $::env(DUC_FUNC_SDC)

# Estimate the wires
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the summary
set report $::env(DUC_TIMING_REPORT)
set file [open $report w]
puts $file "stage $::env(DUC_STAGE), corner slow, mode func, parasitics estimated from placement"
puts $file "setup wns [format %.1f [worst_slack -max]] ps"
puts $file "setup tns [format %.1f [total_negative_slack -max]] ps"
puts $file "setup violating endpoints [sta::endpoint_violation_count max]"
puts $file "hold wns [format %.1f [worst_slack -min]] ps"

# Count cells, area and flavours
# Taps and fill cells are left out.
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / $units / $units }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
  }
}

# Write the counts
puts $file "cells $cells, area [format %.0f $area] um2"
dict for {flavour count} $counts {
  puts $file "flavour ${flavour}VT $count cells, [format %.1f [expr { 100.0 * $count / $cells }]]%"
}
close $file

# Report the worst paths
# Every failing endpoint gets its worst path, followed by the five worst paths.
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 0 \
  -fields {input_pins fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {input_pins fanout cap slew} -digits 1 >> $report
utl::info FLW 920 "Timing of $::env(DUC_STAGE) written to $report."
