final11: base with gate copies and the own antenna repair (cut off)
===================================================================

``make signoff NUM_CORES=12`` in a clean clone, moved to commit a2a7dfc before its global
route. It was cut off in the repair after global routing, when the machine it ran on was
shut down; its build folder was lost with that machine. Figures read from its logs while
it ran:

- The tree step with the x buffer's gate copied (0068b94) passed.
- The antenna repair ran in POST_GLOBAL_ROUTE_TCL without GRT-0183: 366 diodes, then 12
  more in a second round. After it, setup at slow on the flow's estimate -0.277 ns (TNS
  -4.02 ns), hold +0.091 ns.

Not reached: the end of the repair after global routing, detailed routing, extraction,
sign-off, the revision.
