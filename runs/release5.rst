Release run (release 1.4): final17 and its release run
======================================================

Release 1.4 is commit dbfaf2316bb833e11c15a1a0cd327352e8055d81. Its build, final17, and its
release run were both made in one fresh clone of that commit, in the project's folder's
parent (so that the lock check had the locked copies to compare), with ``build/`` a link to an
empty folder.

final17: ``make signoff NUM_CORES=12``
--------------------------------------

One command, from 21:17:26 to 00:04:03 UTC (2 h 46 min 37 s), exit 0. Times below are from
the flow's log files and the sign-off output folders of the build.

=====================================================  =====================
step                                                   ends (UTC)
=====================================================  =====================
synthesis                                              21:18:45
floorplan                                              21:19:15
placement (global, resize and repair, detailed)        21:29:14
clock tree and repair                                  21:33:32
global route and repair (18 min 19 s)                  21:51:51
detailed route (47 min 34 s), 0 markers                22:39:25
fill, report, GDS merge                                22:42:15
base extraction                                        22:43:42
ECO stage (``make eco``, to its GDS)                   23:13:36
ECO extraction, views                                  23:16:30
whole run, ``signoff/chickadee.toml`` (DRC 2,281 s)    23:54:35
own checks                                             00:04:03
=====================================================  =====================

final17 repeats final16 (``runs/final16.rst``), whose flow ran in one clone at two commits:

- The databases after placement (``3_place.odb``), after the tree step (``4_cts.odb``), after
  detailed routing (``5_2_route.odb``) and after the ECO stage (``eco/6_final.odb``), and the
  ECO stage's netlist, are equal to final16's to the byte.
- The database after global routing differs from final16's in one internal table count, while
  its instances, masters, locations, nets, connections and net rules are equal, its route
  guides are equal to the byte, and its log differs only in run times. The GDS files differ in
  their time stamps.
- Every figure of the whole run's report equals final16's but the RTL simulation's run time;
  the rows that ``--record`` wrote to ``runs/signoff.csv`` are the committed ones.

After the run, ``git status`` in the clone showed no change: the ``rebuilt`` check found the
committed abstract and timing models (final16's) equal to the rebuilt ones.

Whole run (``signoff/chickadee.toml``)
--------------------------------------

``SIGNOFF PASS chickadee: 30 passed; not applicable: frozen, levels, faults, record`` (DRC 0 in
2,281 s, 862 KLayout rules run). Goals 7 of 7, ``power_mw`` and ``clock_power_mw``
among them.

- Power on the workload 33.99 mW (release 1.3's base, final14: 47.99): clock network 7.34,
  sequential 13.71, combinational 11.67, SRAM 1.27 mW.
- Setup at slow +0.057 ns, TNS 0 (typical +2.335, fast +3.287 ns). Hold at slow / typical /
  fast +0.274 / +0.149 / +0.064 ns; shift mode hold +0.064 ns at fast.
- Mean insertion at slow 2.484 ns, port skew 0.123 ns, clock-pin slew 110 ps at typical.
  Static IR drop 0.046% (0.56 mV). DRC 0, LVS and antenna clean, router markers 0.
- Cells at synthesis 35,481, placed 53,555, cell area 1,035,503 um^2, wire 4.879 m.
- Bench 16 of 16 (``+test=rank_status`` among them), gate-level bench 24 of 24, coverage
  99.0% of lines and 98.4% of branches, mutants 28 of 30 and 20 of 20, equivalence and the RTL
  check passed.

Own checks, all passed:

- ``fourstate`` (138 of 138 gates, 0 unknown samples) and ``fourstate-test``;
  ``stall-boundary-test``.
- ``scan-shift``: 8 chains, 7,866 flops. ``scan-capture``: ``u_bm_pipe/u_gate_s2``, 128
  registers hold with the enable scanned to 0 and load with it at 1; ``scan-capture-test``
  failed as it must with the gate's SCE on ``test_mode``.
- ``check-floorplan``: unit regions with spares, routed: eigen_proj 57.8%, est_fifo 55.4%, cov
  55.4%, loader 50.8%, regs 50.8%, lanes_seq 50.7%, the rest lower; spares 80 sets,
  21,192 um^2, farthest row point 144.7 um.
- ``exception-scope``: no exception reaches the accumulators or the pass-through.
- ``clock-report``: spread over the 7,778 core_clk flip-flop clock pins 263 / 224 / 208 ps at
  slow / typical / fast (2.456 to 2.719 ns at slow); tree 2,698 cells (10 ``sg13g2_buf_16``,
  1,828 ``buf_8``, 315 ``buf_4``, 403 ``buf_2``, 142 gates), 56,179 um^2, levels 0 to 19;
  worst clock-pin slew 176 / 110 / 73 ps.
- ``clock-paths`` at slow and fast, and ``clock-paths-test``.
- ``acc-loop``: 84 accumulator endpoints, setup at slow +0.597 ns, hold at slow +0.866 ns,
  hold at fast +0.321 ns, no exception.
- ``rc-correlation``: nets of 0.1 pF or more within +0.8% (limit 15%).
- ``check-abstract-test``.

Hold buffers: 404 after the tree, 487 after global routing (76 and 7 more), 487 after the ECO
stage.

The release run
---------------

In the same clone, on final17's build, 00:04:15 to 00:13:59 UTC::

   signoff run signoff/chickadee.toml --release -j 12 --out build/signoff/release

Verdict: ``SIGNOFF PASS chickadee: 31 passed; not applicable: frozen, levels, faults``. Beyond
the whole run's checks, lock (the limits and the bench equal the locked copies), rebuilt (the
committed views equal the rebuilt ones, 3 of 3) and record (the run's figures against
``runs/signoff.csv``, 20 of 20) passed. DRC took 578 s with 590 rules and found no
violation; in a release of over 10,000 cells the kit's extra rules are not run (the whole run
above ran 862 rules, 0 violations). ``git status`` in the clone showed no change after it.
``signoff/pending`` holds no row.

Figures of the release run, equal to the whole run's: setup +0.057 ns at slow and hold
+0.064 ns at fast at worst, 33.99 mW on the workload, 35,481 cells at synthesis, DRC 0.

The layout picture of the README (``runs/routed.png``) is made from this build's GDS after the
ECO stage by ``scripts/layout_picture.py --width 1200``.
