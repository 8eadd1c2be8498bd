East region: the corner beside the covariance SRAM
==================================================

The miss
--------

In final6 (``runs/final6.rst``) the eigen and projection box held 61.6% once routed. The four
east boxes (covariance band, second pass-through stage, eigen and projection, register port)
held 626,330 um^2 of cells on 1,027,900 um^2, 60.9% together, so no division of those boxes
could bring every one under 60%. Counted on final6's routed database, the corner of the east
region west of the covariance SRAM (x 1,670.6 to 1,962.0 um, y 7.6 to 136.3 um, 37,500 um^2)
belonged to no box and held one cell of 7 um^2. With it, the four boxes' cells come to 58.8%
of their area.

The plan (commit 49e0877)
-------------------------

- The covariance box runs from the core's south edge to the top of the covariance band and
  holds the SRAM; the SRAM moves to the box's east edge (x 1,860.0 um, pins still facing
  north into the box), and the second pass-through stage takes a 100 um column on the core's
  east edge beside it, from the south edge up (``bm_out_*`` pins over the same span).
- The SRAM and the cells of its wrapper (tie cells on its pins) are members of the
  covariance region, so that the placer counts the SRAM as that region's fixed area.
- The four boxes are sized from final6's routed areas at their common density, 58.8%: the
  eigen and projection box is 975 um tall (944.7 um in final6). On final6's cells it would
  hold 59.6%; the tree changes of the same commit (``runs/clock_power.rst``) took a further
  5,700 um^2 of clock buffers out of it on the tree step's trial.
- The placer's step limit (``MAX_PLACE_STEP_COEF``) is 1.0, against the stock 1.05.

Global placement trials
-----------------------

Each ran the global placement step alone (``do-3_3_place_gp``, 12 threads unless named) on the
floorplan of the plan named, from the same synthesis.

.. list-table::
   :header-rows: 1

   * - trial
     - plan
     - result
   * - gp-0
     - final6's boxes, 8 threads (control)
     - converged as final6 did: routability snapshot at iteration 164, two routability
       iterations, 25.6% inflation
   * - gp-a
     - covariance box over the corner and the SRAM's west part, the SRAM's east part under
       no box; SRAM not a member (8 threads)
     - the placer counted no fixed area in the box (utilization 38%), the region's overflow
       stayed near 0.6, divergence at iteration 910, fell back to a snapshot with overflow
       0.249
   * - gp-b
     - as gp-a, SRAM a member (8 and 12 threads, the same lines)
     - fixed area 72,170 um^2 counted (59.7%); routability snapshot already at iteration 8,
       since the mean overflow over the 15 groups starts at 0.607 with the six capture
       strips nearly spread; divergence at 904, fallback overflow 0.248
   * - gp-c
     - as gp-b, snapshot at a mean overflow of 0.5
     - snapshot at 201; the top-level group stuck near 0.19 to iteration 2,830; fallback
       overflow 0.221
   * - gp-d
     - as gp-c, the SRAM wrapper's cells in the covariance region
     - the same: fallback overflow 0.220
   * - gp-e
     - the plan above with the stock step limit (SRAM wholly inside the box; 10 threads)
     - snapshot at 130; at iteration 670 the length grew by 22% in one step; fallback
       overflow 0.226
   * - gp-f
     - the plan above with step limit 1.0
     - converged at iteration 2,608 (overflow 0.0997); one routability iteration, which did
       not reach the congestion target, so the placer went back to its least congested state
       without inflation

The divergence message of the placer advises a smaller step limit; at 1.0 the steps stayed
stable. gp-f's placement carries no routability inflation, against 25.6% in final6, so its
routing congestion is judged at global route in the full run (runJ).
