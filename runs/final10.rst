final10: first base with spare cells (stopped in global route)
==============================================================

``make signoff NUM_CORES=12`` in a clean clone of commit bc520ad (spare sets and the x
buffer in the channel mouths, gated nets over 450 um split by post_cts.tcl). The run
stopped in the global-route step; its build folder was lost with the machine, so the
figures below are those read from its logs while it ran.

- Tree step: sub-tree B came out about 0.42 ns later than the others, because the x
  buffer, now split between both channel mouths, had a single clock gate whose net ran
  to both. Worst setup slack after the tree and its repair: -0.06 ns at slow on the
  flow's estimate. This led to commit 0068b94 (a copy of such a gate for each further
  sub-tree; trial gc1 in runs/clock_gates.rst).
- Global route: the stock antenna repair's reroute stopped with GRT-0183 (heap
  underflow) on the clock net ``clkfanout_18_0_net`` (double-width rule, 276 um, 5
  pins), and the step failed. This led to commit a2a7dfc (the repair run from
  POST_GLOBAL_ROUTE_TCL, the net's rule dropped on GRT-0183) and 72023ae (the block
  routed again before the repair is retried).

Not reached: detailed routing, extraction, sign-off, the revision.

Trials on final10's tree-step database (global route only, builds lost with the machine):

- grt1 (12 threads): the first fallback, which dropped the net's rule and retried the
  repair at once, failed with ANT-0008: the failed reroute leaves no global routes.
- grt2 (6 threads): the block routed again after the rule was dropped ended with
  GRT-0116 and 4 overflows.
- grt3 (4 threads): as grt2 with ``-allow_congestion``; cut off with the machine before
  it ended, so no result. Commit 72023ae carries grt3's step untested on a failing net:
  final11 and later runs did not meet GRT-0183.
