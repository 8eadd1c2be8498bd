Release run (release 1.5): final20 and its release run
======================================================

Release 1.5 is commit 9d9a781414481b5a31ab04852fb80a2dad357f2f. Its build, final20, and its
release run were both made in one fresh clone of that commit, in the project's folder's
parent (so that the lock check had the locked copies to compare), with ``build/`` a link to an
empty folder. The clone stood at the same path as final19's flow clone.

final20: ``make signoff NUM_CORES=8``
-------------------------------------

One command, from 20:47:10 to 00:27:02 UTC (3 h 39 min 52 s), exit 0. Times below are from
the flow's log files and the sign-off output folders of the build. A CI run at 7 threads ran
beside it during global routing.

=====================================================  =====================
step                                                   ends (UTC)
=====================================================  =====================
synthesis, 35,497 cells                                20:48:46
floorplan                                              20:49:25
placement                                              20:59:14
clock tree and repair, 411 hold buffers                21:03:57
global route and repair (21 min 41 s)                  21:25:38
detailed route (1 h 21 min 37 s), 0 markers            22:47:15
fill, report, GDS merge                                22:49:42
base extraction                                        22:50:55
ECO stage (``make eco``, to its GDS, 46 min)           23:36:55
ECO extraction, views                                  23:40:16
whole run, ``signoff/chickadee.toml`` (DRC 2,192 s)    00:16:49
own checks                                             00:27:02
=====================================================  =====================

final20 repeats final19 (``runs/final19.rst``), whose flow ran at 6af4468 and whose ECO
stage ran at 1978864:

- The synthesized netlist and the databases after the floorplan, placement, the tree step,
  detailed routing (``5_2_route.odb``, ``5_route.odb``, ``6_final.odb``) and the ECO stage
  (``eco/6_final.odb``, with its netlist and DEF) are equal to final19's to the byte.
- The database after global routing differs from final19's, while its log differs only in run
  times. Detailed routing then gave the same marker count at every iteration as final19
  (42 after the 7th iteration, 0 after the 16th, then the antenna rounds), and so did the ECO
  stage's route (16 after its 6th and 7th iterations, 0 after its 8th, then its antenna
  round).
- Every figure of the whole run's report equals final19's after its ECO stage, except the RTL
  simulation's run time. The rows that ``--record`` wrote to ``runs/signoff.csv`` are the
  committed ones.

Whole run (``signoff/chickadee.toml``)
--------------------------------------

``SIGNOFF PASS chickadee: 30 passed; not applicable: frozen, levels, faults, record`` (DRC 0 in
2,192 s). Goals 7 of 7, ``power_mw`` and ``clock_power_mw`` among them.

- Power on the workload 34.11 mW (release 1.4: 33.99): clock network 7.41, sequential 13.70,
  combinational 11.73, SRAM 1.27 mW.
- Setup at slow +0.016 ns, TNS 0 (typical +2.345, fast +3.301 ns). Hold at slow / typical /
  fast +0.233 / +0.109 / +0.027 ns; shift mode hold +0.027 ns at fast.
- Mean register clock arrival at slow 2.560 ns, port skew 0.128 ns, clock-pin slew 128 ps at
  typical. Static IR drop 0.046% (0.55 mV). DRC 0, LVS and antenna clean, router markers 0.
- Cells at synthesis 35,490, placed 53,742, cell area 1,037,289 um^2, wire 4.870 m.
- Bench 16 of 16, gate-level bench 24 of 24, coverage 99.05% of lines and 98.40% of
  branches, mutants 28 of 30 and 20 of 20, equivalence and the RTL check passed.

Own checks, all passed (``make signoff-checks`` inside ``make signoff``):

- ``reset-load`` (both holding registers pass) and ``reset-load-test``; ``fourstate``
  (138 of 138 gates) and ``fourstate-test``; ``stall-boundary-test``.
- ``scan-shift``: 8 chains, 7,868 flops. ``scan-capture``: ``u_bm_pipe/u_gate_s2``, 128
  registers hold with the enable scanned to 0 and load with it at 1; ``scan-capture-test``
  failed as it must.
- ``check-floorplan``: eigen_proj 58.2%, est_fifo 55.2%, cov 55.0%, the rest lower; spares 80
  sets, 21,192 um^2, farthest row point 144.7 um.
- ``exception-scope``: no exception reaches the accumulators or the pass-through.
- ``clock-report``: spread over the 7,779 core_clk flip-flop clock pins 366 / 252 / 212 ps at
  slow / typical / fast (2.480 to 2.846 ns at slow); tree 2,842 cells (10 ``sg13g2_buf_16``,
  1,836 ``buf_8``, 320 ``buf_4``, 532 ``buf_2``, 144 gates), 57,673 um^2, levels 0 to 20;
  worst clock-pin slew 184 / 128 / 96 ps.
- ``clock-paths`` at slow and fast, and ``clock-paths-test``.
- ``acc-loop``: 84 accumulator endpoints, setup at slow +0.575 ns, hold at slow +0.848 ns,
  hold at fast +0.314 ns.
- ``rc-correlation``: nets of 0.1 pF or more within +0.9% (limit 15%).
- ``check-abstract`` and ``check-abstract-test``.

Hold buffers: 411 after the tree, 538 after global routing (125 and 2 more), none added by
the ECO stage.

The release run
---------------

In the same clone, on final20's build, 00:16:49 to 00:28:40 UTC, started when the whole run
had ended and run beside the own checks::

   signoff run signoff/chickadee.toml --release -j 7 --out build/signoff/release

Verdict: ``SIGNOFF PASS chickadee: 31 passed; not applicable: frozen, levels, faults``. Beyond
the whole run's checks, lock, rebuilt (the committed views equal the rebuilt ones, 3 of 3) and
record (the run's figures against ``runs/signoff.csv``, 20 of 20) passed. After it, ``git
status`` in the clone showed no tracked file changed; the only untracked files were the time
and exit-code files that the run's shell wrote beside the checkout. ``signoff/pending`` holds
no row.

Figures of the release run, equal to the whole run's: setup +0.016 ns at slow and hold
+0.027 ns at fast at worst, 34.11 mW on the workload, 35,490 cells at synthesis, DRC 0.

The layout picture of the README (``runs/routed.png``) made from final20's GDS after the ECO
stage by ``scripts/layout_picture.py --width 1200`` is equal to the byte to final19's, and the
generated integration tables differ from final19's only in the build's name.

The setup margin
----------------

The margin of +0.016 ns at slow (release 1.4: +0.057) is read from the whole run's path report
and the routed database, and from a one-off probe session on final19's database (equal to
final20's). The worst path runs from ``u_eigen/launch_q[1]`` to ``u_eigen/mac_op[71]``.
Its last stage is an ``sg13g2_o21ai_1`` (``u_eigen/_8031_``) at (2,248.3, 616.1) um that
drives its only load, the flop at (2,242.6, 835.4) um, 219 um north: 144 fF, a 2.14 ns slew
and 1.70 ns of delay. That slew raises the flop's setup time to 0.70 ns. ``make clock-paths``
has the capture clock 0.081 ns earlier than the launch clock on this path. The path was not
changed, since the margin is met.

The clock spread of 366 ps at slow (release 1.4: 263 ps) was read with the same probe: the
latest 1% of the core_clk flip-flop clock pins are the eigen step's vector element registers
(``v1``, ``v2`` and ``z``) behind their per-element gates, up to 2.846 ns. The earliest are
the leaves of ``u_eigen``'s datapath gate and of the register block's branch, from 2.480 ns.
Why the per-element branches arrive later than in release 1.4 was not traced.
