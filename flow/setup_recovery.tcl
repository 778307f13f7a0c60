# Setup recovery by threshold-voltage swaps

# Load one corner, the database and the start's parasitics
# Each step runs in a session of its own, and flow/recovery_stage.sh runs them round by round. A flavour
# swap keeps the footprint, pins and wires, so the parasitics extracted from the routed block stand.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] leakage_common.tcl]
duc_read_libraries
read_db $::env(DUC_RECOVERY_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set step $::env(DUC_RECOVERY_STEP)
set corner $::env(CORNERS)
set work $::env(DUC_RECOVERY_WORK)

# Read a file of names and values, one pair a line after a title line
proc duc_read_table { path } {
  if { ![file exists $path] } {
    utl::error FLW 1310 "Missing file $path."
  }
  set handle [open $path]
  set title [gets $handle]
  set text [read $handle]
  close $handle
  if { [string index $title 0] ne "#" || [catch { dict size $text }] } {
    utl::error FLW 1311 "$path is not a title line followed by names and values."
  }
  return $text
}

# Write the chosen database as the variant's final database, DEF and netlist
if { $step eq "final" } {
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [duc_flavour [[$inst getMaster] getName]]
  }
  utl::info FLW 1312 "Final database: [join [lmap {key value} $counts { format "%s %d" $key $value }] {, }] cells by flavour."
  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
  exit
}

# Time the block in func mode
read_spef $::env(DUC_RECOVERY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DUC_RECOVERY_SDC)
set_propagated_clock [all_clocks]
set setup_target [expr { $::env(DUC_RECOVERY_SETUP_FLOOR) + $::env(DUC_RECOVERY_SETUP_MARGIN) }]

# List the RVT data-path cells on the worst paths to each endpoint below the target
# Registers, clock cells and cells without an LVT master keep their flavour, as in the leakage swaps.
if { $step eq "select" } {
  if { $corner ne "slow" } {
    utl::error FLW 1313 "The select step times setup at the slow corner."
  }
  set paths [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count $::env(DUC_RECOVERY_PATHS) -slack_max $setup_target]
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if { [duc_flavour $master] ne "R" || [duc_kind $inst] ne "combinational" } {
        continue
      }
      if { [$db findMaster [regsub {_R$} $master _L]] eq "NULL" } {
        continue
      }
      set name [$inst getName]
      if { ![dict exists $found $name] || $slack < [dict get $found $name] } {
        dict set found $name [format %.3f $slack]
      }
    }
  }
  set handle [open $work/candidates.txt w]
  puts $handle "# worst setup slack in ps through each candidate, slow corner, func mode"
  foreach name [lsort [dict keys $found]] {
    puts $handle [list $name [dict get $found $name]]
  }
  close $handle
  utl::info FLW 1314 [format "Setup at the slow corner %.2f ps; %d paths below %.1f ps pass %d RVT data-path cells." \
    [worst_slack -max] [llength $paths] $setup_target [dict size $found]]
  exit
}

# Write each candidate's hold spare above the mode's floor at this corner
# The floor is the one that the start's check of the same mode and corner holds the block to.
if { $step eq "spare" } {
  set tag $::env(DUC_RECOVERY_MODE)_$corner
  set floor [dict get [duc_read_table $::env(DUC_RECOVERY_START_DIR)/check_$tag.txt] hold_floor]
  set handle [open $work/spare_$tag.txt w]
  puts $handle "# hold spare in ps of each candidate above the floor of $floor ps, $tag"
  dict for { name slack } [duc_read_table $work/candidates.txt] {
    set spare [expr { [duc_pins_slack [duc_affected_pins [sta::find_instance $name]] slack_min] - $floor }]
    puts $handle [list $name [format %.3f [expr { min($spare, 1e6) }]]]
  }
  close $handle
  utl::info FLW 1315 "Hold spares of the candidates written for $tag."
  exit
}

# Swap every candidate with enough hold spare in each mode and corner to LVT
# A faster cell shortens the hold paths through it and, by its input capacitance, may slow its drivers a
# little, so a candidate needs DUC_RECOVERY_HOLD_MARGIN of spare at every corner in both modes.
if { $step eq "swap" } {
  if { $corner ne "slow" } {
    utl::error FLW 1316 "The swap step times setup at the slow corner."
  }
  set spares {}
  foreach tag {func_slow func_typical func_fast shift_slow shift_typical shift_fast} {
    dict for { name spare } [duc_read_table $work/spare_$tag.txt] {
      if { ![dict exists $spares $name] || $spare < [dict get $spares $name] } {
        dict set spares $name $spare
      }
    }
  }
  set setup_before [worst_slack -max]
  set leakage_before [duc_standard_leakage]
  set swapped 0
  set kept 0
  dict for { name slack } [duc_read_table $work/candidates.txt] {
    if { ![dict exists $spares $name] } {
      utl::error FLW 1317 "No hold spare for candidate $name."
    }
    if { [dict get $spares $name] < $::env(DUC_RECOVERY_HOLD_MARGIN) } {
      incr kept
      continue
    }
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
    incr swapped
  }
  set setup_after [worst_slack -max]
  set leakage_after [duc_standard_leakage]
  utl::info FLW 1318 [format "Swapped %d candidates RVT to LVT, kept %d for hold; setup at the slow corner %.2f ps before, %.2f ps after; standard-cell leakage at the slow corner %.3f uW before, %.3f uW after." \
    $swapped $kept $setup_before $setup_after $leakage_before $leakage_after]
  set handle [open $::env(DUC_RECOVERY_OUTPUT).swaps w]
  puts $handle "# swaps of the round"
  puts $handle [list swapped $swapped]
  close $handle
  write_db $::env(DUC_RECOVERY_OUTPUT)
  exit
}

utl::error FLW 1319 "Unknown step '$step'."
