# Hand-off views of one corner

# Load one corner
# Read the libraries of this corner alone, because with both corners loaded the fast model would take the
# slow clock-to-output.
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

# Write the timing model as the tool gives it
# scripts/liberty_views.py puts its arcs in a fixed order, and writes the early model from the figures below.
set raw $::env(DUC_VIEWS_RAW)
write_timing_model -library_name danube_duc_$corner $raw/danube_duc_$corner.lib

# Measure the early clock-to-output arcs
# The model writer keeps one clock-to-output arc per output, from the latest launch, so it holds no figure
# for hold at the top. Each output's earliest arrival is therefore measured at every load that the
# model's tables index, midway between them and at the output's own load in the SDC. It is measured from
# the edge at the clock pin, with the sign-off derates kept and the clock's source latency, which the top
# brings itself, taken out. The generator keeps a timer's straight-line reading between two table loads
# at or below the arrival at the midway and SDC loads.

# Collect the table loads of the model
set file [open $raw/danube_duc_$corner.lib]
set text [read $file]
close $file
set loads {}
foreach {all index} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
  foreach value [split $index ","] {
    lappend loads [format %.5f [string trim $value]]
  }
}
set loads [lsort -real -unique $loads]
if { [llength $loads] == 0 } {
  utl::error FLW 922 "No load index in $raw/danube_duc_$corner.lib."
}

# Add the midway loads
set points $loads
foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
  lappend points [format %.5f [expr { ($low + $high) / 2.0 }]]
}

# Add the SDC load of each output
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
set outputs [lsort $outputs]
set sdc_loads {}
foreach name $outputs {
  set load [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]]
  lappend sdc_loads $name $load
  lappend points $load
}
set loads [lsort -real -unique $points]

# Take out the source latency
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}

# Write the earliest arrival of each output and edge at each load
set early [open $raw/danube_duc_$corner.early w]
puts $early "# corner $corner: port edge clock load_fF earliest_ps, from flow/views.tcl"
foreach {name load} $sdc_loads {
  puts $early "sdc $name $load"
}
foreach load $loads {
  set_load $load [all_outputs]
  foreach name $outputs {
    foreach edge {rise fall} {
      set ends [find_timing_paths -path_delay min -${edge}_to [get_ports $name] \
        -group_path_count 1 -endpoint_path_count 1]
      # An output tied to a constant has no path and gets no arc.
      if { [llength $ends] == 0 } {
        continue
      }
      set end [lindex $ends 0]
      set clock [get_name [get_property $end startpoint_clock]]
      puts $early [format "%s %s %s %.5f %.5f" $name $edge $clock $load \
        [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
}
puts $early "# end"
close $early
utl::info FLW 923 "Earliest clock to output of [llength $outputs] outputs at [llength $loads] loads written."

# Measure the setup and hold arcs of the inputs
# The model writer's input arcs leave out the sign-off derates, so a top read up to 63 ps more margin at
# the ports than the routed block has. Each timed input is therefore measured as sign-off times it: data
# launched at the clock pin's edge with no source latency and no uncertainty, the derates kept, to the
# worst register check of its clock. Its delay in the constraints is replaced by one of 0 on the same
# clock. Setup is the latest arrival less the capture clock's arrival, plus the register's setup time;
# hold is the capture clock's arrival plus the hold time, less the earliest arrival. Each figure is also
# taken from the slack (the period less the setup slack, the negative hold slack), and the two must agree,
# which they do only if nothing else enters the check. An input whose paths end in a set_max_delay budget
# is only named. scripts/liberty_views.py puts the figures in both models.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs [get_full_name $port]
}
set inputs [lsort $inputs]
set measured [open $raw/danube_duc_$corner.inputs w]
puts $measured "# corner $corner: port edge clock_port check constraint_ps, from flow/views.tcl"
set arcs 0
set kept 0
foreach name $inputs {
  set port [get_ports $name]
  # Find the clock of the input's own delay, and whether a set_max_delay budget binds it
  set clocks {}
  set max_delay 0
  foreach end [find_timing_paths -path_delay max -from $port -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1] {
    if { [$end is_path_delay] } {
      set max_delay 1
    } elseif { [$end is_check] } {
      set launch [get_property $end startpoint_clock]
      if { $launch ne "" && $launch ne "NULL" } {
        lappend clocks [get_name $launch]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if { $max_delay } {
    # An input under set_max_delay (the resets) keeps the model writer's arcs, which carry that budget.
    if { [llength $clocks] } {
      utl::error FLW 928 "$name has both a set_max_delay budget and register checks."
    }
    puts $measured "$name max_delay"
    incr kept
    continue
  }
  if { [llength $clocks] == 0 } {
    continue
  }
  if { [llength $clocks] != 1 } {
    utl::error FLW 929 "$name is launched by [llength $clocks] clocks ($clocks), expected one."
  }
  set clock [get_clocks [lindex $clocks 0]]
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if { [llength $sources] != 1 } {
    utl::error FLW 927 "Clock $clock_name has [llength $sources] source pins, expected its port."
  }
  set clock_port [get_full_name [lindex $sources 0]]
  # The same clock's delay is replaced; OpenSTA cannot remove one that has a reference pin.
  set_input_delay 0 -clock $clock $port
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -${edge}_from $port -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1] {
        if { ![$end is_check] || [$end check_role] ne $check \
          || [get_name [$end target_clk]] ne $clock_name } {
          continue
        }
        set start [[$end path] start_path]
        if { abs([sta::time_sta_ui [$start arrival]]) > 0.01 } {
          utl::error FLW 926 "$check of $name $edge: the path starts at [sta::time_sta_ui [$start arrival]] ps,\
            not at the clock edge."
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set time [$end margin]
        if { $check eq "setup" } {
          set value [expr { $arrival - $latency + $time }]
          set from_slack [expr { [[$end target_clk] period] - [$end slack] }]
        } else {
          set value [expr { $latency + $time - $arrival }]
          set from_slack [expr { -[$end slack] }]
        }
        if { abs([sta::time_sta_ui $value] - [sta::time_sta_ui $from_slack]) > 0.01 } {
          utl::error FLW 924 "$check of $name $edge at [get_full_name [$end pin]]: [sta::time_sta_ui $value] ps\
            from the arrivals, [sta::time_sta_ui $from_slack] ps from the slack."
        }
        if { $worst eq "" || $value > $worst } {
          set worst $value
        }
      }
      if { $worst ne "" } {
        puts $measured [format "%s %s %s %s %.5f" $name $edge $clock_port $check [sta::time_sta_ui $worst]]
        incr arcs
      }
    }
  }
}
puts $measured "# end"
close $measured
utl::info FLW 925 "Setup and hold of [llength $inputs] inputs written: $arcs figures, $kept inputs under set_max_delay."

# Write the layout views with the slow corner
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/danube_duc.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} \
    $views/danube_duc.v
}
utl::info FLW 921 "Views of the $corner corner written to $views."
