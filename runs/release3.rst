Release run (release 1.2)
=========================

``signoff run signoff/chickadee.toml --release -j 6 --out build/signoff/release`` in a clean
clone of commit e936c2b in the project's folder's parent (so that the lock check had the
locked copies to compare), on final8's build (``runs/final8.rst``: final7's flow database from
a clean clone of 49e0877, then the ECO stage, extraction and views of ``make signoff-eco`` at
b23fd47; e936c2b changes no design, flow or constraint file of b23fd47 and adds final8's
views, ``runs/signoff.csv`` as final8's whole run wrote it, the emptied ``signoff/pending``
and documents). 09:52 to 10:07 UTC.

Verdict: ``SIGNOFF PASS chickadee: 31 passed; not applicable: frozen, levels, faults``. Beyond
the whole run's checks, lock (the limits and the bench equal the locked copies), rebuilt (the
committed views equal the ones rebuilt from final8's database) and record (the run's figures
against ``runs/signoff.csv``, 20 of 20) passed. DRC took 684 s and found no violation; in a
release of over 10,000 cells the kit's extra rules are not run (final8's whole run ran them,
0 violations in 2,128 s). ``signoff/pending`` holds no row.

Figures of the run, equal to final8's whole run: setup +0.164 ns and hold +0.075 ns at worst,
47.35 mW on the workload (clock 10.46 mW), port skew 0.117 ns, clock-pin slew 131 ps, 53,782
placed cells, 61.0% routed utilization, DRC 0.
