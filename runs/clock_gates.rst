Clock gates: long gated branches in the tree step
=================================================

The eigen unit's clock gates (``gen_element[*].u_z_gate`` with 84 registers, the ``v1``,
``v2``, ``w1`` and ``w2`` gates with 32) each clock registers spread along the datapath, over a
box of about 170 x 880 um for the ``w`` gates and 340 x 790 um for the ``z`` gates (median
Manhattan span 990 um over the 67 gates, on final8's ``3_place.odb``). ``flow/pre_cts.tcl``
moves every gate to the centre of its registers, and the tree builder grows one sub-tree per
gate over the whole box. In final7 the ECO stage had to take out the trim buffer ahead of
``gen_element[3].w2``, whose 32 registers came out latest on sign-off's extraction (2.129 to
2.448 ns at slow). We looked for the cause in the tree step.

Cause
-----

We read the clock arrival of every ``core_clk`` flip-flop at the slow corner twice: on
final7's tree-step database (``4_cts.odb``, placement parasitics with the clock wire RC of
``flow/clock_rc.tcl``) and on its routed base database with sign-off's base extraction.
Extraction less estimate, without the per-sub-tree gaps:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - median, ns
     - 95th percentile, ns
     - worst, ns
   * - free (on the ``core_clk`` sub-trees)
     - 4,068
     - +0.033
     - +0.056
     - +0.072
   * - gated (below a clock gate)
     - 3,695
     - +0.056
     - +0.089
     - +0.493

Two registers, one behind a reach buffer and one behind its own trim buffer, are left out
of the table. The gated registers run about 20 ps later than the free ones against the
estimate, which the trim absorbs. The outlier is one gate. The 32 registers of
``gen_element[3].w2`` arrive 0.167 to 0.493 ns after the estimate (2.129 to 2.448 ns on the
extraction). The first net below that gate, from its root buffer (``sg13g2_buf_8``) to eight
leaf buffers across the box, was estimated at 0.160 pF of wire and extracted at 0.385 pF,
2.4 times as much. Two more gated nets carried the same kind of error:

.. list-table::
   :header-rows: 1

   * - net
     - estimated wire, pF
     - extracted wire, pF
   * - ``clknet_0`` of ``gen_element[3].w2``
     - 0.160
     - 0.385
   * - ``clknet_3_3__leaf`` of ``gen_element[9].v1``
     - 0.090
     - 0.237
   * - ``clknet_3_3__leaf`` of ``gen_element[7].v1``
     - 0.083
     - 0.187

Summed over the clock nets outside the ``core_clk`` sub-trees, estimate and extraction agree
(42.65 against 42.07 pF), so the clock wire RC is right on average. The error is the detour
of single long nets through the datapath, which a placement estimate cannot see. Below every
eigen gate the first net spans about 1 mm (final8's placement: 1,071 um of wire at most,
0.217 pF of load), so any one of them can come out late, and the balance and trim never see
it. final8's ECO stage acted on all three nets: it took out the trim buffer ahead of
``gen_element[3].w2`` and gave the two ``v1`` leaves a stronger driver.

Fix
---

``flow/post_cts.tcl`` now splits the long gated nets after the tree is built, in a step
before the sink reach. Every net below a clock gate whose pins span more than 450 um has its
sinks halved by position along the longer side until each group spans 450 um or less. Every
group but the first gets a copy of the net's driver, placed beside it and on the same input.
The gated registers keep their depth, so the gated trees keep their timing against the free
ones and the balance and trim work as before. With the split, two eigen registers were left
up to 0.28 ns before the latest at slow (cg4), on leaves whose other registers are late, so
the bound for a register's own trim buffer went from 0.3 to 0.25 ns (cg5).

We also tried copying the clock gates themselves by location (the gate copy at each group's
centre, on the gate's own CLK and GATE nets). That moves the long wire onto the free tree,
which toggles every cycle, and the tree builder then grows a sub-tree under every copy. It
cost 1.4 to 2.5 mW of clock power on the estimate, widened the register range and was
dropped. Putting a new buffer below each group instead of beside the driver adds a level to
the gated registers and left them 0.1 ns late against the free ones.

Trials
------

Every trial ran the tree step alone (``do-cts``, 4 threads) on final8's ``3_place.odb``,
changing only the hooks named in the table. Registers are the tree step's own report at slow
with the sub-tree gaps. The other figures were read from the tree step's database at the
typical corner with placement parasitics and the clock wire RC of ``flow/clock_rc.tcl``:
gated net wire as wire capacitance over 0.143 fF/um, the worst flip-flop clock-pin slew, and
the "Clock" group of ``report_power`` with input activity 0.1. As in the release 1.2 trials
this power reads above sign-off, so only the differences count. Tree cells are the cells
that drive clock nets, without the gates.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - added cells
     - trim buffers
     - registers at slow, ns
     - longest gated net, um
     - worst gated load, pF
     - tree cells, um^2
     - slew, ps
     - clock power, mW
   * - cg0
     - none (final8's hooks)
     - 0
     - 256
     - 1.811 to 2.006
     - 1,071
     - 0.217
     - 1,901, 35,519
     - 114
     - 12.35
   * - cg1
     - gate copies, 450 um groups
     - 212 gates
     - 368
     - 1.934 to 2.234
     - 543
     - 0.116
     - 2,398, 45,970
     - 114
     - 14.88
   * - cg2
     - gate copies, 650 um groups
     - 95 gates
     - 723
     - 1.879 to 2.131
     - 617
     - 0.157
     - 2,508, 43,702
     - 114
     - 13.80
   * - cg3
     - a buffer below each 450 um group
     - 162 ``buf_8``
     - 218
     - 1.828 to 2.106
     - 594
     - 0.127
     - 2,024, 38,981
     - 114
     - 12.51
   * - cg4
     - driver copies, 450 um groups
     - 81 ``buf_8``
     - 228
     - 1.713 to 1.992
     - 600
     - 0.127
     - 1,954, 37,175
     - 114
     - 12.43
   * - cg5
     - as cg4, own trim from 0.25 ns
     - 81 ``buf_8``
     - 230
     - 1.808 to 1.992
     - 600
     - 0.127
     - 1,956, 37,193
     - 114
     - 12.43

cg5 went into ``flow/post_cts.tcl``. Against cg0 it halves the worst gated load and cuts the
longest gated net from 1,071 to 600 um, for 0.08 mW more clock power on the estimate, 55 more
tree cells (1,674 um^2, 4.7%) and the same slew. The register range at slow narrows from 195
to 184 ps. The worst gated load left (0.127 pF) is ``u_regs``'s ``scratch_clk`` net, which
spans less than 450 um.

Clock gate copies (gc1)
-----------------------

In release 1.3 the projection unit's x buffer moved into both channel mouths
(``runs/spares_gp.rst``), so its one clock gate fed 192 registers in channel A, 179 in
channel B and 13 in the east region. The tree step put the gate at the centre of its
registers, on sub-tree B's side of the middle bank row, and its gated tree reached channel A
round the east end of the bank row. On final10's tree step, sub-tree B's mean register clock
came out 0.42 ns later than final7's, the balance added nine buffers on the trunk to bring
the others up to it, and the trim added 327 buffers:

::

   clock balance: round 0, mean arrival at slow A 1.720 B 2.285 E 1.763 ns, spread 0.565 ns
   clock balance: 9 buffers between the trunk and the taps
   clock trim: 327 buffers, registers at 2.228 to 2.477 ns at slow, with the sub-tree gaps

``flow/pre_cts.tcl`` now gives a gate whose registers lie in more than one sub-tree a copy
for each further sub-tree, on the same clock, enable and test enable, and moves that
sub-tree's registers to the copy. Trial gc1 ran the tree step (3 threads) on final10's
``3_place.odb`` with that change:

.. list-table::
   :header-rows: 1

   * - tree step on final10's placement
     - final10
     - gc1
   * - sub-tree means at slow, round 0 (A / B / E)
     - 1.720 / 2.285 / 1.763 ns
     - 1.688 / 1.988 / 1.875 ns
   * - balance buffers
     - 9
     - 3
   * - trim buffers, own buffers
     - 327, 80
     - 121, 1
   * - registers at slow on the estimate
     - 2.228 to 2.477 ns
     - 1.969 to 2.218 ns

The copies went in with commit 0068b94, and final11 is the base run with them.

Not measured
------------

- No trial was routed or extracted, so the spread over the 7,765 flip-flop clock pins on
  sign-off's extraction, and whether the ECO stage's trim removal takes out nothing, wait for
  the next base run.
- The routed nets can still detour. The split shortens them, which lowers what a detour costs
  (about half the load, a quarter of the wire RC), but does not prevent it.
- Clock power at sign-off on the workload was not run. The trial estimate counts the gated
  trees at the input activity, not the workload's.
- Setup and hold after the tree step were taken from the tree step's own repair and not
  compared between trials.
