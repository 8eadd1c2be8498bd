final15: release 1.3's base rebuilt for the gating budget
=========================================================

The gating budget needs release 1.3's per-instance power on the workload, and the build
folder of final14 was no longer at hand. final15 rebuilt release 1.3's base in a fresh clone
of a2780bf with an empty build folder, at 12 threads as final14:

- ``make final NUM_CORES=12``, 10:32 to 11:43 UTC
- ``signoff run signoff/chickadee.toml -D variant=base --only parasitics -j 12``, to 11:44
- ``make eco NUM_CORES=12`` on that extraction, to 12:03
- ``signoff run signoff/chickadee.toml --only parasitics,power -j 12``, to 12:05

The flow was not run further, and no other check was run on this build.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - final14
     - final15
   * - power on the workload
     - 47.99
     - 47.991
   * - clock network
     - 10.48
     - 10.481
   * - sequential
     - 24.03
     - 24.035
   * - combinational
     - 12.21
     - 12.209
   * - SRAM
     - 1.27
     - 1.266

The figures equal final14's to the digits final14 gave, so the table (``power/instances.tsv``
of the power run, 167,346 instances) stands for release 1.3's base. From it
``make gating-budget`` takes the energy of a held ``sg13g2_sdfrbpq_1`` (median over the
estimator's and the covariance unit's flip-flops, 35.9 fJ a cycle), of a stopped one with a
quiet D (the eigen unit's V1 and V2 elements, 0.2 fJ) and of a gate (15.0 fJ closed, 85.7 fJ
more in each open cycle, from the eigen gates that stay closed and the pass-through gates,
open on 12.1% of the cycles). The eigen unit's W1 and W2 elements are stopped as well but
read 1.79 uW each, since their D pins follow a shared bus, which shows what an exposed D
costs.

The same build served two checks of the release 1.4 tree:

- ``make clock-paths`` on its ECO database with the power run's extraction passed with no
  ``STA-2204`` error in the log, now that paths that start or end at a port are skipped
  before their clocks are read.
- ``scripts/scan_capture.py`` on its placed database (``3_place.odb``), where every gate's SCE
  is still on ``test_mode``, failed as it must: with the enable of the pass-through's second
  data gate scanned to 0, 68 of its 128 registers did not hold. On a copy of that netlist
  with every SCE moved to ``scan_en`` it passed (64 of 128 registers loaded a changed value
  with the enable at 1).
