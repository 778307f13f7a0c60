# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_ROUTED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract the routed wires and read them into every corner
proc duc_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Summary of the misses at each corner
proc duc_summary { label } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 950 [format "%s, %s corner: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps." \
      $label $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/7_eco_checks.rpt
  utl::info FLW 951 [format "%s: %d slew, %d capacitance and %d fanout violations." $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

duc_extract $::env(RESULTS_DIR)/6_eco_input.spef
duc_summary "Routed block"

# Record every cell's master, place and placement status
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Give each SRAM clock pin over the typical-corner slew limit a buffer of its own
# The two mask SRAMs share a leaf about 20 um away, which can put their clock pins over sign-off's 60 ps at
# the typical corner. The buffer goes in at 55 ps to keep a margin.
set units [expr { double([$block getDbUnitsPerMicron]) }]
set typical [sta::find_scenes typical]
foreach cell [get_cells -hierarchical *] {
  if { ![string match fakeram* [get_property $cell ref_name]] } {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "name == clk"]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr { max($slew, [$vertex slew_scenes_string $edge $typical max 0 3]) }]
    }
  }
  if { $slew > 55.0 } {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr { $x / $units }] [expr { $y / $units }]] \
      -buffer_name sram_clock_buffer -net_name sram_clock_net
    utl::info FLW 953 [format "%s clk slew %.1f ps at the typical corner, given a buffer." [get_full_name $cell] $slew]
  }
}

# Repair slew, setup and hold on the extracted parasitics
# Pin swaps and buffer removal would change nets without changing a cell, which the rerouting below would
# miss, so setup repair leaves them out.
repair_design -verbose
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(DUC_ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose

# Find the new and changed cells and the nets on their pins
set changed_nets {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    continue
  }
  incr moved
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
utl::info FLW 952 "$moved new or changed cells on [dict size $changed_nets] nets."

# Legalize only the new and changed cells
detailed_placement
dict for {name placement} $status {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $placement
  }
}
check_placement -verbose

# Route the changed nets again
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before extraction
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

duc_extract $::env(RESULTS_DIR)/6_final.spef
duc_summary "After the ECO"
