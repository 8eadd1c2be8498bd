Whole sign-off run, first routed database
=========================================

``signoff run signoff/chickadee.toml -j 6`` on the first pass's routed database: the
detailed route of ``runs/route1.rst`` (second attempt), the flow's fill and final steps and
its GDS. That database was synthesized from the RTL before the packed-array change of
``runs/rtl_names.rst``; the run compared it with the changed RTL, and ``rtl`` passed. The
pending list still held a row for every check that waited for a routed database, so each
check that passed also failed its stale pending row; those lines are left out here::

   PASS  lock, design, size, bench, coverage, mutants
   pass  structure    6 of 6     placement  3 of 3     antenna  1 of 1
         grid         7 of 7     crossings  6 of 6     equiv    6 of 6
         parasitics   3 of 3     corners   12 of 12    exceptions 3 of 3
         constrained 19 of 19    sdc       23 of 23    routing  6 of 6
         power        4 of 4     macros    11 of 11    lvs     11 of 11
         ir           2 of 2     gatesim   22 of 22    rtl      7 of 7
   OPEN  electrical   6 of 19 items passed
   OPEN  slack       31 of 36 items passed
   OPEN  clocks      12 of 16 items passed

``drc`` passed its 3 items in 6,234 s, with the two SRAMs as the kit's black boxes and, as
its note says, without the density rules; ``goals`` passed 4 of 4. ``record`` stayed open,
since ``runs/signoff.csv`` has no row yet. The run's figures line::

   synth_cells=40653 die_area_um2=3.3231e+06 core_area_um2=3.2597e+06 cell_area_um2=1.0947e+06
   wire_length_um=4.9017e+06 power_mw=66.522 period_ns=8.695 setup_slack_ns=-1.2002
   hold_slack_ns=-0.075518 timed_endpoints=32829 exceptions=19 excepted_endpoints=164

The misses
----------

Setup at the slow corner (both modes)::

   fail setup/func/slow_1p08V_125C: -1.2002 ns (at least 0), u_proj/slot[1]$_DFFE_PN0P_/Q
        to u_proj/lane[0].b_im[12]$_DFF_P_/D; 346 of 15932 endpoints miss, by 126.9 ns in all

The worst path runs from the projection's slot counter through three fan-out buffers of
drive 1 and 2 with edges of 0.72 to 0.85 ns and ends on an a221oi_1 that drives 50 fF with a
1.04 ns edge. The flow had met setup (+0.003 ns) on global-route estimates; the extracted
wires, and the antenna diodes added after detailed routing, are heavier.

Hold at the typical and fast corners::

   fail hold/func/fast_1p32V_m40C: -0.075515 ns, u_est/u_result_fifo/store[3][20] to
        u_est/u_result_fifo/store[6][23]/SCD; 24 of 15926 endpoints miss, by 0.611 ns in all
   fail hold/func/typ_1p20V_25C: -0.014213 ns; 1 of 15926 endpoints miss

Electrical: 174 pins over the slew limit and 121 over the capacitance limit at the slow corner
(worst 3.342 ns at an antenna diode's pin against 2.507; worst 505.8 fF at a bank capture
register's output against 300), and the clock pins of three ensemble SRAMs over their slew
limit at the typical and fast corners (0.80 ns against 0.476 at typical).

Clocks::

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.66779 ns (at most 0.5),
        u_est/u_result_fifo/store[1][15]$_DFFE_PP_/CLK at 3.317, mean 2.65;
        98 of 581 port registers over
   fail port_skew/func/typ_1p20V_25C/core_clk: 0.53036 ns; 8 of 581 over
   fail slew/func/typ_1p20V_25C: 504.34 ps (at most 150), u_est/u_cordic/take_order/CLK;
        4 of 7676 pins over

Figures from the same run: total power 66.5 mW on the workload (clock-tree buffers 27.9 mW,
flip-flops 23.9 mW, other logic 13.4 mW, SRAMs 1.3 mW, summed from the check's per-instance
table), static drop 2.66 mV (0.22%) on VDD and 1.68 mV (0.14%) on VSS.
