make signoff in one command from a clean checkout (ms)
======================================================

Command, in a fresh clone of commit ed3e3db (the second pass's flow and RTL, with ``--record``
added to the sign-off call), with ``build/`` a link to an empty folder::

   make signoff NUM_CORES=8

It ran from 00:14:43 to 03:29:07 UTC, **3 h 14 min 24 s** of wall time (853 min of user
CPU), beside other runs of at most 7 threads. It rebuilt the block from RTL to GDS, ran
``signoff run signoff/chickadee.toml -j 8 --record`` and then the project's own checks, and
exited with an error because two of those checks failed (see below), as the target is
written to do.

Stages
------

=========================  ==========
stage                      wall time
=========================  ==========
synthesis                  2 min 48 s
floorplan                  26 s
global placement           3 min 13 s
resize and setup repair    13 min 14 s
detailed placement         49 s
clock tree and repair      3 min 7 s
global route and repair    18 min 2 s
detailed route             60 min 48 s
fill, GDS merge, report    3 min 43 s
flow in all                1 h 47 min
sign-off command           1 h 22 min (DRC 4,924 s, the longest)
project's own checks       5 min
=========================  ==========

Sign-off
--------

::

   PASS  lock, design, size, structure, bench, placement, antenna, grid, crossings, coverage,
         equiv, parasitics, corners, macros, constrained, exceptions, sdc, gatesim, routing,
         power, rtl, lvs, ir, mutants, drc, goals
   OPEN  electrical   6 of 19 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  clocks       11 of 16 items passed
   N/A   frozen, rebuilt, levels, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chickadee (not signed off): 26 passed; open: slack, clocks, electrical

The figures are those of the second pass's whole run to the last digit (setup -1.26131 ns,
hold -0.021008 ns, power 65.4517 mW, wire 4.96215 m; ``runs/signoff2.rst``): the build
repeats exactly at a fixed thread count. The run wrote ``runs/signoff.csv``; the whole run on
the third build (``runs/signoff3.rst``) has since written it again.

Own checks
----------

- ``make fourstate``: PASS.
- ``make scan-shift``: PASS (8 chains, 7,676 flops).
- ``make check-floorplan``: FAIL, regions cov 62.1%, bm_stage2 69.0%, eigen_proj 66.6%.
- ``make exception-scope``: PASS.
- ``make clock-report``: PASS at slow and fast (core_clk skew 527 / 308 ps).
- ``make acc-loop``: FAIL, setup -1.051 ns at slow (hold +0.538 / +0.134 ns).

This run is of the flow before the fitted wire RC (``runs/wire_rc.rst``). The flow at later
commits reads ``flow/parasitics.tcl``; its database cal1b, built in steps, has had a whole
sign-off run (``runs/signoff3.rst``), but ``make signoff`` has not yet run on that flow in one
command.
