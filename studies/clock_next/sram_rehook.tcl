# SRAM clock drivers moved in a scratch copy

# Check the rehook choice
# "parent" hangs each driver on the parent net that clocks most of its SRAM's launching registers, and
# "position" puts each driver beside the buffer that drives its parent net. "both" does both.
# "grandparent" hangs each driver, beside its SRAM, on the net one level above its parent. "branch" feeds
# it from a new buffer of the same size that stands beside the buffer of that higher net and hangs on it.
# "size" keeps the hookup and gives each driver the cell named in DUC_DRIVER_CELL.
set rehook $::env(DUC_REHOOK)
if { $rehook ni {parent position both grandparent branch size} } {
  utl::error FLW 1085 "Unknown rehook choice '$rehook'."
}

set study [file dirname [info script]]
source $study/load_layout.tcl
source $study/sram_timing.tcl

# Measure before the change
set before {}
foreach sram [duc_srams] {
  dict set before [get_full_name $sram] [duc_sram_figures $sram]
}
utl::info FLW 1084 "Measured the ten SRAMs before the change."

# Move each driver
# Nothing is legalized, since the estimate only reads the pin positions. The routed wires stay in the
# database but are not read.
set block [ord::get_db_block]
foreach sram [duc_srams] {
  set figures [dict get $before [get_full_name $sram]]
  set driver [$block findInst [dict get $figures driver]]
  set parent [$block findInst [dict get $figures parent]]
  if { $rehook in {parent both} } {
    set parent [$block findInst [dict get $figures launch_parent]]
    set input [$driver findITerm A]
    $input disconnect
    $input connect [[$parent findITerm Y] getNet]
  }
  if { $rehook in {position both} } {
    lassign [$parent getLocation] x y
    $driver setOrient [$parent getOrient]
    $driver setLocation [expr { $x + [[$parent getMaster] getWidth] }] $y
  }
  if { $rehook in {grandparent branch} } {
    set parent [[[[$parent findITerm A] getNet] getFirstOutput] getInst]
    set input [$driver findITerm A]
    $input disconnect
    if { $rehook eq "grandparent" } {
      $input connect [[$parent findITerm Y] getNet]
    } else {
      set master [$driver getMaster]
      set branch [odb::dbInst_create $block $master [$driver getName]_branch]
      set net [odb::dbNet_create $block [$driver getName]_branch_net]
      $net setSigType CLOCK
      [$branch findITerm A] connect [[$parent findITerm Y] getNet]
      [$branch findITerm Y] connect $net
      $input connect $net
      lassign [$parent getLocation] x y
      $branch setOrient [$parent getOrient]
      $branch setLocation [expr { $x + [[$parent getMaster] getWidth] }] $y
      $branch setPlacementStatus PLACED
    }
  }
  if { $rehook eq "size" } {
    set master [[ord::get_db] findMaster $::env(DUC_DRIVER_CELL)]
    if { $master eq "NULL" } {
      utl::error FLW 1081 "No cell $::env(DUC_DRIVER_CELL) in the libraries."
    }
    $driver swapMaster $master
  }
  utl::info FLW 1083 "[$driver getName] ([[$driver getMaster] getName]) on [[[$driver findITerm A] getNet] getName]."
}
estimate_parasitics -placement

# Measure after the change and write the shift of each SRAM clock against its launching registers
set report [open $::env(DUC_REPORT) w]
set shifts [open $::env(DUC_SHIFT_OUT) w]
puts $report "SRAM clock drivers rehooked ($rehook) at the $::env(CORNERS) corner, $::env(DUC_STUDY_ODB), parasitics $duc_parasitics"
puts $report "Arrivals and slack in ps, before and after. The shift is how much earlier the SRAM clock comes against the mean of its launching registers."
puts $shifts "# SRAM clock shifts in ps from sram_rehook.tcl ($rehook) at the $::env(CORNERS) corner"
puts $report [format "%-40s %-26s %15s %15s %15s %15s %15s %6s" sram parent clock launch_mean w_hold w_setup r_setup shift]
foreach sram [duc_srams] {
  set after [duc_sram_figures $sram]
  set old [dict get $before [get_full_name $sram]]
  set shift [expr { ([dict get $old sram_clock] - [dict get $old launch_mean]) - ([dict get $after sram_clock] - [dict get $after launch_mean]) }]
  set line [format "%-40s %-26s" [dict get $after name] [dict get $after parent]]
  foreach key {sram_clock launch_mean write_hold write_setup read_setup} {
    append line [format " %7.1f %7.1f" [dict get $old $key] [dict get $after $key]]
  }
  puts $report [format "%s %6.1f" $line $shift]
  puts $shifts [format "%s %.1f" [dict get $after name] $shift]
}
puts $report [duc_clk_summary]
close $shifts
close $report
utl::info FLW 1082 "Rehook figures at the $::env(CORNERS) corner written to $::env(DUC_REPORT)."
