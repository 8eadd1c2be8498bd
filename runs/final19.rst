final19: the holding-register fix laid out and signed off
=========================================================

final19 builds the RTL of final18 (the armed-flag loads of ``status_hold_q`` and
``fetch_hold_q``, ``runs/final18.rst``) again from an empty build folder, since final18's
build did not survive. It is a development build: the flow ran at one commit and the ECO
stage, after a fix to it, at a later one, so it is not the one-command build in a fresh clone
that a release needs.

The flow: ``make signoff NUM_CORES=8`` at 6af4468
--------------------------------------------------

In a fresh clone of 6af4468, with ``build/`` a link to an empty folder, from 13:25:21 UTC.
Times are from the flow's log files and the sign-off output folders.

=====================================================  ==========================
step                                                   ends (UTC)
=====================================================  ==========================
synthesis, 35,497 cells (final18: 35,497)              13:26:36
floorplan                                              13:27:04
placement                                              13:35:17
clock tree and repair, 411 hold buffers                13:38:57
global route and repair (16 min 51 s)                  13:55:51
detailed route (1 h 34 min 17 s), 0 markers            15:30:10
fill, report, GDS merge                                15:32:43
base extraction                                        15:34:24
ECO stage (62 min), to its GDS                         16:40:08
ECO extraction, views                                  16:44:24
whole run (failed ``electrical`` and ``rebuilt``)      17:40
own checks, all passed                                 17:58
=====================================================  ==========================

A second clone of the same commit ran ``make signoff NUM_CORES=7`` beside it (final19b) and
was stopped after detailed routing's first pass. The databases after synthesis, the
floorplan, placement and the tree step of the two were equal to the byte; after global
routing they differed. Detailed routing gave the same marker count at every iteration at 7 and
8 threads, and the same counts that final18 gave at 12 threads: 42 markers after the 7th
iteration, 0 after the 16th, then 67 antenna violations and 144 diodes, and 4 violations and
7 diodes in the second round.

The slow detailed route
~~~~~~~~~~~~~~~~~~~~~~~

The router's reports at its 5th, 10th and 15th iterations
(``5_route_drc.rpt-5.rpt``, ``-10``, ``-15``) hold 75, 17 and 2 markers, all Metal2 spacing and
shorts. The 75 lie in seven places, the 17 and the 2 in one: a patch of about 17 by 14 um in
``u_eigen`` near (2,420, 755) um. Two clock nets under the tree's non-default rule cross it,
``clkfanout_27_3_net`` (eight leaf buffers of ``u_eigen/datapath_clk`` over about 120 um) and
``clknet_0_u_eigen/narrow_in_clk``, over 19 cells: ten small logic gates, a scan flop, a
buffer, a spare tie pair and four clock buffers in the rows beside it (``clkgated_72``,
``clktrim_268``, ``clktrim_509``, ``clkfanout_28_1``). Nine of the sixteen iterations and most
of the route's time went to that patch. This layout was not changed for it.

The first sign-off and the ECO stage's gap
------------------------------------------

The whole run at 6af4468 failed ``electrical`` (and ``rebuilt``, as it must while the committed
views are final17's): at slow, ``u_eigen/_8339_/A2``, ``ANTENNA_101/A`` and the driver's output
``u_eigen/_8333_/Y`` were at 3.379 ns against a limit of 2.507 ns. ``_8333_`` is an
``sg13g2_xnor2_1`` at (1,983.8, 461.2) um and its load ``_8339_`` (``sg13g2_a21oi_1``) lies at
(1,977.6, 850.5) um, 390 um north, with the antenna diode beside the load. The ECO stage saw the
three pins over the limit but could only report them, since the kit has no stronger
``xnor2``; final18's ECO stage had reported the same three.

On that run every other check passed: setup +0.008 ns at slow, hold +0.027 ns at fast, power
34.11 mW, DRC 0, LVS clean, and every own check after it passed.

Fix (a61fc2f, and 1978864 for its skip): the ECO stage gives a logic gate over its limit that
has no stronger size of its kind an ``sg13g2_buf_8`` beside it, which then drives the net. A
buffer at its strongest, a clock net, and the buffer that the stage inserted are left as they
stand.

The ECO stage again, two attempts
---------------------------------

Each ran ``make signoff-eco`` in a clone of its own commit, with a copy of final19's build
folder (flow results and base extraction, without the first whole run). Both read the same
state as before (setup -0.206 ns, hold +0.049 ns, 13 slew and 7 capacitance pins over) and
inserted ``u_eigen/eco_gate_out_017133`` beside ``_8333_``.

1. a61fc2f, ``NUM_CORES=7``, from 16:57 UTC. ``insert_buffer`` had put the module's path before
   the name and a number after it, so the skip for buffers the stage inserted did not match,
   and the pass over the load pin ``_8339_/A2`` made the new buffer an ``sg13g2_buf_16``
   (c960a08 took the skip out on that reading; 1978864 put it back, matching the name). The
   estimate after the repair was setup +0.156 ns with no pin over a limit. Its route of 1,235
   nets came to 2 markers at the 8th iteration and to 1 at the 19th, and still had 1 at the
   39th, each third (stubborn-tile) iteration taking 8 to 11 minutes; it was stopped at 18:36.
2. 1978864, ``NUM_CORES=8``, from 17:58:28 UTC. The new buffer stayed an ``sg13g2_buf_8``, the
   estimate after the repair was the same. The route came to 0 markers at its 9th iteration;
   the antenna check found 14 violations, 21 diodes went in, and the route came to 0 markers
   again with no antenna violation left. On the stage's own extraction: setup +0.016 ns, hold
   +0.027 ns, no slew or capacitance pin over (51 min in all). Its GDS was merged at 18:52:10
   and its views written by 18:55:53.

The make was stopped as its whole run began (that run would fail ``rebuilt`` against the
committed final17 views). The slow and fast timing models from this database were committed
(7ad83fa; the abstract was equal), and the whole run was started in the same clone at that
commit::

   signoff run signoff/chickadee.toml -j 14 --out build/signoff/chickadee --record

The whole run
-------------

From 18:58:12 to 19:37:53 UTC: ``SIGNOFF PASS chickadee: 30 passed; not applicable: frozen,
levels, faults, record`` (record: the run wrote its 18 figures to ``runs/signoff.csv``, which
this record's commit holds). ``rebuilt`` passed 3 of 3 with the committed views, DRC 0 in
2,375 s, LVS 11 of 11, goals 7 of 7.

In the same clone, pulled to bc7586c (this record, the README and the figures), from 19:55:08
to 20:08:10 UTC::

   signoff run signoff/chickadee.toml --release -j 8 --out build/signoff/release

``SIGNOFF PASS chickadee: 31 passed; not applicable: frozen, levels, faults``: lock, rebuilt
(3 of 3) and record (20 of 20 against ``runs/signoff.csv``) passed, DRC 0 in 679 s without
the kit's extra rules, which a release of over 10,000 cells does not run. It is a trial
release run: final19 is not one build in a fresh clone, so it makes no release.

- Power on the workload 34.11 mW: clock network 7.41, sequential 13.70, combinational 11.73,
  SRAM 1.27 mW (release 1.4's final17: 33.99 mW, clock 7.34).
- Setup at slow +0.016 ns, TNS 0 (typical +2.345, fast +3.301 ns). Hold at slow / typical /
  fast +0.233 / +0.109 / +0.027 ns, the same in shift mode. Port skew 0.128 ns, clock-pin slew
  128 ps at typical, mean register clock 2.560 ns at slow. Static IR drop 0.046% (0.55 mV).
- Cells at synthesis 35,490 (sign-off's count; the flow's report gives 35,497), placed 53,742,
  cell area 1,037,289 um^2, wire 4.870 m.
- Coverage 99.05% of lines and 98.40% of branches; mutants 28 of 30 and 20 of 20, with the
  same two survivors as release 1.4 (the divider's ``remainder_q[31]``, ``u_seq.fetch_start``).

The own checks
--------------

The targets of ``make signoff-checks``, with its arguments, in the same clone on this build,
in two batches: those that do not read the whole run's extraction while it ran, the rest
after it. All passed.

- ``reset-load`` (2 holding registers) and ``reset-load-test``; ``fourstate`` (138 of 138
  gates, 0 unknown samples) and ``fourstate-test``; ``stall-boundary-test``.
- ``scan-shift``: 8 chains, 7,868 flops. ``scan-capture`` on ``u_bm_pipe/u_gate_s2``, 128
  registers; ``scan-capture-test`` failed as it must (60 of 128 did not hold).
- ``check-floorplan``: eigen_proj 58.2%, est_fifo 55.2%, cov 55.0%, the rest lower; spares 80
  sets, 21,192 um^2, farthest row point 144.7 um. ``exception-scope``.
- ``rc-correlation`` on the base extraction: worst setup -0.127 ns estimated against -0.204 ns
  extracted; clock nets 27.96 pF estimated against 21.59 pF extracted.
- ``check-abstract-test``.
- ``clock-report``: spread over the 7,779 core_clk flip-flop clock pins 366 / 252 / 212 ps at
  slow / typical / fast (2.480 to 2.846 ns at slow); tree 2,842 cells (10 ``sg13g2_buf_16``,
  1,836 ``buf_8``, 320 ``buf_4``, 532 ``buf_2``, 144 gates), 57,673 um^2, levels 0 to 20;
  worst clock-pin slew 184 / 128 / 96 ps.
- ``clock-paths`` at slow and fast, and ``clock-paths-test`` (failed as it must, 7 SRAMs).
- ``acc-loop``: setup at slow +0.575 ns, hold at slow +0.848 ns, hold at fast +0.314 ns.

Hold buffers: 411 after the tree, 538 after global routing (125 and 2 more), none added by
the ECO stage.

The views, the integration tables (``make integration-tables VIEW_BUILD_NAME=final19
VIEW_SIGNOFF_RUN=final19``) and the layout picture (``scripts/layout_picture.py --width 1200``
on the ECO stage's GDS) come from this build.

Open
----

- final19 is not a release: a release needs one ``make signoff`` in a fresh clone of its
  commit, and the release run on that build.
- The flip-flop clock spread at slow rose from 263 ps (final17) to 366 ps, within the 450 ps
  limit; setup at slow is +0.016 ns against final17's +0.057 ns. Neither was traced.
- The detailed route's long tail at one patch in ``u_eigen`` was not removed from the layout.
