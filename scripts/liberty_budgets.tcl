# Port slack of the routed block

# Load one corner, as the views were written
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_FINAL_ODB)
read_spef $::env(DUC_SPEF)

# Read the constraints after the parasitics, as the views were written
# The clock ports lose their driving cell here, as in the views, so that every time counts from the pin
# edge as the model's arcs do. The port budgets count from the mean clock arrival, which the SDC measures
# as it is read.
set ::env(DUC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]

# Read the timed ports
set file [open $::env(DUC_BUDGET_PORTS)]
set ports {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if { $line ne "" } {
    lappend ports $line
  }
}
close $file
if { [llength $ports] == 0 } {
  utl::error FLW 970 "No ports in $::env(DUC_BUDGET_PORTS)."
}

# Report the worst setup and hold path of each port
# A line gives the slack, the data arrival, the required time and the latency of the register's clock,
# all in ps, so that the slack can be set against the model's arcs.
set report [open $::env(DUC_BUDGET_REPORT) w]
puts $report "# corner $::env(CORNERS), database $::env(DUC_FINAL_ODB), parasitics $::env(DUC_SPEF)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [format "# mean_arrival %s %.2f" $name [mean_clock_arrival $name]]
}
puts $report "# port check slack_ps arrival_ps required_ps clock_latency_ps register"
set count 0
foreach name $ports {
  incr count
  if { $count % 100 == 0 } {
    utl::info FLW 974 "$count of [llength $ports] ports reported."
  }
  set port [get_ports -quiet $name]
  if { [llength $port] != 1 } {
    utl::error FLW 971 "Port $name not found."
  }
  set direction [get_property $port direction]
  foreach check {max min} {
    if { $direction eq "input" } {
      set ends [find_timing_paths -from $port -path_delay $check -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $check -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    }
    if { [llength $ends] == 0 } {
      utl::error FLW 972 "No $check path through port $name."
    }
    set end [lindex $ends 0]
    if { $direction eq "input" } {
      set register [get_full_name [$end pin]]
      set latency [$end target_clk_delay]
    } else {
      set register [get_full_name [get_property $end startpoint]]
      set latency [$end source_clk_latency]
    }
    puts $report [format "%s %s %.2f %.2f %.2f %.2f %s" $name [expr { $check eq "max" ? "setup" : "hold" }] \
      [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] \
      [sta::time_sta_ui [$end data_required_time]] [sta::time_sta_ui $latency] $register]
  }
}
puts $report "# end"
close $report
utl::info FLW 973 "Port slack of [llength $ports] ports at the $::env(CORNERS) corner written to $::env(DUC_BUDGET_REPORT)."
