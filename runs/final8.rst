final8: the ECO stage again on final7's flow database (commit b23fd47)
=======================================================================

final7 (``runs/final7.rst``) failed sign-off's ``clocks`` (one clock pin at 166 ps against
150 ps at typical) and ``electrical`` (one SRAM output at 64.87 fF against 64 fF), and its
spread at slow, 581 ps, missed the 450 ps target. The ECO stage was mended for all three
(commits d59f0a2 and b23fd47, ``flow/eco.tcl``) and run again on final7's flow database and
base extraction: ``make signoff-eco NUM_CORES=12`` in a clean clone of b23fd47, with
final7's ``build/flow`` (the base variant) and ``build/signoff/base`` copied in, 08:47 to 09:49
UTC. Nothing before the ECO stage changed between 49e0877 and b23fd47.

ECO stage
---------

On the base extraction: setup +0.067 ns at slow, hold +0.086 ns at fast, 15 slew and 8
capacitance pins. Then, besides the stock repairs:

- three clock nets whose worst flip-flop pin passed 0.200 ns at slow got a stronger driver:
  the gated leaves of ``gen_element[9].v1`` (0.245 ns) and ``gen_element[7].v1`` (0.201 ns),
  ``sg13g2_buf_8`` to ``sg13g2_buf_16``, and channel A's ``clkbuf_leaf_63`` (0.213 ns),
  ``sg13g2_buf_4`` to ``sg13g2_buf_8``; one capture register over its capacitance limit got
  ``sg13g2_sdfrbpq_2``;
- ``clktrim_113`` was taken out: its 32 registers (``gen_element[3].w2``) arrived at 2.129 to
  2.448 ns at slow, the 99th percentile being 2.075 ns;
- bank 3's ``A_DOUT[41]`` (64.8 fF) and ``A_DOUT[42]`` (57.9 fF) got a buffer each beside the
  macro.

91 cells new, 1 removed, 6 resized; 844 nets routed again (652 of them the nets under the
clock rule, routed whole); 0 markers. Its own extraction read setup +0.164 ns and hold
+0.075 ns.

Whole run on the ECO's database
-------------------------------

``SIGNOFF FAIL chickadee (not signed off): 28 passed; failed: rebuilt; not applicable: lock,
frozen, levels, faults, record``. ``rebuilt`` compared the views committed then (release
1.1's) with this build's; this build's views were committed next (commit 75fb3c2). DRC: 0
violations in 2,128 s. ``runs/signoff.csv`` is this run's record.

.. list-table::
   :header-rows: 1

   * - figure
     - final6 (release 1.1)
     - final8
   * - setup slack, func, slow / typical / fast
     - +0.203 / +2.465 / +3.429 ns
     - +0.164 / +2.356 / +3.333 ns (TNS 0)
   * - hold slack, func, slow / typical / fast
     - +0.254 / +0.118 / +0.035 ns
     - +0.304 / +0.168 / +0.075 ns
   * - port skew (core_clk), clock-pin slew at typical
     - 0.136 ns, 79 ps
     - 0.117 ns, 131 ps
   * - placed cells, utilization once routed
     - 54,277, 61.2%
     - 53,782, 61.0%
   * - wire, vias
     - 4.81 m, 397,267
     - 4.60 m, 392,865
   * - power on the workload (clock, sequential, combinational, SRAM)
     - 49.5 mW (12.07, 24.28, 11.84, 1.27)
     - 47.35 mW (10.46, 24.04, 11.57, 1.27)
   * - static IR drop
     - 0.054% (0.65 mV)
     - 0.070% (0.84 mV)
   * - coverage of lines / branches, mutants (all / control)
     - 98.9% / 98.3%, 90% / 95%
     - the same

Own checks (``signoff-checks``)
-------------------------------

All passed:

- ``make check-floorplan``: eigen_proj 59.4%, cov 58.7%, regs 58.7%, bm_stage2 36.4%, the
  channel regions lower (final6: eigen_proj 61.6%).
- ``make clock-report``: 1,967 tree cells (10 ``sg13g2_buf_16``, 999 ``sg13g2_buf_8``, 636
  ``sg13g2_buf_4``, 255 ``sg13g2_buf_2``, 67 gates), 37,629 um^2, 12 levels; over the 7,765
  ``core_clk`` flip-flop clock pins 1.855 to 2.295 ns at slow (440 ps, mean 1.982 ns), 1.165
  to 1.517 ns at typical (352 ps), 0.770 to 1.068 ns at fast (298 ps); SRAM lead 0.869 to
  1.510 ns at slow and 0.333 to 0.618 ns at fast; worst clock-pin slew 131 ps at typical.
- ``make clock-paths``: every SRAM input met; worst hold +0.616 ns at slow (bank 0
  ``A_DIN[56]``) and +0.192 ns at fast (bank 0 ``A_DIN[6]``), worst setup +1.134 ns at slow
  (bank 1 ``A_WEN``). The worst setup path, the lane's ``res_im[15]`` to the eigen unit's
  ``update_im_q[0][23]`` at +0.164 ns, is captured 0.008 ns before its launch; the ten worst
  hold paths at fast (+0.075 to +0.088 ns) are captured 0.045 to 0.068 ns after their launch.
- ``make acc-loop``: setup +0.483 ns at slow, hold +0.842 ns at slow and +0.312 ns at fast.
- ``make rc-correlation`` (on final7's flow database and base extraction): pass; clock nets
  30.12 pF estimated, 23.58 pF extracted.
- ``make fourstate``, ``scan-shift`` (8 chains, 7,853 flops), ``exception-scope``,
  ``clock-paths-test`` and ``check-abstract-test``: pass.

Hold buffers (instances named ``hold`` and a number): 305 after the tree, 377 after global
routing and after the ECO stage (final6 by the same count: 231, 290, 373).

Views
-----

``make view-files`` wrote the views from the ECO's database and its extraction;
``make check-abstract`` passed (426 pins, 6 obstructions). Against release 1.1 the abstract
moved the ``bm_out_*`` pins 30 um south, to 171.8 to 279.3 um up the east edge (202.0 to
309.5 um in release 1.1), inside their new span beside the covariance SRAM (7.6 to 279.7 um);
``core_clk`` moved 32.6 um west along the north edge (2,151.8 um); the other pins kept their
places.
