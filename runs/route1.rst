Global and detailed routing, first pass
=======================================

The first route started from the clock-tree database of run cts1 (``make route``,
NUM_CORES = 10). Global routing on Metal2 to Metal5 with the 0.3 layer adjustment found room
for every net::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          400659        182829           45.63%             0 /  0 /  0
   Metal3          499104        272344           54.57%             0 /  0 /  0
   Metal4          404716         82466           20.38%             0 /  0 /  0
   Metal5          491631        135883           27.64%             0 /  0 /  0
   Total          1796110        673522           37.50%             0 /  0 /  0

The antenna repair after it ended with ``[INFO ANT-0002] Found 0 net violations.`` The flow's
repair on global-route parasitics, with both corners loaded and the flow SDC, ended at::

       final |       9 |     111 |       65 |      0 |    36 |    +0.0% |    0.003 | ...
       final |       0 |     126 |            0 |    +0.4% |   0.030 |   0.000 | u_eigen/v2[44]$_DFF_P_/SCD

so setup and hold both met their margins there. ``make acc-loop`` on the same database, with
the clock tree propagated (CLOCK_TREE_BUILT = 1) and placement estimates of the wires, gave
the accumulate loop +0.764 ns of setup at the slow corner and +0.970 and +0.342 ns of hold at
the slow and fast corners.

Detailed routing was still running when this record was written. Its first pass left::

   [INFO DRT-0199]   Number of violations = 32142.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   6279      0    374      0     48      0     28
   Recheck             79      0   5153      0   2482      0   1241      0    877
   Short                0     74  12206    103   2971      5    126      1     87

after 16 minutes on 10 threads. The next two passes took 15 and 14 minutes and came down
slowly::

   [INFO DRT-0199]   Number of violations = 13459.
   [INFO DRT-0199]   Number of violations = 12338.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     4465    134     27      1
   Off Grid             1      0      0      0
   Short             7053    525    104     28

Nine tenths of that was Metal2 shorts and spacing. The fourth pass, where the router widens
its rip-up, cleared most of it, and the later passes came down to a few tens::

   [INFO DRT-0199]   Number of violations = 467.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 23.

The router was still working on the last markers when this record was written, and the run
was stopped with the session.

Second attempt
--------------

The same detailed route was started again from the global-route database of grt1 (``make
do-5_2_route`` of the flow, NUM_CORES = 8, beside other runs). Its passes repeated the first
attempt's figures exactly and went on to a clean ninth pass::

   pass        1      2      3     4    5    6    7    8    9
   markers 32142  13459  12338   467   85   30   23   23    0
   minutes    23     20     19     9    3    2    1    1   12

The 23 markers that stood for three passes were Metal2 spacing and shorts in four spots: three
among the eigen unit's gated clock nets for the W1 and W2 registers (near x = 1982, 2023 and
2064 um, y = 950 um) and one in the projection unit (2007, 1052 um). The check of antennas
after it found 70 nets over the ratio; the flow's repair added diodes and routed again, which
came down from 2957 markers to 0 in five passes (13 minutes), and the next check found 9.
