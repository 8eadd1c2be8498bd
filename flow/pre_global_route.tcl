# Global-route capacity by layer. Metal2 carries the cells' pin access, and
# in the first route (runs/route1.rst) nine tenths of the detailed router's
# markers were Metal2 shorts and spacing with a flat adjustment of 0.3. This
# leaves Metal2 the most room and moves the long wires up to Metal4 and
# Metal5, which were used at 20% and 28%. The floorplan's adjustment
# (fastroute.tcl) stays for the placer's congestion estimate.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
