# Pin placement

# Read the pin order
set order [open $::env(DUC_PIN_ORDER)]
set lines [split [read $order] "\n"]
close $order

# Measure the die
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_width [expr { [$die xMax] / double($units) }]
set die_height [expr { [$die yMax] / double($units) }]

# Place each port on its edge
set count 0
foreach line $lines {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] edge layer position name
  switch $edge {
    west {
      set location [list 0 $position]
      set size {0.24 0.024}
    }
    east {
      set location [list $die_width $position]
      set size {0.24 0.024}
    }
    south {
      set location [list $position 0]
      set size {0.024 0.24}
    }
    north {
      set location [list $position $die_height]
      set size {0.024 0.24}
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  incr count
}
utl::info FLW 901 "Placed $count pins from $::env(DUC_PIN_ORDER)."
