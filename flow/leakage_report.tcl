# Leakage by flavour and kind

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] leakage_common.tcl]
duc_read_libraries
read_db $::env(DUC_LEAKAGE_ODB)
set block [ord::get_db_block]
set corner $::env(CORNERS)

# Read the wires if a slack table is asked for
# Leakage is Liberty's, weighted by the default state probabilities, and needs no parasitics.
set spef [expr { [info exists ::env(DUC_LEAKAGE_SPEF)] ? $::env(DUC_LEAKAGE_SPEF) : "" }]
if { $spef ne "" } {
  read_spef $spef
}

# Read the functional constraints, whose clocks mark the clock network
set ::clock_tree_built 1
read_sdc $::env(DUC_LEAKAGE_SDC)
set_propagated_clock [all_clocks]

# Tally every cell by kind and flavour
set kinds {sram fill clock sequential combinational}
set flavours {R L SL other}
set leakage {}
set counts {}
set slacks {}
set cells_file ""
if { $spef ne "" && [info exists ::env(DUC_LEAKAGE_CELLS)] } {
  set cells_file [open $::env(DUC_LEAKAGE_CELLS) w]
  puts $cells_file "# instance master kind flavour leakage_nW setup_slack_ps"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [duc_kind $inst]
  set flavour [expr { $kind eq "sram" ? "other" : [duc_flavour [$master getName]] }]
  set sta_inst [sta::find_instance [$inst getName]]
  set leak [duc_leakage $sta_inst]
  dict set leakage $kind $flavour [expr { [dict exists $leakage $kind $flavour] ? [dict get $leakage $kind $flavour] + $leak : $leak }]
  dict set counts $kind $flavour [expr { [dict exists $counts $kind $flavour] ? [dict get $counts $kind $flavour] + 1 : 1 }]
  if { $spef ne "" && $kind in {sequential combinational} } {
    set slack [duc_pins_slack [get_pins -of_objects $sta_inst] slack_max]
    if { $flavour in {L SL} } {
      lappend slacks [list "[string range $kind 0 3] $flavour" $slack $leak]
    }
    if { $cells_file ne "" } {
      puts $cells_file [format "%s %s %s %s %.4f %s" [$inst getName] [$master getName] $kind $flavour $leak \
        [expr { $slack >= 1e29 ? "none" : [format %.2f $slack] }]]
    }
  }
}
if { $cells_file ne "" } {
  close $cells_file
}

# Write the tables
set report [open $::env(DUC_LEAKAGE_REPORT) w]
puts $report "# Leakage by kind and flavour at the $corner corner, written by flow/leakage_report.tcl"
puts $report "# database: [file normalize $::env(DUC_LEAKAGE_ODB)]"
puts $report [format "%-14s %-6s %8s %14s" kind flavour cells leakage_uW]
set standard 0.0
set sram 0.0
set by_flavour {R 0.0 L 0.0 SL 0.0 other 0.0}
foreach kind $kinds {
  foreach flavour $flavours {
    if { ![dict exists $counts $kind $flavour] } {
      continue
    }
    set value [dict get $leakage $kind $flavour]
    puts $report [format "%-14s %-6s %8d %14.3f" $kind $flavour [dict get $counts $kind $flavour] [expr { $value / 1e3 }]]
    if { $kind eq "sram" } {
      set sram [expr { $sram + $value }]
    } else {
      set standard [expr { $standard + $value }]
      dict set by_flavour $flavour [expr { [dict exists $by_flavour $flavour] ? [dict get $by_flavour $flavour] + $value : $value }]
    }
  }
}
puts $report [format "%-21s %8s %14.3f" "standard cells" "" [expr { $standard / 1e3 }]]
puts $report [format "%-21s %8s %14.3f" "SRAM models" "" [expr { $sram / 1e3 }]]

# Cells per flavour, fill and decap aside
puts $report "\n# cells per flavour, without SRAMs, fill, decap and taps"
set logic 0
foreach flavour $flavours {
  set number 0
  foreach kind {clock sequential combinational} {
    if { [dict exists $counts $kind $flavour] } {
      incr number [dict get $counts $kind $flavour]
    }
  }
  dict set logic_counts $flavour $number
  incr logic $number
}
foreach flavour $flavours {
  set number [dict get $logic_counts $flavour]
  puts $report [format "%-6s %8d %6.1f%%" $flavour $number [expr { $logic > 0 ? 100.0 * $number / $logic : 0 }]]
}

# Histogram of the setup slack of the LVT and SLVT data-path cells
if { $spef ne "" } {
  puts $report "\n# setup slack at the $corner corner (func) of the data-path cells of the LVT and SLVT flavours:"
  puts $report "# worst slack of the paths through the cell; count and leakage in uW of the combinational (comb)"
  puts $report "# and sequential (seq) cells in each bin"
  set columns {{comb SL} {comb L} {sequ L}}
  puts $report [format "%-16s %10s %10s %10s %10s %10s %10s" slack_ps comb_SL uW comb_L uW seq_L uW]
  set edges {20 30 40 60 80 100 150 200 300 500 1e29}
  set bins {}
  foreach entry $slacks {
    lassign $entry column slack leak
    set bin 0
    while { $bin < [llength $edges] && $slack >= [lindex $edges $bin] } {
      incr bin
    }
    dict incr bins "$bin $column count"
    dict set bins "$bin $column leak" [expr { ([dict exists $bins "$bin $column leak"] ? [dict get $bins "$bin $column leak"] : 0) + $leak }]
  }
  for { set bin 0 } { $bin <= [llength $edges] } { incr bin } {
    if { $bin == 0 } {
      set label "< 20"
    } elseif { $bin == [llength $edges] } {
      set label "no path"
    } elseif { $bin == [llength $edges] - 1 } {
      set label ">= [lindex $edges end-1]"
    } else {
      set label "[lindex $edges [expr { $bin - 1 }]] to [lindex $edges $bin]"
    }
    set row [list $label]
    foreach column $columns {
      lappend row [expr { [dict exists $bins "$bin $column count"] ? [dict get $bins "$bin $column count"] : 0 }]
      lappend row [expr { [dict exists $bins "$bin $column leak"] ? [dict get $bins "$bin $column leak"] / 1e3 : 0 }]
    }
    puts $report [format "%-16s %10d %10.3f %10d %10.3f %10d %10.3f" {*}$row]
  }
}
close $report

if { $standard <= 0 } {
  utl::error FLW 1201 "No standard-cell leakage was read at the $corner corner."
}
utl::info FLW 1202 [format "Standard-cell leakage at the %s corner: %.3f uW (RVT %.3f, LVT %.3f, SLVT %.3f); SRAM models %.3f uW." \
  $corner [expr { $standard / 1e3 }] [expr { [dict get $by_flavour R] / 1e3 }] [expr { [dict get $by_flavour L] / 1e3 }] \
  [expr { [dict get $by_flavour SL] / 1e3 }] [expr { $sram / 1e3 }]]
