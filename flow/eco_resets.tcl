# Reset synchronizer ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_RESETS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(DUC_RESETS_STEP)

# Synchronizers that assert at an edge
# Each stage is a flip-flop with asynchronous set and reset, whose set pin and the first stage's D pin
# each have a tie cell of their own. The ECO keeps every cell in place and changes connections only: the
# first stage samples the reset on D, its reset pin takes the tie cell that D had, and the second stage's
# reset pin joins its set pin.
set synchronizers {u_aclk_reset u_core_reset_aclk u_registers_reset}

proc duc_stage { sync index } {
  set matches {}
  foreach inst [$::block getInsts] {
    if { [string first "${sync}/stages\\\[${index}\\\]" [$inst getName]] == 0 && ![string match TIE* [[$inst getMaster] getName]] } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 1301 "[llength $matches] flip-flops match stage $index of $sync, expected one."
  }
  set inst [lindex $matches 0]
  set master [[$inst getMaster] getName]
  if { ![string match DFFASRHQN* $master] } {
    utl::error FLW 1302 "Stage $index of $sync is a $master, not a flip-flop with asynchronous set and reset."
  }
  return $inst
}

# Cell that drives a net, or an empty string
proc duc_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Net behind a chain of buffers
proc duc_source { net } {
  while { [set driver [duc_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]] } {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The raw aresetn net, behind its input buffer
set aresetn_port [$block findBTerm aresetn]
set raw_reset ""
foreach iterm [[$aresetn_port getNet] getITerms] {
  set raw_reset [[[$iterm getInst] findITerm Y] getNet]
}
if { $raw_reset eq "" || [[$aresetn_port getNet] getITermCount] != 1 } {
  utl::error FLW 1306 "aresetn does not drive one input buffer."
}

# Gates of the response valids
# Each valid port has an output buffer, fed by an AND2 of the response register and the slave's reset.
# The ECO moves that AND2's reset input to the raw aresetn net.
proc duc_valid_gate { port } {
  set buffer ""
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  set gate_net [[$buffer findITerm A] getNet]
  set gate [duc_driver $gate_net]
  if { $gate eq "" || ![string match AND2* [[$gate getMaster] getName]] || [$gate_net getITermCount] != 2 } {
    utl::error FLW 1307 "The output buffer of $port is not fed by an AND2 that drives it alone."
  }
  return $gate
}

# Input of a valid's AND2 that the slave's reset drives
proc duc_reset_pin { gate } {
  set reset_pins {}
  foreach pin {A B} {
    if { [[duc_source [[$gate findITerm $pin] getNet]] getName] eq "aclk_reset_n" } {
      lappend reset_pins $pin
    }
  }
  if { [llength $reset_pins] != 1 } {
    utl::error FLW 1308 "The AND2 [$gate getName] has [llength $reset_pins] inputs from aclk_reset_n, expected one."
  }
  return [lindex $reset_pins 0]
}

# Net after a port's input buffers
proc duc_port_net { port } {
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [continue] : [$iterm getInst] } }]
    if { [llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]] } {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

# Output net of an inverter on a net
proc duc_inverted { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match INV* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  utl::error FLW 1321 "No inverter hangs on [$net getName]."
}

proc duc_sequential { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Whether every path from a cell's output ends at the D pin of a request field
# The fields are request_write, request_address, request_data and request_strobe of the slave.
proc duc_field_only { inst } {
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $output eq "" } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [duc_sequential $load] } {
      if { [[$iterm getMTerm] getName] ne "D" ||
           ![regexp {^u_axi_slave/request_(write|address|data|strobe)\y} [$load getName]] } {
        return 0
      }
    } elseif { ![duc_field_only $load] } {
      return 0
    }
  }
  return [expr { [$output getBTermCount] == 0 }]
}

# Flip-flop of a slave register, by name
proc duc_register { name } {
  set matches {}
  foreach inst [$::block getInsts] {
    if { [string first "u_axi_slave/$name\$" [$inst getName]] == 0 && [duc_sequential $inst] } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 1322 "[llength $matches] flip-flops match the slave register $name, expected one."
  }
  return [lindex $matches 0]
}

# The one-hot state bit of IDLE
# It is the bit whose true value feeds the AND3 of awvalid and wvalid that starts a write.
proc duc_idle_net { awvalid wvalid } {
  set found {}
  for { set bit 0 } { [set flop [$::block findInst "u_axi_slave/state\\\[$bit\\\]\$_DFF_P_"]] ne "NULL" } { incr bit } {
    set idle [duc_inverted [[$flop findITerm QN] getNet]]
    foreach iterm [$idle getITerms] {
      set gate [$iterm getInst]
      if { [string match AND3* [[$gate getMaster] getName]] } {
        set inputs [lsort [lmap pin {A B C} { [[$gate findITerm $pin] getNet] getName }]]
        if { $inputs eq [lsort [list [$idle getName] [$awvalid getName] [$wvalid getName]]] } {
          lappend found $idle
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1323 "[llength $found] state bits start a write with awvalid and wvalid, expected one."
  }
  return [lindex $found 0]
}

# New cell beside the cells on its nets
proc duc_new_cell { master name nets } {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# Place new cells in the fill around them
# Filler and decap cells within 3 um of the new cells are taken out, the new cells are legalised with every
# other cell locked, and every filler that no new cell overlaps goes back under its own name and place. The
# route step fills the gaps that remain. Returns the number of fillers removed for good.
proc duc_place { cells } {
  set margin [expr { 3 * $::dbu }]
  set fillers {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    foreach cell $cells {
      set window [$cell getBBox]
      if { [$box xMax] > [$window xMin] - $margin && [$box xMin] < [$window xMax] + $margin &&
           [$box yMax] > [$window yMin] - $margin && [$box yMin] < [$window yMax] + $margin } {
        lassign [$inst getLocation] x y
        lappend fillers [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  # Legalise with every other cell locked
  set status {}
  foreach inst [$::block getInsts] {
    if { [lsearch -exact $cells $inst] < 0 } {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$::block findInst $name] setPlacementStatus $placement
  }

  # Put back the fillers clear of the new cells
  set removed 0
  foreach filler $fillers {
    lassign $filler name master x y orient x0 y0 x1 y1
    set clear 1
    foreach cell $cells {
      set box [$cell getBBox]
      if { [$box yMin] == $y0 && [$box xMax] > $x0 && [$box xMin] < $x1 } {
        set clear 0
      }
    }
    if { $clear } {
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      incr removed
    }
  }
  return $removed
}

if { $step eq "edit" } {
  # Note every cell whose pins the ECO moves to another net, and every net whose pins change
  set rewired {}
  foreach sync $synchronizers {
    lappend rewired [[duc_stage $sync 0] getName] [[duc_stage $sync 1] getName]
  }
  foreach port {axi_bvalid axi_rvalid} {
    lappend rewired [[duc_valid_gate $port] getName]
  }
  set touched {}
  foreach sync $synchronizers {
    set first [duc_stage $sync 0]
    set second [duc_stage $sync 1]

    # Check the wiring of a synchronizer that asserts at once
    set reset_net [[$first findITerm RESETN] getNet]
    set first_tie [[$first findITerm D] getNet]
    set second_tie [[$second findITerm SETN] getNet]
    foreach tie [list $first_tie $second_tie [[$first findITerm SETN] getNet]] {
      set driver [duc_driver $tie]
      if { $driver eq "" || ![string match TIEHI* [[$driver getMaster] getName]] } {
        utl::error FLW 1303 "$sync: the net [$tie getName] is not driven by a TIEHI cell."
      }
    }
    if { [[$second findITerm RESETN] getNet] ne $reset_net } {
      utl::error FLW 1303 "$sync: the two stages take their reset from different nets."
    }

    # Sample the reset on D and tie the reset pins high
    lappend touched $reset_net $first_tie $second_tie
    [$first findITerm D] disconnect
    [$first findITerm RESETN] disconnect
    [$second findITerm RESETN] disconnect
    [$first findITerm D] connect $reset_net
    [$first findITerm RESETN] connect $first_tie
    [$second findITerm RESETN] connect $second_tie
    utl::info FLW 1304 "$sync: [$first getName] samples [$reset_net getName] on D; reset pins on [$first_tie getName] and [$second_tie getName]."
  }

  # Gate the response valids with the raw aresetn
  foreach port {axi_bvalid axi_rvalid} {
    set gate [duc_valid_gate $port]
    set pin [duc_reset_pin $gate]
    set old [[$gate findITerm $pin] getNet]
    lappend touched $old $raw_reset
    [$gate findITerm $pin] disconnect
    [$gate findITerm $pin] connect $raw_reset
    utl::info FLW 1304 "$port: [$gate getName] pin $pin moved from [$old getName] to [$raw_reset getName]."
  }

  # Take the register file's reset from the slave's view of rst_n
  # The first stage of u_registers_reset and its test-mode select move from the clk reset to
  # core_reset_aclk_n, so the register file enters reset two clk edges after the slave's port closes.
  set core_view [$block findNet core_reset_aclk_n]
  if { $core_view eq "NULL" || [set driver [duc_driver $core_view]] eq "" ||
       [string first u_core_reset_aclk/ [$driver getName]] != 0 } {
    utl::error FLW 1324 "core_reset_aclk_n is missing or not driven from u_core_reset_aclk."
  }
  set first [duc_stage u_registers_reset 0]
  set clk_view [[$first findITerm D] getNet]
  set select [duc_driver [$block findNet registers_reset_n]]
  set select_pins {}
  foreach iterm [$select getITerms] {
    if { [$iterm getNet] eq $clk_view && ![$iterm isOutputSignal] } {
      lappend select_pins [[$iterm getMTerm] getName]
    }
  }
  if { [llength $select_pins] != 1 } {
    utl::error FLW 1324 "The driver of registers_reset_n has [llength $select_pins] inputs on [$clk_view getName], expected one."
  }
  foreach iterm [list [$first findITerm D] [$select findITerm [lindex $select_pins 0]]] {
    $iterm disconnect
    $iterm connect $core_view
  }
  lappend touched $clk_view $core_view
  lappend rewired [$select getName]
  utl::info FLW 1304 "u_registers_reset: [$first getName] D and [$select getName] [lindex $select_pins 0] moved from [$clk_view getName] to [$core_view getName]."

  # Load the request fields in IDLE
  # Every cell that feeds only the fields takes idle & awvalid where it took write_ready and idle & !awvalid
  # where it took read_ready, through two new NAND2 cells that stand for the ready flip-flops' QN. A buffer
  # of QN that also feeds other logic hands those loads back to QN and then follows the new select.
  set awvalid [duc_port_net axi_awvalid]
  set idle [duc_idle_net $awvalid [duc_port_net axi_wvalid]]
  set awvalid_n [duc_inverted $awvalid]
  set added {}
  foreach {register name second_input} [list write_ready write $awvalid read_ready read $awvalid_n] {
    set ready_n [[[duc_register $register] findITerm QN] getNet]
    set gate [duc_new_cell NAND2x1_ASAP7_75t_R u_axi_slave/field_${name}_select [list $idle $second_input $ready_n]]
    set select_n [odb::dbNet_create $block u_axi_slave/field_${name}_select_n]
    [$gate findITerm A] connect $idle
    [$gate findITerm B] connect $second_input
    [$gate findITerm Y] connect $select_n
    lappend added $gate
    lappend rewired [$gate getName]
    lappend touched $idle $second_input $select_n $ready_n

    set moved 0
    foreach iterm [$ready_n getITerms] {
      set load [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [string match BUF* [[$load getMaster] getName]] && ![duc_field_only $load] } {
        set buffered [[$load findITerm Y] getNet]
        foreach other [$buffered getITerms] {
          if { ![$other isOutputSignal] && ![duc_field_only [$other getInst]] } {
            $other disconnect
            $other connect $ready_n
            lappend rewired [[$other getInst] getName]
            lappend touched $buffered
          }
        }
      }
      if { [duc_field_only $load] } {
        $iterm disconnect
        $iterm connect $select_n
        lappend rewired [$load getName]
        incr moved
      }
    }
    foreach iterm [$ready_n getITerms] {
      if { ![$iterm isOutputSignal] && [duc_field_only [$iterm getInst]] } {
        utl::error FLW 1325 "[[$iterm getInst] getName] still takes [$ready_n getName] for a request field."
      }
    }
    if { $moved == 0 } {
      utl::error FLW 1325 "No cell of the request fields took [$ready_n getName]."
    }
    utl::info FLW 1304 "$register: $moved loads of [$ready_n getName] moved to [$select_n getName] ([$gate getName])."
  }

  # Place the new cells in the fill beside them
  set removed [duc_place $added]
  foreach gate $added {
    lassign [$gate getLocation] x y
    utl::info FLW 1326 "[$gate getName] placed at ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }]) um."
  }
  utl::info FLW 1326 "Removed $removed filler and decap cells that the new cells overlap."

  # List the rewired cells for the layout picture, and the nets whose pins changed for the route step
  set names [open $::env(RESULTS_DIR)/7_1_rewired.txt w]
  puts $names [join [lsort -unique $rewired] "\n"]
  close $names
  set names [open $::env(RESULTS_DIR)/7_1_touched.txt w]
  puts $names [join [lsort -unique [lmap net $touched { $net getName }]] "\n"]
  close $names

  orfs_write_db $::env(DUC_RESETS_OUTPUT)
}

if { $step eq "route" } {
  # Note every wire's size to count what the router redoes
  set wires_before {}
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      dict set wires_before [$net getName] [[$net getWire] length]
    }
  }

  # Destroy the wires and guides of the changed nets, and of every net with pins but no wire
  set eco_nets {}
  set names [open $::env(RESULTS_DIR)/7_1_touched.txt]
  foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 1309 "The changed net $name is missing."
    }
    dict set eco_nets $name $net
  }
  close $names
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1 } {
      dict set eco_nets [$net getName] $net
    }
  }
  dict for { name net } $eco_nets {
    if { [$net getSigType] eq "CLOCK" } {
      utl::error FLW 1327 "The changed net $name is a clock net."
    }
    if { [set wire [$net getWire]] ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }
  utl::info FLW 1305 "[dict size $eco_nets] nets to route: [join [dict keys $eco_nets] {, }]."

  # Route them globally
  # The global router takes every wire of the block as a blockage and routes only the nets without one, so
  # the other nets keep the guides of the route stage.
  global_route -verbose

  # Destroy the other signal wires and keep their guides
  # A detailed route that kept every wire did not finish on this block (runs/eco_route.rst). The clock nets
  # keep their wires, so that the clock trees keep release 1.3's delays, and every signal net is routed
  # again from its guides.
  set clock_wires {}
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      dict set clock_wires [$net getName] [$wire length]
    } else {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 1305 "Wires of $rerouted more signal nets destroyed, to be routed again from their guides; [dict size $clock_wires] clock nets keep theirs."

  # Fill the gaps beside the new cells
  # Filling before the detailed route keeps decap cells from landing next to finished wires.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Route in detail
  set_thread_count 8
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

  # Stop on any violation, antenna or unrouted net
  # The kit's technology LEF has no antenna rules, so check_antennas is a check only.
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_eco_route_antennas.log]
  set routed [design_is_routed -verbose]
  utl::info FLW 1305 "ECO route: $violations router violations, $antennas antenna nets, every net routed: $routed."
  if { $violations > 0 || $antennas > 0 || !$routed } {
    utl::error FLW 1328 "The ECO route left $violations router violations, $antennas antenna nets, every net routed: $routed."
  }

  # Count the clock nets that the router changed
  set changed 0
  dict for { name length } $clock_wires {
    set wire [[$block findNet $name] getWire]
    if { $wire eq "NULL" || [$wire length] != $length } {
      incr changed
    }
  }
  utl::info FLW 1305 "Clock nets whose wire changed: $changed of [dict size $clock_wires]."

  # Count the rerouted nets
  # A net counts as rerouted when it had no wire or its wire changed size.
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" && (![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] != [$wire length]) } {
      incr rerouted
    }
  }
  set names [open $::env(RESULTS_DIR)/7_1_rewired.txt]
  set rewired [lsort -unique [split [string trim [read $names]] "\n"]]
  close $names
  utl::info FLW 1305 "Cells rewired or added: [llength $rewired]. Nets rerouted: $rerouted."

  # Write the database and its views
  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}
