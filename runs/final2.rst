make signoff on the planned tree with the ECO stage (final2)
=============================================================

``make signoff NUM_CORES=12`` from a clean clone of commit 81fd9a7, with an empty build folder,
started at 14:35 UTC. The flow ran from synthesis to the routed database in 50 minutes:
global route with 0 overflow, the estimate after the global-route repair at setup +0.162 ns
and hold +0.100 ns, detailed routing to 0 markers (1,970 after the first pass), 168,337
instances of which 7,676 flip-flops, 1,797 clock buffers, 67 clock gates and 9,225 repair
buffers. Sign-off's extraction of that database (``-D variant=base --only parasitics``)
passed in 74 s. The ECO stage then stopped at once: the base extraction's folder reached
OpenROAD as a relative path, and the flow's make runs it in its own folder. Commit 332b38b
passes it as an absolute path, and ``make signoff-eco NUM_CORES=12`` went on from there on the
same build.

Sign-off on the flow's database
-------------------------------

``signoff run -D variant=base --only slack,electrical,clocks`` on the flow's routed database:

- setup at slow -0.216 ns, 3 of 15,933 endpoints, total -0.261 ns; the worst path runs from
  ``gen_lane[0].u_lane/s1_a_re[14]`` to ``s2_row[188]``;
- hold at fast -0.017 ns, 3 endpoints, in ``u_est/u_cordic``;
- 7 capacitance pins over at slow (``gen_bank[2].capture_q[63]`` 327.7 fF), no slew pin;
- ``core_clk`` port skew 0.797, 0.633 and 0.517 ns at slow, typical and fast: the result
  FIFO's registers are clocked 0.8 ns after the mean (3.074 against 2.276 ns at slow); and
  4 clock pins over the 150 ps slew limit at typical, worst 1,256 ps at
  ``u_bm_pipe/s1_valid``. The cause was not traced in this session.

The ECO stage
-------------

The stage (``flow/eco.tcl``, ``runs/eco2.rst``) read that database with the base extraction,
repaired it and routed 141 nets again in 14 minutes at 12 threads, to 0 markers after two
antenna rounds. Its own extraction afterwards read setup -0.296 ns (total -0.413 ns), hold
+0.007 ns and 1 capacitance pin. Its repair had estimated both met before the route; the
rerouted nets of the worst path came out longer than their estimate.

Whole run on the ECO's database
-------------------------------

The views were built from the ECO's database and its extraction, and the whole run started at
about 15:51 and ended at about 16:42 (DRC 2,291 s, the longest). Verdict: SIGNOFF FAIL, from
the rebuilt check's error; ``runs/signoff.csv`` is this run's record.

- pass: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, grid, routing, antenna, power, ir, drc (0 violations), lvs,
  corners, parasitics, sdc, constrained, exceptions, goals;
- open: slack (setup -0.296 ns at slow, 3 endpoints; hold +0.007 ns at fast, +0.234 at
  slow), electrical (1 capacitance pin, ``u_cov/op_col_q[0][21]`` 316.4 fF), clocks (as on
  the flow's database);
- error: rebuilt, since no views were committed at 81fd9a7. The abstract and the two timing
  models of this run are committed in ``views/`` since; they are not signed off.

Figures of the run: 40,196 cells at synthesis, 56,687 placed cells, die 3,323,094 um^2
(2,578.08 x 1,288.98 um), utilization 62.3% once routed (53.14% at synthesis), 5.07 m of
wire, static IR drop 0.10% on VDD and 0.12% on VSS. Power on the workload 53.9 mW: clock
15.0, sequential 23.4, combinational 14.2, SRAM 1.27 mW.

The project's own checks after it (``signoff-checks``):

- ``make fourstate``, ``scan-shift`` (8 chains, 7,676 flops), ``exception-scope``,
  ``clock-report``, ``rc-correlation`` and ``check-abstract-test``: pass.
- ``make acc-loop`` on the whole run's extraction: setup +0.296 ns at slow, hold +0.883 ns
  at slow and +0.323 ns at fast: pass.
- ``make check-floorplan``: fail, regions bm_stage2 61.9% and eigen_proj 64.7% against 60%
  (cov 57.7%, est_fifo 54.0%, the others lower).
- ``make clock-report``: 1,794 tree cells (982 ``sg13g2_buf_16``, 51 ``sg13g2_buf_8``, 694
  ``sg13g2_buf_4``, 67 gates), 57,887 um^2, 15 levels; ``core_clk`` insertion mean 2.608,
  1.717 and 1.201 ns, skew 621, 438 and 342 ps at slow, typical and fast; SRAM lead 0.964 to
  1.352 ns at slow; worst clock-pin slew 359 ps (typical) at ``u_bm_pipe/s1_valid`` on the
  report's own wire estimate, where sign-off reads 1,258 ps.
- ``make rc-correlation`` on the flow's database: setup gap 99th percentile 0.164 ns (worst
  0.482), hold 0.091 ns (worst 0.146); long-net capacitance within 0.2%.
