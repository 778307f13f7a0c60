# SRAM placement

# Read the macro sites
set sites [open $::env(DUC_MACRO_SITES)]
set lines [split [read $sites] "\n"]
close $sites

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]) }]

# Place each SRAM at its site
foreach line $lines {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] name x y orient
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 902 "No macro $name in the design."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # Add a placement blockage over the halo, which the tap cells cut from the rows, so that global
  # placement keeps out of it too.
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$box xMin] - $halo, [$core xMin]) }] [expr { max([$box yMin] - $halo, [$core yMin]) }] \
    [expr { min([$box xMax] + $halo, [$core xMax]) }] [expr { min([$box yMax] + $halo, [$core yMax]) }]
}
