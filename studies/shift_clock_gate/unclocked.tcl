# Registers without a clock in shift mode, with the kit's clock gate view or the mended one
# Reads one corner's libraries (DUC_STUDY_VIEW kit: as the kit ships them, as the flow's older sessions
# read them; mended: as the release 1.3 stage reads them, flow/leakage_common.tcl), a routed database
# (DUC_STUDY_ODB) with parasitics (DUC_STUDY_SPEF) and the shift-mode constraints, and prints the count of
# register clock pins, of those that a clock reaches, and the worst setup and hold slack in ps.
# A study: no make target runs it, and nothing depends on it.
source [file join [file dirname [info script]] .. .. flow leakage_common.tcl]
set view $::env(DUC_STUDY_VIEW)
set corner $::env(CORNERS)
if { $view eq "mended" } {
  duc_read_libraries
} elseif { $view eq "kit" } {
  define_corners $corner
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $path
  }
} else {
  error "DUC_STUDY_VIEW is '$view', not kit or mended."
}
read_db $::env(DUC_STUDY_ODB)
read_spef $::env(DUC_STUDY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DUC_STUDY_SDC)
set_propagated_clock [all_clocks]
# A pin counts as timed with a finite figure; the timer gives an unconstrained pin a slack or arrival
# of about 1e30, or none.
proc duc_study_finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
if { [llength $clock_pins] == 0 || [llength $data_pins] == 0 } {
  error "No register pin was found."
}
set arrived 0
foreach pin $clock_pins {
  incr arrived [duc_study_finite [get_property $pin arrival_max_rise]]
}
set held 0
foreach pin $data_pins {
  incr held [duc_study_finite [get_property $pin slack_min]]
}
puts [format "STUDY view %s corner %s: %d of %d register clock pins with a rising clock arrival, %d of %d register data pins with a hold check; worst setup %.1f ps, worst hold %.1f ps" \
  $view $corner $arrived [llength $clock_pins] $held [llength $data_pins] [worst_slack -max] [worst_slack -min]]
