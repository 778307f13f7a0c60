# Hold census

# Count hold buffers by what they feed: scan inputs only, other pins only, or both
proc duc_hold_buffers { } {
  set scan 0
  set functional 0
  set both 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
      continue
    }
    set kinds {}
    set nets [list [[$inst findITerm Y] getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set sink [$iterm getInst]
        if { [regexp {(^|/)hold[0-9]+$} [$sink getName]] } {
          lappend nets [[$sink findITerm Y] getNet]
        } elseif { [[$iterm getMTerm] getName] eq "SI" } {
          dict set kinds scan 1
        } else {
          dict set kinds functional 1
        }
      }
      if { [llength [$net getBTerms]] > 0 } {
        dict set kinds functional 1
      }
    }
    if { [dict size $kinds] == 2 } {
      incr both
    } elseif { [dict exists $kinds scan] } {
      incr scan
    } else {
      incr functional
    }
  }
  return [list $scan $functional $both]
}

# Report hold endpoints under the margin and the hold buffers in place
proc duc_hold_census { label } {
  set margin 0.0
  if { [info exists ::env(HOLD_SLACK_MARGIN)] } {
    set margin $::env(HOLD_SLACK_MARGIN)
  }
  set scan_ends 0
  set other_ends 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    if { [get_property [get_property $path endpoint] lib_pin_name] eq "SI" } {
      incr scan_ends
    } else {
      incr other_ends
    }
  }
  lassign [duc_hold_buffers] scan functional both
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } {
      incr cells
    }
  }
  utl::info FLW 940 [format "%s: hold endpoints under %.0f ps %d at scan inputs, %d elsewhere, worst %.1f ps; hold buffers %d on scan links, %d on functional paths, %d on both; %d cells." \
    $label $margin $scan_ends $other_ends [worst_slack -min] $scan $functional $both $cells]
}

# Census of a finished database at one corner, when run on its own
if { [info exists ::env(DUC_CENSUS_ODB)] } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(DUC_CENSUS_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::env(DUC_CENSUS_SPEF)] } {
    read_spef $::env(DUC_CENSUS_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(DUC_FUNC_SDC)
  set_propagated_clock [all_clocks]
  duc_hold_census "[file tail $::env(DUC_CENSUS_ODB)] at the $::env(CORNERS) corner"
}
