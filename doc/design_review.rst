============================
Chickadee-CFP design review
============================

The plan was reviewed twice against the requirements. The first review found DR-1 to DR-12,
and the second review found the three cases DR2-1 to DR2-3. Every case below was fixed in the
plan, and ``spec.rst`` and ``interface.rst`` describe the fixed design. The plan for release
1.1 (a clock tree that follows the channels) was reviewed too, which found DR-13 to DR-17,
and so was the plan for release 1.3 (spare cells and a metal-only revision), which found
DR-18 to DR-22, and the plan for release 1.4 (clock gating for power), which found DR-23 to
DR-27; their rows follow DR-12. Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - The I/Q stream carried no framing. After a core reset 1,000 samples into a line, the
       loader stored sample 1,000 as gate 0, firing 0, and every later line stayed shifted.
     - high
     - ``iq_first`` marks gate 0, firing 0. After a core reset the loader drops samples until
       it sees ``iq_first``, and a misplaced ``iq_first`` counts a framing error and restarts
       the line.
     - ``+test=core_reset``. A reset at sample 1,000 with the source still streaming gives no
       results for the broken line, and the next framed line matches the model.
   * - DR-2
     - The rank was copied at line start from a toggle-qualified word. A write from 1 to 2 in
       the cycle of a line start could give rank 3 or a metastable bit.
     - high
     - The core fetches the rank by a four-phase handshake from a holding word that stays
       unchanged while the request is high.
     - ``+test=rank_move``. Ranks 1 and 2 are written in turn, the write moves one core cycle
       at a time across a line start, and every line matches the model at rank 1 or 2.
   * - DR-3
     - With a toggle crossing, the outcome of a reset of one domain depended on whether an
       odd or even number of writes had come before it.
     - high
     - The fetch keeps no event state, so the first line after either reset uses the
       registers as they then stand. ``interface.rst`` gives each case.
     - ``+test=core_reset`` and ``+test=cfg_reset``. Each reset follows one and then two rank
       writes and is followed by a register read and a line checked against the model.
   * - DR-4
     - An all-zero line, a constant full-scale line at rank 2 and an alternating line of
       ±32767 at rank 1 each give a zero iterate. It cannot be scaled and leads to a division
       by zero.
     - high
     - An all-zero diagonal gives exponent 0. A zero iterate sets the vector and its weights
       to zero and skips the divider. The model asserts that no divisor is zero.
     - ``+test=rank0``, ``+test=rank1`` and ``+test=rank2`` on the ZERO, CONSTANT and
       ALTERNATING lines, bit-exact.
   * - DR-5
     - The exponent was taken from the unrounded largest diagonal, so rounding could carry a
       mantissa to 2^23, which wraps to -2^23. Largest diagonals of 2^24 - 1 and 2^32 - 26
       show it.
     - medium
     - The exponent is the smallest one for which the rounded largest diagonal is below
       2^23. The model asserts every mantissa's range.
     - ``+test=rank0``, ``+test=rank1`` and ``+test=rank2`` on the DIAG_24 and DIAG_32 lines
       (exponents 2 and 10).
   * - DR-6
     - Both pass-through data stages were gated by ``bm_in_valid``. After a single beat,
       stage 2 still held the previous word when ``bm_out_valid`` rose.
     - high
     - Stage 1 is gated by ``bm_in_valid`` and stage 2 by the stage-1 valid flip-flop. The
       valid flip-flops are not gated.
     - ``+test=passthrough``. Isolated beats, random gaps and burst ends, with every beat
       checked two cycles later and ``FIGURE bm_latency_cycles`` printed.
   * - DR-7
     - A synchronized reset release held the pass-through's valid flip-flop clear for two
       cycles, so a beat offered just after reset was lost, and ``bm_in`` has no ready to
       refuse it.
     - medium
     - The pass-through has no reset and keeps its two-cycle latency through a core reset.
       The clock must run during reset.
     - ``+test=core_reset`` with beats during the reset and in the first three cycles after
       it, each checked two cycles later. The four-state reset simulation holds
       ``bm_in_valid`` low in reset.
   * - DR-8
     - The plan's 72 projection cycles per gate had no slot for the x\ :sub:`i` term of y and
       a wait of 2 to 3 cycles between c2 and y\ :sub:`0`. At three lanes a line then took
       about 16,460 of 16,384 cycles.
     - medium
     - x\ :sub:`i` is added in the narrowing stage and the previous group's lag sums fill the
       wait, giving 71 slots per gate. The model carries a cycle-accurate schedule, and three
       lanes are allowed only if it meets 16,384.
     - The model's schedule for LANES 1, 2 and 3 (``spec.rst``). ``+test=workload`` at rank
       2 prints ``FIGURE line_cycles`` and ``FIGURE lanes``.
   * - DR-9
     - Power from the leading one and the next three bits is not a rounded log2. R0 = 3 ·
       2^20 gave 172 where 8 log2 R0 is 172.68, and errors reached two codes.
     - medium
     - The fraction counts the thresholds 2^((2k + 1)/16) that the normalized mantissa
       meets, and the code saturates at 255.
     - A model sweep of R0 over every leading-one position against a floating-point log2.
       ``+test=rank0`` on the POWER line checks 3 · 2^20 (173) and 2,604,544 (171).
   * - DR-10
     - Scan ports had 16 ns in ``func``, but there the scan-in setup and the last chain
       flip-flop's output are timed on ``core_clk``, and both missed by about 9 ns.
     - high
     - Scan ports take 40% of their chain clock's period in each mode, which is 3.48 ns on
       ``core_clk`` and 16 ns on ``cfg_clk`` in ``func``, and 16 ns in ``shift``.
     - ``signoff run --early`` on the scan-stitched netlist, then the whole sign-off run of
       the second pass (``runs/signoff2.rst``): in ``func`` at the slow corner the worst
       setup from ``scan_in`` is +2.097 ns and to ``scan_out`` +2.933 ns; at the fast corner
       the worst hold is +0.061 ns from ``scan_in`` and +0.093 ns to ``scan_out`` (the timing
       check's endpoint table). Latest: final4's whole run (``runs/final4.rst``), SIGNOFF
       PASS; in ``func`` the worst setup from ``scan_in`` is +3.294 ns and to ``scan_out``
       +3.383 ns at slow, the worst hold +0.061 ns from ``scan_in`` and +0.154 ns to
       ``scan_out`` at fast (the timing check's endpoint table).
   * - DR-11
     - A 0.8 ns SRAM clock lead did not cover the A_DIN hold time. At the slow corner
       0.8 ns plus 0.26 ns of clock to output against 1.10 ns of hold was short even before
       the derates on a 2.4 mm branch.
     - medium
     - The SRAM clock pins lead the registers by about 1.2 ns at the slow corner, sized from
       both corners with the derates after the tree. Any miss left gets delay cells beside
       the SRAM pins.
     - Run cts1 (``runs/cts_sram_lead.rst``, ``runs/cts_sram_hold.txt``): lead 1.13 to 1.23 ns
       at slow, worst A_DIN hold +0.339 ns slow and +0.154 ns fast, no delay cell at an SRAM
       pin. Placement parasitics. On the routed database of the second pass (``make
       clock-report``, estimated wires) the lead is 1.25 to 1.82 ns at slow, and the whole
       sign-off run found 14 hold misses at the fast corner, all in the result FIFO (worst
       SRAM pin +0.215 ns at the covariance SRAM's A_DIN[2]), but 21 SRAM
       data inputs over their slew limit at the typical and fast corners
       (``runs/signoff2.rst``). On the third build, with the wire RC fitted to the
       extraction (cal1b, ``runs/wire_rc.rst``), the clock report gives a lead of 1.33 to
       1.53 ns at slow and 0.58 to 0.70 ns at fast; sign-off's timing checks found 8 hold
       misses at fast (the five in the report are flip-flops of the estimator and projection
       units) and two SRAM data inputs over their slew limit on one 1.6 mm net. Latest:
       final4 (``runs/final4.rst``), ``make clock-report`` on sign-off's extraction: lead
       1.160 to 1.347 ns at slow and 0.401 to 0.548 ns at fast; sign-off's slack and
       electrical checks passed at every corner (hold +0.059 ns at fast at worst, no slew
       or capacitance pin). Release 1.1 (final5, DR-13): lead 0.829 to 1.618 ns at slow and
       0.279 to 0.661 ns at fast on the extraction, every SRAM input met (worst hold +0.545
       ns slow, +0.157 ns fast).
   * - DR-12
     - The east region alone would hold 28,000 of the 31,000 cells, 57% of its area at
       synthesis and about 75% after scan, the clock tree and repair, while the channels
       stayed under 5%.
     - medium
     - Units are placed by region from the synthesized unit areas. With the real sizes the
       eigen and projection units share the east region, the lanes and sequencer take channel
       A's east end and the estimator channel B's. The floorplan script reports each region's
       density, which must stay under about 60% after placement.
     - Run fp4 (``runs/floorplan_regions.rst``): 58.1% at most after placement, no global-route
       overflow. CI's floorplan check holds every region to the limit. On the routed database
       of the second pass three regions stand over it (cov 62.1%, bm_stage2 69.0%,
       eigen_proj 66.6%; ``runs/signoff2.rst``), and on the third build's routed database
       (cov 62.9%, bm_stage2 69.2%, eigen_proj 67.4%; ``runs/wire_rc.rst``), a miss of the
       project's own check listed in the release notes (Release 1.0). Latest: final4 (``runs/final4.rst``),
       ``make check-floorplan`` on the signed database fails on eigen_proj 64.6% and
       bm_stage2 61.9% (cov 57.4%, the rest lower); still listed there. Release 1.1
       (final5, DR-16): eigen_proj 61.6%, the others 58.9% and under; listed in
       ``signoff/pending`` and the release notes (Release 1.1). Release 1.2 (final8, ``runs/final8.rst``):
       eigen_proj 59.4%, cov and regs 58.7%, the others lower; the check passes.
   * - DR-13
     - A lead sized from the read paths accepts any lead, since the read keeps about 1.5 ns of
       slack without one. A tap giving 0.6 ns (about 0.28 ns at fast) left the covariance
       SRAM's A_DIN[1] about 0.19 ns short of hold at slow and 0.09 ns at fast.
     - high
     - The lead is sized from the SRAM input hold slack at slow and fast, bounded above by
       the input setup slack. Each channel gets an early branch of its own, a buffer on the
       channel's trunk buffer that carries only SRAM clock wires, and the SRAMs take their
       clock from their own side's sub-tree or that branch, with the target of about 1.2 ns
       at slow kept.
     - ``make clock-paths`` on sign-off's extraction at slow and fast, before (final4) and
       after (final5); ``runs/final5.rst`` and ``runs/clock_tree.rst``. Before: leads 1.105 to 1.283 ns at slow and 0.382 to
       0.522 ns at fast (this script's measure), worst input hold +0.499 ns slow and +0.173 ns
       fast (covariance SRAM A_DIN[43]), worst input setup +1.014 ns slow
       (``runs/clock_paths_final4.txt``). After: leads 0.790 to 1.541 ns at slow and 0.266 to
       0.630 ns at fast; every SRAM input pin met, worst hold +0.545 ns slow and +0.157 ns fast
       (bank 0 A_DIN[2]), worst setup +1.681 ns slow (bank 5 A_MEN)
       (``runs/clock_paths_final5.txt``). The channel B banks reach 0.79 to 0.80 ns of lead,
       short of the 1.2 ns aim but with their hold met. Release 1.2 (final8,
       ``runs/final8.rst``): leads 0.828 to 1.439 ns at slow and 0.317 to 0.589 ns at fast,
       every SRAM input met, worst hold +0.616 ns slow (bank 0 A_DIN[56]) and +0.192 ns fast
       (bank 0 A_DIN[6]), worst setup +1.134 ns slow (bank 1 A_WEN).
   * - DR-14
     - The worst path, from the lane's ``res_im[0]`` to the eigen unit's ``peak_q[40]``, had
       +0.007 ns at slow. With the lanes on channel A's tree and the eigen unit on the east
       tree, an eigen clock 0.1 ns early would fail it, and short eigen-to-lane paths could
       lose hold at fast.
     - high
     - The three sub-trees are balanced at their taps on the mean register arrival, with the
       east sub-tree aimed 0.03 ns later than the channels, so that the lane-to-eigen paths
       are captured no earlier than they are launched on the average; the remaining skew is
       bounded by the trim of early branches.
     - ``make clock-paths``: launch and capture clock arrival of the ten worst setup paths at
       slow and the ten worst hold paths at fast, before (final4) and after (final5).
       Before, at slow: the worst path ``res_im[0]`` to
       ``peak_q[40]`` at +0.007 ns was captured 0.025 ns before its launch, as were four more
       of the ten. After: the worst setup path is +0.203 ns (``u_eigen/fetch_valid_q[2]`` to
       ``mac_op[47]``, inside the east sub-tree, captured 0.091 ns early); the lane to eigen
       paths among the ten are at +0.248, +0.321 and +0.322 ns (capture 0.014 and 0.114 ns
       early, 0.006 ns late).
       The ten worst hold paths at fast are +0.035 to +0.044 ns with the capture 0.069 to
       0.103 ns after the launch, none of them lane to eigen (``runs/clock_paths_final5.txt``).
       The capture is not always later than the launch; the bound is the slack.
   * - DR-15
     - A spread taken over clock-gate pins as well fails at zero flip-flop skew, since a
       gate's clock pin arrives 0.5 to 0.9 ns before its own flip-flops.
     - medium
     - The spread is taken over the edge-triggered flip-flop clock pins of ``core_clk``; the
       gates are left to sign-off's gating check and the SRAM pins are reported with their
       lead. ``make clock-report`` prints the set it measures.
     - ``make clock-report`` on the extraction at slow, typical and fast (``make signoff``
       runs it). Over the 7,765 edge-triggered ``core_clk`` flip-flop
       clock pins: 374 ps at slow (1.913 to 2.287 ns), 282 ps at typical, 242 ps at fast
       (final4: 1,947, 1,504 and 1,208 ps); sign-off's ``clocks`` check, which judges the 67
       gates, passed, the SRAM pins are reported with their lead (``runs/final5.rst``).
       Release 1.2: 581 ps at slow in final7, the latest registers 32 behind one eigen gate
       whose branch ran about 2 mm; after the ECO stage took out the trim ahead of that gate
       and strengthened three leaves, 440 ps at slow, 352 ps at typical, 298 ps at fast
       (final8, ``runs/final8.rst``).
   * - DR-16
     - The tree cannot bring eigen_proj from 64.6% to 60%: the gap is about 39,000 um^2, two
       thirds of the whole release 1.0 tree.
     - medium
     - The east region's bands are sized again from final4's routed areas (the covariance
       band and the second pass-through stage at 59% of what they held in final4, the
       register port in 7 rows), and the eigen and projection box takes the rest, abutting
       its bands. The density target stays at 60%.
     - ``make check-floorplan`` on the signed database, global-route overflow. final5 (``runs/final5.rst``): eigen_proj 61.6% (from
       64.6%), bm_stage2 55.9% (from 61.9%), cov 58.9%, regs 54.5%; global route 0 overflow at
       40.44%. eigen_proj stays over 60%: the four east boxes hold 60.9% of their area, listed
       in ``signoff/pending`` and the release notes (Release 1.1). Release 1.2 gave the covariance box the corner
       beside the covariance SRAM (37,500 um^2 in no box) and sized every east box at the
       four boxes' common density from final6's routed areas; the placer needed a step limit
       of 1.0 to converge with the SRAM inside the region (global placement trials gp-a to
       gp-f, ``runs/floorplan_corner.rst``). final8: eigen_proj 59.4%, cov 58.7%, regs 58.7%,
       bm_stage2 36.4%; global route 0 overflow at 39.09% (final7). The check passes.
   * - DR-17
     - A tree at 0.44 ns on the global-route estimate can read 0.59 ns at sign-off; the fitted
       RC came from default-width signal wires, and a width rule set when the tree is built
       stops the repair that follows it (ODB-0445).
     - medium
     - The branch nets get double width and spacing after the post-tree repair. The clock
       wire RC of the placement estimate is calibrated on one routed trial (tree2) against
       sign-off's extraction, and the balance aims at the estimate plus the gaps that trial
       left.
     - Trial tree2 (``runs/clock_tree.rst``): the estimate against the extraction, register
       by register and by sub-tree, before and after the calibration; the repair after
       global routing ran with the rule in place (no ODB-0445). On the routed trial the signal wire RC put the channel
       sub-trees 0.38 to 0.41 ns late on the placement estimate; with the calibrated clock RC
       (0.3 ohm/um) the sub-tree means came within -0.006 to +0.066 ns of the extraction. In
       final5 the global-route estimate and the extraction of the tree agree within -0.198 to
       +0.084 ns pin by pin (spread 0.376 ns against 0.361 ns), and the clock nets carry
       22.82 pF extracted against 28.81 pF estimated (``make rc-correlation``).
   * - DR-18
     - A set of spares is about 250 um^2; a 100 um reach on a square grid needs 235 sets and
       2.5 points of density in every region, which takes the east boxes past 60%, and
       spares inserted after global placement are unseen by CI's density check.
     - high
     - Staggered grid with a 150 um Manhattan reach (``flow/floorplan.py``), sets inserted at
       the end of global placement (``flow/spares.tcl``), and the x buffer of the
       projection moved to the channel mouths so that the east region sheds more than the
       spares' share.
     - ``make check-floorplan`` in CI (with ``check-spares-test``, which must fail on a moved
       set) and on final12's routed base: 80 sets, 21,192 um^2, farthest row point 144.7 um,
       eigen_proj 58.2% with 27 sets (final8 59.4% without spares). Sets by region in
       ``runs/final12.rst``; trial sp1 in ``runs/spares_gp.rst``.
   * - DR-19
     - A used spare flip-flop stitched next to a ``cfg_clk`` neighbour would miss shift hold
       by about 0.7 ns.
     - high
     - Each used spare flip-flop goes into a ``core_clk`` chain next to a neighbour on the
       same leaf (``eco/metal_eco.tcl``); only two new flops are needed, since
       ``status_hold_q[30:29]`` exist in the base.
     - On final12's base, and again on final13's, the script put both flops between
       ``u_eigen/mac_op[3]`` and ``u_eigen/mac_op[2]``, which share their leaf
       (``runs/final12.rst``). In revision 2's signed-off build rev5 (``runs/final13.rst``),
       sign-off's ``shift`` hold is +0.285 ns at slow and +0.065 ns at fast, and ``make
       scan-shift`` passes at 7,855 flops. final14, release 1.3's build
       (``runs/release4.rst``), repeated these figures.
   * - DR-20
     - Two added clock pins on a leaf near the latest arrival would widen the spread past
       450 ps, and a metal-only ECO cannot resize the leaf's driver.
     - medium
     - The tap is a leaf at least 30 ps before the latest register clock pin at slow on the
       base extraction, with the spread estimated with the added load before routing.
     - On final12's base: leaf ``clknet_leaf_76_core_clk_E_regs`` at 2.336 ns against the
       latest pin at 2.480 ns, estimate 2.343 ns. In rev5 (signed off, ``runs/final13.rst``)
       its sinks read 2.322 to 2.325 ns at slow, 109 ps before the latest pin at 2.434 ns,
       and ``make clock-report`` gives 294 / 192 / 131 ps at slow, typical and fast over
       7,767 pins (the base: 300 / 195 / 138 ps). The revision routed the 609 clock nets
       again whole, which moved the tree's mean arrival 49 ps earlier and the leaf 11 to 14
       ps, so the added pins' own share was not separated. final14 (``runs/release4.rst``)
       repeated these figures.
   * - DR-21
     - Committing the ECO's views read as committing the GDS, netlist and SPEF.
     - low
     - Only the abstract and the Liberty models are committed and held by ``rebuilt``; make
       builds the rest from the revision's database (``build/views-rev``).
     - ``[[rebuilt]]`` in ``signoff/chickadee_eco.toml``: passed in rev5's whole run
       (SIGNOFF PASS, ``runs/final13.rst``), with rev5's abstract and models committed under
       ``views/`` (the GDS, netlist and SPEF are built in ``build/views-rev``); passed again
       in final14's whole run and in the release run of release 1.3 (``runs/release4.rst``).
   * - DR-22
     - No bench run wrote rank 3, so a patch storing the raw rank would pass.
     - low
     - The patched bench's ``rank_status`` run writes rank 3 and moves a write from 3 to 1
       across the copy window; STATUS must read 2 after a line at rank 3.
     - ``make eco-ci`` in CI: the patched bench 16 of 16, mutants in the ECO configuration
       27 of 30 and 19 of 20, among them a ``line_rank`` mutant caught by ``+test=regs``
       (run ci1 of commit 72023ae).
   * - DR-23
     - An enable registered beside its gate holds the previous cycle's value, so a stream
       register misses the first sample of a line, a result is overwritten or offered twice,
       and a STATUS snapshot moves by one edge.
     - high
     - A gate's enable is the same-cycle load condition that selected the multiplexer. Only
       phase enables, known a cycle ahead, are registered. The ``iq_`` input register, the
       result FIFO's output register, ``status_hold_q`` and the fetched rank keep their
       multiplexers.
     - On RTL: the bench's stall runs (``+test=stalls`` with seeds 1 and 34), its reset and
       register runs and ``+test=rank_status``, 16 of 16, after the estimator and covariance
       units were gated (commit 116186e). On the netlists of final16 (``runs/final16.rst``):
       sign-off's ``gatesim`` ran the whole bench on the synthesized and the final netlist,
       from three random starts and from all ones, 24 of 24 passed.
   * - DR-24
     - A phase enable that drops for the next line while results wait in the estimator's
       FIFO stops the output register, and the head word is sent several times.
     - high
     - Phase enables only for logic that the schedule alone decides. The result FIFO's
       entries and pointers are gated on their own push and read, and its output register is
       not gated.
     - ``make stall-boundary`` (in CI): seed 34 of ``+test=stalls`` holds ``res_ready`` low for
       1,029 cycles across a line release with results waiting, and the bench passes on RTL.
       Seeds 1 and 2 had no such stall. Of seeds 3 to 26 only 17 had one, and of the even
       seeds 28 to 120 only 34, 94, 100 and 104, so seed 34, even like 2 and running the same
       lines, took seed 2's place (the design check allows 12 runs). ``make stall-boundary-test`` fails on seeds 1 and 2
       alone. The gate list is in the specification (Clock gating). The bench's stall runs,
       seed 34 among them, passed on final16's synthesized and final netlists in sign-off's
       ``gatesim`` (24 of 24).
   * - DR-25
     - The plan costed a gate too low and would have gated the MAC lane, whose operands are
       busy on 98% of the cycles.
     - medium
     - A budget per group from release 1.3's workload activity, with gross saving, D and gate
       cost and net, the MAC lane left free.
     - ``make gating-activity`` and ``make gating-budget`` on final15 (``runs/final15.rst``),
       committed before the RTL changed: 1,639 load-enable bits, net 6.13 mW, and 1,472
       phase bits, net 2.60 mW, before the clock tree. ``make gating-measured`` on final16
       against final15 (``runs/final16.rst``, tables in the specification, Clock gating,
       Measured): 2,892 newly gated flip-flops lost 9.35 mW, 9.08 mW net of the gates,
       against a budget of 6.55 mW for the 2,407 of them in a budget group; workload power
       47.99 to 33.99 mW.
   * - DR-26
     - With SCE on ``test_mode`` every gate is open in test, so a GATE pin stuck at 0 passes
       every scan pattern.
     - medium
     - Every gate's SCE is on ``scan_en``; ``test_mode`` keeps only the reset bypass.
       ``make check-floorplan`` fails on a gate whose SCE is not fed from ``scan_en``.
     - ``make scan-capture``: on release 1.3's placed database (final15), with every SCE on
       ``test_mode``, it failed as it must (68 of 128 registers of the pass-through's second
       data stage did not hold with the enable scanned to 0); on that netlist with every SCE
       moved to ``scan_en`` it passed. ``make scan-capture-test`` moves the gate's SCE to
       ``test_mode`` in a copy of any build's netlist and must fail. On final16's signed-off
       database it passed (the 128 registers held with the enable scanned to 0 and loaded with
       it at 1), and ``make scan-capture-test`` failed there as it must (``runs/final16.rst``).
   * - DR-27
     - A register cleared synchronously is not cleared if its gate is shut, and an unknown
       enable puts X on a gated clock.
     - low
     - A clear is part of its register's enable. ``make fourstate`` checks the enable and the
       output of every gate once both resets are released.
     - ``make fourstate``: 138 of 138 gates checked, no unknown sample (gated RTL of
       44ceec5, and in final16's own checks); ``make fourstate-test`` fails on a gate enabled
       from a register that is never set. The bench's ``+test=core_reset`` passed on RTL and,
       in sign-off's ``gatesim``, on final16's synthesized and final netlists.
   * - DR2-1
     - At rank 2 the strong clutter came back, because the second vector drifted back onto
       the first. The case is clutter 60 dB above the flow, with a 16-bit w1 and deflation
       after the product only.
     - high
     - The iterate is orthogonalized against V1 before each product, the 24-bit iterate is
       deflated twice after it, and V2 is orthogonalized once more after the last iteration.
       The deflation coefficient has 13 fraction bits, and the residue rule zeroes an
       iterate with nothing left outside V1. Two deflation passes alone on the 16-bit
       iterate were run in the model and still left a mean rank-2 power code of 243 against
       88 at rank 1 on that line.
     - ``+test=rank2`` on the CLUTTER_60DB line, bit-exact, and a model test that rank-2
       power stays below rank-1 power on that line (mean codes 58.0 and 87.9).
   * - DR2-2
     - A configuration fetched ahead of the line, during the previous one, applied a rank
       that had been replaced before the line arrived.
     - high
     - The fetch starts when the line's own processing starts and completes during its
       covariance phase.
     - ``+test=rank_move`` and ``+test=cfg_reset``.
   * - DR2-3
     - The variance of a steady tone read about 21 instead of 0, because R0 sums 12 terms and
       R1 only 11.
     - medium
     - The variance is normalized by R0 - (\|y\ :sub:`0`\ \|^2 + \|y\ :sub:`11`\ \|^2) / 2,
       which equals \|R1\| for a pure tone. E and Q are separate sums in the same 12 slots.
     - The TONE line at rank 0 expects variance 0 in every gate, in a model test and in
       ``+test=rank0``.

Coverage
========

The bench runs check the RTL against the model's vectors in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``+test=workload``
     - sustained lines at rank 2, ``FIGURE line_cycles`` and ``FIGURE lanes``
   * - ``+test=passthrough``
     - B-mode latency for isolated beats, gaps and burst ends, ``FIGURE bm_latency_cycles``
   * - ``+test=rank0``, ``+test=rank1``, ``+test=rank2``
     - every case line at that rank, the degenerate lines included
   * - ``+test=stalls``
     - random stalls on both streams
   * - ``+test=core_reset``
     - core reset alone in mid-line and mid-traffic, and accesses in the first cycle after it
   * - ``+test=cfg_reset``
     - cfg reset alone in mid-traffic, and accesses in the first cycle after it
   * - ``+test=rank_move``
     - rank writes moved one core cycle at a time across a line start
   * - ``+test=regs``
     - the register port, the register map and the STATUS read

All ten bench runs pass bit-exact on the RTL at LANES = 1 under the sign-off tool's bench
check, and the model tests pass (``make model-test``). The layout items DR-10, DR-11 and
DR-12, and DR-13 to DR-17, rest on the flow runs recorded in ``runs/``; where a row says "Not
yet run", no such run has been made. The bench rows' latest run is final6's whole sign-off run
(bench, coverage and mutants passed; ``runs/final6.rst``). The figures quoted for DR2-1 were measured on the reference model, and the
two-pass figure on a copy of it that differs only in the second vector.
