# Reset synchronizer ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUC_RESETS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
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

# Every cell whose pins the ECO moves to another net
set rewired {}
foreach sync $synchronizers {
  lappend rewired [[duc_stage $sync 0] getName] [[duc_stage $sync 1] getName]
}
foreach port {axi_bvalid axi_rvalid} {
  lappend rewired [[duc_valid_gate $port] getName]
}

if { $step eq "edit" } {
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

  # List the rewired cells for the layout picture, and the nets whose pins changed for the route step
  set names [open $::env(RESULTS_DIR)/7_1_rewired.txt w]
  puts $names [join $rewired "\n"]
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

  # Route the changed nets through their drivers
  # The route step routes the nets on every pin of the cells that it is given. Passing the drivers of the
  # changed nets, not the rewired flip-flops, keeps the clock nets on those flip-flops as they are.
  set eco_cells {}
  set names [open $::env(RESULTS_DIR)/7_1_touched.txt]
  foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [set driver [duc_driver $net]] eq "" } {
      utl::error FLW 1309 "The changed net $name is missing or has no driver."
    }
    lappend eco_cells [$driver getName]
  }
  close $names
  set eco_cells [lsort -unique $eco_cells]
  utl::info FLW 1305 "Drivers of the changed nets: [join $eco_cells {, }]."

  # Route by the interval ECO's method
  source $::env(DUC_FLOW)/eco_route.tcl

  # Count the rerouted nets
  # A net counts as rerouted when it had no wire or its wire changed size.
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" && (![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] != [$wire length]) } {
      incr rerouted
    }
  }
  utl::info FLW 1305 "Cells rewired: [llength $rewired]. Nets rerouted: $rerouted."

  # Write the database and its views
  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}
