final16: the first build of release 1.4 (clock gating)
=====================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit 7be737d (the gated RTL with revision
2's function, and the tree step of ``runs/cts_gating2.rst``), with ``build/`` a link to an
empty folder, started 16:23 UTC. Its tree step gave cts4's database to the byte.

Global route, three attempts
----------------------------

1. At 7be737d the global-route hook stopped with GRT-0183 (heap underflow during 3D maze
   routing) on ``clknet_0_u_eigen/gen_element[11].v2_clk``, a gate's first net under the
   double-width rule, in the incremental route after the second slew repair. Setup after the
   antenna repair was -0.732 ns on the global-route estimate.
2. At e998d0c the hook caught GRT-0183, took the rule off that net and routed the block again
   in full with ``-allow_congestion``, as its antenna repair already did after final10. That
   route stopped with GRT-0172 (invalid index for position (283, 122)). The recovery was taken
   out again.
3. At 89d8be4 the hook locks the tree's 2,698 buffers and gates through its repairs and
   their legalization, so that no net under the rule gets a moved pin and the incremental
   routes leave every clock net alone. The step passed: setup -1.159 ns after the antenna
   repair and -0.322 ns (TNS -0.83 ns) after the second repair, hold +0.100 ns, on the
   global-route estimate.

Attempts 2 and 3 ran ``make signoff NUM_CORES=12`` again in the same clone after ``git
pull``, from the tree step's database; only ``flow/post_global_route.tcl`` differs among the
flow's inputs. So final16 is 7be737d up to the tree and 89d8be4 from global routing on. It is
a development build: the release's build must be made in a fresh clone of the release
commit.

Flow from global routing (attempt 3, from 17:39 UTC)
----------------------------------------------------

============================================  ===========
step                                          ends (UTC)
============================================  ===========
global route and repair (18 min 47 s)         17:58
detailed route (44 min 6 s), 0 markers        18:42
fill, report, GDS merge                       18:45
base extraction, ECO stage to its GDS         19:17
ECO extraction, views                         19:21
whole sign-off run (DRC 2,377 s)              20:02
own checks                                    20:10
============================================  ===========

The ECO stage on the base's extraction: the routed base timed at -0.463 ns setup at slow (TNS
-0.871 ns) and +0.062 ns hold at fast, with 6 capacitance misses. It upsized five drivers (the
clock leaves of three registers whose clock-pin slew was over the limit at slow, among them),
added 35 cells, took out no trim buffer, and routed 1,179 nets again (the 1,084 clock nets
under the rule among them) in 29 min, to +0.057 ns setup and +0.064 ns hold on its estimate.

Sign-off (``signoff/chickadee.toml``)
-------------------------------------

``SIGNOFF FAIL chickadee: 29 passed; failed: rebuilt; not applicable: frozen, levels, faults,
record``. ``rebuilt`` failed as it must: the committed timing models were release 1.3's
(1,965 entries of the slow model and 1,876 of the fast one differ); the abstract came out
equal to the committed one. The run wrote its figures to ``runs/signoff.csv`` (``--record``).
The views and the record are committed from this build, so that the release build can
compare them. With them committed (eb98969), ``signoff run signoff/chickadee.toml --only
rebuilt,lock`` on final16's build in the same clone passed: rebuilt 3 of 3, lock 3 of 3. Every other check passed, goals 7 of 7 among them.

- Power on the workload 33.99 mW (final15: 47.99): clock network 7.34, sequential 13.71,
  combinational 11.67, SRAM 1.27 mW. Goals: ``power_mw`` at most 40 and ``clock_power_mw``
  at most 11, both met.
- Setup at slow +0.057 ns, TNS 0 (typical +2.335, fast +3.287 ns). Hold at slow / typical /
  fast +0.274 / +0.149 / +0.064 ns. Shift mode: hold +0.064 ns at fast.
- Clock: mean insertion at slow 2.484 ns, port skew 0.123 ns, clock-pin slew 110 ps at
  typical. Static IR drop 0.046% (0.56 mV). DRC 0, LVS and antenna clean, router markers 0.
- Cells at synthesis 35,481 (release 1.3: 38,037), placed 53,555, cell area 1,035,503 um^2,
  wire 4.879 m.
- Bench 16 of 16, gate-level bench 24 of 24 (synthesized and final netlists, three random
  starts and all ones), coverage 99.0% of lines and 98.4% of branches, mutants 28 of 30 and
  20 of 20 (the two survivors of runs/gating_rtl.rst), equivalence and the RTL check
  passed.
- The RTL check proved the next state of 7,939 of 7,939 registers equal to the RTL, and left
  none to random cycles (its list of unproved points is empty). ``status_hold_q[29]`` and
  ``[30]``, which release 1.3's base left to 20,000 random cycles as flip-flops with a tied
  input and no reset, are now driven by ``line_rank`` and are among the proved registers
  (``u_regs/status_hold_q[29]$_DFFE_PP_`` and ``[30]`` in the final netlist).

Own checks (all passed)
-----------------------

- ``fourstate`` (138 of 138 gates) and ``fourstate-test``; ``stall-boundary-test``.
- ``scan-shift``: 8 chains, 7,866 flops. ``scan-capture``: the pass-through's second data
  gate, 128 registers hold with the enable scanned to 0 and load with it at 1;
  ``scan-capture-test`` failed as it must with the gate's SCE on ``test_mode``.
- ``check-floorplan``: utilization at synthesis 0.521 (plan 0.53); unit regions with spares,
  routed: eigen_proj 57.8%, est_fifo 55.4%, cov 55.4%, loader 50.8%, regs 50.8%, lanes_seq
  50.7%, the rest lower; spares 80 sets, 21,192 um^2, farthest row point 144.7 um; every gate's
  SCE from ``scan_en``.
- ``exception-scope``: no exception reaches the accumulators or the pass-through.
- ``clock-report`` on sign-off's extraction: spread over the 7,778 core_clk flip-flop clock
  pins 263 / 224 / 208 ps at slow / typical / fast (2.456 to 2.719 ns at slow); tree 2,698
  cells (10 ``sg13g2_buf_16``, 1,828 ``buf_8``, 315 ``buf_4``, 403 ``buf_2``, 142 gates),
  56,179 um^2, levels 0 to 19; worst clock-pin slew 176 / 110 / 73 ps.
- ``clock-paths`` at slow and fast, and ``clock-paths-test``.
- ``acc-loop``: 84 accumulator endpoints, setup at slow +0.597 ns, hold at slow +0.866 ns,
  hold at fast +0.321 ns, no exception.
- ``rc-correlation``: nets of 0.1 pF or more within +0.8% (limit 15%).
- ``check-abstract-test``.

Hold buffers: 404 after the tree, 487 after global routing (76 and 7 more), 487 after the ECO
stage (it found no hold miss).

Gating, measured
----------------

``make gating-measured`` with final15's and final16's per-instance tables and netlists (tables
in the specification, Clock gating, Measured): 142 gates over 6,622 flip-flops, 3,730 of them
gated already in final15. The 2,892 newly gated flip-flops lost 9.35 mW, 9.08 mW net of the
gates' 0.26 mW, against a budget of 6.55 mW for the 2,407 of them whose register is in a
budget group (485 are in registers renamed in the gated RTL). The gates' sub-trees hold 1,991
buffers, 1.27 mW. By unit, final15 to final16: top and tree 12.46 to 8.97, MAC lane 11.82 to
11.70, est 5.26 to 1.24, eigen 4.91 to 2.86, proj 4.69 to 3.36, loader 4.04 to 2.52, cov
3.03 to 1.70, seq 0.82 to 0.69, bm_pipe 0.67 to 0.66, regs 0.27 to 0.26 mW.

Release run on final16's build (trial, not the release)
-------------------------------------------------------

In the same clone at 3aad800, 20:42 to 20:52 UTC::

   signoff run signoff/chickadee.toml --release -j 12 --out build/signoff/release16

``SIGNOFF PASS chickadee: 31 passed; not applicable: frozen, levels, faults``: lock, rebuilt
(3 of 3) and record (20 of 20) passed with the rest; DRC 598 s, no violation. This is not
release 1.4's release run. final16 was not made by one ``make signoff`` in a fresh clone of
the commit it was judged at: its flow ran at 7be737d to the tree and at 89d8be4 from global
routing, in one clone. The flow's inputs at 3aad800 are those two commits' (``flow/post_cts.tcl``
of 7be737d, ``flow/post_global_route.tcl`` of 89d8be4, the same RTL and constraints), so a
fresh build of it is expected to repeat final16, but that build has not been made.
