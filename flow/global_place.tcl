# After global placement

source $::env(DUC_FLOW)/scan_stitch.tcl
source $::env(DUC_FLOW)/supplies.tcl
