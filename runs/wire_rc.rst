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

Detailed route and sign-off's timing checks (cal1b)
---------------------------------------------------

Detailed route at 7 threads, 80 minutes: markers 17,706 / 3,258 / 2,799 / 39 / 5 / 5 / 0 in
seven passes, then two antenna rounds (1,697 / 144 / 79 / 0 and 209 / 23 / 12 / 1 / 0), ending
with 0 markers and 0 antenna violations; then fill, ``6_final.odb`` and GDS.

``signoff run signoff/chickadee.toml --only parasitics,slack,electrical,clocks,power,routing,antenna``
on that database (8 minutes; a partial run, so no sign-off verdict)::

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   8 of 19 items passed
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_ens_buf/gen_bank[3].u_bank/u_macro/A_DIN[12] 0.8171 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_ens_buf/gen_bank[2].capture_q[59]$_DFF_P_/Q 343 fF (at most 300)
           fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[7], scan_out[1], scan_out[2] and 5 more
   OPEN  slack        33 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.25573 ns (at least 0), u_eigen/second_q$_DFFE_PN0P_/Q to u_eigen/mac_op[61]$_DFF_P_/D; 13 of 15932 endpoints miss, by 1.31 ns in all
           fail hold/func/fast_1p32V_m40C: -0.055659 ns (at least 0), u_est/u_cordic/im_base[30]$_SDFF_PP0_/Q to u_est/u_cordic/add_im[32]$_DFF_P_/D; 8 of 15926 endpoints miss, by 0.2206 ns in all
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 535.9 ps (at most 150), u_est/u_cordic/re_base[19]$_SDFF_PP0_/CLK; 4 of 7676 pins over
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   figures: wire_length_um=5.0261e+06 power_mw=67.039 period_ns=8.695 setup_slack_ns=-0.25573 hold_slack_ns=-0.055659

(the shift mode gave the same electrical and hold items). Against the second pass's whole run
(``runs/signoff2.rst``):

=============================  =======================  ========================
item                           second pass              cal1b
=============================  =======================  ========================
setup, slow                    -1.261 ns, 799 endpoints -0.256 ns, 13 endpoints
setup TNS, slow                -366.5 ns                -1.31 ns
hold, fast                     -0.021 ns, 14 endpoints  -0.056 ns, 8 endpoints
slew / capacitance pins, slow  269 / 150                8 / 7
core_clk port skew, slow       1.070 ns (at most 0.5)   passes
clock pin slew, typical        1 pin, 474 ps            4 pins, 536 ps at most
port_buffers                   8 scan ports             10 scan ports
power                          65.45 mW                 67.04 mW
=============================  =======================  ========================

The worst setup path ends in a drive-1 gate that reaches its flip-flop over 170 fF (2.53 ns
slew), and the two SRAM data pins hang on one 1.6 mm net behind a single buffer: nets that the
detailed route's antenna repair changed, or long wires that the repair left whole. The
scan ports meet the chains' flip-flops without a buffer, as in the second pass; the chains
are stitched after the flow buffers its ports.

The project's own checks on this database, with sign-off's parasitics where they read them:

- ``make acc-loop``: setup at the slow corner +0.222 ns, hold +0.861 ns slow and +0.321 ns fast
  (second pass: -1.051 / +0.538 / +0.134 ns). PASS.
- ``make rc-correlation`` (``5_1_grt.odb`` against this layout's slow extraction): estimate
  -0.004 ns, extracted -0.256 ns; nets of 0.1 pF or more 425.6 pF estimated, 423.0 pF
  extracted (+0.6%). PASS.
- ``make clock-report`` (placement estimates with the fitted file): core_clk skew 625 ps slow
  and 377 ps fast, SRAM clock lead 1.33 to 1.53 ns slow. PASS.
- ``make scan-shift``: 8 chains, 7,676 flops. PASS. ``make exception-scope``: PASS.
- ``make check-floorplan``: regions cov 62.9%, bm_stage2 69.2% and eigen_proj 67.4% over 60%.
  FAIL, as in the second pass.

Global route with margins (cal2)
--------------------------------

cal2 ran the global-route step again from cal1's clock-tree database with the second repair
of ``flow/post_global_route.tcl`` changed to the sizes that cal1b's sign-off showed: setup
margin 0.25 ns (the gap between estimate and extraction at cal1b's worst endpoint), hold
margin 0.1 ns (cal1b's worst hold -0.056 ns against the flow's 0.03 ns margin), and wires
broken at 500 um (``repair_design -max_wire_length 500``; cal1b's SRAM data net was 1.6 mm).
These changes are in the cal2 working copy only, not in the committed flow::

   post_global_route: after the antenna repair
   worst slack max -1.919
   [INFO RSZ-0034] Found 49 slew violations.
   [INFO RSZ-0035] Found 75 fanout violations.
   [INFO RSZ-0036] Found 60 capacitance violations.
   [INFO RSZ-0038] Inserted 3419 buffers in 1811 nets.
       final |     +3.6% | ...
   [INFO RSZ-0094] Found 376 endpoints with setup violations.
       final | ... |    0.247 | ... |      1 | u_est/b_work\[27\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 463 endpoints with hold violations.
       final | ... |   +0.4% |   0.046 | ...
   post_global_route: after the second repair
   worst slack max 0.071
   worst slack min 0.046
   tns max 0.00

On the estimates, setup ends at +0.071 ns and hold at +0.046 ns (the hold repair stopped
short of its 0.1 ns margin), and the only pins left over a slew limit are three SRAM clock
pins (0.77 to 0.79 ns against 0.6; clock nets, which ``repair_design`` leaves to the tree).
The 500 um wire limit cost 3,419 buffers and 3.6% of cell area, against 235 buffers and
0.2% in cal1b, which will show in power; a longer limit may serve as well.

cal2's detailed route was started and stopped after its first pass (19,066 markers, about
twice cal1b's pass time beside a whole sign-off run), since it could not finish within this
session; its global-route database stays for the next one. Whether the margins hold after
detailed routing is not known.
