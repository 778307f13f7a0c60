# SRAM clock arrival and path slack

set study [file dirname [info script]]
source $study/load_layout.tcl
source $study/sram_timing.tcl

set report [open $::env(DUC_REPORT) w]
puts $report "SRAM clocks at the $::env(CORNERS) corner, $::env(DUC_STUDY_ODB), parasitics $duc_parasitics"
puts $report [duc_clk_summary]

# Name the worst path of the block each way
# The path's figures are copied out before any name is looked up, since a pin query drops the found paths.
foreach kind {max min} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
  set slack [expr { [$path slack] * 1e12 }]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $report [format "worst %s path of the block: %.1f ps, %s to %s" $kind $slack [get_full_name $start] [get_full_name $end]]
}

# Measure each SRAM
set rows {}
foreach sram [duc_srams] {
  set figures [duc_sram_figures $sram]
  lappend rows $figures
  utl::info FLW 1097 [format "%s: clock %.1f ps, launching registers %.1f ps on average, write hold %.1f ps, read setup %.1f ps." \
    [dict get $figures name] [dict get $figures sram_clock] [dict get $figures launch_mean] \
    [dict get $figures write_hold] [dict get $figures read_setup]]
}

# Write the arrivals and slack
puts $report ""
puts $report "Arrivals are midway between early and late, in ps. Launching registers drive the write, address and enable pins, capturing registers take the read data."
puts $report [format "%-40s %7s %17s %17s %17s %8s %8s %8s %8s %6s %6s %6s" sram clock \
  "launch min/mean" "launch max/n" "capture mean/max" w_hold w_setup r_setup r_hold pins<8 hbuf_w hbuf_r]
set total_write 0
set total_read 0
foreach figures $rows {
  dict with figures {
    puts $report [format "%-40s %7.1f %8.1f %8.1f %8.1f %8d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d %6d %6d" $name \
      $sram_clock $launch_earliest $launch_mean $launch_latest $launch_count $capture_mean $capture_latest \
      $write_hold $write_setup $read_setup $read_hold $write_pins_under_margin $write_hold_buffers $read_hold_buffers]
    incr total_write $write_hold_buffers
    incr total_read $read_hold_buffers
  }
}
puts $report "hold buffers: $total_write on write paths, $total_read on read paths"

# Write the clock path from the parent net to the SRAM pin
puts $report ""
puts $report "SRAM clock path, from the output of the parent buffer to the SRAM pin, against the parent that clocks most launching registers through an ungated leaf."
puts $report [format "%-40s %-15s %-26s %8s %8s %8s %8s %8s  %-26s %6s %8s" sram driver parent parent_t wire_in slew_in driver wire_out \
  launch_parent regs parent_t]
foreach figures $rows {
  dict with figures {
    puts $report [format "%-40s %-15s %-26s %8.1f %8.1f %8.1f %8.1f %8.1f  %-26s %6d %8.1f" $name $driver $parent \
      $parent_time $wire_in $driver_slew $driver_delay $wire_out $launch_parent $launch_parent_count $launch_parent_time]
  }
}

# Show the worst write hold path in full
set worst [lindex [lsort -real -index 1 [lmap figures $rows { list [dict get $figures name] [dict get $figures write_hold] }]] 0]
puts $report ""
close $report
report_checks -path_delay min -to [get_pins -of_objects [get_cells [lindex $worst 0]] -filter "direction==input&&lib_pin_name!=clk"] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(DUC_REPORT)
utl::info FLW 1098 "SRAM clock figures at the $::env(CORNERS) corner written to $::env(DUC_REPORT)."
