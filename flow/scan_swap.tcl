# Scan flip-flop swap

# Every plain flip-flop becomes the scan cell of its size and flavour. The synchronizer stages stay as
# they are and off the chains, because no scan cell has an asynchronous reset.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Rebuild each flip-flop as a scan cell with the same name and nets
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour] } {
    continue
  }
  set name [$inst getName]
  # Release 1.4's level synchronizers have no reset pin, so their stages are plain flip-flops by name.
  if { [regexp {u_\w*reset} $name] } {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  # Tie the scan input to the data input until the chains are stitched after global placement.
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $data
  incr swapped
}
utl::info FLW 903 "Replaced $swapped flip-flops by scan cells, kept $kept synchronizer stages."
