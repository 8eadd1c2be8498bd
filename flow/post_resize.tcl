# LONG WIRES
# The stock repair leaves nets up to 1.6 mm long behind one buffer (the
# ensemble write bus to the banks). Nets over MAX_WIRE_LENGTH_UM, derived in
# the specification's floorplan section from the fitted wire RC, are
# buffered here, and again after global routing.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin 10 -cap_margin 10 -verbose

# SETUP REPAIR
# The stock placement step only repairs slew, capacitance and fanout, and
# leaves the chains of single-drive buffers that this adds on the operand
# selects. Setup is repaired here with ideal clocks, ahead of legalization,
# so that the placed database is judged after repair. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -verbose
