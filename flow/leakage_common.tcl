# Leakage report and swap procedures

# Read the libraries of the session's one corner
# The kit's clock gates pass the falling clock edge by an arc with the condition ENA + !ENA*SE. In shift
# mode scan_en holds SE at 1, the condition is then true, and the timer disables the unconditional arc
# that carries the rising edge, so every register behind a gate loses its clock. Each SEQ library is
# therefore read from a temporary copy without that condition on its combinational_fall arcs.
proc duc_read_libraries {} {
  set corner $::env(CORNERS)
  if { [llength $corner] != 1 } {
    utl::error FLW 1210 "The session reads one corner, not '$corner'."
  }
  define_corners $corner
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if { ![string match *_SEQ_* [file tail $path]] } {
      read_liberty -corner $corner $path
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if { $mended == 0 } {
      utl::error FLW 1227 "No conditional clock gate arc in $path."
    }
    set handle [file tempfile copy .lib]
    puts -nonewline $handle $text
    close $handle
    read_liberty -corner $corner $copy
    file delete $copy
    utl::info FLW 1228 "Read [file tail $path] with $mended clock gate arcs unconditional."
  }
}

# Kind of a cell
# sram: a macro. fill: filler, decap and tap cells. clock: a cell with an input on a clock network other
# than a register's clock pin: the pin buffer, root, trunk, delay and leaf buffers, clock gates, the SRAM
# clock drivers and the tree builder's dummy loads. sequential: a flip-flop or latch. combinational: the rest.
proc duc_kind { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return sram
  }
  if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    return fill
  }
  if { [duc_on_clock $inst] } {
    return clock
  }
  if { [$master isSequential] } {
    return sequential
  }
  return combinational
}

# True for a cell with an input pin on a clock network other than a register's clock pin
proc duc_on_clock { inst } {
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if { [get_property $pin direction] eq "input" && [sta::is_clock $pin]
         && ![get_property $pin is_register_clock] } {
      return 1
    }
  }
  return 0
}

# Flavour of a master: R, L, SL, or other
proc duc_flavour { master_name } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour] } {
    return $flavour
  }
  return other
}

# Worst slack, in ps, of the paths through a list of pins; 1e30 with no constrained path.
# kind is slack_max for setup or slack_min for hold.
proc duc_pins_slack { pins kind } {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin $kind]
    if { $value ne "INF" && $value < $slack } {
      set slack $value
    }
  }
  return $slack
}

# The pins whose timing a new flavour of a cell can change
# A new flavour changes the cell's delay and output slew, and through its input capacitance the delay and
# slew of each driver of its inputs. A slew reaches the next cell's output through any of that cell's
# inputs, side inputs included, so the output pins of the driver nets' other loads and of the cell's own
# loads are taken too. The worst slack through these pins bounds every path whose timing the swap moves,
# to the first cell beyond them.
proc duc_affected_pins { sta_inst } {
  set pins {}
  set nets {}
  foreach pin [get_pins -of_objects $sta_inst] {
    lappend pins $pin
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend nets $net
    }
  }
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] eq "output" } {
        lappend pins $pin
      } elseif { [get_property $pin is_register_clock] == 0 } {
        lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
      }
    }
  }
  return [lsort -unique $pins]
}

# Leakage of a cell at the session's corner, in nW
proc duc_leakage { sta_inst } {
  return [expr { [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 2] * 1e9 }]
}

# Standard-cell leakage of the block at the session's corner, in uW
proc duc_standard_leakage {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      set total [expr { $total + [duc_leakage [sta::find_instance [$inst getName]]] }]
    }
  }
  return [expr { $total / 1e3 }]
}
