Timing ECO on the routed database, first attempts
=================================================

The flow repairs timing for the last time at global routing, on estimated wires. The first
whole sign-off run on a routed database (``runs/signoff1.rst``) found the extracted wires far
heavier, so ``flow/eco.tcl`` was written as a stage of its own (``make eco``): it extracts
the routed block with the kit's OpenRCX rules and the cut resistances that sign-off sets,
scales the capacitance by 1.12 and 0.88 for the slow and fast corners as sign-off does, and
then buffers SRAM clock pins that lie far from their tree net, runs ``repair_design``,
``repair_timing -setup`` (margin 0.05 ns) and ``repair_timing -hold`` (margin 0.05 ns),
legalizes only the new and resized cells, and routes the changed nets again.

Its own extraction gave the same figures as sign-off on the same database (setup -1.200 ns
against sign-off's -1.2002 ns, hold -0.076 against -0.0755 ns at the fast corner), so the
repair worked on the figures that sign-off judges.

On the first pass's routed database
-----------------------------------

::

   eco: routed database, extracted
   worst slack max -1.200
   worst slack min -0.076
   tns max -129.30
   [INFO RSZ-0034] Found 56 slew violations.
   [INFO RSZ-0035] Found 82 fanout violations.
   [INFO RSZ-0036] Found 145 capacitance violations.
   [INFO RSZ-0038] Inserted 240 buffers in 237 nets.
   [INFO RSZ-0094] Found 452 endpoints with setup violations.
       final | ... |    0.050 | ...
   [INFO RSZ-0046] Found 74 endpoints with hold violations.
       final | ... |   0.051 | ...
   eco: 1127 nets to route again, 7 SRAM clock buffers

The seven SRAM clock pins were 449 to 994 um from the tree buffers that drive them. Setup and
hold both met their 0.05 ns margins before routing. The detailed route then stopped on
``DRT-1010 Unsupported non-orthogonal wire`` at 164 nets that the ECO had not touched, all of
them wires into the SRAM pins (y = 126.21, 198.77, 548.23 and 739.31 um) or the east ports,
which lie off the routing grid. A trial that only destroyed the wires of the 2,681 nets on
SRAM pins and ports and routed them again on their stored guides met no DRT-1010 and left
3,917 markers after its first pass; it was stopped there to free the cores.

On the second pass's routed database
------------------------------------

With those nets routed again too, the stage ran on the routed database of the second pass
(the RTL with packed arrays, per-layer global-route capacity)::

   worst slack max -1.261
   worst slack min -0.081
   tns max -347.13
   [INFO RSZ-0034] Found 106 slew violations.
   [INFO RSZ-0036] Found 178 capacitance violations.
   [INFO RSZ-0038] Inserted 253 buffers in 307 nets.
   [INFO RSZ-0094] Found 866 endpoints with setup violations.
       final | ... |    0.036 | ...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 156 endpoints with hold violations.
       final | ... |   0.051 | ...
   eco: 4086 nets to route again, 7 SRAM clock buffers

Setup came to +0.036 ns (short of the margin, still positive) and hold to +0.051 ns before
routing, with 710 cells moved by legalization (largest move 220 um). The detailed route of
the 4,086 nets did not converge: its first pass counted 164,559 markers at 30% of the die and
326,002 at 60%, against 3,917 for the trial above, and it was stopped. The cause was not
found in this pass. Two things differ from the trial: the nets of the 60 instances whose pins
the repair swapped keep their old wires, since only new, resized and moved cells count as
touched; and the resizer's new nets are routed on guides from the incremental global route.
Neither was tested.

A third run repeated the stage on the first pass's database with the SRAM and port nets
included (3,769 nets to route again) and stopped the router after its first pass. The repair
reached the same figures as before, and the first pass of the reroute ended at::

   [INFO DRT-0199]   Number of violations = 759426.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing      365      0  25769      0   4801      0   3420      0    412
   Min Area             0      0 142258      0  26022      0   4732      0     86
   Recheck              3      0    837      0   1242      0    772      0    427
   Short                0      3  44843     11 373202     24  56874     23  73296

with 4.995 m of wire against 4.902 m before. So the explosion does not depend on the
database: it comes with the repair, not with the SRAM and port nets alone. Metal3 shorts and
Metal2 minimum-area markers make up most of it.

The stage therefore stays out of ``make final``, and the sign-off run of this pass
(``runs/signoff2.rst``) is on the routed database without it.
