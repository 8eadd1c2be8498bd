Own RTL benches for the two mutants that the design's bench does not catch
==========================================================================

Sign-off's mutant check (``signoff run signoff/chickadee.toml --only mutants``, CI's
``make bench-signoff``) has listed the same two survivors since release 1.4. Both are
listed again by the run of this change:

- survivor 12: ``rtl/cfp_divider.sv:36``, ``u_eigen.u_divider.remainder_q[31]`` stuck at 0
  in ``take ? difference[32:0] : remainder_q`` (Yosys's ``$mux``, pin B, bit 31 of 32);
- survivor 13: ``rtl/cfp_seq.sv:99``, ``u_seq.fetch_start`` is never reset.

The check runs the design's bench, which is locked, on the RTL as Yosys flattens it. This
change adds one own bench for each mutant, and one ``[[fault]]`` in
``signoff/chickadee.toml`` for each, which plants the change and requires the bench to fail.
The mutant check still counts both as survivors, for the reasons given below.

Divider: ``make divider``
-------------------------

``tests/divider/divider_tb.sv`` drives ``cfp_divider`` alone. For each exponent n from 0 to
31 it divides by 2^n, 2^(n+1) - 1, the divisors next to them and next to 2^n + 2^(n-1),
and 40 random divisors in [2^n, 2^(n+1)). Each quotient must equal 2^(n+16) / N rounded to
nearest, done must pulse once and at the same delay every time, and the quotient must hold
after done.

On this change's RTL: 1,497 divisions, done 20 cycles after start, 0 errors.

With the fault's patch (``tests/cases/divider_remainder_bit31/cfp_divider.patch``, bit 31
stuck at 0 on the multiplexer's no-subtraction input): 46 errors, all at n = 31; the first is
N = 0xffffffff, quotient 0x00000 against 0x08000.

Why the design's bench cannot catch it, by reasoning and not by a proof run: the
specification (Number formats; Scaled inverse) bounds N below 2^31 and n to 24 to 30.
When the divider keeps the remainder, the remainder is below the divisor, so below 2^31,
and its bit 31 is 0 for every division that the design starts. The mutant shows only for
n = 31, which the unit's ports allow and the design never drives.

Fetch strobe: ``make reset-fetch``
----------------------------------

``tests/reset_fetch/reset_fetch_tb.sv`` drives the whole design in Icarus Verilog. It loads
a line and pulls ``core_rst_n`` low 2 ns after each of the seven ``core_clk`` edges from
the one that takes the line's last sample (offsets 0 to 6). After each reset it watches the
core's fetch request (``u_regs.fetch_req_q``) for 300 cycles with no line loaded. The request
must stay low and ``res_valid`` at 0 (the interface, Resets: a core reset aborts the line
and drops the request). At least one case must meet the strobe high, and a last line loaded
without a reset must raise the request within 20 cycles.

On this change's RTL: 7 cases, the strobe high at offset 3, no request after any reset, and
the last line's request 6 cycles after its last sample.

With the fault's patch (``tests/cases/fetch_start_lost_reset/cfp_seq.patch``, the reset of
``fetch_start`` removed): the case at offset 3 fails. The strobe stays high through the
reset, so the first edge after it sets the pending flag, and a fetch goes out with no line.

The request is read by its hierarchical name because no port was found to show the extra
fetch. It copies CTRL into the holding word once more and sets the core's rank register.
Each line's own fetch overwrites both before that line uses them. The sequences below were
worked through by reasoning, not by a proof run:

- With ``cfg_clk`` running, the extra fetch ends within about 40 core cycles, and the next
  line needs 3,072 samples before its own fetch.
- With ``cfg_clk`` stopped or ``cfg_rst_n`` held, CTRL cannot change until the extra request
  is answered. The next line's request, if it has come, is answered at the same edge and
  with the same word.

Also run on the mutated RTL, and not catching it:

- ``make fourstate``, Icarus with X at power-up, passed. The strobe is X only until the
  first edge after the release, and an ``if`` on X takes its else branch, so the pending
  flag stays 0.
- The bench as an ``[[extra_bench]]`` of the mutant check does not build, because the check
  flattens the RTL (``Can't find definition of 'u_seq' in dotted scope``). It is therefore
  an own bench.

Runs
----

All on the change that added the benches (457423e), in the project's folder:

- ``make divider`` and ``make reset-fetch``: both PASS, as above.
- ``signoff run signoff/chickadee.toml --only faults``: 2 of 2 items passed. Both commands
  exited with 2 and printed ``DIVIDER FAIL`` and ``RESET_FETCH FAIL``.
- ``make bench-signoff``, which now includes ``faults``: lock, design, bench, coverage,
  mutants and faults passed, mutants 28 of 30 and 20 of 20, with survivors 12 and 13 as
  above.
- ``make fourstate`` and ``make fourstate-test``: both still pass. Their bench now takes the
  ports from ``tests/common/chickadee_ports.svh``, which it shares with the new bench.

Whole run
---------

On the release 1.5 build, final20 (``runs/release6.rst``), in a fresh clone of 876e82b whose
``build/`` linked to final20's build folder, 00:31:24 to 01:11:38 UTC::

   signoff run signoff/chickadee.toml -j 8 --out build/signoff/whole_876e82b

Verdict: ``SIGNOFF PASS chickadee: 32 passed; not applicable: frozen, levels``, with faults
2 of 2, record 20 of 20 and mutants 28 of 30 and 20 of 20 (the same two survivors). DRC took
2,395 s. A CI run at 7 threads ran beside it for its first 10 minutes.
