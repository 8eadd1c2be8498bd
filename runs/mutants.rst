Mutants and coverage
====================

``signoff run signoff/chickadee.toml --only mutants,coverage`` on the RTL at LANES = 1.

First run at one lane
---------------------

The bench caught 25 of 30 mutants over all modules and failed the bar of 26::

   FAIL  mutants      1 of 2 items passed, 236 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors were a lost reset on the eigen unit's deflation issue flag, bit 31 of the
divider's remainder, a lost reset on the sequencer's fetch pulse, a bank read enable stuck at
1, a lost reset on the cfg reset synchronizer's second stage, the core reset synchronizer's
first stage stuck at 1, the STATUS request stuck low, the configuration holding word's load
inverted, and bit 15 of the line counter.

Better tests
------------

- The bench checks that ``cfg_ack``, ``iq_ready`` and ``res_valid`` fall within 0.5 ns of
  their reset pin, which catches the cfg synchronizer's lost reset.
- It checks the exact release of the core reset (``iq_ready`` rises at the third edge), which
  catches the stuck synchronizer stage.
- It checks the STATUS snapshot window against the framing-error count during a burst of
  ``iq_first`` samples, which catches the stuck request (the read still completed, because the
  core answers within one ``cfg_clk`` period of a pulsing request).
- It sweeps a CTRL write from 3.5 to 17.5 core cycles after a line's last sample and expects
  the switch-over that ``doc/interface.rst`` states (measured at 13.6 to 14.5 cycles), which
  catches the inverted load.
- It resets the core at the start of processing, in the covariance phase and in the eigen
  phase's first deflation pass, each followed by framed lines checked against the model.

The next run (after the covariance narrower's input register moved the draw) left one more
survivor, an inverted sticky bit in the y rounding, which no case line reached because no
removed term ever fell on a rounding tie. The line ROUND_TIE (cyclic base vectors over eight
firings, first vector exactly 4096) puts every removed term on a tie, and it runs at each rank.

Result
------

::

   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 217 s

26 of 30 over all modules and 19 of 20 in control logic are caught. Coverage is 98.9% of lines
and 98.3% of branches. The survivors that remain, with the reason no test reaches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``cfp_eigen`` deflation issue flag never reset
     - The flag is held at 1 only while the deflation count is held at 0 in reset, and after
       the release its operations are dropped by the sequencer, which passes eigen operations
       only in the eigen phase. No port shows it.
   * - ``cfp_divider`` remainder bit 31 stuck at 0
     - Unreachable. N is at most 12 x 2 x (2^13)^2 = 1.5 x 2^30, and a taken difference is
       always below N, so bit 31 is never 1.
   * - ``cfp_seq`` fetch pulse never reset
     - During reset its next value is 0, the synchronized reset lasts at least two edges, and
       its only load is held in reset meanwhile. No port shows it.
   * - bank 1 read enable stuck at 1
     - Both users of bank data take the capture register exactly two cycles after their own
       read, and a write-through on a loader write reaches the capture register only after
       that. No port shows it.
   * - line counter bit 15 stuck at 0
     - Needs 32,768 completed lines, about 1.4 x 10^9 core cycles.

After the packed-array change
-----------------------------

The RTL change of ``runs/rtl_names.rst`` moved the draw. ``signoff run signoff/chickadee.toml
--only lock,mutants,coverage`` on the new RTL::

   PASS  coverage     3 of 3 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 760 s
         all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
         control: 95 % (at least 70), 19 of 20 caught

Coverage is again 98.9% of lines and 98.3% of branches. The survivors are the deflation issue
flag's lost reset, bit 31 of the divider's remainder, bank 1's read enable stuck at 1 and bit
15 of the line counter, each for the reason in the table above. The sequencer's fetch pulse
without reset was set aside by the check's own rule this time (mutant 13) and was not run.
