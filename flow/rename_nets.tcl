# Rename nets that share a name with an instance

# Load the final database
read_db $::env(DUC_DATABASE)
set block [ord::get_db_block]

# Add a suffix to each clashing net
# A Verilog netlist cannot hold a net and a cell of one name.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 940 "Renamed $renamed nets that shared a name with an instance."

# Write the database back
write_db $::env(DUC_DATABASE)
