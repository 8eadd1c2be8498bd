============================
Chickadee-CFP release notes
============================

Chickadee-CFP is the color-flow Doppler processor block of the handheld ultrasound SoC, closed
flat on IHP SG13G2 at 115 MHz. A release is one commit of the repository together with the
build that its release run (``signoff run --release`` on the release's sign-off
configuration) judged. A release is rebuilt in a fresh clone of the repository with an
empty ``build/``, at the commit and thread count given in its section. The RTL is frozen as
of the commit that added the rounding-tie line, and from there on an RTL change needs a
reason from a report, a review finding or a failing test. The changes made since the freeze
are listed under release 1.0.

Each release is rebuilt from its own commit by the steps in its Rebuild section. From release
1.4 on, the locked testbench is revision 2's (``+test=rank_status``, ID version 0x02).
Sign-off's ``lock`` check compares ``tb/chickadee_tb.sv`` of the checkout with the locked
copy, and the commits of releases 1.0 to 1.3 hold revision 1's bench there, so ``signoff
lock`` now fails on each of them (seen on a2780bf: ``1 of 2 locked files are missing or
changed: tb/chickadee_tb.sv``). The rest of their sign-off runs their own bench, RTL and
limits and is not affected, and their release runs passed against the bench that was locked
at the time.

Release 1.5
===========

Release 1.5 is commit 9d9a781414481b5a31ab04852fb80a2dad357f2f, the commit its build and its
release run were made on (``runs/release6.rst``). It holds the holding-register fix for the
two words that cross between the clocks. Its build is final20: ``make signoff NUM_CORES=8``
as one command in a fresh clone of the release commit with an empty ``build/``, 3 h 40 min,
exit 0. Its whole run (``signoff/chickadee.toml``) passed with 30 checks, goals 7 of 7, and
every own check passed. The release run, ``signoff run signoff/chickadee.toml --release -j 7``,
on final20's build: SIGNOFF PASS with 31 checks, lock, rebuilt and record (20 of 20) among
them. ``signoff/pending`` is empty.

final20 repeats final19 (``runs/final19.rst``), the development build from which the views
and the sign-off record were committed. The databases after placement, the tree step,
detailed routing and the ECO stage are equal to final19's to the byte, and so is every
sign-off figure but the RTL simulation's run time. 34.11 mW on the workload (release 1.4:
33.99 mW), clock network 7.41 mW (7.34), setup +0.016 ns at slow (+0.057), hold +0.027 ns at
fast (+0.064). The targets table of the README gives its figures beside release 1.4's.

Changes against release 1.4:

- The loads of ``status_hold_q`` and ``fetch_hold_q``, the STATUS word and the rank that the
  other clock reads, are each the AND of the synchronized request and an armed flag that the
  domain's reset clears (909e0b4). A reset's assertion can no longer load a holding word
  half-cleared. ``make reset-load`` checks that form on the elaborated RTL, and ``make
  reset-load-test`` must fail on the old loads; both run in ``make ci`` and among the own
  checks.
- The ECO stage gives a logic gate over its slew or capacitance limit with no stronger size of
  its kind an ``sg13g2_buf_8`` beside it (a61fc2f, 1978864). final19's first sign-off failed
  ``electrical`` on an ``sg13g2_xnor2_1`` driving 390 um.
- The specification and the interface state the holding words' loads, the clock range and
  ratio, and the outcomes of requests that meet a reset. A STATUS read that meets a core reset
  returns the word sampled before it if the cfg side dropped its request before the first
  ``core_clk`` edge after the core domain left reset (the edge at which ``iq_ready`` rises),
  else the cleared word. The rank fetch is answered again after a cfg reset when the request
  is still high at the first ``cfg_clk`` edge after the cfg domain left reset (9d9a781).

Open at release, with their records:

- The two mutants that survive the design's bench (the divider's ``remainder_q[31]`` and
  ``u_seq.fetch_start`` without reset) still survive in this release. Own RTL benches that
  catch both, and sign-off faults that plant them, were added after the release commit
  (``runs/mutant_tests.rst``).
- The setup margin fell from +0.057 to +0.016 ns and the flip-flop clock spread at slow rose
  from 263 to 366 ps (limit 450). ``runs/release6.rst`` gives the worst path's last stage and
  the latest clock branches, and leaves the rise of those branches untraced.
- The gating's measured saving against its budget is still not traced group by group, as at
  release 1.4.

Rebuild
-------

In a fresh clone with an empty ``build/`` (3 h 40 min here, with a CI run beside it for about
13 minutes)::

   git checkout 9d9a781414481b5a31ab04852fb80a2dad357f2f
   make signoff NUM_CORES=8

This is the command final20 ran on the release commit itself. final19 and final20 gave equal
databases at 8 threads; other thread counts were not tried for this release.

Release 1.4
===========

Release 1.4 is commit dbfaf2316bb833e11c15a1a0cd327352e8055d81, the commit its build and its
release run were made on (``runs/release5.rst``). It is a new base with clock gating for power, and with revision 2's
function (STATUS bits 30:29, the rank of the last completed line; ID version 0x02) in the RTL.
Its build is final17: ``make signoff NUM_CORES=12`` as one command in a fresh clone of the
release commit with an empty ``build/``, 2 h 47 min, exit 0. Its whole run
(``signoff/chickadee.toml``) passed with 30 checks, the goals ``power_mw`` and
``clock_power_mw`` among them, and every own check passed, ``make scan-capture`` included. The
release run, ``signoff run signoff/chickadee.toml --release -j 12``, on final17's build:
SIGNOFF PASS with 31 checks, lock, rebuilt and record (20 of 20) among them.
``signoff/pending`` is empty.

final17 repeats final16 (``runs/final16.rst``): the databases after placement, the tree step,
detailed routing and the ECO stage are equal to final16's to the byte, and so is every
sign-off figure but the RTL simulation's run time. 33.99 mW on the workload (release 1.3's base: 47.99 mW), clock network 7.34 mW
(10.48), setup +0.057 ns at slow, hold +0.064 ns at fast. The targets table of the README gives
its figures beside release 1.3's base.

Changes against release 1.3:

- Revision 2's patch is in the RTL, model, cases, bench list and tests. ``eco/``,
  ``signoff/chickadee_eco.toml``, ``make rev`` and ``views/base/`` are gone, since release 1.3
  builds from its own commit.
- 138 clock gates in the RTL (67 before), with 6,630 of 7,875 register bits behind a gate
  (3,730 before), from the budget in the specification (Clock gating); every gate's SCE on
  ``scan_en``.
- The tree step balances the gated branches: far-pin leaf buffers keep their depth, the free
  registers' delay chain loses buffers while they arrive after the gated ones, and the branch
  trim runs four passes (``runs/cts_gating2.rst``).
- The tree's buffers and gates are locked through the repairs of the global-route hook, after
  GRT-0183 stopped final16's first global route (``runs/final16.rst``).
- ``status_hold_q[29]`` and ``[30]``, left to random cycles by release 1.3's base RTL check,
  are driven by ``line_rank`` and proved with every other register in final16's RTL check.
- Goals for ``power_mw`` (at most 40 mW) and ``clock_power_mw`` (at most 11 mW) in
  ``signoff/chickadee.toml``.

Its first build, final16 (``runs/final16.rst``), was a development build: ``make signoff
NUM_CORES=12`` in a fresh clone of 7be737d, continued in the same clone at 89d8be4 from the
tree step's database after global routing had stopped twice. Its whole run failed only
``rebuilt``, since the committed timing models were still release 1.3's. Its views and
sign-off record were committed from it, and final17, the release build, came out equal to
them.

Open at release, with their records:

- Two mutants survive, bit 31 of the eigen divider's remainder stuck at 0 in its take
  multiplexer and ``u_seq.fetch_start`` without reset (``runs/gating_rtl.rst``). The bench is
  the locked one, so neither has a better test in this release.
- The gating saved 9.08 mW net in final16 against a budget of 6.55 mW for the groups it
  covers; 485 newly gated flip-flops lie in registers renamed in the gated RTL and have no
  budget figure, and the gap is not traced group by group (the specification, Clock gating,
  Measured). The estimator's work register gate showed 23.6% of the workload's cycles in
  the RTL activity run against the budget's 7.8%; a probe traced that to the simulation's
  reset of its step counter and measured 7.82% with a reset edge forced
  (``runs/est_work_gate.rst``); sign-off's power run clocks it on 7.81% of the cycles.
- The worst clock-pin slew at slow is 176 ps (110 ps at typical, the limit's corner), and the
  tree's mean insertion at slow is 2.48 ns, about 0.6 ns later than release 1.2's; the
  integration notes give the arrivals a top must balance against.

Rebuild
-------

In a fresh clone with an empty ``build/`` (2 h 47 min here)::

   git checkout dbfaf2316bb833e11c15a1a0cd327352e8055d81
   make signoff NUM_CORES=12

This is the command final17 ran on the release commit itself.

Release 1.3
===========

Release 1.3 is commit a2780bf9257bfd84ce375aa31c2636a2c5640cb8, the commit its build and its
release run were made on (``runs/release4.rst``). It puts spare cells into the base and uses
them for revision 2 (STATUS bits 30:29, the rank of the last completed line; ID version 0x02),
made as a metal-only ECO on the base's routed database and signed off in its own
configuration, ``signoff/chickadee_eco.toml``. Its build is final14: ``make signoff
NUM_CORES=12`` as one command in a fresh clone of the release commit with an empty
``build/``, 3 h 20 min, exit 0.

- The base (``signoff/chickadee.toml``): SIGNOFF PASS with 30 checks, and every own check
  passed. Its figures equal final12's and final13's (``runs/final12.rst``,
  ``runs/final13.rst``), and its views (``views/base/``) came out as committed. Its changes
  against release 1.2: 80 spare sets fixed at the end of global placement, the x buffer of the
  projection in the channel mouths, gated clock nets over 450 um split in the tree step with a
  copy of the driver for each group and a clock gate copied for each further sub-tree
  (``runs/clock_gates.rst``), and the antenna repair after global routing run from the
  project's own hook (``runs/final10.rst``, ``runs/final12.rst``).
- Revision 2 (``make rev`` inside ``make signoff``): SIGNOFF PASS with 31 checks, ``frozen``
  and the goals among them, and every own check passed. Its figures equal rev5's
  (``runs/final13.rst``), and its views (``views/``) came out as committed. Its changed nets
  are routed in the edited database with every other net's wires and rules in it
  (``eco/route_eco.tcl``); the scratch-session router of the builds rev1 to rev3 left spacing
  faults against held clock nets and two antenna nets, and is gone.
- The ``[frozen]`` table of ``signoff/chickadee_eco.toml`` listed ``spare_*_ff0`` and
  ``spare_*_ff1`` under ``except``. These patterns match all 160 spare flip-flops, not only
  ``spare_68_ff0`` and ``spare_68_ff1``, which hold ``line_rank``, so the clock-tree keep held
  none of the other 158. ``frozen`` passed with no cell added, removed, moved or resized, but
  a change to the clock pin of an unused spare flip-flop would not have failed it.
- The release run, ``signoff run signoff/chickadee_eco.toml --release -j 12``, on final14's
  build: SIGNOFF PASS with 32 checks, lock, rebuilt, record (20 of 20) and frozen among them.
  ``signoff/pending`` is empty.

The targets table of the README gives final14's figures for both configurations.

Rebuild
-------

In a fresh clone with an empty ``build/`` (3 h 20 min here)::

   git checkout a2780bf9257bfd84ce375aa31c2636a2c5640cb8
   make signoff NUM_CORES=12

This is the command final14 ran on the release commit itself.

Release 1.2
===========

Release 1.2 is commit e936c2bd3b916e6eec34333a57faabbcf0216d53, the commit its release run
was made on. Its design and constraints are those of release 1.1, and its flow is that of
commit b23fd47efc5c295c7798b3f7569996ea4d852554. Its build is final8 (``runs/final8.rst``),
made in two steps:

- final7 (``runs/final7.rst``) is ``make signoff NUM_CORES=12`` in a clean clone of commit
  49e087704569c0ceb3bfe47b3b8c57042452d66f, whose flow up to the ECO stage is b23fd47's.
- final8 is b23fd47's ECO stage run on final7's flow database (``make signoff-eco
  NUM_CORES=12``). Its views and ``runs/signoff.csv`` are committed.

The targets table of the README gives final8's figures.

Changes
-------

Release 1.2 changed the following, each with its record:

- The east region (DR-16, ``runs/floorplan_corner.rst``). The covariance box runs from the
  core's south edge and holds the covariance SRAM, which moved to the box's east edge. The
  corner west of the SRAM, which belonged to no box, now holds covariance logic. The
  pass-through's second stage takes a column beside the SRAM, and the four east boxes are
  sized from final6's routed areas at their common density. The placer's step limit is 1.0,
  because global placement diverged with the SRAM inside a region at the stock 1.05.
  eigen_proj went from 61.6% to 59.4%.
- The clock tree (``runs/clock_power.rst``). Leaf clusters are up to 150 um (60 before), there
  are no dummy loads, and the trim buffers are ``sg13g2_buf_2``. Clock power went from 12.07 to
  10.46 mW.
- The ECO stage (``runs/final8.rst``). A clock net whose worst flip-flop pin passes 0.200 ns at
  slow gets a stronger driver. A trim buffer over a branch that comes out latest on the
  extraction is taken out. An SRAM output whose net passes its bus-group capacitance limit less
  the stage's margin gets a buffer beside the macro.

The hand-off views are final8's. ``views/chickadee.lef``, ``views/chickadee_slow.lib`` and
``views/chickadee_fast.lib`` are committed, and ``make views`` rebuilds the GDS, netlist, SPEF
and stand-alone SDC from the build. Against release 1.1 the abstract moved the ``bm_out_*``
pins 30 um south (171.8 to 279.3 um up the east edge) and ``core_clk`` 32.6 um west
(2,151.8 um), and the timing models carry a mean insertion 0.137 ns earlier at slow. The
integration notes give both.

Sign-off
--------

final7's whole run failed ``clocks`` (one clock pin at 166 ps against 150 ps at typical) and
``electrical`` (one SRAM output at 64.87 fF against 64 fF), and its spread at slow was 581 ps
(``runs/final7.rst``). The ECO stage was mended for all three and run again on final7's flow
database, which gave final8. final8's whole run passed 28 checks, among them slack, clocks,
electrical, DRC, LVS, antenna, IR and power. It failed only ``rebuilt``, since the views
committed then were release 1.1's. Every own check passed on final8:

- ``fourstate``
- ``scan-shift`` (8 chains, 7,853 flops)
- ``check-floorplan`` (eigen_proj 59.4%)
- ``exception-scope``
- ``clock-report`` (spread 440 ps at slow)
- ``clock-paths`` with its failing case
- ``acc-loop``
- ``rc-correlation``
- ``check-abstract-test``

With final8's views committed, ``signoff run signoff/chickadee.toml --release`` on final8's
build, in a clean clone of the release commit, ended SIGNOFF PASS with 31 checks passed, lock,
rebuilt and record among them (``runs/release3.rst``). ``signoff/pending`` is empty.

The exit criteria and their evidence:

- Sign-off with no timing exception on the accumulate loop or the pass-through. final8's whole
  run passed every check but ``rebuilt``, which compared the views committed before it
  (``runs/final8.rst``), and release 1.2's run on the same build, with final8's views
  committed, ended SIGNOFF PASS (``runs/release3.rst``). ``make exception-scope`` passed on
  the signed database, so no exception reaches the accumulators or the pass-through
  registers, and sign-off's ``exceptions`` check passed.
- The accumulate loop's slack from the timing report (``make acc-loop``, on the whole run's
  extraction) is +0.483 ns for setup at slow, and +0.842 ns at slow and +0.312 ns at fast for
  hold.
- The bench's measured figures (sign-off ``bench``) are a pass-through latency of 2 cycles
  (``bm_latency_cycles``) and a line time of 41,698 cycles at one lane (``line_cycles``).

No target is missed. Three items were noticed and left as they are:

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - item
     - figure
     - run
     - note
   * - clock spread at slow
     - 440 ps against 450 ps
     - final8
     - 10 ps of margin. The gated trees of the eigen unit carry long branches (one eigen gate's
       root buffer drove 0.449 pF, about 2 mm, in final7), which the tree step's estimate does
       not show. The ECO stage took out the trim ahead of the latest one.
   * - channel B SRAM lead
     - 0.83 ns at slow against the 1.2 ns aim
     - final8
     - Every SRAM input's hold is met (worst +0.616 ns at slow, +0.192 ns at fast).
   * - global placement
     - one routability iteration, no inflation
     - final7
     - With step limit 1.0 the placer did not reach its congestion target and kept its least
       congested state. Global route had no overflow at 39.09%.

Rebuild
-------

In a fresh clone with an empty ``build/`` (about two hours here)::

   git checkout e936c2bd3b916e6eec34333a57faabbcf0216d53
   make signoff NUM_CORES=12

That one command was not run on the release commit itself. final9 (``runs/final9.rst``) ran
the flow from a clean clone of commit d59f0a2, whose flow before the ECO stage is the
release's, and then the release's ECO stage and whole run at commit 75fb3c2 (final8's views).
It ended SIGNOFF PASS with 29 checks, rebuilt among them, every own check passed, and its
record and views equal final8's.

Release 1.1
===========

Release 1.1 is commit 69ad8244f5a9b82f78033dec23392ccf86566365, the commit its release run
was made on. Its design, flow and constraints are those of commit
78ef9f48ef7204bced5d4b0090e9261c62254c43, whose ``make signoff NUM_CORES=12`` in a clean
clone is final6 (``runs/final6.rst``). 69ad824 adds only final5's record, the two rows of
``signoff/pending`` and documents, and the commits after it add only records and documents.
``signoff run signoff/chickadee.toml --release`` on final6's build, in a clean clone of
69ad824, ended SIGNOFF PASS with 31 checks passed, lock, rebuilt and record among them
(``runs/release2.rst``). The two own-key rows of ``signoff/pending`` did not stop it, and they
stayed open until release 1.2.

The hand-off views are final6's. The committed ``views/chickadee.lef``,
``views/chickadee_slow.lib`` and ``views/chickadee_fast.lib`` come from it, and ``make views``
rebuilds the GDS, netlist, SPEF and stand-alone SDC from the build. Against release 1.0 the
abstract changed only in the ``bm_out_*`` pins, placed again in their span, which moved 4.2 um
south with the covariance band. The timing models carry the new tree's insertion. The
integration notes give both.

Changes
-------

Release 1.1 changed the following, each with its record:

- The clock tree (``runs/clock_tree.rst``, DR-13 to DR-15 and DR-17). A root buffer stands at
  the ``core_clk`` pin and trunk buffers at the mouths of channels A and B on the east region's
  west edge. One tree is grown a tap for channel A, channel B and the east region, so that no
  clock net crosses a bank row. The sub-trees are balanced at their taps and early branches
  trimmed, on an estimate whose clock wire RC was calibrated on the routed trial tree2. Each
  channel has an SRAM branch, and branch nets are at double width and spacing. The spread at
  slow went from 1,947 to 374 ps and the tree's area from 57,954 to 39,300 um^2.
- The ECO stage (``runs/final5.rst``). Nets under the clock rule are routed again whole (the
  first ECO on this tree left 226 clock nets cut short), and a driver still over its limit on
  its extracted wire gets the next drive strength.
- The east region's bands (DR-16), sized again from final4's routed areas. This brought
  bm_stage2 from 61.9% to 55.9% and eigen_proj from 64.6% to 61.6%.

Misses
------

Release 1.1 missed two targets, listed in its ``signoff/pending`` under keys of the project's
own. They are ``make check-floorplan`` (eigen_proj 61.6%) and the clock-network power
(12.07 mW against 11 mW). Release 1.2 meets both.

Figures
-------

Every figure is from final6 (``runs/final6.rst``), release 1.1's build, unless the row names
another run.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - target
     - limit
     - final6
   * - core clock setup, slow corner
     - 8.695 ns, WNS >= 0
     - +0.203 ns, TNS 0 (typical +2.465, fast +3.429)
   * - hold, slow / typical / fast corner
     - >= 0
     - +0.254 / +0.118 / +0.035 ns
   * - accumulate loop, setup slow / hold slow / hold fast
     - positive
     - +0.220 / +1.035 / +0.375 ns (``make acc-loop``)
   * - flip-flop clock spread at slow, over the 7,765 core_clk flip-flop clock pins
     - <= 0.45 ns (release 1.1)
     - 0.374 ns (typical 0.282, fast 0.242; ``make clock-report``)
   * - clock insertion at slow, flip-flops
     - none
     - 1.913 to 2.287 ns (typical 1.209 to 1.491, fast 0.806 to 1.049)
   * - SRAM clock lead at slow / fast, every SRAM input pin met
     - sized from the input hold slack (DR-13)
     - 0.829 to 1.618 / 0.279 to 0.661 ns; worst input hold +0.545 / +0.157 ns, worst input setup +1.681 ns at slow (``make clock-paths``)
   * - clock port skew, core_clk
     - <= 0.5 ns
     - 0.136 ns
   * - clock-pin slew, typical
     - <= 150 ps
     - 79 ps
   * - clock tree
     - none
     - 1,982 cells (8 ``sg13g2_buf_16``, 1,013 ``sg13g2_buf_8``, 894 ``sg13g2_buf_4``, 67 gates), 39,300 um^2, 12 levels
   * - hold buffers after the tree / global route / ECO
     - none (reported)
     - 414 / 473 / 556
   * - clock-network power on the workload
     - <= 11 mW (release 1.1)
     - 12.07 mW, missed
   * - power on the workload (clock, sequential, combinational, SRAM)
     - 30 to 60 mW expected
     - 49.5 mW (12.07, 24.28, 11.84, 1.27)
   * - unit region density once routed (``make check-floorplan``)
     - <= 60%
     - eigen_proj 61.6%, missed; cov 58.9%, bm_stage2 55.9%, the rest 54.5% and under
   * - global-route overflow
     - 0
     - 0 (40.44% usage)
   * - router markers
     - 0
     - 0 (flow), 0 after the ECO stage
   * - line time at LANES = 1
     - <= 49,152 cycles (24,576 at two lanes, scaled by the lane count)
     - 41,698 (bench ``+test=workload``)
   * - pass-through latency
     - exactly 2 cycles
     - 2 (bench ``+test=passthrough``)
   * - cells
     - about 30,000 (limit 60,000)
     - 38,037 at synthesis (sign-off ``size``), 54,277 placed
   * - macro area
     - >= 971,000 um^2
     - 971,464 um^2
   * - outline
     - 2:1, long side east-west; die_area_um2 <= 3,323,100
     - 2578.08 x 1288.98 um, 3,323,094 um^2
   * - starting utilization
     - 53%
     - 53.0% at synthesis; 61.2% once routed
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - met
   * - static IR drop per rail
     - 3%
     - 0.054% (0.65 mV)
   * - scan chains
     - 8, flushed
     - 8 chains, 7,853 flops, ``make scan-shift`` pass
   * - coverage of lines and branches
     - 90%
     - 98.9% / 98.3%
   * - mutants caught
     - 26 of 30, 14 of 20
     - 27 of 30, 19 of 20
   * - LVS, antenna, routing, grid, equivalence, gate-level bench
     - clean
     - pass
   * - DRC
     - clean
     - 0 violations (SRAMs as the kit's black boxes; density rules not checked)

Rebuild
-------

In a fresh clone with an empty ``build/`` (about two hours here)::

   git checkout 69ad8244f5a9b82f78033dec23392ccf86566365
   make signoff NUM_CORES=12

final5 and final6, two builds of the same flow at 12 threads, wrote the same abstract, timing
models and netlist byte for byte.

Release 1.0
===========

Release 1.0 is commit 64021b3290fbc991486082b876e5121b483d5206. Its design, flow and
constraints are those of commit ef0a8eafaf12c84906efc4b988eefdf130f3abe6, whose ``make
signoff NUM_CORES=12`` in a clean clone is final4 (``runs/final4.rst``). Commits
49802591425e4378230335642185dc7e9c06583d and 64021b3 add only final4's record and documents.
``signoff run signoff/chickadee.toml --release`` on final4's build, in a clean clone of
4980259, ended SIGNOFF PASS with 31 checks passed, lock and record among them
(``runs/release1.rst``). Its hand-off views are final4's, committed in ``views/`` at 64021b3.

Misses
------

One of the project's own checks missed at this release, ``make check-floorplan``
(eigen_proj 64.6%, bm_stage2 61.9%).

Figures
-------

Every figure is from final4 (``runs/final4.rst``), release 1.0's build, unless the row names
another run.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - target
     - limit
     - final4
   * - core clock setup, slow corner
     - 8.695 ns, WNS >= 0
     - +0.007 ns
   * - hold, slow / typical / fast corner
     - >= 0
     - +0.200 / +0.114 / +0.059 ns
   * - accumulate loop, setup slow / hold slow / hold fast
     - positive
     - +0.212 / +0.890 / +0.330 ns
   * - flip-flop clock spread at slow, over the 7,765 core_clk flip-flop clock pins
     - <= 0.45 ns (release 1.1)
     - 1.947 ns
   * - clock insertion at slow, flip-flops
     - none
     - 1.868 to 3.815 ns
   * - SRAM clock lead at slow / fast, every SRAM input pin met
     - sized from the input hold slack (DR-13)
     - 1.160 to 1.347 / 0.401 to 0.548 ns
   * - clock port skew, core_clk
     - <= 0.5 ns
     - 0.299 ns
   * - clock-pin slew, typical
     - <= 150 ps
     - 115 ps
   * - clock tree
     - none
     - 1,805 cells, 57,954 um^2, 15 levels
   * - hold buffers after the tree / global route / ECO
     - none (reported)
     - 965 / 1,297 / 1,298
   * - clock-network power on the workload
     - <= 11 mW (release 1.1)
     - 14.3 mW
   * - power on the workload (clock, sequential, combinational, SRAM)
     - 30 to 60 mW expected
     - 51.8 mW (14.3, 24.3, 11.9, 1.27)
   * - unit region density once routed (``make check-floorplan``)
     - <= 60%
     - eigen_proj 64.6%, bm_stage2 61.9%
   * - global-route overflow
     - 0
     - 0 (41.8% usage)
   * - router markers
     - 0
     - 0
   * - line time at LANES = 1
     - <= 49,152 cycles (24,576 at two lanes, scaled by the lane count)
     - 41,698
   * - pass-through latency
     - exactly 2 cycles
     - 2
   * - cells
     - about 30,000 (limit 60,000)
     - 38,037 at synthesis, 54,808 placed
   * - macro area
     - >= 971,000 um^2
     - 971,464 um^2
   * - outline
     - 2:1, long side east-west; die_area_um2 <= 3,323,100
     - 2578.08 x 1288.98 um
   * - starting utilization
     - 53%
     - 53.0%; 62.2% routed
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - met
   * - static IR drop per rail
     - 3%
     - 0.081% / 0.079%
   * - scan chains
     - 8, flushed
     - 8 chains, 7,853 flops
   * - coverage of lines and branches
     - 90%
     - 98.9% / 98.3%
   * - mutants caught
     - 26 of 30, 14 of 20
     - 27 of 30, 19 of 20
   * - LVS, antenna, routing, grid, equivalence, gate-level bench
     - clean
     - pass
   * - DRC
     - clean
     - 0 violations

RTL changes since the freeze
----------------------------

Every RTL change since the freeze was made before release 1.0. Each has its reason:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - The MAC lane's stage-2 rows, the eigen unit's fetch row and column pipes and the
       projection's Y buffer are packed arrays.
     - Sign-off ``rtl`` on the globally routed database of the first pass found that 824 of
       7,503 registers' next states differed, since synthesis had merged the words of these
       unpacked arrays under names that no longer matched the RTL's (``runs/rtl_names.rst``).
   * - Each part of the MAC lane's product (``cfp_booth_part``) registers its own copy of the
       operands, with the multiplier already Booth recoded ahead of the stage-1 registers.
     - In sign-off ``slack`` on final2 the worst setup paths at slow (-0.216 ns) run from the
       lane's stage-1 registers to ``s2_row``. On the flow's clock-tree database the path from
       ``s1_b_re`` passed four fan-out buffers, the recoding and three more buffers before the
       first Booth row, 3.8 ns of its 7.75 ns (``runs/lane_stage1.rst``).
   * - The result FIFO writes every push into its store, also one that passes straight to the
       empty head.
     - In sign-off ``clocks`` on final2 the store's registers were on a port path
       (``res_ready`` chose whether a push was written) and were clocked 0.8 ns after the mean
       at slow. Now only the head, the pointers and the count depend on ``res_ready``.

Two earlier reasons were not acted on, the eigen divider's start path (-0.030 ns at
placement) and the projection operand select (-0.093 ns after the clock tree), both in
``runs/placement_timing.rst``. final4 met setup without them.

Rebuild
-------

In a fresh clone with an empty ``build/``::

   git checkout 64021b3290fbc991486082b876e5121b483d5206
   make signoff NUM_CORES=12

At 12 threads the flow repeats itself. final3 and final4, two builds of the same flow, gave
the same database. At another thread count the placer and the router give another layout.
