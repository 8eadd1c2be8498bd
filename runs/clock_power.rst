Clock-network power: where final6's 12.07 mW goes, and the tree-step trials
==========================================================================

Where the power goes (final6)
-----------------------------

Read from sign-off's per-instance power table of final6 (``runs/final6.rst``; typical corner,
the workload's activity), summed over the clock cells by kind. "Gated" are the tree cells
below the 67 clock gates, "free" those on ``core_clk`` and ``cfg_clk`` above them.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - internal, mW
     - switching, mW
   * - free leaves and branches, ``sg13g2_buf_4``
     - 632
     - 2.703
     - 3.927
   * - free branches, ``sg13g2_buf_8``
     - 187
     - 1.484
     - 1.648
   * - trim buffers, ``sg13g2_buf_4``
     - 149
     - 0.369
     - 0.117
   * - dummy loads the tree builder adds (``clkload*``: 54 ``buf_8``, 42 ``buf_4``, 379
       inverters)
     - 475
     - 0.687
     - 0
   * - gated trees (``buf_4``, ``buf_8``)
     - 886
     - 0.169
     - 0.124
   * - trunk and taps, ``sg13g2_buf_16``
     - 4
     - 0.068
     - 0.120

The gated trees cost little on the workload (their gates are mostly off), so the power is in
the free tree. There, the leaves were small: with clusters of at most 60 um, 140 of its 641
leaf nets drove four registers or fewer (counted on final6's tree step database). The dummy
loads take 0.69 mW of internal power and add their input capacitance to the nets they hang
on.

Trials on final6's placement (tree step only)
----------------------------------------------

Each trial ran the tree step (``do-cts``, 3 threads) on final6's ``3_place.odb`` with
final6's hooks, changing only what the table names. The power is an estimate after the tree:
``report_power`` at the typical corner, placement parasitics with the clock wire RC of
``flow/clock_rc.tcl``, input activity 0.1, the "Clock" group. It reads final6's own tree at
13.7 mW, against 12.07 mW at sign-off (the gated trees toggle more in the estimate than on the
workload), so only the differences count. The slew is the worst flip-flop clock-pin slew on
the same estimate at typical (final6's tree: 78 ps here, 79 ps at sign-off). Registers are the
tree step's own report at slow, with the sub-tree gaps.

.. list-table::
   :header-rows: 1

   * - trial
     - leaf cluster
     - dummy loads
     - trim cell
     - trim buffers
     - registers at slow, ns
     - clock power, mW
     - slew, ps
   * - final6
     - 60 um
     - yes
     - ``buf_4``
     - 149
     - 1.796 to 2.091
     - 13.7
     - 78
   * - c1
     - 120 um
     - yes
     - ``buf_4``
     - 217
     - 1.826 to 2.081
     - 12.9
     -
   * - c2
     - 60 um
     - no
     - ``buf_4``
     - 253
     - 1.713 to 2.012
     - 12.9
     -
   * - c3
     - 120 um
     - no
     - ``buf_4``
     - 224
     - 1.752 to 2.037
     - 12.6
     -
   * - c4
     - 200 um
     - no
     - ``buf_4``
     - 271
     - 1.926 to 2.225
     - 12.2
     - 127
   * - c5
     - 120 um
     - no
     - ``buf_2``
     - 253
     - 1.750 to 2.036
     - 12.3
     - 104
   * - c6
     - 200 um
     - no
     - ``buf_2``
     - 313
     - 1.944 to 2.214
     - 11.9
     - 127
   * - c7
     - 150 um
     - no
     - ``buf_2``
     - 188
     - 1.870 to 2.146
     - 11.9
     - 112
   * - c8
     - 150 um
     - no
     - ``buf_2``, tree buffers ``buf_4``
     - 162
     - 1.977 to 2.209
     - 11.7
     - 112

The leaf cluster follows from the slew table of the specification's clock tree section: a
``sg13g2_buf_4`` leaf may drive about 590 um of wire at the 150 ps limit, and a cluster's wire
is about 2.5 times its span, so 150 um leaves about 375 um of wire and the estimate read
112 ps; 200 um gave no less power and read 127 ps. c7 went into ``flow/config.mk`` and
``flow/post_cts.tcl`` (commit 49e0877): 150 um clusters, no dummy loads, ``sg13g2_buf_2``
trims. Its free tree has 527 leaf nets, 11 of them with four registers or fewer. Scaled by the estimate's ratio (11.9 / 13.7), final6's 12.07 mW would come to about
10.5 mW; the sign-off figure is the run's, in its record. c8, with ``sg13g2_buf_4`` tree
buffers, was 0.2 mW lower still, but it changes every branch of the tree, and was not taken.

The gated trees keep ``sg13g2_buf_8`` leaves of about four registers in every trial (690 in
the eigen and projection box in c7 and c8): each gate's 32 or 84 registers lie across several
hundred microns of the datapath, so a cluster of 150 um holds only a few of them. They cost
little power but 16,300 um^2 of that box.
