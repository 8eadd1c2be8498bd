Second pass: synthesis to routed database
=========================================

The second pass rebuilt the block from the RTL with packed arrays (``runs/rtl_names.rst``)
in a clean build folder, with global-route capacity set by layer before global routing
(``flow/pre_global_route.tcl``: Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). Stages:
``make cts NUM_CORES=7``; the flow's global route (``do-5_1_grt``, 7 threads) and detailed
route (``do-5_2_route``, 8 threads), each started by hand so that the thread count stayed
fixed beside the other runs; ``make final NUM_CORES=8``.

Placement and clock tree
------------------------

The resize step's repair ended at -0.037 ns setup at the slow corner, and the repair after the
clock tree at -0.101 ns setup and +0.031 ns hold, against -0.030, -0.093 and +0.031 ns in the
first pass (fp4, cts1).

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          199288        110299           55.35%             0 /  0 /  0
   Metal3          364366        212060           58.20%             0 /  0 /  0
   Metal4          487380        152863           31.36%             0 /  0 /  0
   Metal5          617385        210491           34.09%             0 /  0 /  0
   Total          1668419        685713           41.10%             0 /  0 /  0

Metal2 demand fell from 182,829 to 110,299 against the first pass, and Metal4 and Metal5 took
the rest. The flow's repair on global-route parasitics ended at -0.019 ns setup (one endpoint)
and +0.030 ns hold; antenna repair ended with 0 violations. The step took 1,222 s.

Detailed route
--------------

::

   pass        1     2     3    4   5   6   7   8
   markers 18294  3161  2550   58   4   2   2   0
   minutes    10     9     8    5   0   0   0   0

against 32,142 / 13,459 / 12,338 markers and 23 / 20 / 19 minutes for the first three passes
of the first pass (``runs/route1.rst``). The antenna check after it found 37 nets; the
flow's repair and reroute cleared them (930 / 103 / 58 / 0 markers), a second check found 3,
and a third round ended with 0 markers and 0 antenna violations. The step took 70 minutes on
8 threads, against 132 for the first pass on the same count (both beside other runs).
