# Clock-pin slew on the routed block

# Load the typical corner
# Sign-off limits the slew at clock pins to 60 ps at this corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_ROUTED_ODB)
read_spef $::env(DUC_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Worst slew at the flip-flop clock pins of a net
# Sign-off judges the clock pins of the flip-flops, not those of the SRAMs.
proc duc_register_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { [get_property $pin is_register_clock] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

# Find the clock nets over the limit
# The limit keeps 2 ps below sign-off's to cover the difference between the flow's extraction and
# sign-off's.
set limit [expr { 60.0 - 2.0 }]
set clock_nets 0
set over {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  incr clock_nets
  set worst [duc_register_slew [get_nets [$net getName]]]
  if { $worst > $limit } {
    lappend over [$net getName] $worst
  }
}
if { $clock_nets == 0 } {
  utl::error FLW 970 "No clock net found in the routed block."
}

# Swap the driver of each such net to its SLVT flavour
# The swap keeps the footprint and the pins, so the routing stands. The hold ECO that follows repairs
# what the earlier edge costs.
foreach {name worst} $over {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  set inst [$driver instance]
  set master [get_property $inst ref_name]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] } {
    utl::warn FLW 971 [format "Clock net %s: %.1f ps at its flip-flops, and its driver %s has no faster flavour." $name $worst $master]
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */${stem}SL] 0]
  set after [duc_register_slew [get_nets $name]]
  utl::info FLW 972 [format "Clock net %s: %.1f ps at its flip-flops, %.1f ps with %s as %sSL." $name $worst $after \
    [get_full_name $inst] $stem]
}
utl::info FLW 973 "[expr { [llength $over] / 2 }] of $clock_nets clock nets had a flip-flop over $limit ps at the typical corner."

# Write the database
orfs_write_db $::env(DUC_CLOCK_ODB)
