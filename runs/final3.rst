make signoff after the lane and result FIFO changes (final3)
============================================================

``make signoff NUM_CORES=12`` from a clean clone of commit 774c23a with an empty build folder,
17:31 to 19:14 UTC (1 h 43 min). It ran the flow, sign-off's extraction of the flow's
database, the ECO stage, the views and the whole run, then the project's own checks. The
target failed, since the whole run and ``make check-floorplan`` failed (below).

Flow
----

- 38,037 cells at synthesis (sign-off ``size``), utilization 0.530 in the fixed outline.
- The tree step: 8 leaf buffers for clock pins more than 300 um from their net's driver,
  among them ``u_bm_pipe/s1_valid`` on ``clknet_7_2__leaf_core_clk_trunk_regs`` and the
  pass-through's first clock gate; 782 hold buffers in the repair after it.
- Global route: 0 overflow (41.8% usage), 6.23 m of guides; the estimate after the
  global-route repair at setup +0.016 ns and hold +0.100 ns.
- Detailed route: 0 markers after 14 passes (17,473 after the first).
- ECO stage on the base extraction: 8 capacitance pins before it; 32 new cells and 67 nets
  routed again in 12 minutes to 0 markers; its own extraction afterwards read setup
  +0.089 ns, hold +0.059 ns and 1 capacitance pin.

Whole run on the ECO's database
-------------------------------

Verdict SIGNOFF FAIL: 25 checks passed; slack and clocks failed only because their pending
rows no longer matched a miss ("nothing fails under the pending row"); electrical and rebuilt
open.

- slack: met. Setup +0.089 ns at slow (the accumulate loop, below), +2.370 typical, +3.327
  fast; hold +0.203 slow, +0.116 typical, +0.059 fast; ``shift`` met with more margin.
- clocks: met. Port skew 0.295 ns (limit 0.5), worst clock-pin slew 115 ps at typical
  (limit 150), clock latency 2.207 ns at slow.
- electrical: 1 capacitance pin at slow, ``u_ens_buf/gen_bank[2].capture_q[62]`` 302.5 fF
  against 300 fF, a net that the ECO stage had routed again.
- rebuilt: the committed views were final2's, and 2,056 (slow) and 2,008 (fast) Liberty
  entries differ from this run's, as they must after an RTL change.
- pass: design, size, placement, bench, structure, antenna, grid, parasitics, corners,
  crossings, equiv, macros, coverage (98.9% lines, 98.3% branches), constrained, exceptions,
  sdc, gatesim, power, routing, mutants (90% of all, 95% of control), rtl, ir, lvs,
  drc (0 violations, 2,187 s), goals.

Figures: 54,758 placed cells, utilization 62.1% once routed, 4.92 m of wire and 400,684 vias;
power on the workload 51.8 mW (clock 14.3, sequential 24.3, combinational 11.8, SRAM
1.27 mW); static IR drop 0.08% (0.97 mV).

Own checks (``signoff-checks``)
-------------------------------

- ``make fourstate``, ``scan-shift`` (8 chains, 7,853 flops), ``exception-scope``,
  ``rc-correlation`` (setup gap 99th percentile 0.213 ns, worst 0.316; hold 0.054 ns; nets of
  0.1 pF or more +1.6%) and ``check-abstract-test``: pass.
- ``make acc-loop`` on the whole run's extraction: setup +0.089 ns at slow, hold +0.972 ns at
  slow and +0.352 ns at fast: pass. The loop is now the block's worst setup path.
- ``make clock-report``, now on the sign-off extraction of each corner: 1,805 tree cells
  (979 ``sg13g2_buf_16``, 51 ``sg13g2_buf_8``, 708 ``sg13g2_buf_4``, 67 gates), 57,954 um^2,
  15 levels; ``core_clk`` insertion 1.867 to 3.816 ns at slow (mean 2.317, spread 1,949 ps),
  1.183 to 2.689 ns at typical (1,506 ps), 0.803 to 2.013 ns at fast (1,210 ps); SRAM lead
  1.159 to 1.346 ns at slow; worst clock-pin slew 115 ps at typical. The spread is that of
  the extraction: the H-tree's branches between the channels go round the bank rows
  (``runs/clock_zones.rst``). The report has no limit on it; sign-off's port skew and every
  timing check passed with it.
- ``make check-floorplan``: fail, regions eigen_proj 64.6% and bm_stage2 61.9% against 60%
  (cov 57.5%, est_fifo 54.1%, the others lower).

What followed
-------------

The lane change took the stage-1 paths out of the worst list (their slack on the tree's
estimate rose from 0.000 to 2.462 ns), and the result FIFO change with the far-pin leaf
buffers met the port skew and the clock-pin slew. The one capacitance pin led to a larger
capacitance margin in the ECO stage (``runs/eco3.rst``).
