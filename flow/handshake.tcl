# Handshake registers

# Pairs of an aclk register of the AXI slave and a clk register of the register file with a path between
# them, either way, as a list of two instance names each
proc duc_handshake_pairs { } {
  set clk_registers {}
  foreach register [all_registers -cells -clock clk] {
    dict set clk_registers [get_full_name $register] 1
  }
  set pairs {}
  foreach slave [all_registers -cells -clock aclk] {
    set slave_name [get_full_name $slave]
    if { ![string match u_axi_slave/* $slave_name] } {
      continue
    }
    set outputs {}
    set data {}
    foreach pin [get_pins -of_objects $slave] {
      if { [get_property $pin direction] eq "output" } {
        lappend outputs $pin
      } elseif { [get_property $pin lib_pin_name] eq "D" } {
        lappend data $pin
      }
    }
    foreach pin [concat [sta::get_fanout -from $outputs -endpoints_only -flat] [sta::get_fanin -to $data -startpoints_only -flat]] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set name [get_full_name [$pin instance]]
      if { [string match u_registers/* $name] && [dict exists $clk_registers $name] } {
        dict set pairs [list $slave_name $name] 1
      }
    }
  }
  return [dict keys $pairs]
}
