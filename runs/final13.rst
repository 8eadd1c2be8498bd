final13: the base of release 1.3 again, and revision 2 routed in the edited database
====================================================================================

``make signoff NUM_CORES=12`` in a clean clone of commit cd1d43f with an empty build folder,
started 23:44 UTC. The flow, the ECO stage, the base's whole run and the own checks ran to
the end; the run was stopped in its revision 2 step, which still used the scratch-session
router of rev1 to rev3 (runs/final12.rst). Revision 2 was then built on this base with the
router of commit f283242 (rev4, rev5).

Base
----

Every figure equals final12's (runs/final12.rst): the committed base views
(``views/base/``) came out byte for byte, and ``runs/signoff.csv`` was written with the same
values. The whole run ended ``SIGNOFF PASS chickadee: 30 passed; not applicable: frozen,
levels, faults, record`` (rebuilt among the passes, DRC 0 in 2,359 s): setup +0.150 ns at
slow (TNS 0), hold +0.068 ns at fast, 47.991 mW on the workload. The own checks all passed:
``scan-shift`` 7,853 flops, ``acc-loop`` +0.616 / +0.908 / +0.329 ns, ``clock-report``
300 / 195 / 138 ps over 7,765 flip-flop clock pins at slow / typical / fast, worst clock-pin
slew 137 ps at typical.

Revision 2: a router that sees every net
----------------------------------------

rev3's faults each lay between one rerouted net and a held one, mostly clock nets under the
double-width rule, which the scratch session saw only as special wires. Commit f283242
replaces that session (``route_changed.py`` and ``splice_wires.py`` are gone) with
``eco/route_eco.tcl``, which routes in the edited database itself:

- the global router, run on the whole design, routes only the nets that have no wire: the 31
  changed nets (``GRT-0014 Routed nets: 31``); the 4 nets that the edit left with one pin
  lose their old guides, which the detailed router rejected (DRT-0222);
- every net under a non-default rule (609 clock nets) loses its wire and is routed again whole
  in its base guides, as the ECO stage does. Loaded as they stand, their wires gave the
  detailed router 5,276 markers at its first pass (3,120 Metal1 spacing at clock-net pins)
  and 5,195 at its second, which it was not mending; that try was stopped;
- the detailed router keeps every other wire and moves a neighbour only where it must;
- an antenna net loses its wire and is routed again with guides from Metal4 up. No diode may
  be added. ``repair_antennas -jumper_only`` after detailed routing changed nothing, and
  before it (on the global routes) found no violation and left its own wires on 29 nets, so
  it is not used.

Tries on the way, all on this base: ``global_route -start_incremental`` in a new session
rerouted 0 nets (the router holds no routes after ``read_db``); ``detailed_route
-bottom_routing_layer`` stops with DRT-0509 in this version.

**rev4** (6 threads, in a second work folder on this build's base database and extraction):
4,593 markers at the first pass, then 583, 338, 16, 2, 2 and 0; one antenna net,
``eigen_op[3]`` (the ECO's scan and rank feed to ``spare_68``, Metal3 cumulative ratio 258.6
against 200), routed again from Metal4: 0 markers, 0 antenna nets. Sign-off in the ECO
configuration, ``--only routing,antenna,lvs,frozen,goals``: routing, antenna, lvs and frozen
(12 items) passed; goals failed only for figures that the checks left out of that run
measure.

**rev5** (``make rev NUM_CORES=12`` in this build, 16 minutes, 11 of them routing): the same
markers pass by pass, and its DEF equals rev4's line for line after the header. The ECO
script's choices are rev3's: 13 spare cells in ``spare_68``, ``spare_74`` and ``spare_78``,
the tap ``clknet_leaf_76_core_clk_E_regs`` (2.336 ns at slow before, estimate 2.343 ns with
the two pins), the flops stitched between ``u_eigen/mac_op[3]`` and ``mac_op[2]``, 31 changed
nets. The layer comparison: cells added, removed, moved, resized 0 each; 359 nets rerouted;
Metal1 to Metal5 and Via1 to Via4 changed (Metal2 2,467 shapes added and 2,286 removed, Metal5
200 and 153), Cont and TopVia1 to TopMetal2 held. The flow's own extraction after the route:
setup +0.182 ns at slow, hold +0.066 ns at fast, no slew or capacitance pins; the tapped
leaf's sinks 2.322 to 2.325 ns at slow.

Its views (``make view-files`` on ``signoff run --only parasitics``) were committed in
commit 28dbf4a: the abstract equals the base's, the two timing models changed.

Revision 2: whole run (signoff/chickadee_eco.toml)
--------------------------------------------------

``signoff run signoff/chickadee_eco.toml -j 12 --record`` on rev5, with rev5's views
committed (clone pulled to 28dbf4a), 02:38 to 03:19 UTC: **SIGNOFF PASS chickadee_eco: 31
passed; not applicable: levels, faults, record**. Among the passes: lock, rebuilt (the
committed views equal rev5's), bench (16 runs of the patched bench), frozen (12 items: ports,
pins, pin order, outline, placement, base layers, clock tree with the two added sinks
excepted, TopVia1 to TopMetal2), the goals (cells added, removed, moved and resized 0 each;
``nets_rerouted`` 361), equiv, routing, antenna, lvs and drc (0 violations in 2,460 s).
``record`` wrote the 18 figures of ``chickadee_eco`` into ``runs/signoff.csv``, committed with
this record; no run has compared them yet.

.. list-table::
   :header-rows: 1

   * - figure
     - final13 base
     - rev5 (revision 2)
   * - setup slack, func, slow / typical / fast
     - +0.150 / +2.763 / +3.290 ns (TNS 0)
     - +0.182 / +2.754 / +3.285 ns (TNS 0)
   * - hold slack, func, slow / typical / fast
     - +0.276 / +0.149 / +0.068 ns
     - +0.284 / +0.149 / +0.065 ns
   * - hold slack, shift, fast
     - +0.068 ns
     - +0.065 ns
   * - port skew (core_clk), clock-pin slew at typical
     - 0.086 ns, 137 ps
     - 0.101 ns, 137 ps
   * - registers, placed cells
     - 7,856, 55,192
     - 7,858, 55,192
   * - wire, vias
     - 4.93 m, 408,741
     - 4.94 m, 408,886
   * - power on the workload (clock, sequential, combinational, SRAM)
     - 47.99 mW (10.48, 24.03, 12.21, 1.27)
     - 48.00 mW (10.49, 24.04, 12.21, 1.27)
   * - static IR drop
     - 0.064% (0.77 mV)
     - 0.064% (0.77 mV)

The worst setup path is the base's (the lane's ``res_re[5]`` to
``update_re_q[0][23]``); it gained 32 ps because the clock nets, routed again whole, now
reach the flip-flops earlier (below).

Revision 2: own checks
----------------------

``make signoff-checks NUM_CORES=3`` on rev5's database with the revision's extraction
(``signoff run --only parasitics``) and views: all passed.

- ``fourstate``, ``check-floorplan``, ``exception-scope``, ``clock-paths`` with its failing
  case, ``rc-correlation`` and ``check-abstract-test``: pass.
- ``scan-shift``: 8 chains, **7,855 flops** (the base: 7,853).
- ``clock-report``: ``core_clk`` over 7,767 flip-flop clock pins: 2.140 to 2.434 ns at slow
  (**294 ps**, mean 2.286 ns), 1.381 to 1.573 ns at typical (192 ps), 0.951 to 1.082 ns at
  fast (131 ps); worst clock-pin slew 137 ps at typical. The base: 2.180 to 2.480 ns (300
  ps, mean 2.335 ns), 195 and 138 ps. With the 609 clock nets routed again whole, the
  earliest arrival moved 40 ps earlier, the latest 46 ps and the mean 49 ps.
- Tapped leaf on sign-off's extraction at slow: the base's five sinks at 2.336 ns; in rev5
  the five at 2.322 to 2.324 ns and the two spare flops at 2.325 ns, 109 ps before the
  latest pin (2.434 ns). The leaf moved 11 to 14 ps earlier while the mean moved 49 ps, so
  against the rest of the tree it is about 35 ps later; how much of that is the two added
  pins (estimated at +7 ps before routing) and how much its rerouted upstream nets was not
  separated.
- ``acc-loop``: setup +0.615 ns at slow, hold +0.908 ns at slow and +0.329 ns at fast.

Revision 2: release bars on rev5
--------------------------------

``signoff run signoff/chickadee_eco.toml --release -j 12`` on rev5, in the work clone pulled
to ade9167 (rev5's views and record committed), 03:27 to 03:38 UTC: **SIGNOFF PASS
chickadee_eco: 32 passed; not applicable: levels, faults**, with lock, rebuilt, frozen, the
goals and record (20 of 20 figures against ``runs/signoff.csv``) among the passes; DRC 0 in
666 s (the kit's extra rules are left out in a release run of this size). This is not the
release run of release 1.3: rev5's base was built by ``make signoff`` from cd1d43f and its
revision by ``make rev`` from f283242, not by one command from one commit.

Revision 2 through make (``make signoff-rev NUM_CORES=12``)
------------------------------------------------------------

The revision half of ``make signoff`` (``eco-synth``, ``rev``, the revision's extraction and
views, its whole run with ``--record`` and the own checks), run on final13's base in the work
clone at ade9167, 03:44 to 04:54 UTC, exited 0. Its route took the same markers pass by pass
and the same antenna round as rev5, the layer comparison again gave 359 nets, the whole run
ended **SIGNOFF PASS chickadee_eco: 31 passed; not applicable: levels, faults, record** with
rebuilt passing against the views committed from rev5 (DRC 0 in 2,521 s), the figures it
wrote left ``runs/signoff.csv`` unchanged, and every own check passed with rev5's figures
(``scan-shift`` 7,855 flops, 294 ps at slow, ``acc-loop`` +0.615 / +0.908 / +0.329 ns).

Not done in this build: ``make signoff NUM_CORES=12`` as one command over both
configurations from a fresh clone of the commit that holds this router, and the release run
on that build.
