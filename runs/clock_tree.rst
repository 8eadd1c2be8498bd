Clock tree redesign
===================

The third build (cal1b) carried the clock tree that the flow had built since the first pass:
2,316 ``sg13g2_buf_16`` and 67 clock gates, 107,120 um^2, 19 levels below the ``core_clk``
pin, insertion 2.81 to 3.44 ns at the slow corner and 26.8 to 28.3 mW of the block's 65 to
67 mW (signoff3's clock group: 28.27 mW). The tree builder had been given
``CTS_BUF_DISTANCE = 100``, a figure chosen on the platform's wire RC, and one buffer,
``sg13g2_buf_16``, for every level. Reading the tree (``make clock-report``, extended to list
the tree's cells by size, its levels and the worst clock-pin slew) gave three causes:

- The ``core_clk`` port net ran 1.49 mm from the north pin to the tree's root near the middle
  of the die and to the gates' tree, driven only by the port's assumed ``sg13g2_buf_4``. Then
  three to four delay buffers of the tree builder, 0.15 ns each at the slow corner, balanced
  the registers against the clock gates' branches. The root switched about 1.3 ns after the
  pin.
- The 67 clock gates lay where their enable logic had pulled them, 110 to 584 um from the
  registers they gate, and the tree builder grouped them in fours within 1,569 um (its
  default for non-register sinks), with sink wires of 2.7 mm on average.
- Every leaf was a ``sg13g2_buf_16`` driving at most 8 clock pins of 2.9 fF, where a
  ``sg13g2_buf_4`` gives about 66 ps of slew at the typical corner. The worst clock-pin slew
  (536 ps at the typical corner in sign-off, ``u_est/u_cordic``) sat on a leaf net spread over
  692 um below a chain of single-sink buffers.

The plan in the specification's clocking section follows from the fitted RC and the buffers'
output transition. The changes are in ``flow/config.mk`` (``CTS_ARGS``),
``flow/pre_cts.tcl`` (root buffer at the pin, clock gates moved to their registers) and
``flow/post_cts.tcl`` (SRAM clock taps from the delay buffers next to the trunk, with a
buffer beside each pin beyond 150 um).

Trials on cal1b's placement
---------------------------

Each trial built the tree again on cal1b's placed database (``3_place.odb``) with the
stage's own timing repair, at 3 threads, and ``make clock-report`` read it with the flow's
estimates. The SRAM lead is the mean register clock minus the SRAM clock arrival.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree cells (buf_16 / buf_8 / buf_4), area
     - levels
     - insertion at slow, mean
     - skew slow / typ / fast
     - worst clock-pin slew, typ
     - hold buffers
   * - cal1b
     - as built
     - 2,316 / 0 / 0, 107,120 um^2
     - 19
     - 3.046 ns
     - 631 / 456 / 378 ps
     - 314 ps (SRAM ``A_CLK``)
     - 415
   * - x1
     - plan's buffers, 500 um, 60 um clusters, gates moved
     - 935 / 51 / 727, 56,234 um^2
     - 13
     - 2.799 ns
     - 929 ps at slow
     - not read
     - 506
   * - x2
     - as x1 with 1,000 um and ``sg13g2_buf_16`` branches
     - 948 / 7 / 689, 55,234 um^2
     - 13
     - 3.001 ns
     - 855 ps at slow
     - not read
     - 525
   * - x4
     - x1 and the root buffer at the pin
     - 951 / 51 / 727, 56,959 um^2
     - 17
     - 2.848 ns
     - 909 / 670 / - ps
     - 171 ps (BIST clock pin, since excluded)
     - 575
   * - x5
     - x4 and gate clusters of 4 within 150 um
     - 949 / 51 / 727, 56,869 um^2
     - 15
     - 2.662 ns
     - 784 / 565 / 409 ps
     - 106 ps
     - 218
   * - x6
     - x5, SRAM taps on the delay buffers, no ``sg13g2_buf_16`` in the list
     - 985 / 51 / 691, 57,979 um^2
     - 15
     - 2.587 ns
     - 672 / 467 / 358 ps
     - 106 ps
     - 703
   * - x7
     - x6 with ``sg13g2_buf_8`` as the root buffer
     - 39 / 996 / 691, 37,358 um^2
     - 15
     - 2.679 ns
     - 947 / 569 / - ps
     - 131 ps
     - 701

A trial with ``-balance_levels`` gave the same tree as x1. The tree builder takes the root
buffer for the last H-tree level above the clusters, so a buffer list without
``sg13g2_buf_16`` (x6) changed nothing there, and only x7 replaced them. x7 saved another
20,000 um^2 but lost 275 ps of skew at the slow corner, so the flow keeps x6's settings. The
higher hold-buffer count of x6 and x7 against x5 was not traced.

The insertion delay stays about 2.6 ns at the slow corner: the trunk with its delay buffers
takes about 1.0 ns, four branch levels of ``sg13g2_buf_8`` about 0.3 ns each and the last two
levels 0.37 ns. The port budgets are set against the built tree, so the insertion itself costs
no slack, and the delay buffers are the tree builder's balance of the gated branches.

The build e1
------------

Run e1 took the flow from synthesis with the planned tree, the regions sized at 1.3 times
their synthesized area, the scan port buffers and long nets buffered at 800 um, at 8 threads.
``make clock-report`` on its tree (``4_cts.odb``, estimated wires):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, mean
     - skew
     - SRAM lead
     - worst clock-pin slew
   * - slow
     - 2.332 to 2.953 ns, 2.608 ns
     - 621 ps
     - 0.964 to 1.348 ns
     - 120 ps
   * - typical
     - 1.520 to 1.957 ns, 1.718 ns
     - 437 ps
     - 0.510 to 0.831 ns
     - 89 ps
   * - fast
     - 1.042 to 1.390 ns, 1.201 ns
     - 348 ps
     - 0.276 to 0.541 ns
     - 70 ps

The tree has 992 ``sg13g2_buf_16``, 51 ``sg13g2_buf_8``, 687 ``sg13g2_buf_4`` and the 67
gates, 58,239 um^2 in 15 levels, and the stage's hold repair added 244 buffers (415 on
cal1b). All seven SRAM clock pins hang on the trunk's delay-buffer net ``delaynet_16``
(0.876 ns at slow), six of them behind a buffer at the pin.

Global routing of e1 then failed (GRT-0116) with 31 overflows, on Metal3 to Metal5 at the east
ends of bank 5 (x 1,642 to 1,656 um) and in the west spine beside bank 4's north-west corner::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          364366        229582           63.01%             4 /  0 /  9
   Metal4          487380        158368           32.49%             0 /  1 / 13
   Metal5          617385        222913           36.11%             4 /  0 /  9
   Total          1668419        724319           43.41%             8 /  1 / 31

cal1b had routed with 0 overflow at 41.4% usage and 6.17 m of wire, e1 needed 6.43 m. The
long-net repair at 800 um had buffered 867 nets with 1,089 buffers, and the resizer itself
warned that a limit under 1,723 um lengthens the wires' delay (RSZ-0065). The limit went up
to 1,500 um for the next build. Whether the regions' new sizes added to the wire was not
separated.
