# Placement checks for CI

# Refuse a constraint that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command { args } [format {
    set found [::unchecked_%1$s {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      utl::error FLW 930 "%1$s $args matches nothing."
    }
    return $found
  } $command]
}

# Load the placed stage
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(DUC_STAGE).odb
read_sdc $::env(DUC_SDC)
set block [ord::get_db_block]
set failures 0

# Find the registers behind held clock gates
# OpenSTA passes no clock through a clock gate whose test enable is held at 1. The registers behind it,
# and the endpoints fed only by them, look unconstrained here while sign-off times them.
set held_gates 0
set behind_held_gates {}
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [sta::pin_sim_logic_value [get_pins "[$inst getName]/SE"]] ne "1" } {
    continue
  }
  incr held_gates
  set nets [list [[$inst findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]] } {
        lappend nets [[$load findITerm Y] getNet]
      } elseif { [$iterm isInputSignal] } {
        dict set behind_held_gates $load 1
      }
    }
  }
}

# Check that every endpoint is constrained
# The resets are asynchronous and bounded by a maximum delay, so they are the only inputs allowed without
# an input delay.
set left_to_signoff 0
set reset_samplers 0
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
  set objects [lrange $problem 1 end]
  if { [string match "*missing set_input_delay*" [lindex $problem 0]] } {
    set objects [lmap port $objects {
      if { $port in {rst_n aresetn} } {
        continue
      }
      set port
    }]
  }
  if { [string match "*unconstrained endpoints*" [lindex $problem 0]] } {
    set objects [lmap pin $objects {
      set name [file dirname $pin]
      set held 0
      if { [dict exists $by_name $name] } {
        set inst [dict get $by_name $name]
        set held [dict exists $behind_held_gates $inst]

        # Tell whether every register that reaches the pin sits behind such a gate
        if { !$held } {
          set nets [list [[$inst findITerm [file tail $pin]] getNet]]
          set seen {}
          set registers 0
          set held 1
          while { $held && [llength $nets] > 0 } {
            set nets [lassign $nets net]
            if { $net eq "NULL" || [dict exists $seen $net] } {
              continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
              if { ![$iterm isOutputSignal] } {
                continue
              }
              set driver [$iterm getInst]
              if { [$driver findITerm CLK] ne "NULL" } {
                if { ![dict exists $behind_held_gates $driver] } {
                  set held 0
                  break
                }
                incr registers
              } else {
                foreach input [$driver getITerms] {
                  if { [$input isInputSignal] } {
                    lappend nets [$input getNet]
                  }
                }
              }
            }
          }
          set held [expr { $held && $registers > 0 }]
        }
      }

      if { $held } {
        incr left_to_signoff
        continue
      }

      # A synchronizer's first stage that samples a reset pin has no timing relation to it, as sign-off's
      # reset crossing expects (release 1.4's level synchronizers).
      set starts [sta::get_fanin -to [get_pins $pin] -startpoints_only -flat]
      set from_resets [expr { [llength $starts] > 0 }]
      foreach start $starts {
        if { ![$start is_top_level_port] || [get_full_name $start] ni {rst_n aresetn} } {
          set from_resets 0
        }
      }
      if { $from_resets } {
        incr reset_samplers
        continue
      }
      set pin
    }]
  }
  if { [llength $objects] > 0 } {
    utl::warn FLW 931 "[lindex $problem 0] [lrange $objects 0 9]"
    incr failures
  }
}
if { $left_to_signoff > 0 } {
  utl::info FLW 941 "$left_to_signoff endpoints behind $held_gates clock gates with a held test enable are left to sign-off."
}
if { $reset_samplers > 0 } {
  utl::info FLW 942 "$reset_samplers synchronizer stages that sample a reset pin are left to sign-off's reset crossing."
}

# Check the macros
# Each must be placed, unrotated, inside the core and on the grid, and none may overlap another.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    utl::warn FLW 932 "Macro $name is [$inst getPlacementStatus]."
    incr failures
  }
  if { [$inst getOrient] ni {R0 MY} } {
    utl::warn FLW 933 "Macro $name is turned to [$inst getOrient]."
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 934 "Macro $name leaves the core."
    incr failures
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    utl::warn FLW 935 "Macro $name is off the manufacturing grid."
    incr failures
  }
  foreach other $macros {
    lassign $other other_name other_box
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
         [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      utl::warn FLW 936 "Macros $name and $other_name overlap."
      incr failures
    }
  }
  lappend macros [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
utl::info FLW 937 "Checked [llength $macros] macros."

# Check that every supply pin is on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::warn FLW 938 "$unconnected supply pins are not on a supply net."
  incr failures
}

# Check that each grid is in one piece
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Stop on any failure
if { $failures > 0 } {
  utl::error FLW 939 "$failures placement checks failed with $::env(DUC_SDC)."
}
utl::info FLW 940 "Placement checks passed with $::env(DUC_SDC)."
