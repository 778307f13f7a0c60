# Clock tree figures at one corner

source [file join [file dirname [info script]] read_final.tcl]

# Register arrivals of a clock in ps, by instance name
proc duc_arrivals { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict set times [get_full_name [$pin instance]] [expr { [lindex [dict values $corners] 0] * 1e12 }]
  }
  if { [dict size $times] == 0 } {
    utl::error FLW 980 "No register arrivals of $clock."
  }
  return $times
}

set report [open $::env(DUC_REPORT) w]
puts $report [format "clock figures at the %s corner, %s" $::env(CORNERS) $::env(DUC_FINAL_ODB)]

# Insertion delay and skew of each clock
foreach clock {clk aclk} {
  set times [dict values [duc_arrivals $clock]]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%s: %d registers, mean insertion %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    $clock [llength $times] $mean $low $high [expr { $high - $low }]]
}

# Handshake skew between the AXI slave's aclk registers and the register file's clk registers
source [file join [file dirname [info script]] .. flow handshake.tcl]
set clk_times [duc_arrivals clk]
set aclk_times [duc_arrivals aclk]
set worst 0.0
set pairs 0
foreach pair [duc_handshake_pairs] {
  lassign $pair slave_name name
  if { ![dict exists $clk_times $name] } {
    continue
  }
  incr pairs
  set worst [expr { max($worst, abs([dict get $aclk_times $slave_name] - [dict get $clk_times $name])) }]
}
if { $pairs == 0 } {
  utl::error FLW 981 "No handshake registers found."
}
puts $report [format "handshake: %d register pairs, worst skew %.1f ps" $pairs $worst]

# Worst slew at a register or SRAM clock pin
set worst 0.0
set where ""
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [expr { [get_property $pin slew_max] }]
  incr count
  if { $slew > $worst } {
    set worst $slew
    set where [get_full_name $pin]
  }
}
puts $report [format "clock pins: %d, worst slew %.1f ps at %s" $count $worst $where]
close $report
utl::info FLW 982 "Clock figures at the $::env(CORNERS) corner written to $::env(DUC_REPORT)."
