# Hold buffers by class

source [file join [file dirname [info script]] read_final.tcl]
source [file join [file dirname [info script]] .. flow hold_census.tcl]

set block [ord::get_db_block]
set database [file tail $::env(DUC_FINAL_ODB)]

proc duc_is_hold { inst } {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc duc_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# Unit of an instance name: its top-level instance with array indices folded
proc duc_unit { name } {
  if { [regexp {^([^/]+)/} $name -> unit] } {
    return [regsub -all {\[[0-9]+\]} $unit {[*]}]
  }
  return top
}

# Root of a clock pin's tree: gated, or the clock port reached through buffers and inverters
proc duc_tree { iterm } {
  set net [$iterm getNet]
  set start $net
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [info exists ::duc_trees([$net getName])] } {
      set root $::duc_trees([$net getName])
      set ::duc_trees([$start getName]) $root
      return $root
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      if { [llength $ports] != 1 } {
        utl::error FLW 991 "Clock net [$net getName] has no driver."
      }
      set root [[lindex $ports 0] getName]
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      set root gated
      break
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      utl::error FLW 992 "Clock net [$net getName] is driven by $master, neither a buffer nor a clock gate."
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { ![info exists root] } {
    utl::error FLW 992 "Clock net [$start getName] is no tree of buffers."
  }
  set ::duc_trees([$start getName]) $root
  return $root
}

# Clock of a port's input or output delay
proc duc_port_clock { pin } {
  set name [get_full_name $pin]
  if { ![info exists ::duc_port_clocks($name)] } {
    if { [get_property $pin direction] eq "input" } {
      set paths [find_timing_paths -path_delay min -from $pin -group_path_count 1 -sort_by_slack]
      set side startpoint_clock
    } else {
      set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -sort_by_slack]
      set side endpoint_clock
    }
    if { [llength $paths] == 0 } {
      utl::error FLW 996 "Port $name has no hold path."
    }
    set ::duc_port_clocks($name) [get_name [get_property [lindex $paths 0] $side]]
  }
  return $::duc_port_clocks($name)
}

# Kind, unit and clock of a path's start or end point
# The clock is a clock pin, or for a port the clock that its delay refers to. A register's asynchronous
# clear or preset pin is of kind reset, since its check is a removal check and not a hold check.
proc duc_point { pin } {
  if { [$pin is_top_level_port] } {
    return [list port "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]" [list clock [duc_port_clock $pin]]]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [duc_name $inst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return [list SRAM [duc_unit $name] [sta::find_pin $name/clk]]
  }
  if { [string match ICG* [$master getName]] } {
    return [list "clock gate" [duc_unit $name] [sta::find_pin $name/CLK]]
  }
  foreach clock_pin [get_pins -of_objects [$pin instance]] {
    if { [get_property $clock_pin is_register_clock] } {
      set root [duc_tree [sta::sta_to_db_pin $clock_pin]]
      set kinds { clk ungated aclk aclk gated gated }
      if { ![dict exists $kinds $root] } {
        utl::error FLW 993 "Register $name is clocked from $root."
      }
      set kind [dict get $kinds $root]
      if { [get_property $pin lib_pin_name] in [duc_reset_pins [[$pin instance] liberty_cell]] } {
        set kind reset
      }
      return [list $kind [duc_unit $name] $clock_pin]
    }
  }
  utl::error FLW 994 "[get_full_name $pin] is on no register, SRAM, clock gate or port."
}

# Asynchronous clear and preset pins of a register cell, found by their removal checks
proc duc_reset_pins { cell } {
  set name [$cell name]
  if { ![info exists ::duc_reset_pins($name)] } {
    set ::duc_reset_pins($name) {}
    foreach arcs [$cell timing_arc_sets] {
      if { [$arcs role] eq "removal" } {
        lappend ::duc_reset_pins($name) [[$arcs to] name]
      }
    }
  }
  return $::duc_reset_pins($name)
}

# Input of a plain cell whose arcs onward are all disabled by constants
# get_fanout lists such a pin among the endpoints, though it has no check. The bypass mux of a reset
# synchronizer is one, with test_mode held low on its other input.
proc duc_blocked { pin } {
  if { [$pin is_top_level_port] || [get_property $pin direction] ne "input" } {
    return 0
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    return 0
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if { [get_property $other is_register_clock] } {
      return 0
    }
  }
  set arcs 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] eq "wire" } {
        continue
      }
      incr arcs
      if { ![$edge is_disabled_constant] } {
        $edges finish
        return 0
      }
    }
    $edges finish
  }
  return [expr { $arcs > 0 }]
}

# Clock arrival in ps, midway between early and late
# A port's delay counts from the register nearest the mean arrival of its clock, so the mean stands for it.
proc duc_arrival { pin } {
  if { [lindex $pin 0] eq "clock" } {
    set clock [lindex $pin 1]
    if { ![info exists ::duc_means($clock)] } {
      set ::duc_means($clock) [mean_clock_arrival $clock]
    }
    return $::duc_means($clock)
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6 } {
    utl::error FLW 995 "No clock arrives at [get_full_name $pin]."
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Choose the point of a set of start or end points
# Points that agree on kind and unit are one class. Otherwise the earliest hold path through the buffer
# decides, since that path is the one its delay was added for.
proc duc_choose { pins through side ends } {
  set classes {}
  foreach pin $pins {
    lassign [duc_point $pin] kind unit clock_pin
    dict lappend classes [list $kind $unit] $clock_pin
  }
  if { [dict size $classes] == 1 } {
    return [list {*}[lindex [dict keys $classes] 0] [lsort -unique [lindex [dict values $classes] 0]] structure]
  }
  set paths [find_timing_paths -path_delay min -through $through -to $ends -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    utl::error FLW 996 "No hold path through [get_full_name $through] to decide among [dict size $classes] classes."
  }
  lassign [duc_point [get_property [lindex $paths 0] $side]] kind unit clock_pin
  return [list $kind $unit [list $clock_pin] path]
}

# Find the hold buffers
set holds {}
foreach inst [$block getInsts] {
  if { [duc_is_hold $inst] } {
    lappend holds $inst
  }
}
if { [llength $holds] == 0 } {
  utl::error FLW 990 "No hold buffers in $database."
}
utl::info FLW 983 "[llength $holds] hold buffers in $database at the $::env(CORNERS) corner."

# Keep the buffers that reach a pin other than a scan input, as the census does
set functional {}
foreach inst $holds {
  set nets [list [[$inst findITerm Y] getNet]]
  set reach 0
  while { [llength $nets] > 0 && !$reach } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [$net getBTerms]] > 0 } {
      set reach 1
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [duc_is_hold [$iterm getInst]] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif { [[$iterm getMTerm] getName] ne "SI" } {
        set reach 1
      }
    }
  }
  if { $reach } {
    lappend functional $inst
  }
}
if { [llength $functional] == 0 } {
  utl::error FLW 990 "No hold buffers on functional paths in $database."
}

# Find each buffer's chain head and capture point
set heads {}
set head_ends {}
set blocked {}
foreach inst $functional {
  set head $inst
  while 1 {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if { $driver eq "NULL" || ![duc_is_hold [$driver getInst]] } {
      break
    }
    set head [$driver getInst]
  }
  # Keep scan inputs only where nothing else is reached
  # The census takes any input other than SI as functional, so a buffer that feeds a plain buffer in front
  # of a scan input counts there, and it is classed here as a scan link to match.
  set output [sta::find_pin [duc_name $inst]/Y]
  set reached {}
  foreach pin [sta::get_fanout -from $output -endpoints_only -flat] {
    if { [duc_blocked $pin] } {
      dict set blocked [get_full_name $pin] 1
    } else {
      lappend reached $pin
    }
  }
  set ends {}
  foreach pin $reached {
    if { [$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "SI" } {
      lappend ends $pin
    }
  }
  set link($inst) [expr { [llength $ends] == 0 }]
  if { $link($inst) } {
    set ends $reached
  }
  if { [llength $ends] == 0 } {
    utl::error FLW 998 "Hold buffer [duc_name $inst] reaches no endpoint."
  }
  set capture([duc_name $inst]) [duc_choose $ends $output endpoint $ends]
  dict lappend heads [duc_name $head] $inst
  dict lappend head_ends [duc_name $head] {*}$ends
}
utl::info FLW 984 "[llength $functional] functional hold buffers in [dict size $heads] chains."
if { [dict size $blocked] > 0 } {
  utl::info FLW 987 "Left out [dict size $blocked] pins where case analysis stops the search, such as [lindex [dict keys $blocked] 0]."
}

# Find each chain's launch point
dict for {head members} $heads {
  set input [sta::find_pin $head/A]
  set starts [sta::get_fanin -to $input -startpoints_only -flat]
  if { [llength $starts] == 0 } {
    utl::error FLW 999 "Hold chain at $head has no startpoint."
  }
  set launch($head) [duc_choose $starts $input startpoint [lsort -unique [dict get $head_ends $head]]]
}

# Add up the classes
set classes {}
set chains {}
set pairs {}
set pair_chains {}
set launch_clocks {}
set capture_clocks {}
set decided { structure 0 path 0 }
dict for {head members} $heads {
  lassign $launch($head) launch_kind launch_unit launch_pins how
  dict incr decided $how
  foreach inst $members {
    lassign $capture([duc_name $inst]) capture_kind capture_unit capture_pins how
    dict incr decided $how
    set where [expr { $launch_kind eq "port" || $capture_kind eq "port" ? "port" : "internal" }]
    if { $link($inst) } {
      set where "scan"
    }
    set key [list $launch_kind $launch_unit $capture_kind $capture_unit $where]
    dict incr classes $key
    dict set chains $key $head 1
    set pair [list $launch_kind $capture_kind]
    dict incr pairs $pair
    dict set pair_chains $pair $head 1
    foreach pin $launch_pins {
      set time [duc_arrival $pin]
      dict set launch_clocks $key $pin $time
      dict set launch_clocks $pair $pin $time
    }
    foreach pin $capture_pins {
      set time [duc_arrival $pin]
      dict set capture_clocks $key $pin $time
      dict set capture_clocks $pair $pin $time
    }
  }
}
utl::info FLW 985 "Classed [dict get $decided structure] points by structure and [dict get $decided path] by their earliest hold path."

# Check the total against the census
lassign [duc_hold_buffers] scan census_functional census_both
set total [tcl::mathop::+ {*}[dict values $classes]]
if { $total != $census_functional + $census_both } {
  utl::error FLW 997 "Classed $total hold buffers, the census counts $census_functional functional and $census_both on both."
}

# Mean clock arrival of a class's registers
proc duc_mean { table key } {
  set times [dict values [dict get $table $key]]
  return [format %.1f [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
}

set report [open $::env(DUC_REPORT) w]
puts $report [format "hold buffers on functional paths by class at the %s corner, %s" $::env(CORNERS) $::env(DUC_FINAL_ODB)]
puts $report [format "%-9s %-22s %-10s %-22s %-8s %7s %6s %9s %9s" \
  launch from capture to path buffers chains launch_ps capture_ps]
set rows {}
dict for {key count} $classes {
  lappend rows [list $count $key]
}
foreach row [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]] {
  lassign $row count key
  lassign $key launch_kind launch_unit capture_kind capture_unit where
  puts $report [format "%-9s %-22s %-10s %-22s %-8s %7d %6d %9s %9s" \
    $launch_kind $launch_unit $capture_kind $capture_unit $where $count [dict size [dict get $chains $key]] \
    [duc_mean $launch_clocks $key] [duc_mean $capture_clocks $key]]
}
puts $report [format "total %d hold buffers in %d chains, census %d functional and %d on both" \
  $total [dict size $heads] $census_functional $census_both]

# Summarize by clock kinds
puts $report ""
puts $report [format "%-9s %-10s %7s %6s %9s %9s" launch capture buffers chains launch_ps capture_ps]
set rows {}
dict for {pair count} $pairs {
  lappend rows [list $count $pair]
}
foreach row [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]] {
  lassign $row count pair
  puts $report [format "%-9s %-10s %7d %6d %9s %9s" {*}$pair $count [dict size [dict get $pair_chains $pair]] \
    [duc_mean $launch_clocks $pair] [duc_mean $capture_clocks $pair]]
}

# Count hold buffers from each input port bit to its registers
# The walk follows every combinational cell and counts the hold buffers on the way to each register,
# SRAM, clock gate or output port that it reaches.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buses {}
set bit_counts {}
foreach port [$block getBTerms] {
  if { [$port getIoType] ne "INPUT" || [$port getName] in $clock_ports } {
    continue
  }
  set bus [regsub {\[[0-9]+\]$} [$port getName] {}]
  dict set buses $bus [$port getName] 1
  set stack [list [list [$port getNet] 0]]
  set seen {}
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] net count
    set stack [lrange $stack 0 end-1]
    if { [dict exists $seen [list [$net getName] $count]] } {
      continue
    }
    dict set seen [list [$net getName] $count] 1
    foreach output_port [$net getBTerms] {
      if { [$output_port getIoType] eq "OUTPUT" } {
        dict lappend bit_counts [$port getName] $count
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [duc_is_hold $inst] } {
        lappend stack [list [[$inst findITerm Y] getNet] [expr { $count + 1 }]]
      } elseif { [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" } {
        if { [[$iterm getMTerm] getName] ne "SI" } {
          dict lappend bit_counts [$port getName] $count
        }
      } else {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend stack [list [$output getNet] $count]
          }
        }
      }
    }
  }
}
puts $report ""
puts $report "hold buffers from an input port bit to each register it reaches"
puts $report [format "%-20s %5s %6s %7s %5s" input bits ends fewest most]
foreach bus [lsort [dict keys $buses]] {
  set counts {}
  foreach bit [dict keys [dict get $buses $bus]] {
    if { [dict exists $bit_counts $bit] } {
      lappend counts {*}[dict get $bit_counts $bit]
    }
  }
  if { [llength $counts] == 0 } {
    puts $report [format "%-20s %5d %6d %7s %5s" $bus [dict size [dict get $buses $bus]] 0 - -]
    continue
  }
  puts $report [format "%-20s %5d %6d %7d %5d" $bus [dict size [dict get $buses $bus]] [llength $counts] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}
close $report
utl::info FLW 986 "Hold buffer classes at the $::env(CORNERS) corner written to $::env(DUC_REPORT)."
