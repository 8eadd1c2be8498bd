final7: the covariance box over the corner and the lighter clock tree (commit 49e0877)
=====================================================================================

``make signoff NUM_CORES=12`` in a clean clone of commit 49e0877 with an empty build folder,
06:47 to 08:39 UTC (1 h 52 min). The commit changed the floorplan (``runs/floorplan_corner.rst``)
and the clock tree (``runs/clock_power.rst``); the ECO stage was final6's. The target exited
with an error: the whole run failed three checks (below). final8 (``runs/final8.rst``) ran the
mended ECO stage on this build's flow database.

Flow
----

Global placement converged at iteration 2,608 with no routability inflation (final6: 25.6%);
the regions after it: eigen_proj 52.2% (final6 53.9%), cov 52.0%, est_fifo 47.0%. The tree
step: one buffer between the trunk and the taps, 256 trim buffers (``sg13g2_buf_2``),
registers at 1.811 to 2.006 ns at slow on the estimate with the sub-tree gaps; 653 branch
nets under the double-width rule. Global route: 0 overflow at 39.09% usage (final6 40.44%);
after its two repairs the estimate read setup +0.173 ns and hold +0.100 ns. Detailed routing
ended with 0 markers.

Whole run on the ECO's database
-------------------------------

``SIGNOFF FAIL chickadee (not signed off): 26 passed; failed: clocks, electrical, rebuilt``.

- ``clocks``: one flip-flop clock pin over the 150 ps bar at typical: ``u_eigen/v1[66]``, 166
  ps, on a gated leaf whose four registers lie 350 um apart (244 ps at slow).
- ``electrical``: bank 3's ``A_DOUT[41]`` drove 64.87 fF against the SRAM's 64 fF at slow,
  190 um of wire to its capture register. The SRAM views put that limit on the ``A_DOUT`` bus
  group, and OpenSTA does not carry it to the bits, so neither the flow nor the ECO stage saw
  it.
- ``rebuilt``: the committed views were release 1.1's.

The ECO stage of commits d59f0a2 and b23fd47 answers the first two (``runs/final8.rst``).
The rest passed, DRC with 0 violations in 2,005 s.

Figures (sign-off's extraction of the ECO's database)
-----------------------------------------------------

- setup slow +0.158 ns (typical +2.355, fast +3.333); hold slow +0.287, typical +0.172, fast
  +0.077 ns;
- power on the workload 47.35 mW: clock 10.46, sequential 24.04, combinational 11.57, SRAM
  1.27 mW (final6: 49.45 mW, clock 12.07);
- port skew 0.119 ns; clock-pin slew at typical 166 ps (the one pin above);
- ``make clock-report``: 1,968 tree cells (8 ``sg13g2_buf_16``, 1,000 ``sg13g2_buf_8``, 637
  ``sg13g2_buf_4``, 256 ``sg13g2_buf_2``, 67 gates), 37,585 um^2, 12 levels; over the 7,765
  ``core_clk`` flip-flop clock pins 1.854 to 2.435 ns at slow (581 ps), 448 ps at typical and
  369 ps at fast; SRAM lead 0.870 to 1.512 ns at slow. The latest registers are the 32 behind
  one eigen gate (``gen_element[3].w2``): its root buffer drives 0.449 pF, about 2 mm of wire to
  eight leaves, and the tree step had put a trim buffer ahead of the gate;
- ``make check-floorplan``: pass; eigen_proj 59.4%, cov 58.7%, regs 58.7%, bm_stage2 36.4%;
- ``make acc-loop``: setup +0.510 ns at slow, hold +0.842 ns at slow and +0.312 ns at fast;
- ``make clock-paths``: every SRAM input met; worst hold +0.616 ns at slow (bank 0
  ``A_DIN[56]``) and +0.192 ns at fast (bank 0 ``A_DIN[6]``); worst setup +1.132 ns at slow
  (bank 1 ``A_WEN``);
- ``make rc-correlation``: pass (clock nets 30.12 pF estimated, 23.58 pF extracted);
- ``make scan-shift`` (8 chains, 7,853 flops), ``fourstate``, ``exception-scope``,
  ``check-abstract-test``, ``clock-paths-test``: pass;
- placed cells 53,782, utilization once routed 61.0%; wire 4.60 m.
