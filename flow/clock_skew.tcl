# Clock skew on the routed block

# Load the slow corner
# Sign-off judges the skew of the flip-flops at this corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_ROUTED_ODB)
read_spef $::env(DUC_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Mean clk arrival of the flip-flops on each leaf driver, in ps, and their skew
proc duc_leaf_arrivals { } {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  set all {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set time [expr { [dict get $corners $::env(CORNERS)] * 1e12 }]
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend times [$driver getName] $time
    lappend all $time
  }
  if { [llength $all] == 0 } {
    utl::error FLW 1011 "No flip-flop arrivals of clk."
  }
  set leaves [dict map {name values} $times { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
  return [list $leaves [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]]
}

# Find the leaves of registers that capture inputs
# They run ahead of the other leaves on purpose, since input hold counts from the mean arrival, so they
# are never made slower.
set port_leaves {}
foreach pin [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock_pin [$inst findITerm CLK]
  if { [[$inst getMaster] isBlock] || $clock_pin eq "NULL" } {
    continue
  }
  dict set port_leaves [[[[$clock_pin getNet] getFirstOutput] getInst] getName] 1
}

# Trim the leaves in passes
# Each pass finds the window that holds the most flip-flop leaves and swaps the drivers of the leaves
# outside it, a late one to the next faster flavour and an early one to the next slower flavour. The swap
# keeps the footprint and the pins, so the routing stands.
set width $::env(DUC_SKEW_WINDOW)
set flavours {SL L R}
lassign [duc_leaf_arrivals] leaves skew
set first_skew $skew
set swaps 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set means [lsort -real [dict values $leaves]]
  set low [lindex $means 0]
  set most 0
  foreach start $means {
    set count 0
    foreach mean $means {
      if { $mean >= $start && $mean <= $start + $width } {
        incr count
      }
    }
    if { $count > $most } {
      set most $count
      set low $start
    }
  }
  set high [expr { $low + $width }]
  utl::info FLW 1012 [format "Pass %d: flip-flop skew %.1f ps; %d of %d leaves lie from %.1f to %.1f ps." \
    $pass $skew $most [llength $means] $low $high]
  set pass_swaps 0
  dict for {name mean} $leaves {
    if { $mean >= $low && $mean <= $high } {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour] } {
      continue
    }
    if { $mean < $low && [dict exists $port_leaves $name] } {
      continue
    }
    set index [lsearch -exact $flavours $flavour]
    incr index [expr { $mean > $high ? -1 : 1 }]
    if { $index < 0 || $index >= [llength $flavours] } {
      continue
    }
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */${stem}[lindex $flavours $index]] 0]
    incr pass_swaps
  }
  incr swaps $pass_swaps
  lassign [duc_leaf_arrivals] leaves skew
  if { $pass_swaps == 0 } {
    break
  }
}
utl::info FLW 1017 "[dict size $port_leaves] leaves of registers that capture inputs are never made slower."
utl::info FLW 1013 [format "Flip-flop skew %.1f ps after %d leaf driver swaps, %.1f ps before." $skew $swaps $first_skew]

# Write the database
orfs_write_db $::env(DUC_SKEW_ODB)
