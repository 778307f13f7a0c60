# Scan chain order by clock leaf

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]

# Allowance and weight of the leaf walk
# The derates of the constraints make every link across leaves lose 5% of the clock delay below the
# point where its two clock paths part, and a link into a later-clocked leaf loses the difference too.
# A loss up to 3 ps leaves the hold margin of a scan link intact. Beyond that, each ps is weighed as
# 20 um of extra wire. These settings, like every value that the procedures below share, are global
# because the script runs inside a procedure of the flow.
set ::duc_allowance 3.0
set ::duc_loss_weight 20.0
set ::duc_derate 0.05

# Read the early fast-corner arrival at every register clock pin and every clock cell output
set ::duc_arrival {}
foreach pin [all_registers -clock_pins] {
  dict set ::duc_arrival [string map {\\ {}} [get_full_name [$pin instance]]] [get_property $pin arrival_min_rise]
}
foreach cell [get_cells *] {
  if { [regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]] } {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set time [get_property $pin arrival_min_rise]
      if { $time ne "" } {
        dict set ::duc_arrival [string map {\\ {}} [get_full_name $cell]] $time
      }
    }
  }
}

# Loss of hold slack on a link from one leaf into another, in ps
proc duc_loss { from to } {
  upvar #0 ::duc_leaf_arrival leaf_arrival ::duc_leaf_ancestors ancestors ::duc_arrival arrival
  set from_time [dict get $leaf_arrival $from]
  set to_time [dict get $leaf_arrival $to]
  set common 0.0
  foreach name [dict get $ancestors $from] {
    if { [lsearch -exact [dict get $ancestors $to] $name] >= 0 } {
      set common [dict get $arrival $name]
      break
    }
  }
  set scale [expr { 1.0 / (1.0 - $::duc_derate) }]
  return [expr { $scale * ($to_time - $from_time + $::duc_derate * ($from_time + $to_time - 2 * $common)) }]
}

proc duc_location { inst } {
  set box [$inst getBBox]
  set units [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 / $units }] [expr { ([$box yMin] + [$box yMax]) / 2 / $units }]]
}

proc duc_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc duc_port_location { block name } {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set units [expr { double([$block getDbUnitsPerMicron]) }]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 / $units }] [expr { ([$box yMin] + [$box yMax]) / 2 / $units }]]
}

# Walk a set of points from a start, nearest first, with a cost for each step
proc duc_walk { names start cost } {
  set order {}
  set here $start
  while { [llength $names] > 0 } {
    set best ""
    set best_cost 0
    foreach name $names {
      set step [{*}$cost $here $name]
      if { $best eq "" || $step < $best_cost } {
        set best $name
        set best_cost $step
      }
    }
    lappend order $best
    set names [lsearch -all -inline -not -exact $names $best]
    set here $best
  }
  return $order
}

# Links across leaves, those among them that lose more than the allowance, and wire length of a chain
proc duc_chain_figures { cells start end } {
  set cross 0
  set rising 0
  set wire 0.0
  set previous ""
  set here $start
  foreach inst $cells {
    set there [duc_location $inst]
    set wire [expr { $wire + [duc_distance $here $there] }]
    set here $there
    if { $previous ne "" } {
      set from [[[$previous findITerm CLK] getNet] getName]
      set to [[[$inst findITerm CLK] getNet] getName]
      if { $from ne $to } {
        incr cross
        if { [duc_loss $from $to] > $::duc_allowance } {
          incr rising
        }
      }
    }
    set previous $inst
  }
  set wire [expr { $wire + [duc_distance $here $end] }]
  return [list $cross $rising $wire]
}

# Nearest leaf to a point
proc duc_nearest_leaf { leaves point skip } {
  set best ""
  set best_distance 0
  dict for {leaf members} $leaves {
    if { $leaf eq $skip } {
      continue
    }
    foreach inst $members {
      set distance [duc_distance [duc_location $inst] $point]
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  return $best
}

# Cost of a step between leaves
proc duc_leaf_cost { here leaf } {
  upvar #0 ::duc_centre centre
  set loss [expr { [duc_loss $here $leaf] - $::duc_allowance }]
  return [expr { [duc_distance [dict get $centre $here] [dict get $centre $leaf]] + $::duc_loss_weight * max(0.0, $loss) }]
}

# Cost of a step between cells of one leaf
proc duc_cell_cost { here inst } {
  upvar #0 duc_points points
  if { [dict exists $points $here] } {
    set here [dict get $points $here]
  }
  return [duc_distance $here [dict get $points $inst]]
}

# Order each chain a leaf at a time
# A scan link whose two cells sit on one leaf has a few ps of clock skew at most and needs no hold
# buffer. Across leaves the capturing cell can be clocked later than the launching one, and each such
# link took one to three hold buffers. Each chain keeps its cells, so its length and clock stay as
# stitched at placement, and is ordered from the leaf nearest its scan input to the leaf nearest its
# scan output. Between leaves the walk prefers the nearest leaf that is not clocked later.
for { set chain 0 } { $chain < 8 } { incr chain } {
  # Follow the chain from its input buffer to its output buffer
  set output_buffer [$block findInst scan_output_$chain]
  set net [[[$block findInst scan_input_$chain] findITerm Y] getNet]
  set cells {}
  while { 1 } {
    # Find the next scan input or the output buffer, through the buffers that repair put in
    set next ""
    set nets [list $net]
    while { $next eq "" && [llength $nets] > 0 } {
      set link [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$link getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" || $inst eq $output_buffer } {
          set next $inst
          break
        }
        if { [string match BUF* [[$inst getMaster] getName]] } {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }

    if { $next eq $output_buffer } {
      break
    }
    if { $next eq "" || [llength $cells] > 20000 } {
      utl::error FLW 912 "Scan chain $chain breaks after [llength $cells] cells at net [$net getName]."
    }
    lappend cells $next
    set net [[$next findITerm QN] getNet]
  }

  # Find the ends of the chain
  set start [duc_port_location $block "scan_in\[$chain\]"]
  set end [duc_port_location $block "scan_out\[$chain\]"]

  # Group the cells by leaf net
  set leaves {}
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if { ![dict exists $::duc_arrival $name] } {
      utl::error FLW 913 "Scan cell $name has no clock arrival."
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Leaf centres, mean arrivals and clock cells above
  set ::duc_centre {}
  set ::duc_leaf_arrival {}
  set ::duc_leaf_ancestors {}
  dict for {leaf members} $leaves {
    # List the clock cells above the leaf, from the leaf up
    set names {}
    set net [[[lindex $members 0] findITerm CLK] getNet]
    while { [llength [$net getBTerms]] == 0 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        utl::error FLW 917 "Clock net [$net getName] has no driver."
      }
      set inst [$driver getInst]
      lappend names [string map {\\ {}} [$inst getName]]
      set input [$inst findITerm A]
      if { $input eq "NULL" } {
        set input [$inst findITerm CLK]
      }
      set net [$input getNet]
    }
    dict set ::duc_leaf_ancestors $leaf $names

    # Average the position and the arrival of its cells
    set x 0.0
    set y 0.0
    set time 0.0
    foreach inst $members {
      lassign [duc_location $inst] cell_x cell_y
      set x [expr { $x + $cell_x }]
      set y [expr { $y + $cell_y }]
      set time [expr { $time + [dict get $::duc_arrival [string map {\\ {}} [$inst getName]]] }]
    }
    set count [llength $members]
    dict set ::duc_centre $leaf [list [expr { $x / $count }] [expr { $y / $count }]]
    dict set ::duc_leaf_arrival $leaf [expr { $time / $count }]
  }

  # Measure the chain as stitched
  lassign [duc_chain_figures $cells $start $end] cross_before rising_before wire_before

  # Pick the leaves nearest the two ports as the ends
  set first_leaf [duc_nearest_leaf $leaves $start ""]
  set last_leaf [duc_nearest_leaf $leaves $end $first_leaf]

  # Walk the other leaves, nearest first, weighing each step into a later-clocked leaf
  set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact [dict keys $leaves] $first_leaf] $last_leaf]
  set leaf_order [concat [list $first_leaf] [duc_walk $middle $first_leaf duc_leaf_cost]]
  if { $last_leaf ne "" } {
    lappend leaf_order $last_leaf
  }

  # Order the cells of each leaf, nearest first from where the chain enters it
  set order {}
  set here $start
  foreach leaf $leaf_order {
    set points {}
    foreach inst [dict get $leaves $leaf] {
      dict set points $inst [duc_location $inst]
    }
    set ::duc_points $points
    dict set ::duc_points __entry__ $here
    set walked [duc_walk [dict keys $points] __entry__ duc_cell_cost]
    lappend order {*}$walked
    set here [dict get $points [lindex $walked end]]
  }
  if { [llength $order] != [llength $cells] } {
    utl::error FLW 914 "Scan chain $chain: ordered [llength $order] of [llength $cells] cells."
  }

  # Stitch the chain in its new order
  set previous [[[$block findInst scan_input_$chain] findITerm Y] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [[$block findInst scan_output_$chain] findITerm A]
  $output disconnect
  $output connect $previous

  # Report the chain before and after
  lassign [duc_chain_figures $order $start $end] cross_after rising_after wire_after
  utl::info FLW 915 [format "Scan chain %d: %d cells on %d leaves; links across leaves %d before, %d after; losing over %.0f ps %d before, %d after; wire %.0f um before, %.0f um after." \
    $chain [llength $order] [dict size $leaves] $cross_before $cross_after $::duc_allowance $rising_before $rising_after $wire_before $wire_after]
}

# Remove the buffers that only drove the old links
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 916 "Removed $removed buffers left without a load by the new scan order."
