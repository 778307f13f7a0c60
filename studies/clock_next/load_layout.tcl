# Layout at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_STUDY_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted SPEF, or estimate the wires as the clock-tree stage does
if { [info exists ::env(DUC_STUDY_SPEF)] } {
  read_spef $::env(DUC_STUDY_SPEF)
  set duc_parasitics "extracted, [file tail $::env(DUC_STUDY_SPEF)]"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set duc_parasitics "estimated from placement"
}

# Read the constraints after the parasitics, since the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 1090 "Loaded [file tail $::env(DUC_STUDY_ODB)] at the $::env(CORNERS) corner, parasitics $duc_parasitics."
