# Clock tree settings

# Estimate clock wires as M5, where the trunks run. The platform's average is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, whose arrival does not follow the
# registers'. post_cts.tcl hangs each pin on the nearest leaf of the register tree.
global duc_sram_clocks
set duc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 930 "[$inst getName] has no clock net."
  }
  lappend duc_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 931 "Disconnected [llength $duc_sram_clocks] SRAM clock pins for the tree build."
