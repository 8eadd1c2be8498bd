cts2 to cts4: balancing the gated branches in the tree step
===========================================================

The tree step alone (``do-4_1_cts`` of the flow, 4 threads) on cts1's placed database
(``3_place.odb`` of commit 02e388f; the RTL and flow inputs up to placement are unchanged at
16b6737), with ``flow/post_cts.tcl`` changed as below, to undo cts1's per-register trim
(``runs/cts_gating1.rst``). A rerun of cts1's script on that database gave cts1's database to
the byte (the same checksum), so the trials differ only by the script. Nothing was routed.

Where cts1's lateness came from
-------------------------------

The registers' slow-corner arrivals after the sub-tree balance, before any trim (the flow's
clock wire RC and sub-tree gaps), on cts1's tree:

- 1% to 99% of the 7,778 core_clk flip-flops lie within 2.159 to 2.606 ns, but the latest is
  2.888 ns. The per-register trim aims every register at the latest less 0.25 ns, so almost
  all of them were below its bound.
- The latest registers are far pins behind a ``clkreach_*`` leaf buffer on channel B's and the
  east region's leaf nets (``u_bm_pipe/s1_valid`` 2.888 ns, ``u_est/b_multiply[0]`` 2.818 ns),
  one buffer deeper than the other pins of their net.
- The free registers of the east sub-tree (median 2.582 ns) and the late tail of channel B's
  free registers (95th percentile 2.743 ns) come after the gated ones (east median 2.362 ns).
  The tree builder hangs each tap's register tree behind a chain of delay buffers (3 on
  channel A, 11 on channel B, 8 in the east), which aims it at the latest gated branch of the
  tap, and the changes after the builder moved that branch.

Changes and trials
------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change to ``flow/post_cts.tcl``
     - registers before the trim (slow)
     - branch trims (passes)
     - per-register buffers
     - trim buffers in all
     - registers after the trim (slow, with the gaps)
   * - cts1
     - release 1.3's script
     - 2.021 to 2.888 ns
     - 22, 42
     - 5,149
     - 5,213
     - 2.359 to 2.813 ns
   * - cts2
     - leaf buffers of far pins fed from their leaf driver's input net; the chain step
       written but never applied (its buffer delay was read in the wrong unit)
     - 2.021 to 2.753 ns
     - 13, 81
     - 1,646
     - 1,740
     - 2.346 to 2.734 ns
   * - cts3
     - cts2 with the chain step applied: one delay buffer off the east chain, two off
       channel B's
     - 2.021 to 2.595 ns
     - 96, 155
     - 230
     - 481
     - 2.339 to 2.579 ns
   * - cts4
     - cts3 with four branch trim passes in place of two
     - 2.021 to 2.595 ns
     - 96, 155, 110, 38
     - 4
     - 403
     - 2.406 to 2.580 ns

cts3 and cts4 also held a step that moves registers more than 0.03 ns after the 99th
percentile ahead of their leaf buffer; it found none in either, and is not kept.

``make clock-report`` on each database after the tree step's repair. This report estimates
clock wires with the signal wire RC of ``flow/parasitics.tcl``, not the clock wire RC the trim
aims with, so its spread is wider than the trim's; it is the same report as cts1's:

.. list-table::
   :header-rows: 1

   * - figure
     - cts1
     - cts3
     - cts4
   * - spread at slow / typical / fast
     - 494 / 316 / 251 ps
     - 376 / 279 / not read ps
     - 336 / 262 / 233 ps
   * - tree cells
     - 7,512, 99,848 um^2
     - 2,776, 56,834 um^2
     - 2,698, 56,127 um^2 (403 ``sg13g2_buf_2``, 316 ``buf_4``, 1,829 ``buf_8``, 8 ``buf_16``,
       142 gates)
   * - worst clock-pin slew, typical
     - 120 ps
     - not read
     - 121 ps
   * - hold buffers after the tree
     - 600
     - 380
     - 404
   * - setup after the tree's repair (flow estimate)
     - -0.02 ns
     - -0.00 ns
     - -0.00 ns
   * - SRAM clock lead at slow
     - not read
     - not read
     - 1.251 to 1.869 ns

At cts4's placement ``make check-floorplan`` gave unit region densities up to 56.0% (eigen_proj)
and 55.1% (est_fifo), before routing. The check failed there only on supply pins of the tree
step's repair buffers, which the flow connects later.

cts4's script is the flow's (``flow/post_cts.tcl``: leaf buffers at the far pins' depth, the
free branch step, four trim passes). Its clock power is not known until a routed build is
extracted and simulated: the tree has 741 more cells than release 1.3's 1,957, most of them
below gates.
