===============================
Chickadee-CFP integration notes
===============================

Chickadee-CFP is closed as one flat hard block (``chickadee``) on IHP SG13G2, 2,578.08 x
1,288.98 um, with a 115 MHz core clock and a 25 MHz register clock. These notes give the
integrator what the top level needs to place, power, clock and time it. The port behaviour
itself is in the interface document, and the numbers behind the design in the specification.

The generated tables below come from final20 (``runs/release6.rst``), the build of release 1.5
(``make signoff NUM_CORES=8`` in a fresh clone of 9d9a781), and its whole sign-off run on the
database after the ECO stage, which found the committed views equal to the rebuilt ones.
final20's databases after the ECO stage are equal to the byte to final19's
(``runs/final19.rst``), the development build from which the views were committed. Figures in
the text name the build they come from; the earlier releases' builds are in the release notes.
The tables marked as generated are written by ``scripts/views/integration_tables.py`` (``make
integration-tables``) from that routed database, the views and the sign-off report. Figures
that rest on the SRAMs' Liberty views rest on the kit's models of the macros, which sign-off
takes as black boxes.

Views
=====

``make views`` writes the hand-off views to ``build/views`` from the routed database and
sign-off's extraction. ``make view-files`` does the same without calling the flow first.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``chickadee.gds``
     - the routed layout (the flow's GDS, SRAMs merged)
   * - ``chickadee.v``
     - the scan-inserted routed netlist
   * - ``chickadee_slow.spef``, ``_typ``, ``_fast``
     - sign-off's extraction at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``chickadee.lef``
     - abstract with signal and supply pins, and obstructions on Metal1 to TopMetal1
   * - ``chickadee_slow.lib``, ``chickadee_fast.lib``
     - timing models at slow_1p08V_125C and fast_1p32V_m40C
   * - ``chickadee_func_slow.sdc`` and the other five
     - stand-alone constraints for each mode (func, shift) and corner (slow, typ, fast)

The abstract and the two timing models are also committed under ``views/``. The sign-off
``rebuilt`` check compares them with the built ones. The committed views are final19's
(7ad83fa), and release 1.5's release run found them equal to final20's. Their abstract equals
release 1.4's, and their timing models differ from release 1.4's in 1,886 entries at slow and
1,745 at fast (the ``rebuilt`` check of final19's ECO stage, run before they were committed);
the mean register clock at slow arrives at 2.560 ns against 2.483 ns in final17. Release 1.4's
gated tree arrives about 0.6 ns later at slow than release 1.2's (1.888 ns in final8), so a top
balanced against views before release 1.4 must be balanced again. Release 1.4's views stay in
its commit (dbfaf23). Release 1.3's views stay in its commit (a2780bf). ``make check-abstract``
compares the abstract's pins (names, directions, layers, shapes), the outline and the free
TopMetal2 with the routed database, and ``make views`` ends with it.

Each timing model is written by ``write_timing_model`` in an OpenROAD session that has only
its own corner loaded, on sign-off's SPEF of that corner. The constraints are those of
``chickadee_func_<corner>.sdc`` with two changes. The clock ports carry no driving cell,
because the top's tree drives them and the model would otherwise count the assumed buffer
into every arc. The scan enable and the test mode are left free, so the scan and test ports
have arcs too. The models carry no derates, since ``write_timing_model`` removes them, and
data inputs keep the assumed ``sg13g2_buf_4`` driver.

Outline and pins
================

The outline is the die, 2,578.08 x 1,288.98 um, with its origin at the south-west corner. The
standard-cell core sits 9.6 um inside it on the west and east edges and 7.56 um on the south
and north edges. Signal pins are 0.2 um wide and stand on the die edge, on Metal2 on the north
edge and on Metal3 on the west and east edges. The south edge has no pins.

.. include:: integration_tables.inc
   :start-after: .. pins start
   :end-before: .. pins end

The west pins face the beamformer and the east pins the scan converter. The table is
generated from the routed database.

Power grid
==========

The block's supply pins are its TopMetal1 stripes. They run north-south over the whole core,
4 um wide at a pitch of 75.6 um for each net, with VDD and VSS 37.8 um apart. The top connects
its own TopMetal2 grid to them with TopVia2, anywhere along a stripe. One VDD stripe is split
into segments (the partial column of the table), so the top should land its vias on the
full-length stripes. Inside the block the stripes feed Metal5 stripes over the
SRAMs and the Metal1 rails of the standard-cell rows.

.. include:: integration_tables.inc
   :start-after: .. supply start
   :end-before: .. supply end

Nothing of the block is drawn on TopMetal2, which belongs to the top. The top can route
signals and its grid across the block on TopMetal2. Every layer from Metal1 to TopMetal1 is an
obstruction over the whole outline in the abstract, so nothing else of the top may cross it.

Halos and keep-outs
===================

The abstract's obstructions cover the whole outline, so the top places nothing on the block
and reaches every signal pin from outside its edge, on the pin's own layer. The SRAMs inside
have placement halos of 10 um, which the block keeps to itself. The block asks for no keep-out
beyond its outline. Pin access on the north, east and west edges is the reason to keep the top's
own cells and blockages clear of the pin spans given above.

Clocks
======

The top balances its tree against the insertion delay of the block. The table gives the mean
clock arrival at the block's registers, measured from the clock pin with the assumed
``sg13g2_buf_4`` driver in front of it, on sign-off's parasitics and with the 5% derates.

.. include:: integration_tables.inc
   :start-after: .. clocks start
   :end-before: .. clocks end

The timing models give the same tree without derates and without the driver, as
``max_clock_tree_path`` and ``min_clock_tree_path`` of each clock pin (first rows of the
arcs table below). The earliest sinks are the SRAM clock pins. Their lead is deliberate: the
SRAMs' input hold times are long, so their clock pins are taken from high in the tree, aimed at
about 1.2 ns ahead of the registers at the slow corner (see the specification, Memories and
Clock tree). In release 1.2 the channel B banks get 0.83 ns and the covariance SRAM 1.44 ns
at slow, with every SRAM input's setup and hold met (``make clock-paths``, final8).
Since release 1.1 the block's tree is a trunk and three sub-trees: its insertion at slow
fell from about 2.2 to 2.0 ns at the mean, and its spread over the flip-flops from 1.9 to
0.37 ns (0.44 ns in release 1.2), so a top balanced against release 1.0's views must be
balanced again. Release 1.2's mean insertion at slow is 1.982 ns (``make clock-report``),
0.137 ns earlier than release 1.1's 2.119 ns.
The lead and every SRAM arc rest on the kit's SRAM Liberty, which is a timing model and not
a measurement of this layout.

Two clocks enter on the north edge. ``core_clk`` runs at 8.695 ns in ``func`` and
``cfg_clk`` at 40 ns, and they are asynchronous. Both run at 40 ns in ``shift``. The
uncertainty we signed off with is 260 ps for setup and 50 ps for hold. ``core_clk`` must run
while ``core_rst_n`` is low.

Timing models
-------------

The two models differ as their corners should. The fast model's clock-to-output and clock
insertion are about half the slow model's. The setup values of the ``core_clk`` inputs are
negative, because the clock reaches the input registers later than the data, and they move
towards zero at the fast corner, where the tree shrinks more than the input path.

.. include:: integration_tables.inc
   :start-after: .. arcs start
   :end-before: .. arcs end

Port budgets
============

In the block's own constraints every port budget counts from the mean clock arrival at the
registers, so the budget stays the same whatever the tree. For the top we resolve each budget
to a delay against the clock at the block's pin: an input delay is the budget plus the
latency, and an output delay is the budget minus the latency. The latency is that of the
register nearest the mean at each corner, late for ``-max`` and early for ``-min``.

The resolved constraints are written for each mode and each corner, because the latency moves
by 1.1 ns on ``core_clk`` between the slow and the fast corner, 13% of the period (final8;
1.2 ns in release 1.0). One file with the slow numbers would give the top's fast-corner hold
checks input ``-min`` delays 1.1 ns too late. The files are ``build/views/chickadee_<mode>_<corner>.sdc``, written by
``scripts/views/resolve_sdc.tcl``, whose first comment line says so. They read nothing else and
keep the block's drivers, loads, case analysis, derates and exceptions. The exceptions name
pins of ``chickadee.v``, so they apply when the block is timed with its netlist and SPEF. With
the timing models only the port lines matter. Each file read on its own gives every port the
slack that the block's constraints give it, within 0.5 ps (``scripts/views/check_sdc.tcl``,
which ``make views`` runs).

Every input is assumed to be driven by ``sg13g2_buf_4``, clocks included, and every output
loaded with 10 fF, ``bm_out_*`` with 20 fF because its sink is far. Minimum delays are 0 ns
against the mean register clock. The budgets of ``func`` are these.

.. include:: integration_tables.inc
   :start-after: .. budgets start
   :end-before: .. budgets end

In ``shift`` every port takes 40% of its clock's 40 ns period, 16 ns. The resets have no
clocked budget. Each is bounded to one core period into its synchronizer in ``func``, and both
are held high in ``shift``.

B-mode pass-through
===================

The pass-through is two register stages with no logic, no reset and no flow control. A beat
on ``bm_in_valid`` and ``bm_in_data`` sampled at a ``core_clk`` edge leaves on ``bm_out_*``
after the second edge after it, exactly two cycles for isolated beats, bursts and burst ends,
and the same during and after a core reset. The sink has no ready and must take every beat.
The first stage sits near the west pins and the second near the east pins, so the top sees a
register on either side of the block with the 4.3 ns budget. The interface document gives the
rules in its section on the pass-through.

Reset and configuration
=======================

Both resets are active low, asserted asynchronously and released through two flip-flops in
their own domain. When ``core_rst_n`` rises at least 1 ns before a ``core_clk`` edge, the core
domain leaves reset at the second edge and ``iq_ready`` rises at the third. The top must keep
``core_clk`` running while ``core_rst_n`` is low, and hold both resets high in ``shift``.

The host configures the block through the four-phase register port on ``cfg_clk``: it raises
``cfg_req`` with the access, waits for ``cfg_ack``, drops ``cfg_req`` and waits for
``cfg_ack`` to fall. The clutter rank in CTRL takes effect for a line at the line's own copy
edge. The interface document gives the reset sequences (Resets), the access (Register port),
the registers, and when a CTRL write applies (Configuration fetch).

Scan and test inputs
====================

``scan_en`` and ``test_mode`` are both 0 in ``func`` and both 1 in ``shift``, where the resets
are held high and both clocks run at 40 ns. ``scan_en`` drives the test enable (SCE) of
every clock gate, so the gates are open while the chains shift, and at a capture edge each
gate follows its functional enable, which the shifted-in state drives. ``test_mode`` only
lets the reset pins drive the registers directly. The chains are stitched in the flow, so their
order and lengths follow the build (generated from the routed netlist).

.. include:: integration_tables.inc
   :start-after: .. chains start
   :end-before: .. chains end

Sign-off's electrical check, which wants a buffer or pad at each port that switches, passed
on the scan ports in final8. The SRAMs are not on the chains.

What neither sign-off mode times. Both modes hold ``scan_en`` and ``test_mode`` constant by
case analysis (0 and 0 in ``func``, 1 and 1 in ``shift``), so two things are timed in
neither:

- the scan enable's change between the last shift edge and the capture edge, and back: its
  buffer tree to the 7,853 scan-enable pins is not timed from a ``scan_en`` edge in either
  mode;
- a capture cycle with ``test_mode`` high and ``scan_en`` low: the clock gates on their
  functional enables, the reset synchronizers bypassed so that ``core_rst_n`` and ``cfg_rst_n`` reach the
  registers directly, and each register's D input, not its scan input, selected.

What such a capture cycle does, as opposed to when, is simulated by ``make scan-capture`` on
the signed-off netlist: it shifts a state into the chains with ``scan_en`` high, lowers
``scan_en`` for one capture edge with ``test_mode`` high, and checks that the 128 registers
of the pass-through's second data stage hold with that gate's enable scanned to 0 and load
with it scanned to 1. ``make scan-capture-test`` must fail on a copy of the netlist whose
gate SCE is moved to ``test_mode``. The check covers one gated group, not every gate.

The flow's own constraints leave both inputs free and give each an input delay of 40% of the
period it is timed against, and the flow repaired those paths; that is the flow's estimate,
not sign-off. On final5's database at
slow, on sign-off's extraction and the flow's constraints, ``scan_en`` reaches its last
register 4.0 ns after the pin (slack +0.276 ns against the 8.695 ns period and its 3.478 ns
input delay) and ``test_mode`` its last one 3.9 ns after it (+0.545 ns); both fit in one
40 ns cycle with room, but no sign-off check stands behind either figure. The tester must therefore allow for both:

- ``scan_en`` changes only in a cycle without a clock edge: hold it stable for at least one
  full 40 ns cycle before each capture edge and one full 40 ns cycle after it, on both
  ``core_clk`` and ``cfg_clk``;
- capture runs at the shift period of 40 ns, not at the functional 8.695 ns, since a capture
  with ``test_mode`` high is not signed off at speed;
- ``test_mode`` is set before the first shift and held high for the whole test, and
  ``core_rst_n`` and ``cfg_rst_n`` stay high through every shift and capture cycle.

SRAM ties
=========

The seven SRAMs are reached only through the block's logic. The wrappers tie every BIST input
low (``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``), tie ``A_DLY`` high and set ``A_BM`` to
all ones, through tie cells in the netlist. No BIST port of the macros reaches the block's
pins, so the top cannot run the macros' BIST.

Power and drop
==============

Sign-off measured the power on the workload run of the testbench (``test=workload``) in
``func`` at the typical corner, with activity from a run without cell delays, so glitch power
is left out. No power figure exists for ``shift``. The total lies inside the planning range of
30 to 60 mW.

.. include:: integration_tables.inc
   :start-after: .. power start
   :end-before: .. power end

The static drop over the block, with ideal supplies at its TopMetal1 pins, is well inside
the block's 3% share. The top's own drop, from the pads to the TopMetal1 stripes, adds to it
and must fit in what remains of the supply's budget.

.. include:: integration_tables.inc
   :start-after: .. drop start
   :end-before: .. drop end

Metal fixes
===========

The unit regions hold the base's spare sets (each with two scan flip-flops, two
multiplexers, NAND, NOR, AOI, OAI and XOR gates, two inverters and a buffer, named
``spare_NN_ROLE``), on no clock and with their inputs tied, so a later function change can be made on the routed database in metal
only. Release 1.3 made revision 2 that way, and its commit holds the scripts (``eco/`` at
a2780bf). The next metal fix follows the same steps:

#. The RTL change is written as a patch, and the bench and model changes with it. The patch
   is applied to a copy of the sources, and the copy is synthesized as the equivalence
   reference, so that ``make`` still rebuilds the base's database from the frozen tree.
#. A script on the signed-off routed database connects the chosen spares, ties off what they
   replace, routes only the changed nets and leaves every other wire, the grid's layers
   (TopVia1 to TopMetal2) and the pins as they are. A spare flip-flop goes on the nearest
   leaf of ``core_clk`` that arrives no later than the latest register pin.
#. The fix gets its own sign-off configuration with the base's limits, a ``[frozen]`` table
   and goals of zero cells added, removed, moved and resized.
#. ``except`` in ``[frozen]`` names the spare flip-flops that the fix puts on the clock, one
   by one (for revision 2 that would have been ``spare_68_ff0`` and ``spare_68_ff1``). A
   pattern such as ``spare_*_ff0`` exempts every spare flip-flop that it matches from the
   clock-tree keep, and release 1.3's table had that fault (release notes, Release 1.3).

Left to the top
===============

- Metal density and fill. The block carries no metal fill, and the block's DRC ran without
  the density rules (final8's DRC note: density was not checked). The top must fill over and around the block and check density on
  the assembled layout.
- The SRAM insides. The block's DRC took the SRAMs as the kit's black boxes.
- The TopMetal2 grid and its TopVia2 connections onto the block's TopMetal1 stripes, and the
  drop from the pads to them.
- The tree balance against the insertion delays above.
