probe-est: the estimator's work gate in the activity run
========================================================

``runs/gating_rtl.rst`` found the estimator's work register gate (``u_est/u_work_gate``) open
on 23.6% of the workload's cycles, where the budget took 7.8% for the same load condition on
release 1.3's RTL. This probe looked for the cause. It ran on the gated RTL of release 1.4
(the same function as dbfaf23), in copies of the instrumented simulation source that ``make
gating-activity`` writes to ``build/gating/`` (Verilator, ``--x-initial unique``, the
workload, ``+verilator+seed+1`` to ``+3``, run from the repository's top folder). The copies
and their edits were made by hand for this probe and are not committed.

Counters added to the copy, sampled at each core clock edge after reset, over 170,335 cycles:

- ``rotate_take`` (the load of a new gate) 1,024 cycles, ``b_multiply`` non-zero 3,072,
  ``b_full`` 14,336: the step counter runs 14 cycles for each of the 1,024 gates, as in
  release 1.3;
- at seed 1, ``b_step`` at 0 on 27,819 cycles, at 1 to 12 on 1,024 cycles each, at 13 (STEP_PUSH, its
  reset value) on 130,228;
- the gate's enable (``rotate_take``, ``b_multiply`` non-zero or ``b_step`` below 12) on
  40,106 cycles, 23.5%.

A trace of ``b_step`` showed it at 0 from the first cycle, while core reset was still held,
until the first gate reached the estimator at cycle 26,806. ``b_step`` has an asynchronous
reset and its clock comes from ``u_step_gate``, which stays closed while reset is held. In
this simulation the synchronized core reset starts low at time zero, so it has no falling
edge, and the flip-flop gets no clock edge either: it keeps Verilator's initial value (0)
instead of STEP_PUSH, and ``b_step`` below 12 holds the work gate open for those 26,795
cycles. A register on the free clock takes its reset value at its first clock edge while
reset is held; that would explain why release 1.3's activity run, with the step counter on
the free clock, gave 7.8%.

In a second copy, a falling edge was forced on ``core_rst_sync_n`` at time zero (forced high
for 1 ps, then released). The bench passed, ``b_step`` started at 13, and the work gate was
open on 13,312 cycles, 7.82%, the budget's figure, at each of the three seeds. Of the 534
counter lines that ``make gating-activity`` reads (compared at seed 3), only the work
register's gate-on count and ``b_step``'s output toggles changed (26,621 to 26,624); every
other gate's duty stayed the same. Forcing the edge on ``cfg_rst_sync_n`` alone left the
work gate at 40,106 cycles.

So the 23.6% is an artifact of the simulation's reset, not of the gate's enable: in the
block the asynchronous reset holds ``b_step`` at STEP_PUSH whatever its clock does.
Sign-off's power run does not carry it. In final17's activity file (the whole run's
``activity/activity.tcl``), the gated clock ``u_est.work_clk`` toggles 1.798e7 times a
second at the root buffer of its sub-tree, against 2.300e8 for ``core_clk``: 7.81% of the
cycles. The step counter's clock reads 8.42%, as in the RTL run. So final16's and final17's
per-instance power, and the measured table in the specification, count the work gate at
its true duty. ``make gating-activity`` is unchanged, so its table (``runs/gating_rtl.rst``)
still reads 23.6% for this gate.

Runs from a folder other than the repository's top failed the workload bench at 206,389 ns
(``line FLOW ... result 1: got ... gate 1``), with or without the forced edge; the same
builds passed when run from the top folder, where the bench finds its case files. Those
failures are of the probe's set-up, not of the design.
