# SRAM clock and path figures

# Pin that drives the net of a pin
proc duc_driver { pin } {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if { [get_property $other direction] eq "output" } {
      return $other
    }
  }
  utl::error FLW 1091 "No driver on the net of [get_full_name $pin]."
}

# Clock arrival in ps, midway between early and late as sign-off measures it
proc duc_clock_time { pin } {
  expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }
}

proc duc_input_pin { inst } {
  lindex [get_pins -of_objects $inst -filter "direction==input"] 0
}

proc duc_clock_pin { inst } {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
  if { [llength $pin] != 1 } {
    utl::error FLW 1092 "[get_full_name $inst] has no single CLK pin."
  }
  return $pin
}

proc duc_srams { } {
  set srams [get_cells -hierarchical -filter "ref_name==fakeram_256x64"]
  if { [llength $srams] != 10 } {
    utl::error FLW 1093 "Found [llength $srams] SRAMs, expected 10."
  }
  return $srams
}

# Write pins, read pins and the registers on either side of one SRAM
proc duc_sram_sides { sram } {
  set name [get_full_name $sram]
  set write_pins [get_pins -of_objects $sram -filter "direction==input&&lib_pin_name!=clk"]
  set read_pins [get_pins -of_objects $sram -filter "direction==output"]
  set launch {}
  foreach pin [sta::get_fanin -to $write_pins -flat -startpoints_only] {
    if { ![$pin is_top_level_port] } {
      lappend launch [get_cells -of_objects $pin]
    }
  }
  set capture {}
  foreach pin [sta::get_fanout -from $read_pins -flat -endpoints_only] {
    if { ![$pin is_top_level_port] } {
      lappend capture [get_cells -of_objects $pin]
    }
  }
  if { [llength $write_pins] != 74 || [llength $read_pins] != 64 || $launch eq {} || $capture eq {} } {
    utl::error FLW 1094 "$name: [llength $write_pins] write pins, [llength $read_pins] read pins,\
      [llength $launch] launching and [llength $capture] capturing registers."
  }
  return [list $write_pins $read_pins $launch $capture]
}

proc duc_hold_buffer_count { cells } {
  set count 0
  foreach cell $cells {
    if { [regexp {(^|/)hold[0-9]+$} [get_full_name $cell]] } {
      incr count
    }
  }
  return $count
}

# Worst slack in ps of the paths through some pins
# The slack is copied out at once, since a later pin query drops the found paths.
proc duc_worst_through { kind pins } {
  set path [find_timing_paths -path_delay $kind -through $pins -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path] != 1 } {
    utl::error FLW 1095 "No $kind path through [get_full_name [lindex $pins 0]] and its bus."
  }
  return [expr { [$path slack] * 1e12 }]
}

# Figures of one SRAM at the loaded corner, as a dict
proc duc_sram_figures { sram } {
  lassign [duc_sram_sides $sram] write_pins read_pins launch capture
  set figures [dict create name [get_full_name $sram]]

  # Measure the clock path from the parent net to the SRAM pin
  set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name==clk"]
  set driver_out [duc_driver $clock_pin]
  set driver [get_cells -of_objects $driver_out]
  set driver_in [duc_input_pin $driver]
  set parent_out [duc_driver $driver_in]
  dict set figures driver [get_full_name $driver]
  dict set figures parent [get_full_name [get_cells -of_objects $parent_out]]
  dict set figures sram_clock [duc_clock_time $clock_pin]
  dict set figures parent_time [duc_clock_time $parent_out]
  dict set figures wire_in [expr { [duc_clock_time $driver_in] - [duc_clock_time $parent_out] }]
  dict set figures driver_slew [get_property $driver_in slew_max]
  dict set figures driver_delay [expr { [duc_clock_time $driver_out] - [duc_clock_time $driver_in] }]
  dict set figures wire_out [expr { [duc_clock_time $clock_pin] - [duc_clock_time $driver_out] }]

  # Collect the register arrivals on each side
  foreach side {launch capture} {
    set times {}
    foreach register [set $side] {
      lappend times [duc_clock_time [duc_clock_pin $register]]
    }
    dict set figures ${side}_count [llength $times]
    dict set figures ${side}_earliest [tcl::mathfunc::min {*}$times]
    dict set figures ${side}_mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    dict set figures ${side}_latest [tcl::mathfunc::max {*}$times]
  }

  # Find the parent net that clocks most launching registers through an ungated leaf
  set parents {}
  foreach register $launch {
    set leaf [get_cells -of_objects [duc_driver [duc_clock_pin $register]]]
    if { [string match clkbuf_leaf_* [get_full_name $leaf]] } {
      dict incr parents [get_full_name [get_cells -of_objects [duc_driver [duc_input_pin $leaf]]]]
    }
  }
  set top [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
  dict set figures launch_parent $top
  dict set figures launch_parent_count [dict get $parents $top]
  dict set figures launch_parent_time [duc_clock_time [get_pins $top/Y]]

  # Take the worst slack on each side
  set hold 1e9
  set setup 1e9
  set under 0
  foreach pin $write_pins {
    set slack [get_property $pin slack_min]
    set hold [expr { min($hold, $slack) }]
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    if { $slack < 8.0 } {
      incr under
    }
  }
  dict set figures write_hold $hold
  dict set figures write_setup $setup
  dict set figures write_pins_under_margin $under
  dict set figures read_setup [duc_worst_through max $read_pins]
  dict set figures read_hold [duc_worst_through min $read_pins]

  # Count the hold buffers on either side
  dict set figures write_hold_buffers [duc_hold_buffer_count [sta::get_fanin -to $write_pins -flat -only_cells]]
  dict set figures read_hold_buffers [duc_hold_buffer_count [sta::get_fanout -from $read_pins -flat -only_cells]]
  return $figures
}

# Mean insertion and skew of the clk registers
proc duc_clk_summary { } {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr { [lindex [dict values $corners] 0] * 1e12 }]
  }
  if { $times eq {} } {
    utl::error FLW 1096 "No register arrivals of clk."
  }
  return [format "clk: %d registers, mean insertion %.1f ps, skew %.1f ps" [llength $times] \
    [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]]
}
