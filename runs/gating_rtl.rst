gating1: the RTL gated unit by unit
===================================

Release 1.4's gating was put into the RTL on top of revision 2's function (d7e0805), after
the budget (specification, Clock gating). Each unit was gated on its own, with the bench on
the RTL after each step, and ``make gating-activity`` was then run on the gated RTL
(commit 44ceec5) with the same workload run as the budget's.

Gates and gated bits
--------------------

The RTL now has 138 clock gates, against 67 before (69 in the layout, with the copies for a
second sub-tree). The count of register bits behind a gate, from ``make gating-activity`` on
d7e0805 and on 44ceec5:

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - behind a gate before
     - after
     - still on core_clk
   * - ``u_eigen``
     - 3,143
     - 2,544
     - 3,111
     - 32
   * - ``u_proj``
     - 1,427
     - 896
     - 1,394
     - 33
   * - ``u_est``
     - 953
     - 0
     - 885
     - 68
   * - ``u_ens_buf``
     - 554
     - 0
     - 490
     - 64
   * - ``u_cov``
     - 550
     - 0
     - 429
     - 121
   * - ``u_bm_pipe``
     - 258
     - 256
     - 256
     - 2
   * - ``u_regs``
     - 130
     - 34
     - 34
     - 44 (52 on cfg_clk)
   * - ``u_seq``
     - 31
     - 0
     - 23
     - 8
   * - top
     - 9
     - 0
     - 8
     - 1
   * - MAC lane
     - 816
     - 0
     - 0
     - 816
   * - total
     - 7,875
     - 3,730
     - 6,630
     - 1,191

The unit totals moved by a few bits where registers were split or joined (the covariance
unit's write data in two halves, the estimator's and eigen unit's phase flip-flops). Of the
138 gates, 115 are open on less than 1% of the workload's cycles, 17 on 1 to 20% and 6 on
more: the covariance pipeline and gate counter (46.9%), the projection's slot counter and
datapath (42.8%), the estimator's work register (23.6%) and the projection's y buffer
(20.4%).

The estimator's work register opens on 23.6% of cycles, where the budget took 7.8% for the
enable that Yosys found on release 1.3's RTL. Its gate's enable is the same load condition
as the old multiplexer's and the bench passes, so the difference lies in how the old enable
was counted or in the step counter's waits. It was not looked into further here; the probe
in ``runs/est_work_gate.rst`` later traced it to the activity run's reset (the step counter
keeps its simulator start value behind its closed gate) and measured 7.82% with a reset edge
forced at time zero.

Checks
------

- Bench on the RTL (``signoff run --only lock,design,bench``): 16 of 16 after each unit.
- ``make fourstate``: 138 of 138 gates checked, no unknown enable or output once the resets
  are released.
- CI's bench checks on 44ceec5: coverage 99.0% of lines and 98.4% of branches, mutants 93.3%
  (28 of 30) and 100% of the control mutants (20 of 20). Two survivors are listed: bit 31 of
  the eigen divider's remainder stuck at 0 in its take multiplexer (``cfp_divider.sv:36``),
  and ``u_seq.fetch_start`` without reset, a strobe written on every cycle, so the bench
  cannot see it. The bench is locked, so neither has a better test here.
- ``make stall-boundary``: seed 34 of the stall run spans a line release with results
  waiting.

Synthesis of 44ceec5 by the flow (CI's ``make ci-flow``, clean clone) against final15's of
release 1.3, from the same report (``synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - final15 (release 1.3)
     - 44ceec5
   * - cells
     - 38,044
     - 35,488
   * - ``sg13g2_mux2_1``
     - 2,479
     - 1,683
   * - ``sg13g2_slgcp_1``
     - 67
     - 138
   * - area with the SRAMs
     - 1,727,581 um^2
     - 1,698,172 um^2

Not run yet: the bench on a gate-level netlist of the gated RTL, ``make scan-capture`` on a
release 1.4 build, placement, the tree and any power figure from sign-off. The estimator
helper flip-flops that hold a phase enable duplicate existing state (``busy`` equals a
non-empty queue, ``power_phase`` a non-zero ``b_multiply``), which was kept so that every
phase gate has its enable register beside it.
