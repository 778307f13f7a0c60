# Worst endpoints by unit

# Load the final layout
source [file join [file dirname [info script]] read_final.tcl]

# Unit of a pin, which is the top-level instance that holds it or the port
proc duc_unit { pin } {
  if { [$pin is_top_level_port] } {
    return "port [get_full_name $pin]"
  }
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  if { [regexp {^([^/]+)/} $name -> unit] } {
    return [regsub {\[[0-9]+\]} $unit {[*]}]
  }
  return "top"
}

# Find the ten worst endpoints
set kind $::env(DUC_PATH_KIND)
set paths [find_timing_paths -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

# Copy the figures out of the paths first, since a pin query drops the found paths
set found {}
foreach path $paths {
  set start [get_property $path startpoint]
  set points [get_property $path points]
  set stages 0
  foreach point $points {
    set pin [get_property $point pin]
    if { ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" } {
      incr stages
    }
  }
  lappend found [list [expr { [$path slack] * 1e12 }] $start [get_property $path endpoint] \
    [expr { [$path data_arrival_time] * 1e12 }] [expr { [$path target_clk_delay] * 1e12 }] $stages \
    [get_property [lindex $points 0] arrival]]
}

# Measure data and skew from the launching register's clock pin
set rows {}
foreach entry $found {
  lassign $entry slack start end arrival capture stages first
  if { [$start is_top_level_port] } {
    set launch $first
    set skew "-"
  } else {
    set clock_pin [get_pins -of_objects [$start instance] -filter "lib_pin_name==CLK"]
    set launch [get_property $clock_pin [expr { $kind eq "max" ? "arrival_max_rise" : "arrival_min_rise" }]]
    set skew [format %.1f [expr { $capture - $launch }]]
  }
  lappend rows [list $slack [duc_unit $start] [duc_unit $end] [expr { $arrival - $launch }] $skew $stages \
    [get_full_name $start] [get_full_name $end]]
}

# Keep the ten worst
if { [llength $rows] < 10 } {
  utl::error FLW 970 "Only [llength $rows] $kind paths found."
}
set rows [lrange [lsort -real -index 0 $rows] 0 9]

# Write the table
set report [open $::env(DUC_REPORT) w]
puts $report [format "%s paths at the %s corner, %s" $kind $::env(CORNERS) $::env(DUC_FINAL_ODB)]
puts $report [format "%8s  %-24s %-24s %9s %9s %6s  %s" slack_ps from_unit to_unit data_ps skew_ps cells "startpoint -> endpoint"]
puts $report "data_ps counts from the launching register's clock pin or the port's arrival; skew_ps is the capture less the launch clock arrival."
foreach row $rows {
  lassign $row slack from to data skew stages start end
  puts $report [format "%8.1f  %-24s %-24s %9.1f %9s %6d  %s -> %s" $slack $from $to $data $skew $stages $start $end]
}
close $report
utl::info FLW 971 "Ten worst $kind endpoints at the $::env(CORNERS) corner written to $::env(DUC_REPORT)."
