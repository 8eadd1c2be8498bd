final12: release 1.3's base with spare cells, and revision 2 on it
==================================================================

``make signoff NUM_CORES=12`` in a clean clone of commit 72023ae with an empty build
folder, started 17:54 UTC. Its global-route step stopped with EST-0104 (inconsistent
parasitics state) at the first repair after the own antenna repair: the stock step's last
estimate had left the estimator watching the database, so the diodes marked nets as
changed. Commit c75a9c2 repairs slew and capacitance once before the antenna repair, which
ends that watching as the stock step's repairs do. The clone took that file, and ``make
signoff NUM_CORES=12`` was run again from the tree step's database (18:31 UTC). The first
try of ``make rev`` on this base stopped with ODB-0372 on a spare's dont_touch tie net,
mended by commit 2620cae, which the clone also took. Synthesis to the tree step ran with
72023ae's files, which equal 2620cae's; from global routing on, the flow ran 2620cae's.

Base: flow and ECO stage
------------------------

- Global route: 357 + 9 + 1 diodes and 161 jumpers in the own antenna repair, no GRT-0183.
  The flow's estimate read setup -0.478 ns (TNS -5.38 ns) after the antenna repair and
  +0.062 ns (hold +0.100 ns) after the second repair. Detailed routing: 0 markers; 15
  further diodes in the stock antenna round.
- ECO stage on the base extraction (setup -0.016 ns at slow, hold +0.071 ns at fast, 13 slew
  and 1 capacitance pins): two gated leaves of the eigen unit over 0.200 ns at slow
  (``gen_element[3].v1`` 0.240 ns, ``gen_element[9].v2`` 0.213 ns) went from
  ``sg13g2_buf_8`` to ``sg13g2_buf_16``; **no trim buffer was taken out**; no SRAM output
  was buffered. 47 cells new, 0 removed, 3 resized; 701 nets routed again (609 of them under
  the clock rule, routed whole) in 17 min; 0 markers.
- Hold buffers (instances named ``hold`` and a number): 376 after the tree, 422 after global
  routing and after the ECO stage (final8: 305, 377, 377).

Base: whole run (signoff/chickadee.toml)
----------------------------------------

``SIGNOFF FAIL chickadee (not signed off): 29 passed; failed: rebuilt; not applicable:
frozen, levels, faults, record``. ``rebuilt`` had no committed base views to compare with
(``views/base/`` was new); this build's views were committed next (commit 73aef14), with
this run's ``runs/signoff.csv``. DRC: 0 violations in 2,605 s.

With those committed, ``signoff run signoff/chickadee.toml -j 3`` on the same build, in the
clone pulled to 73aef14, ended **SIGNOFF PASS chickadee: 31 passed; not applicable: frozen,
levels, faults**, with lock, rebuilt and record among the passes (DRC 0 in 3,075 s at three
threads). The figures below are the first whole run's; the second's record check found them
within its 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - final8 (release 1.2)
     - final12 base
   * - setup slack, func, slow / typical / fast
     - +0.164 / +2.356 / +3.333 ns
     - +0.150 / +2.763 / +3.290 ns (TNS 0)
   * - hold slack, func, slow / typical / fast
     - +0.304 / +0.168 / +0.075 ns
     - +0.276 / +0.149 / +0.068 ns
   * - port skew (core_clk), clock-pin slew at typical
     - 0.117 ns, 131 ps
     - 0.086 ns, 137 ps
   * - placed cells, utilization once routed
     - 53,782, 61.0%
     - 55,192, 61.9% (1,280 of the cells are spares)
   * - wire, vias
     - 4.60 m, 392,865
     - 4.93 m, 408,741
   * - power on the workload (clock, sequential, combinational, SRAM)
     - 47.35 mW (10.46, 24.04, 11.57, 1.27)
     - 47.99 mW (10.48, 24.03, 12.21, 1.27)
   * - static IR drop
     - 0.070% (0.84 mV)
     - 0.064% (0.77 mV)

Base: own checks (``signoff-checks``)
-------------------------------------

All passed:

- ``make check-floorplan``: 80 spare sets, 21,192 um^2, farthest row point 144.7 um from a
  set. Sets by region: eigen_proj 27, est_fifo 11, lanes_seq 6, cov 5, loader 3, capture2 3,
  capture3 3, bm_stage1 2, capture4 2, bm_stage2 1, regs 1, capture0 1, capture1 1 (each set
  264.9 um^2, so eigen_proj holds 7,152 um^2, est_fifo 2,914, lanes_seq 1,589, cov 1,325).
  Densities with the spares counted: eigen_proj 58.2%, cov 56.1%, loader 54.3%, est_fifo
  53.4%, regs 51.9%, lanes_seq 49.9%, capture4 47.7%, bm_stage1 47.5%, the rest lower
  (final8: eigen_proj 59.4%, cov 58.7%, regs 58.7%).
- ``make clock-report``: 1,957 tree cells (10 ``sg13g2_buf_16``, 1,164 ``sg13g2_buf_8``, 593
  ``sg13g2_buf_4``, 121 ``sg13g2_buf_2``, 69 gates), 39,743 um^2, levels 0 to 14 below the
  ports. Over the 7,765 ``core_clk`` flip-flop clock pins: 2.180 to 2.480 ns at slow
  (**300 ps**, mean 2.335 ns), 1.417 to 1.612 ns at typical (195 ps), 0.981 to 1.119 ns at
  fast (138 ps). SRAM lead 0.663 to 1.724 ns at slow. Worst clock-pin slew 137 ps at typical.
- ``make clock-paths``: every SRAM input met; worst hold +0.508 ns at slow (bank 1
  ``A_DIN[59]``) and +0.151 ns at fast (bank 1 ``A_DIN[2]``), worst setup +1.032 ns at slow
  (bank 5 ``A_ADDR[3]``). The worst setup path (+0.150 ns, the lane's ``res_re[5]`` to
  ``update_re_q[0][23]``) is captured 0.059 ns after its launch.
- ``make acc-loop``: setup +0.616 ns at slow, hold +0.908 ns at slow and +0.329 ns at fast.
- ``make rc-correlation`` (flow database and base extraction): pass; register clock at slow
  estimated 2.017 to 2.353 ns, extracted 1.939 to 2.256 ns.
- ``make fourstate``, ``scan-shift`` (8 chains, 7,853 flops), ``exception-scope``,
  ``clock-paths-test`` and ``check-abstract-test``: pass.

Finding 3 of release 1.2 (the ECO stage's trim removal correcting the tree step after the
fact) is met: the tree step's gate copies and splits (commits 8be3a82 and 0068b94) left the
ECO stage's trim removal nothing to take out, and the spread at slow is 300 ps.

Revision 2 (``make rev``, signoff/chickadee_eco.toml)
------------------------------------------------------

Not signed off. The ECO script's choices, on this base:

- Spares used: 13 cells in three sets. ``spare_68`` (427.6 um from ``eigen_rank[1]``, the
  nearest set with a free ``core_clk`` leaf in reach): ``ff0``, ``ff1`` (``line_rank``),
  ``inv0``, ``nor`` (3 read as 2), ``mux0``, ``mux1`` (load on the ``lines_done`` count),
  ``buf``; ``spare_74``: ``buf`` (a repeater towards the register box); ``spare_78`` (29.4 um
  from ``u_regs/_455_``): ``buf``, ``mux0``, ``mux1``, ``nand``, ``oai`` (ID version and
  STATUS read path). ``status_hold_q[30:29]`` exist in the base; their load muxes
  ``u_regs/_486_`` and ``_485_`` took ``line_rank`` on ``A1`` in place of their tie.
- Clock tap (DR-20): ``clknet_leaf_76_core_clk_E_regs`` (``sg13g2_buf_4``, 5 sinks, stub
  3.8 um), 2.336 ns at slow on the base extraction against the latest register clock pin at
  2.480 ns; the estimate with the two added pins was 2.343 ns.
- Scan (DR-19): both flops stitched into the ``core_clk`` chain between
  ``u_eigen/mac_op[3]`` and ``u_eigen/mac_op[2]``, which are on the same leaf; scan enable
  from ``u_eigen/net14519``, reset from the ``core_rst_sync_n`` tree (``net11641``).
- 31 nets changed, 4 of them left with one pin (the old ties).

**rev1** (the first try, at 3 threads, then again inside ``make signoff`` at 12): the
route reported 0 markers on Metal2 and Metal3, 35 nets rerouted, 0 cells added, removed,
moved or resized, TopVia1 to TopMetal2 held, Metal1 to Metal5 changed (Metal4 and Metal5
only by removals). On its extraction the tapped leaf's sinks read 2.353 to 2.355 ns at slow
(+17 to +19 ps against the estimate's +7 ps). Its whole run in the ECO configuration passed
``frozen`` (12 items), equiv, slack, clocks, electrical, gatesim, mutants and the rest that
had ended, but failed ``routing`` (161 shorts, spacing on Metal2 and Metal3) and ``lvs``
(13 shorts), and ``rebuilt``; it was stopped before its DRC ended. The cause: ``shapes()``
in ``eco/route_changed.py`` kept the path iterator's one shape object, so every held net was
held by its last via only and the changed nets were routed over the other wires. Commit
28dabac copies each shape.

**rev2** (4 threads, that fix, free nets routed again since the router neither routes nor
sees a routed net without a guide): 157 free nets, 17 markers after the first route
(Metal2 spacing between rerouted free nets and held ones), 12 after the second up to
Metal4 (257 free); ``make rev`` then stopped, as it allowed two routes.

**rev3** (``make rev NUM_CORES=12`` with commit 28dabac's ``eco/rev.mk``, up to five
routes): 17 markers (157 free nets, Metal2 and Metal3), 12 (257 free, up to Metal4), 1, 1,
then 0 (270 free). 31 changed and 242 moved wires spliced; 274 nets rerouted, 39 of them
clock nets; cells added, removed, moved, resized: 0 each. Masks: Metal1 to Metal4 and Via1 to
Via3 changed (added and removed shapes), Via4 and Metal5 changed by removals only (16 and 24
shapes), Cont and TopVia1 to TopMetal2 held. On rev3's extraction the tapped leaf's sinks read
2.363 to 2.364 ns at slow (+27 ps against the base; the estimate before routing said +7 ps),
still 117 ps before the latest register clock pin.

Its views were committed (commit d6d630e) and its whole run, ``signoff run
signoff/chickadee_eco.toml -j 12 --record``, passed lock, rebuilt, design, bench (16 runs of
the patched bench), frozen (12 items: ports, pins, pin order, outline, placement, base
layers, clock tree with the two added sinks excepted, TopVia1 to TopMetal2), equiv, slack,
clocks, electrical, crossings, gatesim, rtl, power, mutants, ir and the rest that had ended,
and ended ``SIGNOFF FAIL chickadee_eco (not signed off): 27 passed; failed: routing,
antenna, drc, lvs``. Its timing equals the base's within 1 ps: setup +0.150 ns at slow
(typical +2.763, fast +3.289), hold +0.276 / +0.149 / +0.069 ns, shift hold +0.069 ns at
fast; clock power 10.49 mW of 48.00 mW; clock-pin slew 137 ps; port skew 0.087 ns; 7,858
registers. Its figures were not committed as the record. The failures:

- ``drc``: 62 faults, 58 of M2.b, 3 of M3.b and 1 of M4.b (spacing 0.21 um), at the same
  places as the routing faults;
- ``routing``: 50 Metal2 and 3 Metal3 spacing faults, 1 on Metal4, 2 Metal3 shorts, nearly
  all between clock nets under the double-width rule (``clkgated_*``, ``clknet_3_*``) of the
  eigen unit and the register box, some of which the route had moved;
- ``lvs``: the same 2 shorts;
- ``antenna``: two rerouted nets, ``u_proj/net11312`` (ratio 208.3) and ``u_eigen/net17364``
  (337.6) against 200.

Each of the 56 routing faults has exactly one rerouted net in it: 45 nets, among them 16
clock nets (``clkgated_55_net``, ``clknet_6_58__leaf_core_clk_E_regs`` and others) and 29 signal nets, each faulting against a held net. So the scratch session's
router accepted spacings to the held special wires that sign-off's checker does not; a free
clock net's wire spliced back under its double-width rule may add to it (not checked net by
net). Not yet tried:
holding every net under a non-default rule, checking the spliced database with the router's
own checker before writing it, and an antenna check of the changed and moved nets in the
scratch session before the splice.

The own checks on rev3's database (``make signoff-checks`` with the revision's extraction
from ``signoff run --only parasitics``, the same tool on the same database) all passed:
``fourstate``, ``scan-shift`` (8 chains, **7,855 flops**), ``check-floorplan``,
``exception-scope``, ``clock-report`` (``core_clk`` over 7,767 flip-flop clock pins: 2.180
to 2.480 ns at slow, **300 ps**; 211 ps at typical; 160 ps at fast), ``clock-paths`` with its
failing case, ``acc-loop`` (+0.616 / +0.908 / +0.329 ns), ``rc-correlation`` and
``check-abstract-test``.
