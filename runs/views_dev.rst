Hand-off views on the third build (views_dev)
=============================================

``make view-files VIEWS=/var/cache/chickadee/views_dev/views_clean`` on cal1b's routed database
and signoff3's extraction, from an empty folder, at three jobs of one thread each: 212 s in all,
byte-identical to an earlier trial build. ``make views`` runs the same after ``make final``,
which was not called here, so the flow in the build folder was left alone.

.. list-table::
   :header-rows: 1

   * - step
     - sessions
     - each
   * - abstract (``write_abstract_lef -bloat_occupied_layers``)
     - 1
     - 8 s
   * - resolved SDC (``scripts/views/resolve_sdc.tcl``)
     - 6
     - 40 to 51 s
   * - resolved SDC read back (``scripts/views/check_sdc.tcl``)
     - 6
     - 30 to 44 s
   * - timing model, slow and fast (``scripts/views/timing_model.tcl``)
     - 2
     - 45 s and 33 s
   * - ``make check-abstract``
     - 1
     - 3 s
   * - ``make integration-tables``
     - 1
     - 5 s

Each session reads sign-off's SPEF onto the routed database. The first try gave over a thousand
``net not found`` warnings, because the clock tree builder escapes the slashes of the nets it
makes under a kept module and the extraction names them plainly. The scripts now make the names
plain before reading the SPEF, as sign-off's own export does, and no warning is left.

Resolved constraints
--------------------

The first resolution took the early latency for output ``-max`` delays and the late one for
``-min``. ``check_sdc.tcl`` failed on every output, both sides::

   check_sdc: 422 ports, largest slack difference 0.2615 ns
     bm_out_data[0] max: 3.3354, expected 3.5968
     bm_out_data[0] min: 0.1552, expected 0.4167
   check_sdc: FAIL, 408 port slacks differ by more than 0.002 ns in .../chickadee_func_slow.sdc

The difference is the late less the early latency of the reference register (2.749 - 2.488 ns).
OpenSTA counts an output delay from the reference pin on its own side, as it does an input delay,
and with that every file passes within 0.5 ps (the rounding to 1 ps)::

   check_sdc: 422 ports, largest slack difference 0.0005 ns
   check_sdc: PASS .../chickadee_func_slow.sdc

The latencies at the slow corner (2.488 / 2.749 ns on ``core_clk``) average 2.6185 ns, which is
signoff3's mean clock arrival (2.618 ns).

Abstract check
--------------

``make check-abstract`` passes on the built abstract (426 pins on Metal2, Metal3 and TopMetal1,
2578.08 x 1288.98 um, 6 obstructions). ``make check-abstract-test`` moves ``res_data[0]`` up by
0.84 um in a copy and expects the check to fail on it, which it does::

   check_abstract: 426 pins on Metal2, Metal3, TopMetal1, outline 2578.08 x 1288.98 um, 6 obstructions
     res_data[0]: shapes differ, abstract has Metal3 (2577.36 511.04 2578.08 511.24); database has Metal3 (2577.36 510.2 2578.08 510.4)
   check_abstract: FAIL, 1 differences between .../tests/abstract_pin_moved.lef and .../6_final.odb

Timing models
-------------

The slow and the fast model, each from its own session, differ as their corners should. Clock
to output at the stated load and the clock insertion (``max_clock_tree_path``) in ns:

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - fast
     - fast / slow
   * - ``core_clk`` insertion, latest / earliest
     - 2.889 / 0.794
     - 1.509 / 0.396
     - 0.52 / 0.50
   * - ``res_data[0]`` clock to output, 10 fF
     - 3.455
     - 1.694
     - 0.49
   * - ``bm_out_data[0]`` clock to output, 20 fF
     - 2.761
     - 1.248
     - 0.45
   * - ``iq_data[0]`` setup / hold
     - -0.694 / 0.774
     - -0.456 / 0.486
     -
   * - ``cfg_wdata[0]`` setup
     - 0.048
     - -0.052
     -

The second pass's views had 3.471 ns and 1.660 ns for ``res_data[0]`` (``runs/views1.rst``). The
setup values of the ``core_clk`` inputs are negative and move towards zero at the fast corner,
where the tree shrinks by 1.4 ns and the input path by less.

Rebuilt entries
---------------

``make views-commit`` copied the abstract and the two models to ``views/``. The entries of
``runs/views_rebuilt.toml.txt`` were appended to a copy of the configuration outside the
checkout, with ``built`` pointing at the trial folder instead of ``build/views``, and
``signoff run <copy> --only rebuilt -v --out /var/cache/chickadee/views_dev/signoff_rebuilt``
said::

   PASS  rebuilt      3 of 3 items passed, 1 s
           pass views/chickadee.lef: equals .../views_clean/chickadee.lef
           pass views/chickadee_fast.lib: 0 entries differ from .../views_clean/chickadee_fast.lib
           pass views/chickadee_slow.lib: 0 entries differ from .../views_clean/chickadee_slow.lib
   SIGNOFF PARTIAL trial_rebuilt (not signed off): 1 passed; ...

Not checked
-----------

- ``make views`` with its ``final`` prerequisite, and the entries with their real
  ``build/views`` paths.
- The timing models against a flat timing run of the block, and the session that writes them
  (no clock drivers, scan enable and test mode free) against any reference.
- ``chickadee.v`` read with the SPEF in a netlist-only session; the SPEF was read onto the
  routed database only.
- The scan chain table against ``make scan-shift``: the generator's own trace reaches every
  ``scan_out`` and counts 7,676 flops, the number of scan flops, but the lengths were not
  compared with that check's table.
- Power in ``shift``, which sign-off does not measure.
