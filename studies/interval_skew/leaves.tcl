# Clock arrival at the interval ECO's two leaf buffers and at the other leaves on their parent net,
# with the arrival range of each leaf's sinks, on a routed database at one corner.
# Run from the repository's root through ORFS's 'run' target, as scripts/clock_report.tcl is:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=... FLOW_VARIANT=interval run \
#     RUN_SCRIPT=$PWD/studies/interval_skew/leaves.tcl CORNERS=slow DUC_FINAL_ODB=... DUC_SPEF=... \
#     DUC_FUNC_SDC=$PWD/constraints/func.sdc
# A study: no make target runs it, and nothing depends on it.
source [file join [file dirname [info script]] .. .. scripts read_final.tcl]
# Arrival at the new leaves and their siblings on the parent net, slow corner
# Properties come in the SDC's unit, ps
proc pin_arr { pin } { return [get_property $pin arrival_max_rise] }
foreach leaf {u_registers/interval_leaf_0 u_registers/interval_leaf_1} {
  set inst [get_cells $leaf]
  puts "leaf $leaf [get_property $inst ref_name]"
}
set parent [get_nets -of_objects [get_pins u_registers/interval_leaf_0/A]]
puts "parent net [get_full_name $parent]"
foreach p [get_pins -of_objects $parent -filter "direction==input"] {
  set c [get_cells -of_objects $p]
  set ref [get_property $c ref_name]
  set out [get_pins -of_objects $c -filter "direction==output"]
  set onet [get_nets -of_objects $out]
  set sinks [get_pins -of_objects $onet -filter "direction==input"]
  set lo 1e30; set hi 0; set n 0
  foreach s $sinks { set a [pin_arr $s]; set lo [expr {min($lo,$a)}]; set hi [expr {max($hi,$a)}]; incr n }
  set odb_inst [[ord::get_db_block] findInst [get_full_name $c]]
  lassign [$odb_inst getLocation] x y
  puts [format "%-45s %-22s in %.1f out %.1f sinks %3d %.1f..%.1f at %.1f %.1f slew %.1f" [get_full_name $c] $ref [pin_arr $p] [pin_arr $out] $n $lo $hi [expr {$x/1000.0}] [expr {$y/1000.0}] [get_property $out slew_max] ]
}
