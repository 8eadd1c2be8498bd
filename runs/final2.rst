make signoff on the planned tree with the ECO stage (final2)
=============================================================

``make signoff NUM_CORES=12`` from a clean clone of commit 81fd9a7, with an empty build folder,
started at 14:35 UTC. The flow ran from synthesis to the routed database in 50 minutes:
global route with 0 overflow, the estimate after the global-route repair at setup +0.162 ns
and hold +0.100 ns, detailed routing to 0 markers (1,970 after the first pass), 168,337
instances of which 7,676 flip-flops, 1,797 clock buffers, 67 clock gates and 9,225 repair
buffers. Sign-off's extraction of that database (``-D variant=base --only parasitics``)
passed in 74 s. The ECO stage then stopped at once: the base extraction's folder reached
OpenROAD as a relative path, and the flow's make runs it in its own folder. Commit 332b38b
passes it as an absolute path, and ``make signoff-eco NUM_CORES=12`` went on from there on the
same build.

Sign-off on the flow's database
-------------------------------

``signoff run -D variant=base --only slack,electrical,clocks`` on the flow's routed database:

- setup at slow -0.216 ns, 3 of 15,933 endpoints, total -0.261 ns; the worst path runs from
  ``gen_lane[0].u_lane/s1_a_re[14]`` to ``s2_row[188]``;
- hold at fast -0.017 ns, 3 endpoints, in ``u_est/u_cordic``;
- 7 capacitance pins over at slow (``gen_bank[2].capture_q[63]`` 327.7 fF), no slew pin;
- ``core_clk`` port skew 0.797, 0.633 and 0.517 ns at slow, typical and fast: the result
  FIFO's registers are clocked 0.8 ns after the mean (3.074 against 2.276 ns at slow); and
  4 clock pins over the 150 ps slew limit at typical, worst 1,256 ps at
  ``u_bm_pipe/s1_valid``. The cause was not traced in this session.

The ECO stage
-------------

The stage (``flow/eco.tcl``, ``runs/eco2.rst``) read that database with the base extraction,
repaired it and routed 141 nets again in 14 minutes at 12 threads, to 0 markers after two
antenna rounds. Its own extraction afterwards read setup -0.296 ns (total -0.413 ns), hold
+0.007 ns and 1 capacitance pin. Its repair had estimated both met before the route; the
rerouted nets of the worst path came out longer than their estimate.

Whole run on the ECO's database
-------------------------------

The views were built from the ECO's database and its extraction, and the whole run started at
about 15:51. These checks had reported when the session ended, with DRC still running:

- pass: lock, design, size, placement, structure, bench, antenna, grid, crossings, equiv,
  coverage, parasitics, corners, macros, constrained, exceptions, gatesim, sdc, power,
  routing, mutants, rtl, ir (static drop 0.10% on VDD and 0.12% on VSS), lvs;
- open: slack (setup -0.296 ns at slow, 3 endpoints; hold met), electrical (1 capacitance
  pin, ``u_cov/op_col_q[0][21]`` 316.4 fF), clocks (as on the flow's database);
- error: rebuilt, since no views were committed at 81fd9a7. The abstract and the two timing
  models of this run are committed in ``views/`` since; they are not signed off.

Not run or not read: the DRC result, the power figures by group, the record and goals checks,
and the project's own checks after the whole run (``signoff-checks``). ``runs/signoff.csv``
was not written by this run.
