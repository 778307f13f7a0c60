# Repair of the test controls

# repair_design leaves nets under case analysis alone, which would leave scan_en driving every scan cell
# unbuffered. Free the test controls for the rest of this step, which only repairs slew, capacitance and
# fanout.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
