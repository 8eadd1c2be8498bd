Whole sign-off run on the third build (signoff3)
================================================

``signoff run signoff/chickadee.toml -j 8 --record`` on cal1b's routed database
(``runs/wire_rc.rst``: the flow with the fitted wire RC and the repair after the global-route
antenna repair), 03:39 to 05:07 UTC (1 h 28 min; DRC 5,107 s), beside a global and detailed
route of 7 threads for part of the time::

   PASS  lock, design, size, structure, bench, placement, antenna, coverage, crossings, grid,
         equiv, parasitics, corners, macros, constrained, exceptions, sdc, routing, gatesim,
         power, ir, rtl, lvs, mutants, drc, goals
   OPEN  electrical   8 of 19 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   N/A   frozen, rebuilt, levels, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=40196 die_area_um2=3.3231e+06 core_area_um2=3.2597e+06
            cell_area_um2=1.0963e+06 wire_length_um=5.0261e+06 power_mw=67.039 period_ns=8.695
            setup_slack_ns=-0.25573 hold_slack_ns=-0.055659 ...
   SIGNOFF OPEN chickadee (not signed off): 26 passed; open: slack, clocks, electrical

The open items are those of the partial run on the same database (``runs/wire_rc.rst``):
setup -0.256 ns at slow (13 endpoints, TNS -1.31 ns), hold -0.056 ns at fast (8 endpoints),
8 slew and 7 capacitance pins at slow, SRAM data-pin slew at typical and fast, port_buffers
(10 scan ports), and 4 clock pins over the slew limit at typical (536 ps at most); the core_clk
port skew passes. Each stands in ``signoff/pending``. ``runs/signoff.csv`` is this run's
record, in place of the one that ``make signoff`` wrote on the previous flow
(``runs/make_signoff.rst``).

The database was built in steps (resize to global route from the second pass's placed
database, then the global-route step again with the repair hook, then detailed route and
finish, at 7 threads), not by ``make signoff`` in one command.
