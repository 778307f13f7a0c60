# SRAM slack with the SRAM clocks moved earlier

set study [file dirname [info script]]
source $study/load_layout.tcl
source $study/sram_timing.tcl

# Move one SRAM clock earlier by the given ps, on the wire from its driver
# The wire keeps its extracted delay less the shift, divided by the net derate, so that both the early
# and the late arrival move by exactly the shift.
proc duc_shift_sram { sram shift } {
  set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name==clk"]
  set driver_out [duc_driver $clock_pin]
  foreach side {min max} derate {0.95 1.05} {
    set wire [expr { [get_property $clock_pin arrival_${side}_rise] - [get_property $driver_out arrival_${side}_rise] }]
    set target [expr { [get_property $clock_pin arrival_${side}_rise] - $shift }]
    sta::set_assigned_delay -net -$side -from $driver_out -to $clock_pin [expr { ($wire - $shift) / $derate }]
    dict set targets $side $target
  }
  foreach side {min max} {
    set error [expr { [get_property $clock_pin arrival_${side}_rise] - [dict get $targets $side] }]
    if { abs($error) > 0.05 } {
      utl::error FLW 1099 [format "%s: clock moved %.2f ps away from its target." [get_full_name $sram] $error]
    }
  }
}

set report [open $::env(DUC_REPORT) w]
puts $report "SRAM clocks moved earlier at the $::env(CORNERS) corner, $::env(DUC_STUDY_ODB), parasitics $duc_parasitics"
puts $report "Only the wire from each SRAM clock driver to its SRAM changes. Slack in ps."
set srams [duc_srams]

# Read each SRAM's shift from the file, if one is given
# A line holds the SRAM instance and its shift in ps.
set settings {}
if { [info exists ::env(DUC_SHIFT_FILE)] } {
  set shifts {}
  set file [open $::env(DUC_SHIFT_FILE)]
  foreach line [split [read $file] \n] {
    if { [string trim $line] eq "" || [string match #* $line] } {
      continue
    }
    if { [llength $line] != 2 || ![string is double [lindex $line 1]] } {
      utl::error FLW 1089 "Cannot read the shift line '$line'."
    }
    dict set shifts [lindex $line 0] [lindex $line 1]
  }
  close $file
  foreach sram $srams {
    if { ![dict exists $shifts [get_full_name $sram]] } {
      utl::error FLW 1088 "No shift for [get_full_name $sram] in $::env(DUC_SHIFT_FILE)."
    }
  }
  lappend settings "as in [file tail $::env(DUC_SHIFT_FILE)]" $shifts
}

# Add the uniform shifts
foreach shift $::env(DUC_SHIFT_SWEEP) {
  set shifts {}
  foreach sram $srams {
    dict set shifts [get_full_name $sram] $shift
  }
  lappend settings "$shift ps" $shifts
}

# Measure each setting from the extracted clock
# Every shift counts from the extracted wire, so the assigned delays of the setting before are removed first.
puts $report [format "%-30s %-40s %6s %8s %8s %8s %8s %6s" setting sram shift w_hold w_setup r_setup r_hold pins<8]
foreach {label shifts} $settings {
  sta::remove_delay_slew_annotations
  foreach sram $srams {
    duc_shift_sram $sram [dict get $shifts [get_full_name $sram]]
  }
  set worst {w_hold 1e9 w_setup 1e9 r_setup 1e9 r_hold 1e9}
  set under 0
  foreach sram $srams {
    set figures [duc_sram_figures $sram]
    dict with figures {
      puts $report [format "%-30s %-40s %6.1f %8.1f %8.1f %8.1f %8.1f %6d" $label $name [dict get $shifts $name] \
        $write_hold $write_setup $read_setup $read_hold $write_pins_under_margin]
      incr under $write_pins_under_margin
      foreach {key value} [list w_hold $write_hold w_setup $write_setup r_setup $read_setup r_hold $read_hold] {
        dict set worst $key [expr { min([dict get $worst $key], $value) }]
      }
    }
  }
  dict with worst {
    puts $report [format "%-30s %-40s %6s %8.1f %8.1f %8.1f %8.1f %6d" $label "worst of the ten" "" $w_hold $w_setup $r_setup $r_hold $under]
  }
  utl::info FLW 1087 [format "Shift %s: worst write hold %.1f ps, write setup %.1f ps, read setup %.1f ps." $label \
    [dict get $worst w_hold] [dict get $worst w_setup] [dict get $worst r_setup]]
}
close $report
utl::info FLW 1086 "Shifted SRAM clock figures at the $::env(CORNERS) corner written to $::env(DUC_REPORT)."
