# Clock tree completion and timing repair

set block [ord::get_db_block]

# Read the constraints as sign-off does, with the tree built
# Under the SDC that the flow writes for the stage, the clk tree measured 37 ps shorter at the slow corner
# than under the committed constraints, so the trees are balanced under the latter.
set ::clock_tree_built 1
read_sdc $::env(DUC_FUNC_SDC)

# Balance the clk tree
source $::env(DUC_FLOW)/clock_balance.tcl
estimate_parasitics -placement

# Instance of a pin, empty for a port
proc duc_instance_name { pin } {
  set inst [$pin instance]
  if { $inst eq "NULL" || $inst eq [sta::top_instance] } {
    return ""
  }
  return [get_full_name $inst]
}

# Register arrivals of a clock in ps at each corner: the mean, and each register by name
proc duc_arrivals { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict set times [get_full_name [$pin instance]] [dict map {corner seconds} $corners { expr { $seconds * 1e12 } }]
  }
  return [list [dict map {corner seconds} $means { expr { $seconds * 1e12 } }] $times]
}

# Find the handshake registers
source $::env(DUC_FLOW)/handshake.tcl
lassign [duc_arrivals clk] clk_mean clk_times
set pairs {}
foreach pair [duc_handshake_pairs] {
  dict set pairs $pair 1
}
if { [dict size $pairs] == 0 } {
  utl::error FLW 935 "No handshake registers found between u_axi_slave and u_registers."
}

# Worst skew of the handshake pairs, with the aclk side moved by a delay at each corner
proc duc_handshake_skew { pairs clk_times aclk_times shift } {
  set worst 0.0
  set where ""
  foreach pair [dict keys $pairs] {
    lassign $pair slave register
    dict for {corner time} [dict get $aclk_times $slave] {
      set skew [expr { abs($time + [dict get $shift $corner] - [dict get $clk_times $register $corner]) }]
      if { $skew > $worst } {
        set worst $skew
        set where "$slave and $register at the $corner corner"
      }
    }
  }
  return [list $worst $where]
}

# Delay the aclk tree at its root to the mean insertion of the clk tree
# Both trees are built alone, and the AXI handshake between them is timed as ordinary paths. Buffers go in
# at the port in batches while the gap is several buffers wide, then one at a time while the handshake
# skew shrinks, judged at both corners because their delays scale differently.
lassign [duc_arrivals aclk] aclk_mean aclk_times
set port_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 / $units }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 / $units + 1.0 }]
set no_shift [dict map {corner mean} $clk_mean { expr { 0.0 } }]
set added 0
set count 1
while { $added < 40 } {
  lassign [duc_handshake_skew $pairs $clk_times $aclk_times $no_shift] skew where
  utl::info FLW 934 [format "aclk root delay %d buffers, mean clk %.1f ps, aclk %.1f ps at the slow corner, handshake skew %.1f ps." \
    $added [dict get $clk_mean slow] [dict get $aclk_mean slow] $skew]
  if { $added > 0 } {
    set step [dict map {corner mean} $aclk_mean { expr { ($mean - [dict get $previous $corner]) / $count } }]
    set gap [expr { [dict get $clk_mean slow] - [dict get $aclk_mean slow] }]
    if { [dict get $step slow] <= 0 } {
      break
    }
    if { $gap > 3 * [dict get $step slow] } {
      set count [expr { int($gap / [dict get $step slow]) - 1 }]
    } else {
      lassign [duc_handshake_skew $pairs $clk_times $aclk_times $step] next_skew next_where
      if { $next_skew >= $skew } {
        break
      }
      set count 1
    }
  }
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -net aclk -buffer_cell BUFx4_ASAP7_75t_L -location [list $port_x $port_y] \
      -buffer_name aclk_root_delay -net_name aclk_root_delay_net
  }
  incr added $count
  estimate_parasitics -placement
  set previous $aclk_mean
  lassign [duc_arrivals aclk] aclk_mean aclk_times
}

# Tune the buffer at the aclk port
# A whole buffer moves the aclk tree by about 24 ps at the slow corner. The buffer at the port takes the
# size that leaves the handshake registers closest.
set port_buffer [[lindex [[[$block findBTerm aclk] getNet] getITerms] 0] getInst]
set best_cell [[$port_buffer getMaster] getName]
lassign [duc_handshake_skew $pairs $clk_times $aclk_times $no_shift] best_skew where
foreach cell {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R} {
  replace_cell [$port_buffer getName] $cell
  estimate_parasitics -placement
  lassign [duc_arrivals aclk] aclk_mean aclk_times
  lassign [duc_handshake_skew $pairs $clk_times $aclk_times $no_shift] skew where
  if { $skew < $best_skew } {
    set best_skew $skew
    set best_cell $cell
  }
}
replace_cell [$port_buffer getName] $best_cell
estimate_parasitics -placement
lassign [duc_arrivals aclk] aclk_mean aclk_times
utl::info FLW 1009 [format "aclk port buffer %s, handshake skew %.1f ps." $best_cell $best_skew]
dict for {corner mean} $clk_mean {
  utl::info FLW 939 [format "Mean arrival at the %s corner: clk %.1f ps, aclk %.1f ps." $corner $mean \
    [dict get $aclk_mean $corner]]
}

# Check the handshake registers
# Each pair must lie within 30 ps at every corner.
lassign [duc_handshake_skew $pairs $clk_times $aclk_times $no_shift] skew where
utl::info FLW 936 [format "Handshake: %d register pairs, worst skew %.1f ps (%s)." [dict size $pairs] $skew $where]
if { $skew > 30.0 } {
  orfs_write_db $::env(RESULTS_DIR)/4_1_cts_handshake_error.odb
  utl::error FLW 937 "Handshake registers on clk and aclk lie more than 30 ps apart."
}

# Read the constraints again, so that the port budgets count from the registers' final mean clock arrival
read_sdc $::env(DUC_FUNC_SDC)
estimate_parasitics -placement

# Order the scan chains by clock leaf
source $::env(DUC_FLOW)/scan_order.tcl
estimate_parasitics -placement
source $::env(DUC_FLOW)/hold_census.tcl
duc_hold_census "Before repair"

# Repair setup, then hold, and legalize the new cells
# The platform bars its fractional-drive cells to ease congestion, and with them the hold buffers
# HB1xp67 to HB4xp67. These are delay cells made for hold repair, and one of them gives the delay of two to
# three BUFx2 on less area, so hold repair may use them.
repair_timing_helper -setup
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
# The scan links (Q straight to SI) make most of the hold endpoints. The stock limit of 20% new buffers
# stops the stage with RSZ-0060 before they are all mended.
repair_timing_helper -hold -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
source $::env(DUC_FLOW)/supplies.tcl
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
duc_hold_census "After repair"

# Report the registers on port paths against the mean arrival
set port_registers {}
foreach pin [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_registers [duc_instance_name $pin] 1
}
foreach pin [sta::get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [duc_instance_name $pin] 1
}
foreach clock {clk aclk} {
  lassign [duc_arrivals $clock] means times
  dict for {corner mean} $means {
    set worst 0.0
    set worst_name ""
    foreach name [dict keys $port_registers] {
      if { [dict exists $times $name $corner] } {
        set off [expr { abs([dict get $times $name $corner] - $mean) }]
        if { $off > $worst } {
          set worst $off
          set worst_name $name
        }
      }
    }
    utl::info FLW 938 [format "%s at the %s corner: mean arrival %.1f ps, port register furthest from it %.1f ps (%s)." \
      $clock $corner $mean $worst $worst_name]
  }
}
