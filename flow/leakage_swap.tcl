# Threshold-voltage swap stage

# Load one corner and the database
# Each step runs in a session of its own, and flow/leakage_stage.sh runs them round by round.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] leakage_common.tcl]
duc_read_libraries
read_db $::env(DUC_LEAKAGE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set step $::env(DUC_LEAKAGE_STEP)
set corner $::env(CORNERS)

# Set the floors, in ps
# Hold at the typical and slow corners is held to the start block's worst in each mode, as the first check
# on the start database reads it.
set setup_floor $::env(DUC_LEAKAGE_SETUP_FLOOR)
set hold_floor_fast $::env(DUC_LEAKAGE_HOLD_FLOOR)

# Read and write the checks' files of keys and values
proc duc_read_pairs { path } {
  if { ![file exists $path] } {
    utl::error FLW 1211 "Missing file $path."
  }
  set pairs {}
  set handle [open $path]
  while { [gets $handle line] >= 0 } {
    if { [string index $line 0] eq "#" || [string trim $line] eq "" } {
      continue
    }
    if { [catch { llength $line } count] || $count != 2 } {
      utl::error FLW 1212 "Unparsed line in $path: $line"
    }
    dict set pairs [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $pairs
}

proc duc_write_pairs { path pairs header } {
  set handle [open $path w]
  puts $handle "# $header"
  dict for { key value } $pairs {
    puts $handle [list $key $value]
  }
  close $handle
}

# Find the data-path cells of the L and SL flavours
# A cell with an input on a clock network, a register, or a cell with no constrained path is never a
# candidate. Registers keep their flavour: the clock pin's capacitance differs between flavours (0.462 fF
# for SDFHx1 in LVT and 0.448 fF in RVT at SS), so a swapped register would change its leaf's load and
# the clock arrivals, which the release keeps as they are.
proc duc_candidates {} {
  set found {}
  foreach inst [$::block getInsts] {
    set flavour [duc_flavour [[$inst getMaster] getName]]
    if { $flavour ni {L SL} || [duc_kind $inst] ne "combinational" } {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Find the master one flavour up, or NULL
proc duc_next_master { master } {
  set name [$master getName]
  if { [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} next] == 0 && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} next] == 0 } {
    return NULL
  }
  return [$::db findMaster $next]
}

# Extract the start database's wires once, since no swap changes them
if { $step eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(DUC_LEAKAGE_SPEF)
  utl::info FLW 1213 "Parasitics of [file tail $::env(DUC_LEAKAGE_ODB)] written to $::env(DUC_LEAKAGE_SPEF)."
  exit
}

# Write the chosen database as the variant's final database, DEF and netlist
if { $step eq "final" } {
  # Count the changes against the start database
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(DUC_LEAKAGE_START_ODB)
  set start_block [[$start getChip] getBlock]
  set swaps {}
  set moved 0
  foreach inst [$start_block getInsts] {
    set now [$block findInst [$inst getName]]
    if { $now eq "NULL" } {
      utl::error FLW 1214 "Cell [$inst getName] of the start database is missing."
    }
    if { [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient] } {
      incr moved
    }
    set from [duc_flavour [[$inst getMaster] getName]]
    set to [duc_flavour [[$now getMaster] getName]]
    if { $from ne $to } {
      dict incr swaps "$from to $to"
    }
  }
  set added [expr { [llength [$block getInsts]] - [llength [$start_block getInsts]] }]
  if { $moved > 0 || $added != 0 } {
    utl::error FLW 1215 "The swaps moved $moved cells and added $added."
  }
  utl::info FLW 1216 "Swaps against the start block: [join [lmap {key value} $swaps { format "%s %d" $key $value }] {, }]; no cell moved, added or removed."
  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
  exit
}

# Time the block with the extracted wires and the mode's constraints
read_spef $::env(DUC_LEAKAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DUC_LEAKAGE_SDC)
set_propagated_clock [all_clocks]
set mode $::env(DUC_LEAKAGE_MODE)

# Check one mode at one corner against the floor, and write each candidate's hold spare
# DUC_LEAKAGE_START_DIR names the start's checks, and is unset for the start itself.
if { $step eq "check" } {
  set dir $::env(DUC_LEAKAGE_DIR)
  set start_dir [expr { [info exists ::env(DUC_LEAKAGE_START_DIR)] ? $::env(DUC_LEAKAGE_START_DIR) : $dir }]
  set tag ${mode}_${corner}
  set setup [worst_slack -max]
  set hold [worst_slack -min]

  # Find the hold floor of this mode and corner
  if { $corner eq "fast" } {
    set hold_floor $hold_floor_fast
  } elseif { $start_dir eq $dir } {
    set hold_floor $hold
  } else {
    set hold_floor [dict get [duc_read_pairs $start_dir/check_$tag.txt] hold_floor]
  }

  # Count the electrical misses
  # The report returns nothing, so each kind goes to a file that is counted.
  set misses {}
  foreach kind {slew capacitance fanout} {
    set file $dir/electrical_${tag}_$kind.txt
    report_check_types -max_$kind -violators -no_line_splits > $file
    set handle [open $file]
    dict set misses $kind [regexp -all -line {VIOLATED} [read $handle]]
    close $handle
  }

  # Compare the setup of every endpoint in func mode at the slow corner
  # No endpoint at or above the floor at the start may end below it, and none below it may get worse.
  set endpoint_misses 0
  if { $mode eq "func" && $corner eq "slow" } {
    set slacks {}
    set found {}
    foreach pin [sta::endpoints] {
      set value [get_property $pin slack_max]
      if { $value ne "INF" } {
        lappend found [list [get_full_name $pin] [format %.3f $value]]
      }
    }
    foreach entry [lsort -index 0 $found] {
      dict set slacks {*}$entry
    }
    duc_write_pairs $dir/endpoints_$tag.txt $slacks "setup slack in ps of each endpoint, $mode mode, $corner corner"
    if { $start_dir ne $dir } {
      dict for { pin before } [duc_read_pairs $start_dir/endpoints_$tag.txt] {
        set after [expr { [dict exists $slacks $pin] ? [dict get $slacks $pin] : 1e30 }]
        if { ($before >= $setup_floor && $after < $setup_floor) || ($before < $setup_floor && $after < $before - 0.001) } {
          incr endpoint_misses
          utl::warn FLW 1217 [format "Endpoint %s: setup %.1f ps, %.1f ps at the start." $pin $after $before]
        }
      }
    }
  }

  # Write the hold spare of each candidate above the floor, through every pin that its swap can move
  set spares {}
  foreach inst [duc_candidates] {
    set spare [expr { [duc_pins_slack [duc_affected_pins [sta::find_instance [$inst getName]]] slack_min] - $hold_floor }]
    dict set spares [$inst getName] [format %.3f [expr { min($spare, 1e6) }]]
  }
  duc_write_pairs $dir/spare_$tag.txt $spares "hold spare in ps of each candidate above the hold floor, $mode mode, $corner corner"

  # Judge the floor, at the 0.001 ps resolution of the figures that the checks write
  set hold [format %.3f $hold]
  set setup [format %.3f $setup]
  set hold_floor [format %.3f $hold_floor]
  set failures {}
  if { $hold < $hold_floor } {
    lappend failures [format "hold %.2f ps below %.2f ps" $hold $hold_floor]
  }
  if { $mode eq "func" && $corner eq "slow" && $setup < $setup_floor } {
    lappend failures [format "setup %.2f ps below %.2f ps" $setup $setup_floor]
  }
  if { $endpoint_misses > 0 } {
    lappend failures "$endpoint_misses endpoints worse than the floor allows"
  }
  dict for { kind count } $misses {
    if { $count > 0 } {
      lappend failures "$count $kind misses"
    }
  }
  set result [dict create setup [format %.3f $setup] hold [format %.3f $hold] hold_floor [format %.3f $hold_floor] \
    slew [dict get $misses slew] capacitance [dict get $misses capacitance] fanout [dict get $misses fanout] \
    endpoint_misses $endpoint_misses met [expr { [llength $failures] == 0 }]]
  duc_write_pairs $dir/check_$tag.txt $result "floor check, $mode mode, $corner corner, [file tail $::env(DUC_LEAKAGE_ODB)]"
  set text [format "%s mode, %s corner: setup %.1f ps, hold %.1f ps (floor %.1f), %d slew, %d capacitance, %d fanout misses" \
    $mode $corner $setup $hold $hold_floor [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout]]
  if { [llength $failures] == 0 } {
    utl::info FLW 1218 "Floor met: $text."
  } else {
    utl::warn FLW 1219 "Floor missed: $text; [join $failures {, }]."
    if { [info exists ::env(DUC_LEAKAGE_FINAL)] && $::env(DUC_LEAKAGE_FINAL) } {
      utl::error FLW 1220 "The swapped block misses the floor in $mode mode at the $corner corner."
    }
  }
  exit
}

# Swap one round at the slow corner in func mode
if { $step eq "swap" } {
  # Gather the hold spares from the checks of the database that this round starts from
  # The checks cover both modes at every corner. A candidate needs DUC_LEAKAGE_HOLD_MARGIN of spare in each: a slower cell only adds
  # hold on its own paths, but its new input capacitance changes its drivers' delay, and the paths through
  # those drivers may lose a little.
  if { $corner ne "slow" || $mode ne "func" } {
    utl::error FLW 1221 "The swap step times setup at the slow corner in func mode."
  }
  set round $::env(DUC_LEAKAGE_ROUND)
  set setup_margin $::env(DUC_LEAKAGE_SETUP_MARGIN)
  set hold_margin $::env(DUC_LEAKAGE_HOLD_MARGIN)
  set slew_limit $::env(DUC_LEAKAGE_SLEW_LIMIT)
  set spares {}
  foreach tag {func_slow func_typical func_fast shift_slow shift_typical shift_fast} {
    set check [duc_read_pairs $::env(DUC_LEAKAGE_CHECKS)/check_$tag.txt]
    if { ![dict get $check met] } {
      utl::error FLW 1222 "The database of round $round misses the floor in $tag; no round starts from it."
    }
    dict for { name spare } [duc_read_pairs $::env(DUC_LEAKAGE_CHECKS)/spare_$tag.txt] {
      if { ![dict exists $spares $name] || $spare < [dict get $spares $name] } {
        dict set spares $name $spare
      }
    }
  }

  # Order the candidates, the most leaking first, then by name
  # Timing is brought up to date first, since the clock network marks which cells are candidates. The
  # order is fixed, since lsort is a stable merge sort, so the round repeats exactly.
  set setup_before [worst_slack -max]
  set order {}
  foreach inst [duc_candidates] {
    set sta_inst [sta::find_instance [$inst getName]]
    lappend order [list [format %.6f [duc_leakage $sta_inst]] [$inst getName] $inst]
  }
  set order [lsort -index 1 $order]
  set order [lsort -real -decreasing -index 0 $order]

  set leakage_before [duc_standard_leakage]
  set counts {}
  set done 0
  foreach entry $order {
    lassign $entry leakage name inst
    if { [incr done] % 2000 == 0 } {
      utl::info FLW 1226 [format "Round %d: %d of %d candidates tried, setup at the slow corner %.2f ps." \
        $round $done [llength $order] [worst_slack -max]]
    }
    set master [$inst getMaster]
    set next [duc_next_master $master]
    if { $next eq "NULL" } {
      dict incr counts "no master"
      continue
    }
    set sta_inst [sta::find_instance $name]
    set pins [duc_affected_pins $sta_inst]

    # Skip cells with no constrained path, too little hold spare or too little setup slack
    set slack [duc_pins_slack $pins slack_max]
    if { $slack >= 1e29 } {
      dict incr counts "no path"
      continue
    }
    if { ![dict exists $spares $name] || [dict get $spares $name] < $hold_margin } {
      dict incr counts hold
      continue
    }
    if { $slack < $setup_floor + $setup_margin } {
      dict incr counts setup
      continue
    }

    # Swap, time again, and keep the swap only if every path that it moves keeps the floor and the
    # margin, and the slew at the cell's output and loads stays within the limit
    $inst swapMaster $next
    set pins [duc_affected_pins $sta_inst]
    set slack [duc_pins_slack $pins slack_max]
    set slew 0
    foreach pin [get_pins -of_objects $sta_inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr { $net eq "" ? {} : [get_pins -quiet -of_objects $net] }]
      foreach load [concat [list $pin] $loads] {
        set slew [expr { max($slew, [get_property $load slew_max]) }]
      }
    }
    if { $slack < $setup_floor + $setup_margin } {
      $inst swapMaster $master
      dict incr counts setup
    } elseif { $slew > $slew_limit } {
      $inst swapMaster $master
      dict incr counts slew
    } else {
      dict incr counts "[duc_flavour [$master getName]] to [duc_flavour [$next getName]]"
    }
  }

  set leakage_after [duc_standard_leakage]
  set setup_after [worst_slack -max]
  foreach key {"SL to L" "L to R" setup hold slew "no path" "no master"} {
    if { ![dict exists $counts $key] } {
      dict set counts $key 0
    }
  }
  utl::info FLW 1223 [format "Round %d: %d candidates; swapped SL to L %d, L to R %d; kept for setup %d, hold %d, slew %d, no path %d, no master %d." \
    $round [llength $order] [dict get $counts "SL to L"] [dict get $counts "L to R"] [dict get $counts setup] \
    [dict get $counts hold] [dict get $counts slew] [dict get $counts "no path"] [dict get $counts "no master"]]
  utl::info FLW 1224 [format "Round %d: setup at the slow corner %.2f ps before, %.2f ps after; standard-cell leakage at the slow corner %.3f uW before, %.3f uW after." \
    $round $setup_before $setup_after $leakage_before $leakage_after]
  duc_write_pairs $::env(DUC_LEAKAGE_OUTPUT).swaps [dict create swapped [expr { [dict get $counts "SL to L"] + [dict get $counts "L to R"] }] \
    leakage_before [format %.3f $leakage_before] leakage_after [format %.3f $leakage_after]] "round $round"
  write_db $::env(DUC_LEAKAGE_OUTPUT)
  exit
}

utl::error FLW 1225 "Unknown step '$step'."
