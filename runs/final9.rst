final9: release 1.2's flow from a clean clone, in two steps
============================================================

A check that release 1.2 rebuilds from committed files. ``make signoff NUM_CORES=12`` in a
clean clone of commit d59f0a2 with an empty build folder, started 08:31 UTC. Its flow files
up to the ECO stage are those of 49e0877, b23fd47 and the release commit e936c2b. The run was
stopped once the flow and the base extraction were done (09:33), because d59f0a2's ECO stage
is not the release's. The clone was then moved to commit 75fb3c2, which has b23fd47's ECO
stage and final8's views, and ``make signoff-eco NUM_CORES=12`` ran from 09:51 to 10:51 UTC
and exited 0.

- The flow repeated final7. The routed database's digest in the flow's log equals final7's
  at detailed routing, fill and final. The global-route step's digest differs, though its log
  is line for line final7's apart from paths and times. The base extraction's slow SPEF equals
  final7's, apart from its date and paths.
- The ECO stage repeated final8's lines: 91 cells new, 1 removed, 6 resized, 844 nets routed
  again, ``clktrim_113`` taken out, two SRAM outputs buffered.
- The whole run ended ``SIGNOFF PASS chickadee: 29 passed; not applicable: lock, frozen,
  levels, faults, record``, with rebuilt among the passes: the committed views equal this
  build's. Its ``runs/signoff.csv`` is final8's line for line. The abstract, both timing
  models and the netlist equal final8's byte for byte. DRC found 0 violations in 1,985 s.
- Every own check passed, with final8's figures: spread 440 ps at slow, acc-loop setup
  +0.483 ns, check-floorplan, clock-paths with its failing case, rc-correlation, scan-shift,
  fourstate, exception-scope and check-abstract-test.

What this is not: ``make signoff`` as one command in a fresh clone of the release commit. The
two steps ran the same files at the same thread count, but at two commits.
