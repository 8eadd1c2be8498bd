Release run (release 1.3): final14 and its release run
=====================================================

Release 1.3 is commit a2780bf9257bfd84ce375aa31c2636a2c5640cb8. Its build, final14, and its
release run were both made in one fresh clone of that commit, in the project's folder's parent
(so that the lock check had the locked copies to compare), with ``build/`` a link to an empty
folder.

final14: ``make signoff NUM_CORES=12``
--------------------------------------

One command, from 05:08:27 to 08:28:50 UTC (3 h 20 min 23 s), exit 0. Times below are from
the flow's log files and the sign-off output folders of the build.

=====================================================  =====================
step                                                   ends (UTC)
=====================================================  =====================
synthesis                                              05:09:48
floorplan                                              05:10:15
placement (global, resize and repair, detailed)        05:21:20
clock tree and repair                                  05:24:32
global route and repair                                05:40:56
detailed route                                         06:19:14
fill, report, GDS merge                                06:22:07
ECO stage (``make eco``, to its GDS)                   06:44:30
base whole run, ``signoff/chickadee.toml``             07:25 (from 06:47:24)
own checks on the base                                 about 07:28
patched RTL synthesized (``make eco-synth``)           07:30:04
revision 2 (``make rev``: edit, route, finish, GDS)    07:45:39
revision 2 whole run, ``signoff/chickadee_eco.toml``   08:23:54 (from 07:48:53)
own checks on revision 2                               08:28:50
=====================================================  =====================

After the run, ``git status`` in the clone showed no change: the base's and revision 2's
sign-off rows in ``runs/signoff.csv`` were written with the committed values, and the
``rebuilt`` check of both whole runs found the committed views equal to the rebuilt ones.

Base (``signoff/chickadee.toml``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF PASS chickadee: 30 passed; not applicable: frozen, levels, faults, record`` (DRC 0 in
2,260 s, the kit's extra rules included). Every figure equals final12's and final13's
(``runs/final12.rst``, ``runs/final13.rst``):

- setup at slow +0.150 ns (TNS 0), at typical +2.763, at fast +3.290 ns; hold at slow
  +0.276 ns, typical +0.149, fast +0.068 ns;
- 47.99 mW on the workload: clock 10.48, sequential 24.03, combinational 12.21, SRAM 1.27 mW;
- port skew 0.086 ns, clock-pin slew 137 ps at typical, static IR drop 0.064%;
- own checks, all passed: ``fourstate``; ``scan-shift`` 8 chains, 7,853 flops;
  ``check-floorplan``; ``exception-scope``; ``clock-report`` spread 300 / 195 / 138 ps over
  7,765 core_clk flip-flop clock pins at slow / typical / fast, tree of 1,957 cells (10
  ``sg13g2_buf_16``, 1,164 ``sg13g2_buf_8``, 593 ``sg13g2_buf_4``, 121 ``sg13g2_buf_2``, 69
  clock gates), 39,743 um^2, levels 0 to 14; ``clock-paths`` and ``clock-paths-test``;
  ``acc-loop`` +0.616 ns setup at slow, +0.908 hold at slow, +0.329 hold at fast;
  ``rc-correlation``; ``check-abstract-test``.

Revision 2 (``signoff/chickadee_eco.toml``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rev`` repeated rev5 (``runs/final13.rst``): the same 13 spare cells in ``spare_68``,
``spare_74`` and ``spare_78``, the tapped leaf ``clknet_leaf_76_core_clk_E_regs``, 31 changed
nets, 609 clock nets routed again whole, 0 router markers after the first detailed route, one
antenna round (``eigen_op[3]`` routed again from Metal4), then no markers and no antenna nets.
The layer comparison: cells added, removed, moved and resized 0 each, 359 nets rerouted,
TopVia1 to TopMetal2 held.

``SIGNOFF PASS chickadee_eco: 31 passed; not applicable: levels, faults, record`` (DRC 0 in
2,100 s). frozen passed 12 of 12 items (0 cells added, removed, moved or resized; 361 nets
rerouted by sign-off's count), goals 9 of 9. Every figure equals rev5's:

- setup at slow +0.182 ns (TNS 0), at typical +2.754, at fast +3.285 ns; hold at slow
  +0.284 ns, typical +0.149, fast +0.065 ns; shift hold at fast +0.065 ns;
- 48.00 mW on the workload: clock 10.49, sequential 24.04, combinational 12.21, SRAM 1.27 mW;
- port skew 0.101 ns, clock-pin slew 137 ps at typical, static IR drop 0.064%;
- own checks, all passed: ``scan-shift`` 8 chains, 7,855 flops; ``check-floorplan`` (13
  spare cells in use); ``exception-scope``; ``clock-report`` spread 294 / 192 / 131 ps over
  7,767 pins (2.140 to 2.434 ns at slow), the base's tree cells; ``clock-paths`` and its test;
  ``acc-loop`` +0.615 / +0.908 / +0.329 ns; the two used flops on the tapped leaf at 2.322 to
  2.325 ns at slow; ``rc-correlation``; ``check-abstract-test``.

The release run
---------------

In the same clone, on final14's build, 08:49:40 to 09:00:22 UTC::

   signoff run signoff/chickadee_eco.toml --release -j 12 --out build/signoff/release

Verdict: ``SIGNOFF PASS chickadee_eco: 32 passed; not applicable: levels, faults``. Beyond the
whole run's checks, lock (the limits and the bench equal the locked copies), rebuilt (the
committed views equal revision 2's rebuilt ones) and record (the run's figures against
``runs/signoff.csv``, 20 of 20) passed; frozen passed 12 of 12. DRC took 636 s and found no
violation; in a release of over 10,000 cells the kit's extra rules are not run (the whole run
above ran them, 0 violations). ``signoff/pending`` holds no row.

Figures of the release run, equal to the revision's whole run: setup +0.182 ns and hold
+0.065 ns at worst, 48.00 mW on the workload, 38,076 cells at synthesis, 361 nets rerouted,
DRC 0.

The layout picture of the README (``runs/routed.png``) is made from this build's revision 2
GDS by ``scripts/layout_picture.py --width 1200``.
