# Setup at SS with the worst paths' RVT cells moved to LVT

source [file dirname [info script]]/../../scripts/read_final.tcl
set floor $::env(DUC_STUDY_FLOOR)
puts "STUDY worst setup before: [format %.2f [worst_slack -max]] ps"

# Swap every RVT logic cell on the worst path to each endpoint under the floor
# A flavour swap keeps the footprint, pins and wires, so the extracted parasitics stand.
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor]
set swaps {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] || [sta::pin_direction $pin] != "output" } {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if { [string match *_ASAP7_75t_R $master] && ![regexp {^(SDF|DFF|ICG)} $master] } {
      dict set swaps [get_full_name $inst] [regsub {_R$} $master _L]
    }
  }
}
dict for {name master} $swaps {
  replace_cell [get_cells $name] [get_lib_cells */$master]
}
puts "STUDY endpoints under $floor ps: [llength $paths]; RVT cells moved to LVT: [dict size $swaps]"
puts "STUDY worst setup after: [format %.2f [worst_slack -max]] ps"
