# Timing ECO on the routed block

# Load one corner only
# With the slow and fast corners in one session, the fast corner's clock arrivals took slow delays and
# hold repair found 1,395 endpoints where sign-off, one corner at a time, finds 20.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_ROUTED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the parasitics that a session of its own extracted from the routed block
read_spef $::env(DUC_ECO_SPEF)

# Read the constraints after the parasitics
# The port budgets count from the mean clock arrival, which the SDC measures as it is read.
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Summary of the misses
proc duc_summary { label } {
  utl::info FLW 950 [format "%s, %s corner: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps, %d hold endpoints below 0." \
    $label $::env(CORNERS) [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
}

# Report the misses of the routed block
duc_summary "Routed block"
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -slack_max 0 \
  -fields {input_pins fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/7_eco_hold_before.rpt

# Swap cells on the failing paths to the slowest flavour
# A flavour swap keeps the footprint and the pins, so the routing stands. From each endpoint below the
# margin, the cell nearest to it that is not yet RVT and has at least 300 ps of setup slack at this corner
# (about 200 ps at the slow corner) is swapped, and the paths are timed again.
set margin $::env(DUC_ECO_HOLD_MARGIN)
set swapped {}
for { set round 1 } { $round <= 8 } { incr round } {
  # Find the endpoints below the margin
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set count [llength $ends]

  # Copy the output pins out of the paths first, since a slack query drops the found paths
  set paths {}
  foreach end $ends {
    set outputs {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if { ![$pin is_top_level_port] && [sta::pin_direction $pin] == "output" } {
        lappend outputs $pin
      }
    }

    # Swap the capturing flop last, since an RVT flop needs less hold time
    set endpoint [get_property $end endpoint]
    if { ![$endpoint is_top_level_port] } {
      lappend outputs {*}[get_pins -of_objects [$endpoint instance] -filter "direction == output"]
    }
    lappend paths $outputs
  }

  # Pick the cell nearest each endpoint
  set swaps {}
  foreach outputs $paths {
    foreach pin $outputs {
      set inst [$pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if { [dict exists $swapped $name] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem] } {
        continue
      }
      if { [get_property $pin slack_max] < 300.0 } {
        continue
      }
      dict set swapped $name "$master ${stem}R"
      lappend swaps $inst [lindex [get_lib_cells */${stem}R] 0]
      break
    }
  }

  # Swap them and time the paths again
  foreach {inst cell} $swaps {
    replace_cell $inst $cell
  }
  utl::info FLW 953 [format "Round %d: %d endpoints below %.1f ps, %d cells swapped, hold wns %.1f ps." \
    $round $count $margin [expr { [llength $swaps] / 2 }] [worst_slack -min]]
  if { [llength $swaps] == 0 } {
    break
  }
}

# Swap the capture leaves of the endpoints that the swaps left below the margin
# Where every cell of a path is already RVT, it can gain hold only from a later launch or an earlier
# capture. The leaf buffer that drives the capturing register's clock pin is swapped one flavour faster
# (RVT to LVT, LVT to SLVT), which also keeps the footprint and the routing, if every register on that leaf
# keeps at least 300 ps of setup slack at its data pins at this corner. The registers on the leaf launch
# earlier too, so the swap is undone if it lowers the worst hold slack or adds endpoints below the margin.
proc duc_below_margin { margin } {
  return [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin]]
}
set faster {R L L SL}
set tried {}
for { set round 1 } { $round <= 4 } { incr round } {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set leaves {}
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if { [$endpoint is_top_level_port] } {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst [$endpoint instance]] findITerm CLK]
    if { $clock_pin eq "NULL" } {
      continue
    }
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    if { ![dict exists $tried [$leaf getName]] && ![dict exists $leaves [$leaf getName]] } {
      dict set leaves [$leaf getName] [get_full_name $endpoint]
    }
  }
  set kept 0
  dict for {name endpoint} $leaves {
    dict set tried $name 1
    set leaf [$block findInst $name]
    set master [[$leaf getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] } {
      continue
    }
    # Setup slack at the data pins of every register on the leaf
    set least 1e30
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      if { [$sink isOutputSignal] } {
        continue
      }
      foreach pin [get_pins -of_objects [sta::find_instance [[$sink getInst] getName]] -filter "direction == input"] {
        if { [get_property $pin is_clock] } {
          continue
        }
        set least [expr { min($least, [get_property $pin slack_max]) }]
      }
    }
    if { $least < 300.0 } {
      continue
    }
    set before_worst [worst_slack -min]
    set before_count [duc_below_margin $margin]
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */${stem}[dict get $faster $flavour]] 0]
    if { [worst_slack -min] < $before_worst || [duc_below_margin $margin] > $before_count } {
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
      utl::info FLW 955 "Leaf $name of $endpoint: the faster $stem[dict get $faster $flavour] lowered other hold slack, kept $master."
      continue
    }
    dict set swapped $name "$master ${stem}[dict get $faster $flavour]"
    incr kept
  }
  utl::info FLW 956 [format "Leaf round %d: %d endpoints below %.1f ps, %d capture leaves swapped faster, hold wns %.1f ps." \
    $round [llength $ends] $margin $kept [worst_slack -min]]
  if { $kept == 0 } {
    break
  }
}

# List the swaps
set file [open $::env(REPORTS_DIR)/7_eco_swaps.txt w]
dict for {name masters} $swapped {
  puts $file "$name $masters"
}
close $file

# Report the misses after the swaps
duc_summary "After the swaps"

# Stop on a miss that the swaps left
# The stage changes no wire, so it cannot mend a path that needs more delay than the slowest flavour
# gives. Such a miss goes back to the hold margin of the clock-tree and routing stages.
if { [worst_slack -min] < 0.0 } {
  utl::error FLW 954 [format "Hold misses remain after the swaps, worst %.1f ps: flavour swaps cannot reach them." [worst_slack -min]]
}

# Write the database and its views
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Report the misses after the ECO
duc_summary "After the ECO"
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 \
  -fields {input_pins fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/7_eco_hold_after.rpt
