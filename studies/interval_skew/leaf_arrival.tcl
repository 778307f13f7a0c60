# Late clock arrival at one leaf buffer's input and output and the range over its sinks, with the number
# of loads on its parent net, on a routed database at one corner. Run as leaves.tcl is, with
# DUC_STUDY_LEAF naming the leaf (clkbuf_leaf_369_clk_regs, the register file's nearest ungated leaf).
# A study: no make target runs it, and nothing depends on it.
source [file join [file dirname [info script]] .. .. scripts read_final.tcl]
set name $::env(DUC_STUDY_LEAF)
set input [get_pins $name/A]
set output [get_pins $name/Y]
set low 1e30
set high 0
foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
  set time [get_property $sink arrival_max_rise]
  set low [expr { min($low, $time) }]
  set high [expr { max($high, $time) }]
}
set loads [llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==input"]]
puts [format "%s: input %.1f ps, output %.1f ps, sinks %.1f to %.1f ps, %d loads on the parent net" \
  $name [get_property $input arrival_max_rise] [get_property $output arrival_max_rise] $low $high $loads]
