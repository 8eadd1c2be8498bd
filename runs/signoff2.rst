Whole sign-off run, second pass
===============================

``make signoff NUM_CORES=10`` in a clean checkout of the second pass (``runs/route2.rst``),
after ``make final``: ``signoff run signoff/chickadee.toml -j 10`` on the routed database
``6_final.odb``, its GDS and the synthesized netlist of the same pass, followed by the
project's own checks. The pending list still held a row for every check that waited for a
routed database, so each check that passed also failed its stale row; those rows are removed
now, and the lines below give each check's own items::

   PASS  lock 2/2, design 14/14, size 2/2, bench 15/15, coverage 3/3, mutants 2/2
   pass  placement 3/3, structure 6/6, antenna 1/1, grid 7/7, crossings 6/6,
         parasitics 3/3, corners 12/12, macros 11/11, equiv 6/6, gatesim 22/22,
         constrained 19/19, exceptions 3/3, sdc 23/23, power 4/4, routing 6/6,
         ir 2/2, rtl 7/7, lvs 11/11
   OPEN  electrical   6 of 19 items passed
   OPEN  slack       33 of 36 items passed
   OPEN  clocks      11 of 16 items passed
   N/A   frozen, rebuilt

``rtl`` rests 2 of its 25,228 compare points (``u_regs.status_hold_q[29]`` and ``[30]``) on
20,000 random cycles, as its note says. ``lvs`` treats the two SRAMs as the kit's black boxes.
``drc`` passed its 3 items in 6,766 s, with the SRAMs as the kit's black boxes and, as its
note says, without the density rules. ``goals`` passed 4 of 4. ``record`` stayed open, since
``runs/signoff.csv`` has no row yet. The run's figures line::

   synth_cells=40196 die_area_um2=3.3231e+06 core_area_um2=3.2597e+06 cell_area_um2=1.0855e+06
   wire_length_um=4.9621e+06 power_mw=65.452 period_ns=8.695 setup_slack_ns=-1.2613
   hold_slack_ns=-0.021008 timed_endpoints=32829 exceptions=19 excepted_endpoints=164
   line_time_at_two_lanes=20849

The misses
----------

Setup at the slow corner, in both modes::

   fail setup/func/slow_1p08V_125C: -1.2613 ns (at least 0), gen_lane[0].u_lane/res_im[20]
        to u_eigen/w1[142]; 799 of 15932 endpoints miss, by 366.5 ns in all

The worst path leaves the MAC lane's result register through a fan-out buffer of drive 1 that
carries 279 fF (1.76 ns edge) and one of drive 2 that carries 393 fF, and crosses into the
eigen unit. The flow had repaired on global-route estimates (-0.019 ns); extracted, the long
nets between the lane and the units that read its result are far heavier than estimated.

Hold at the fast corner, in both modes::

   fail hold/func/fast_1p32V_m40C: -0.021008 ns, u_est/b_none to
        u_est/u_result_fifo/store[6][20]/D; 14 of 15926 endpoints miss, by 0.2184 ns in all

Electrical, both modes: at the slow corner 269 pins over the slew limit (worst 3.791 ns at
``u_cov/_2953_/A2`` against 2.507) and 150 over the capacitance limit (worst 574.2 fF at a
bank capture register's output against 300); at the typical and fast corners 21 SRAM data
inputs over their slew limit (worst 1.019 ns at bank 3's ``A_DIN[14]`` against 0.476 at
typical).

Clocks::

   fail port_skew/func/slow_1p08V_125C/core_clk: 1.0696 ns (at most 0.5),
        u_est/u_result_fifo/out_data[21]/CLK at 3.932, mean 2.862; 23 of 580 port registers over
   fail port_skew/func/typ_1p20V_25C/core_clk: 0.84712 ns; 23 of 580 over
   fail port_skew/func/fast_1p32V_m40C/core_clk: 0.6942 ns; 23 of 580 over
   fail slew/func/typ_1p20V_25C: 473.85 ps (at most 150), u_est/b_work[14]/CLK; 1 of 7676

The result FIFO's output registers, which drive the ``res_*`` ports, sit late in the tree.

Figures: total power 65.4 mW on the workload (clock-tree buffers 26.8 mW, flip-flops 24.0 mW,
other logic 13.4 mW, SRAMs 1.3 mW, summed from the power check's per-instance table); static
drop 0.94 mV (0.08%) on VDD and 1.10 mV (0.09%) on VSS, with the supply ideal at the
TopMetal1 pins.

The project's own checks
------------------------

Run on the same ``6_final.odb`` (the accumulate loop with sign-off's slow and fast SPEF):

- ``make fourstate``: PASS.
- ``make scan-shift``: first FAIL (``no model for sg13g2_fill_1 ...``), since the routed
  netlist holds fill cells; the netlist is now written without them, and the run then
  passed: 8 chains, 7,676 flip-flops, each pattern out after its chain's length (1,084 cycles
  on the seven core chains, 88 on the cfg chain).
- ``make check-floorplan``: first 14 failures, every region near 100%, since fill cells
  counted as load; without them, 3 failures remain::

     region cov: 3498 members, 2 outside, density 62.1%
     region bm_stage2: 260 members, 2 outside, density 69.0%
     region eigen_proj: 18616 members, 1 outside, density 66.6%

  against 58.1% at most after placement (fp4): the clock tree, the hold buffers, the repairs
  after the tree and at global routing and the antenna diodes went into the busiest regions.
  Utilization by the plan's definition stays 53.14%.
- ``make exception-scope``: PASS.
- ``make clock-report`` (placement-estimated wires): core_clk insertion 2.805 to 3.331 ns,
  skew 527 ps at the slow corner (1.452 to 1.760 ns, 308 ps at fast); SRAM clock lead
  1.247 to 1.819 ns at slow; cfg_clk skew 90 ps; no leaf net over 8 sinks. PASS.
- ``make acc-loop`` (sign-off parasitics)::

     acc_loop_slack: setup slow   -1.051 ns
     acc_loop_slack: hold  slow    0.538 ns
     acc_loop_slack: hold  fast    0.134 ns
     acc_loop_slack: FAIL: negative slack on the accumulate loop

  The accumulator's own register ``res_re[9]`` drives the long result net: its Q takes
  1.22 ns into a fan-out buffer of drive 2 (0.92 ns) and one of drive 1 (1.59 ns) before the
  adder reads it back, so the loop pays for the wire to the units that read the result. The
  loop's setup was +0.764 ns on global-route estimates (grt1).

Stage times
-----------

The flow's own elapsed times for the second pass (seconds): synthesis 185, floorplan 26,
global placement 432, resize and repair 876, detailed placement 48, clock tree 220, global
route 1,222, detailed route 4,241 (8 threads), fill 6, final report 312, GDS merge 17: about
2 hours in all, the placement and clock-tree steps on 7 threads. The sign-off command started
at 22:00 and ran with ``-j 10``; its ``drc`` took the longest (6,766 s).
