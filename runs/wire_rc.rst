Wire parasitics: the flow's estimates against sign-off's extraction
===================================================================

The second pass's flow ended its last repair, on global-route estimates, at -0.019 ns setup
(``runs/route2.rst``); sign-off found -1.261 ns on the extracted wires of the same layout
(``runs/signoff2.rst``). This record finds where the two part and what the flow now reads.

Comparison on the second pass
-----------------------------

``make rc-correlation`` (``scripts/rc_correlation.tcl``) loads the second pass's global-route
database (``5_1_grt.odb``), estimates every net's parasitics from its guides with a parasitics
file, times the block at the slow corner, then reads sign-off's slow extraction of the routed
block (capacitance x 1.12) and times it again. With the platform's ``setRC.tcl``, the file the
flow had read in every stage::

   rc_correlation: estimate from guides with setRC.tcl: worst setup slack -0.052 ns
   rc_correlation: extracted (slow_1p08V_125C.spef): worst setup slack -1.260 ns
   rc_correlation: 454 of 55517 nets without extracted parasitics
   rc_correlation: all nets: estimate 839.6 pF, extracted 960.3 pF (ratio 1.144)
   rc_correlation: 2008 nets of 0.1 pF or more: estimate 262.8 pF, extracted 425.6 pF (error -38.3%, limit 15%)
   rc_correlation: FAIL: the estimate of the long nets is off by -38.3%

(The 454 nets are those that detailed routing's antenna repair and the fill step renamed or
added after ``5_1_grt.odb``.) In sum the estimate was close; but the nets of 0.1 pF or more,
the block's long wires, carried 62% more in the extraction than in the estimate. The worst
of them were two-pin nets of about 1.7 mm, mostly on Metal5, estimated at 0.16 pF and
extracted at 0.49 pF (slow). The worst path at sign-off starts at a lane's result register,
which drives such nets through fan-out buffers of drive 1 and 2 (0.28 and 0.39 pF, slews of
1.76 and 1.25 ns).

Fit
---

``scripts/fit_wire_rc.py`` measured each routed net's length on every layer and its via count
from the second pass's ``6_final.def`` and fitted the typical extraction (capacitance at 1.0)
over the 10,865 nets of 100 um or more::

   Metal2:     412.1 mm  C 0.1507 fF/um  R 0.4335 ohm/um
   Metal3:    1025.4 mm  C 0.1535 fF/um  R 0.4382 ohm/um
   Metal4:    1027.2 mm  C 0.1810 fF/um  R 0.4390 ohm/um
   Metal5:    1476.9 mm  C 0.1875 fF/um  R 0.4401 ohm/um
   via: 181499 cuts  R 20.07 ohm
   median error: C 0.097  R 0.002

against the platform's 0.169 / 0.183 / 0.166 / 0.086 fF/um and 2.54 / 1.54 / 0.63 / 0.68
ohm/um. Metal5, which carries a third of the block's wire, has more than twice the platform's
capacitance, and every layer has about a sixth to two thirds of the platform's resistance.
The fitted values with the cut resistances that sign-off sets, and the capacitance scaled per
corner as sign-off scales it, are the flow's ``LAYER_PARASITICS_FILE``,
``flow/parasitics.tcl``, which the script writes (``make parasitics-fit``). The same
comparison with it::

   rc_correlation: estimate from guides with parasitics.tcl: worst setup slack -1.395 ns
   rc_correlation: extracted (slow_1p08V_125C.spef): worst setup slack -1.260 ns
   rc_correlation: all nets: estimate 1049.6 pF, extracted 960.3 pF (ratio 0.915)
   rc_correlation: 2008 nets of 0.1 pF or more: estimate 426.8 pF, extracted 425.6 pF (error +0.3%, limit 15%)
   rc_correlation: PASS

The estimate is now 0.135 ns more pessimistic than the extraction at the worst endpoint; the
short nets, estimated at gcell resolution, carry most of the excess (nets estimated below
10 fF: 137 pF estimated, 91 pF extracted).

The run with the platform's file above is also the check's bad input: it failed as it should.

First build with the fitted file (cal1)
---------------------------------------

The third pass took the second pass's globally placed and scan-stitched database
(``3_3_place_gp.odb``, same RTL and floorplan) and ran resize, detailed placement, clock tree
and global route again with ``flow/parasitics.tcl`` at 7 threads:

============================  ========================  ========================
step                          second pass (setRC.tcl)   cal1 (parasitics.tcl)
============================  ========================  ========================
resize, setup after repair    -0.037 ns                 -0.492 ns (168 endpoints)
clock tree, setup / hold      -0.101 / +0.031 ns        +0.001 / +0.030 ns
global route, after repair    -0.019 ns                 -0.337 ns
============================  ========================  ========================

The clock tree's repair, on placement estimates with the fitted mean wire, met setup. The
global route's own repair ended at -0.337 ns, and the database that the step wrote timed at
-1.919 ns (TNS -11.2 ns) when loaded again: after the repair, the stock step repairs antennas
(656 diodes, 106 jumpers on 91 nets), and the nets it changed were not repaired again. The
worst of them, a projection control net, carried 0.274 pF behind a drive-1 gate (3.5 ns
slew); a lane result bit drove three fan-out buffers of drive 1 at 0.37 to 0.39 pF each.

``flow/post_global_route.tcl`` (the flow's ``POST_GLOBAL_ROUTE_TCL``) now estimates the
parasitics again after the antenna repair and repairs slew, capacitance, setup and hold once
more, each followed by legalization and an incremental route (cal1b, the global-route step
run again from the same clock tree)::

   post_global_route: after the antenna repair
   worst slack max -1.919
   worst slack min 0.030
   tns max -11.21
   [INFO RSZ-0034] Found 48 slew violations.
   [INFO RSZ-0035] Found 75 fanout violations.
   [INFO RSZ-0036] Found 60 capacitance violations.
   [INFO RSZ-0038] Inserted 235 buffers in 166 nets.
   [INFO RSZ-0094] Found 701 endpoints with setup violations.
       final | ... |   -0.004 | ... |      1 | u_est/b_work\[8\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   post_global_route: after the second repair
   worst slack max -0.004
   worst slack min 0.032
   tns max -0.00

Global route: 0 overflow, 41.4% usage (Metal2 55.2%, Metal3 58.7%, Metal4 31.7%, Metal5
34.5%), and none in the incremental routes after the second repair. Left over on the estimates:
13 slew pins (SRAM data inputs at 0.96 ns against 0.6, three SRAM clock pins at 0.77 to
0.79 ns, two scan-path pins) and one capacitance pin; 33 nets with antenna violations, for the
detailed route's antenna repair.
