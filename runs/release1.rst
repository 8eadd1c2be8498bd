Release run (release 1.0)
=========================

``signoff run signoff/chickadee.toml --release -j 12`` in a clean clone of commit 4980259 in
the project's folder's parent (so that the lock check had the locked copies to compare), on
final4's build (``runs/final4.rst``: the flow, ECO stage, extraction and views of
``make signoff`` at ef0a8ea, whose flow and design inputs 4980259 leaves unchanged; 4980259
adds final4's record, ``runs/signoff.csv``, and documents). 21:57 to 22:06 UTC.

Verdict: ``SIGNOFF PASS chickadee: 31 passed; not applicable: frozen, levels, faults``. Beyond
final4's 29 checks, lock (the limits equal the locked copies) and record (the run's main
figures within 2% of ``runs/signoff.csv``) passed. DRC took 568 s at 12 jobs and found no
violation. frozen: the configuration freezes nothing; levels: no macro is a hardened block;
faults: no fault is listed.
