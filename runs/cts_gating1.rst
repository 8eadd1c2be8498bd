cts1: the first clock tree of the gated RTL
===========================================

``make cts NUM_CORES=6`` on commit 02e388f, the gated RTL with 138 gates, from an empty
build folder, to judge the gating at the tree step before any routed run. The flow is
release 1.3's.

What it gave:

- Placement: 142 gates (four copies for a second sub-tree), each moved to the centre of its
  registers, and 72 buffers from the split of gated nets over 450 um.
- Tree step: the trunk balance met its taps within 0.021 ns (A 2.366, B 2.345, E 2.383 ns at
  slow), and then the per-register trim put a buffer of its own on 5,149 registers::

     clock trim: pass 1, registers at 2.136 to 2.856 ns at slow
     clock trim: 5149 registers with a buffer of their own
     clock trim: 5213 buffers, registers at 2.359 to 2.813 ns at slow, with the sub-tree gaps

- ``make clock-report`` on ``4_cts.odb`` (placement estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (final14, routed)
     - cts1 (estimate after the tree)
   * - tree cells
     - 1,957, 39,743 um^2
     - 7,512, 99,848 um^2 (5,213 ``sg13g2_buf_2``, 1,832 ``buf_8``, 317 ``buf_4``, 8 ``buf_16``, 142 gates)
   * - spread at slow over the core_clk flip-flops
     - 300 ps
     - 494 ps over 7,778 pins (typical 316, fast 251)
   * - mean insertion at slow
     - not compared
     - 2.933 ns
   * - worst clock-pin slew, typical
     - 137 ps
     - 120 ps
   * - hold buffers after the tree
     - 376
     - 600
   * - setup after the tree's repair (flow estimate)
     - not compared
     - -0.02 ns

Cause. After the branch trim the registers still spread from 2.136 to 2.856 ns, because the
gated branches, each a gate and its own sub-tree, arrive later than the free leaves, and
many more registers are now on them. The last trim step gives every register more than
0.25 ns before the latest a buffer of its own, which release 1.3's tree needed for a few
eigen registers only. Here it took most of the free registers, which more than triples the
tree and would cost clock power that the gating is meant to save.

Next. The gated branches must be balanced in the tree step against the free leaves, so that
the latest register is not a late gated branch: build each gate's sub-tree shallow, hang
the gates earlier on the tree, and keep the per-register trim for the few that remain. This
run went no further than the tree. Nothing was routed, and no power was measured.
