# Scan chains

# Find the port buffer cell
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Put a buffer behind an input port, placed at the core edge next to the pin
proc buffer_input { bterm name } {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  set outer [$bterm getNet]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner

  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Sort the scan cells by clock
set registers [dict create clk {} aclk {}]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }

  # Trace the clock pin back to its port through buffers, inverters and clock gates
  set port ""
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set port [$bterm getName]
        break
      }
    }
    if { $port ne "" } {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set cell [[$driver getMaster] getName]
    if { [string match ICG* $cell] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $cell] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }

  if { ![dict exists $registers $port] } {
    lappend unclocked [$inst getName]
    continue
  }
  set box [$inst getBBox]
  dict lappend registers $port [list [$box xMin] [$box yMin] $inst]
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 910 "[llength $unclocked] scan cells have no clock port, first [lindex $unclocked 0]."
}

# Release the scan outputs from the tie cells that held them low
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set drivers [$tied getITerms]
  if { [llength $drivers] == 1 } {
    set tie [[lindex $drivers 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }
  set name scan_out_$chain
  if { [llength [$tied getITerms]] == 0 } {
    odb::dbNet_destroy $tied
    set name "scan_out\[$chain\]"
  }
  $scan_out connect [odb::dbNet_create $block $name]
}

# Cut each clock's registers into stripes by x, one for each chain, and stitch them
# Chains 0 to 6 take the clk registers and chain 7 the aclk registers, so no chain mixes clocks. Each
# chain runs up the west half of its stripe and back down the east half, so that both of its ends lie
# near the south edge, where its ports are.
foreach {clock chains} {clk {0 1 2 3 4 5 6} aclk {7}} {
  set cells [lsort -integer -index 0 [dict get $registers $clock]]
  set count [llength $chains]
  set total [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set stripe [lrange $cells [expr { $index * $total / $count }] [expr { ($index + 1) * $total / $count - 1 }]]
    set half [expr { [llength $stripe] / 2 }]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr { $half - 1 }]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]

    # Connect the chain from its scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if { [$scan_in getNet] eq "NULL" } {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_in getNet]
    foreach cell [concat $up $down] {
      set scan_input [[lindex $cell 2] findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[[lindex $cell 2] findITerm QN] getNet]
    }

    # Drive the scan output through a buffer at the core edge
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set outer [$scan_out getNet]
    set buffer [odb::dbInst_create $block $port_buffer scan_output_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $outer
    set pin [$scan_out getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    # Buffer the scan input
    buffer_input $scan_in scan_input_$chain
    utl::info FLW 911 "Scan chain $chain on $clock: [llength $stripe] cells."
  }
}

# Buffer the static test inputs, which the flow leaves alone because of their case analysis
buffer_input [$block findBTerm scan_en] scan_enable_input
buffer_input [$block findBTerm test_mode] test_mode_input
