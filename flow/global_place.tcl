# After global placement

# Stitch the scan chains
source $::env(DUC_FLOW)/scan_stitch.tcl

# Connect the new cells to the supplies
source $::env(DUC_FLOW)/supplies.tcl
