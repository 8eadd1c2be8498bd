make signoff on the final flow (final4): SIGNOFF PASS
======================================================

``make signoff NUM_CORES=12`` in a clean clone of commit ef0a8ea with an empty build folder,
20:06 to 21:57 UTC (1 h 51 min). The target ran the flow, sign-off's extraction of the flow's
database (``-D variant=base --only parasitics``), the ECO stage, the extraction of the ECO's
database, the views, the whole run (with ``--record``) and the project's own checks. The
target exited with an error because ``make check-floorplan`` failed (below); the whole run
passed.

Flow
----

The flow's results repeat final3's (``runs/final3.rst``, commit 774c23a, whose flow inputs
are the same) step for step at 12 threads: 38,037 cells at synthesis, 8 leaf buffers for far
clock pins, 782 hold buffers after the tree, global route with 0 overflow (41.8% usage) and
the estimate after its repair at setup +0.016 ns and hold +0.100 ns, detailed routing from
17,473 markers after the first pass to 0.

ECO stage
---------

On the base extraction: setup +0.041 ns at slow, hold +0.012 ns at fast, 8 capacitance pins.
With the capacitance margin of 25% and the setup margin of 0.15 ns: 75 new cells, 313 pins
reconnected, 148 nets routed again in 14 minutes to 0 markers; its own extraction afterwards
read setup +0.007 ns, hold +0.059 ns and no slew or capacitance pin, as eco3e
(``runs/eco3.rst``).

Whole run on the ECO's database
-------------------------------

``SIGNOFF PASS chickadee: 29 passed; not applicable: lock, frozen, levels, faults, record``
(lock and record have nothing to compare with in a clone outside the project's folder; the
configuration freezes nothing; no hardened block; no fault listed). DRC took 2,120 s and found
0 violations; ``runs/signoff.csv`` is this run's record.

.. list-table::
   :header-rows: 1

   * - figure
     - final4
   * - setup slack, func, slow / typical / fast
     - +0.007 / +2.472 / +3.327 ns
   * - hold slack, func, slow / typical / fast
     - +0.200 / +0.114 / +0.059 ns
   * - port skew (core_clk), clock-pin slew at typical
     - 0.299 ns, 115 ps
   * - clock latency at slow (mean register arrival)
     - 2.207 ns
   * - placed cells, utilization once routed
     - 54,808, 62.2%
   * - wire, vias
     - 4.92 m, 401,170
   * - power on the workload (clock, sequential, combinational, SRAM)
     - 51.8 mW (14.3, 24.3, 11.9, 1.27)
   * - static IR drop, VDD / VSS
     - 0.081% (0.97 mV) / 0.079% (0.95 mV)
   * - coverage of lines / branches, mutants (all / control)
     - 98.9% / 98.3%, 90% / 95%

The worst setup path at slow runs from ``gen_lane[0].u_lane/res_im[0]`` to
``u_eigen/peak_q[40]``.

Views
-----

``make view-files`` wrote the views from the ECO's database and its extraction, and
``make check-abstract`` passed on them (426 pins on Metal2, Metal3 and TopMetal1, outline
2,578.08 x 1,288.98 um, 6 obstructions), as did each resolved SDC's port check. The committed
``views/chickadee.lef``, ``chickadee_slow.lib`` and ``chickadee_fast.lib`` (built from eco3e,
``runs/eco3.rst``) are byte for byte the ones this run built, and sign-off's rebuilt check
passed.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
   * - ``chickadee.gds``
     - 71,731,372
   * - ``chickadee.v``
     - 9,988,021
   * - ``chickadee.lef``
     - 77,030
   * - ``chickadee_slow.lib`` / ``chickadee_fast.lib``
     - 338,894 / 338,893
   * - ``chickadee_{slow,typ,fast}.spef``
     - 60,604,383 / 60,604,380 / 60,604,383
   * - ``chickadee_{func,shift}_{slow,typ,fast}.sdc``
     - 10,131 to 10,323 each

The slow and fast timing models differ as their corners should: at fast, ``core_clk``'s
latest insertion is 1.895 ns against 3.576 (0.53 times), clock to output on ``res_data[0]``
1.564 ns against 3.709 (0.42 times) and on ``bm_out_data[0]`` 1.317 against 3.050, the hold
requirement on ``iq_data[0]`` 0.582 against 1.261 ns; ``cfg_wdata[0]``'s setup is the one
listed arc that grows in magnitude at fast (-0.082 against -0.057 ns). The table is generated
in ``doc/integration_tables.inc``.

Own checks (``signoff-checks``)
-------------------------------

- ``make fourstate``, ``scan-shift`` (8 chains: seven of 1,105 to 1,110 flops on core_clk,
  one of 88 on cfg_clk; 7,853 flops), ``exception-scope``, ``rc-correlation`` (setup gap 99th
  percentile 0.213 ns, hold 0.054 ns; nets of 0.1 pF or more +1.6%) and
  ``check-abstract-test`` (the abstract with ``res_data[0]`` moved fails): pass.
- ``make acc-loop`` on the whole run's extraction: setup +0.212 ns at slow, hold +0.890 ns
  at slow and +0.330 ns at fast: pass.
- ``make clock-report`` on the extraction: 1,805 tree cells (979 ``sg13g2_buf_16``, 51
  ``sg13g2_buf_8``, 708 ``sg13g2_buf_4``, 67 gates), 57,954 um^2, 15 levels. ``core_clk``
  insertion 1.868 to 3.815 ns at slow (mean 2.318 ns, spread 1,947 ps), 1.184 to 2.688 ns at
  typical (1,504 ps), 0.803 to 2.011 ns at fast (1,208 ps); SRAM lead 1.160 to 1.347 ns at
  slow, 0.663 to 0.825 at typical, 0.401 to 0.548 at fast; worst clock-pin slew 164 ps at
  slow, 115 ps at typical, 80 ps at fast: pass.
- ``make check-floorplan``: fail, regions eigen_proj 64.6% and bm_stage2 61.9% against 60%
  (cov 57.4%, est_fifo 54.1%, loader 50.4%, regs 50.3%, lanes_seq 48.2%, the capture strips
  32.0 to 43.0%).
