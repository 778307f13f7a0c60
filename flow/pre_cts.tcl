# Clock tree settings

# Estimate clock wires as M5, where the trunks run. The platform's average is nearly three times as resistive.
set_wire_rc -clock -layer M5
