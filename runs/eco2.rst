Timing ECO on the routed database, second version (eco2)
========================================================

The stage ran on cal1b's routed database (the third build, whose whole sign-off run is in
"Whole sign-off run on the third build"), in a copy of that build, with sign-off's slow and fast
extraction of the same database. It met setup and hold, and its reroute of 148 nets ended with 0
markers.

Why the first version did not converge
--------------------------------------

The first version (see "Timing ECO on the routed database, first attempts") extracted the block
with OpenRCX in its own session before it repaired and routed. Extraction encodes every net's
wire afresh. On cal1b's ``6_final.odb``, read and extracted in a scratch session, all 55,986
routed nets came back changed: the router's 98,667 patch rectangles were gone, and 2,497 of the
2,943 non-default-rule marks with them. A router that reads such wires finds every untouched net
broken. That explains the Metal2 minimum-area markers (142,258) and the shorts after the first
pass, and the diagonal pieces (DRT-1010) of the first attempt. The trial that routed 2,681 nets
without extracting first had only 3,917 markers after its first pass. Three more things made the
change larger than it had to be:

- Nets that the repair changed had no wire parasitics at all (EST-0027, wire-load models).
- Every net of a cell with one new connection was routed again.
- The old stage wrote the database after extracting, so it would have lost the patches as well.

What the stage does now
-----------------------

``flow/eco.tcl`` (``make eco``) reads ``6_final.odb`` of the base variant, since that is the
database sign-off extracted, with ``read_spef -corner`` for sign-off's slow and fast SPEF and
then the flow SDC with the tree built, as sign-off orders them. Its figures before the repair
equal sign-off's (-0.256 and -0.056 ns). It then runs these steps:

- Fillers are removed and ``global_route -start_incremental`` opens the incremental route.
- The parasitics source is set to placement, so that nets the repair changes are estimated
  with the fitted wire RC while every other net keeps its SPEF.
- ``repair_design`` runs with 10% slew and capacitance margins, then
  ``repair_timing -setup`` (0.05 ns, ``-skip_buffer_removal``) and ``repair_timing -hold``
  (0.03 ns). Removing a buffer stopped the first run with GRT-0703, because the global router
  merges the routes of the two nets, and a session that loaded detailed wires holds none.
- Unchanged cells are set LOCKED for ``detailed_placement`` and PLACED again afterwards.
- ``odb::dbWire_destroy`` is called on every net of a new, removed, resized, moved or turned
  cell, and on the nets that left or joined a pin of a cell that was only reconnected. Then
  ``global_route -end_incremental -allow_congestion`` runs.
- ``detailed_route`` routes the dirty nets. Nets that kept their wires are not ripped up in the
  router's first three passes, and afterwards only near markers. Antennas are repaired and routed
  again (at most three rounds), then fill and ``global_connect`` follow.
- The stage writes ``6_1_fill.odb`` and ``6_1_fill.sdc`` in the variant ``eco`` and only then
  extracts as sign-off does, to report the figures after the ECO. ``make eco`` then runs the
  flow's ``do-6_report`` and ``do-gds`` in that variant.

The command, with ``BUILD`` in the copy of cal1b's build and the sign-off SPEF of signoff3::

   make eco BUILD=.../build_eco/flow SIGNOFF_SPEF=.../build_cal/signoff/chickadee/parasitics NUM_CORES=4

Repair and route::

   [INFO RSZ-0038] Inserted 36 buffers in 50 nets.
   [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco: cells new 56, removed 0, resized 12, moved 0, reconnected 161
   eco: 148 nets to route again

Markers after each pass were 1,631, 546, 518, 2 and 0. The antenna check then found 6 nets, and
7 diodes were inserted. The second route went 265, 31, 21, 1 and 0, and after it no antenna
violation was left.

Results
-------

Sign-off's figures are from signoff3 before and from a partial sign-off run after, on the
stage's ``6_final.odb`` and ``6_final.gds`` (``--only parasitics,slack,electrical,routing,antenna``,
with a temporary configuration outside the checkout). The stage's own figures time the flow SDC,
which leaves the scan enable free, so its TNS covers the shift paths too.

======================================  ===============  ===============
Figure                                  Before           After
======================================  ===============  ===============
Router markers                          0                0
Setup WNS, slow (sign-off)              -0.256 ns        +0.058 ns
Setup TNS, slow (sign-off, func)        -1.31 ns         0
Hold WNS, fast (sign-off)               -0.056 ns        +0.008 ns
Setup WNS / TNS, slow (stage)           -0.256 / -2.086  +0.040 / 0
Hold WNS / TNS, fast (stage)            -0.056 / -0.221  +0.008 / 0
Slew pins over, slow (sign-off)         8                2
Capacitance pins over, slow (sign-off)  7                1
Nets routed again                       none             148
======================================  ===============  ===============

In the partial run, parasitics, slack (all 36 items), routing and antenna passed. Electrical is
still open with the two SRAM clock pins ``gen_bank[3]`` and ``gen_bank[5]`` ``A_CLK`` (0.688 and
0.680 ns against 0.595 ns at slow, and over at typical and fast as well), the flip-flop output
``gen_bank[2].capture_q[53]`` (324 fF against 300 fF), and the 10 scan ports without buffers. The
SRAM data-pin slews at typical and fast no longer fail. The pending row for slack now matches
nothing, so the run reports it as one to remove.

The stage took 50 minutes on 4 threads. About 3 were spent before the route, 25 in the first
detailed route (6.6 of them in pin access, which covers the whole block in every call) and 21 in
the antenna round. ``do-6_report`` and ``do-gds`` took another 5, so the whole ``make eco`` took
55 minutes. Peak router memory was 4.9 GB.

Not done or not checked
-----------------------

- The SRAM clock pins are driven by ``sg13g2_buf_16`` tree buffers 225 to 575 um away. The
  repair leaves clock nets alone, and a buffer at those pins would move the SRAM clock that the
  tree step set, so they stay open.
- ``capture_q[53]`` is still over its capacitance limit, even though the repair reported no
  violation left.
- The run before this one rerouted all nets of every reconnected cell (1,474 nets). It converged
  too, in 76 minutes with three routes (3,370, 640, 564, 1 and 0 markers in the first), and
  reached setup +0.036 and hold +0.009 ns in its own extraction. A script edit while it ran broke
  its last lines, so it wrote no database.
- Both the sign-off SPEF and the stage's extraction leave 465 drivers unannotated, and the cause
  was not looked into.
- DRC, LVS and the other sign-off checks were not run on the result. The stage is not part of
  ``make final``.
