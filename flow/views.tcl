# Hand-off views of one corner

# Load one corner only: with several loaded, the fast model would take the slow clock-to-output
set corner $::env(DUC_VIEW_CORNER)
set views $::env(DUC_VIEWS_DIR)
if { $corner == "slow" } {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DUC_FINAL_ODB)

# Extract parasitics from the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/danube_duc_$corner.spef
read_spef $views/danube_duc_$corner.spef

# Read the constraints with the tree built and without the clock ports' driving cell
# A model would count that driver into every arc. The port budgets count from the mean clock arrival,
# which the SDC measures as it is read, so the parasitics come first.
set ::env(DUC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name danube_duc_$corner $views/danube_duc_$corner.lib

# Layout views, once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/danube_duc.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} \
    $views/danube_duc.v
}
utl::info FLW 921 "Views of the $corner corner written to $views."
