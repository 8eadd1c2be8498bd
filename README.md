# Chickadee-CFP

Chickadee-CFP is the color-flow Doppler processor of a handheld ultrasound SoC. For each line
it takes an ensemble of 12 firings by 256 range gates of beamformed I/Q, forms the 12x12
temporal covariance, finds up to two clutter eigenvectors by power iteration, removes them from
every gate and returns velocity, power and variance per gate from the lag-zero and lag-one
autocorrelations. A 128-bit B-mode bus passes through it with exactly two cycles of latency.
The block is closed flat on IHP SG13G2 at 115 MHz, with six 512x64 ensemble SRAMs and one
256x48 covariance SRAM.

![Routed block of final8 (runs/final8.rst), after the ECO stage: six ensemble banks in three rows at the west, the covariance SRAM in the covariance box at the south of the east region, Metal2 to Metal5 and the TopMetal1 grid drawn; made by scripts/layout_picture.py from the GDS](runs/routed.png)

## Targets and results

Every figure in the last column is from final8 (`runs/final8.rst`), release 1.2's build: the
flow of `make signoff NUM_CORES=12` in a clean clone of commit 49e0877 with an empty build
folder (final7, `runs/final7.rst`), then the ECO stage of commit b23fd47 on that flow's
database, timing on sign-off's extraction of the routed database after the ECO stage, unless
the row names another run. final6 is release 1.1's build (`runs/final6.rst`), final4 release
1.0's (`runs/final4.rst`). `runs/runs.csv` lists every run.

| target | limit | final4 (1.0) | final6 (1.1) | final8 (1.2) |
|---|---|---|---|---|
| core clock setup, slow corner | 8.695 ns, WNS >= 0 | +0.007 ns | +0.203 ns, TNS 0 (typical +2.465, fast +3.429) | +0.164 ns, TNS 0 (typical +2.356, fast +3.333) |
| hold, slow / typical / fast corner | >= 0 | +0.200 / +0.114 / +0.059 ns | +0.254 / +0.118 / +0.035 ns | +0.304 / +0.168 / +0.075 ns |
| accumulate loop, setup slow / hold slow / hold fast | positive | +0.212 / +0.890 / +0.330 ns | +0.220 / +1.035 / +0.375 ns (`make acc-loop`) | +0.483 / +0.842 / +0.312 ns (`make acc-loop`) |
| flip-flop clock spread at slow, over the 7,765 core_clk flip-flop clock pins | <= 0.45 ns (release 1.1) | 1.947 ns | 0.374 ns (typical 0.282, fast 0.242; `make clock-report`) | 0.440 ns (typical 0.352, fast 0.298; `make clock-report`) |
| clock insertion at slow, flip-flops | none | 1.868 to 3.815 ns | 1.913 to 2.287 ns (typical 1.209 to 1.491, fast 0.806 to 1.049) | 1.855 to 2.295 ns (typical 1.165 to 1.517, fast 0.770 to 1.068) |
| SRAM clock lead at slow / fast, every SRAM input pin met | sized from the input hold slack (DR-13) | 1.160 to 1.347 / 0.401 to 0.548 ns | 0.829 to 1.618 / 0.279 to 0.661 ns; worst input hold +0.545 / +0.157 ns, worst input setup +1.681 ns at slow (`make clock-paths`) | 0.869 to 1.510 / 0.333 to 0.618 ns; worst input hold +0.616 / +0.192 ns, worst input setup +1.134 ns at slow (`make clock-paths`) |
| clock port skew, core_clk | <= 0.5 ns | 0.299 ns | 0.136 ns | 0.117 ns |
| clock-pin slew, typical | <= 150 ps | 115 ps | 79 ps | 131 ps |
| clock tree | none | 1,805 cells, 57,954 um^2, 15 levels | 1,982 cells (8 `sg13g2_buf_16`, 1,013 `sg13g2_buf_8`, 894 `sg13g2_buf_4`, 67 gates), 39,300 um^2, 12 levels | 1,967 cells (10 `sg13g2_buf_16`, 999 `sg13g2_buf_8`, 636 `sg13g2_buf_4`, 255 `sg13g2_buf_2`, 67 gates), 37,629 um^2, 12 levels |
| hold buffers after the tree / global route / ECO | none (reported) | 965 / 1,297 / 1,298 | 414 / 473 / 556 | 305 / 377 / 377 (instances named `hold` and a number; final6 by that count 231 / 290 / 373) |
| clock-network power on the workload | <= 11 mW (release 1.1) | 14.3 mW | 12.07 mW, missed | 10.46 mW |
| power on the workload (clock, sequential, combinational, SRAM) | 30 to 60 mW expected | 51.8 mW (14.3, 24.3, 11.9, 1.27) | 49.5 mW (12.07, 24.28, 11.84, 1.27) | 47.35 mW (10.46, 24.04, 11.57, 1.27) |
| unit region density once routed (`make check-floorplan`) | <= 60% | eigen_proj 64.6%, bm_stage2 61.9% | eigen_proj 61.6%, missed; cov 58.9%, bm_stage2 55.9%, the rest 54.5% and under | eigen_proj 59.4%, cov 58.7%, regs 58.7%, bm_stage2 36.4%, the rest lower |
| global-route overflow | 0 | 0 (41.8% usage) | 0 (40.44% usage) | 0 (39.09% usage, final7) |
| router markers | 0 | 0 | 0 (flow), 0 after the ECO stage | 0 (flow), 0 after the ECO stage |
| line time at two lanes | <= 24,576 cycles | 20,849 | 20,849 (41,698 cycles at LANES = 1; bench `+test=workload`) | 20,849 |
| pass-through latency | exactly 2 cycles | 2 | 2 (bench `+test=passthrough`) | 2 |
| cells | about 30,000 (limit 60,000) | 38,037 at synthesis, 54,808 placed | 38,037 at synthesis (sign-off `size`), 54,277 placed | 38,037 at synthesis, 53,782 placed |
| macro area | >= 971,000 um^2 | 971,464 um^2 | 971,464 um^2 | 971,464 um^2 |
| outline | 2:1, long side east-west; die_area_um2 <= 3,323,100 | 2578.08 x 1288.98 um | 2578.08 x 1288.98 um, 3,323,094 um^2 | 2578.08 x 1288.98 um |
| starting utilization | 53% | 53.0%; 62.2% routed | 53.0% at synthesis; 61.2% once routed | 53.0% at synthesis; 61.0% once routed |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met |
| static IR drop per rail | 3% | 0.081% / 0.079% | 0.054% (0.65 mV) | 0.070% (0.84 mV) |
| scan chains | 8, flushed | 8 chains, 7,853 flops | 8 chains, 7,853 flops, `make scan-shift` pass | 8 chains, 7,853 flops, `make scan-shift` pass |
| coverage of lines and branches | 90% | 98.9% / 98.3% | 98.9% / 98.3% | 98.9% / 98.3% |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| LVS, antenna, routing, grid, equivalence, gate-level bench | clean | pass | pass | pass |
| DRC | clean | 0 violations | 0 violations (SRAMs as the kit's black boxes; density rules not checked) | 0 violations |

Exit criteria, with their evidence:

- Sign-off with no timing exception on the accumulate loop or the pass-through: final8's whole
  run passed every check but `rebuilt`, which compared the views committed before it
  (`runs/final8.rst`), and release 1.2's run on the same build, with final8's views
  committed, ended SIGNOFF PASS (`runs/release3.rst`); `make exception-scope` passed on the
  signed database (no exception reaches the accumulators or the pass-through registers), and
  sign-off's `exceptions` check passed.
- The accumulate loop's slack from the timing report (`make acc-loop`, on the whole run's
  extraction): setup +0.483 ns at slow, hold +0.842 ns at slow and +0.312 ns at fast.
- The bench's measured figures (sign-off `bench`): pass-through latency 2 cycles
  (`bm_latency_cycles`), line time 41,698 cycles at one lane (`line_cycles`), 20,849 at two.

## Status

**Sign-off passes, and every own check passes (release 1.2, final8, `runs/final8.rst` and
`runs/release3.rst`).** final7 ran `make signoff NUM_CORES=12` in a clean clone of 49e0877;
its whole run failed `clocks` (one clock pin at 166 ps against 150 ps at typical) and
`electrical` (one SRAM output at 64.87 fF against 64 fF), and its spread at slow was 581 ps
(`runs/final7.rst`). The ECO stage was mended for all three and run again on final7's flow
database (final8): its whole run passed 28 checks, among them slack, clocks, electrical, DRC,
LVS, antenna, IR and power, and failed only `rebuilt`, since the views committed then were
release 1.1's. Its own checks all passed: `fourstate`, `scan-shift` (8 chains, 7,853 flops),
`check-floorplan` (eigen_proj 59.4%), `exception-scope`, `clock-report` (spread 440 ps at
slow), `clock-paths` with its failing case, `acc-loop`, `rc-correlation` and
`check-abstract-test`. With final8's views committed, `signoff run signoff/chickadee.toml
--release` on final8's build ended SIGNOFF PASS (`runs/release3.rst`). `signoff/pending` is
empty. What was not run: `make signoff` as one command from a clean clone of the release
commit; final9 (`runs/final9.rst`) is the nearest: a clean clone's flow, then the release's
ECO stage and whole run with final8's views committed, SIGNOFF PASS and every own check
passed, its figures and views equal to final8's.

What release 1.2 changed, each with its record:

- the east region (DR-16, `runs/floorplan_corner.rst`): the covariance box runs from the
  core's south edge and holds the covariance SRAM, moved to the box's east edge, so that the
  corner west of the SRAM, which belonged to no box, holds covariance logic; the pass-through's
  second stage takes a column beside the SRAM; the four east boxes are sized from final6's
  routed areas at their common density; the placer's step limit is 1.0, since global placement
  diverged with the SRAM inside a region at the stock 1.05. eigen_proj went from 61.6% to
  59.4%;
- the clock tree (`runs/clock_power.rst`): leaf clusters of up to 150 um (60 before), no dummy
  loads, `sg13g2_buf_2` trim buffers. Clock power went from 12.07 to 10.46 mW;
- the ECO stage (`runs/final8.rst`): a clock net whose worst flip-flop pin passes 0.200 ns at
  slow gets a stronger driver, a trim buffer over a branch that comes out latest on the
  extraction is taken out, and an SRAM output whose net passes its bus-group capacitance limit
  less the stage's margin gets a buffer beside the macro.

Misses: none of the targets above. Noticed and left as they are:

| item | figure | run | note |
|---|---|---|---|
| clock spread at slow | 440 ps against 450 ps | final8 | 10 ps of margin. The gated trees of the eigen unit carry long branches (one eigen gate's root buffer drove 0.449 pF, about 2 mm, in final7), which the tree step's estimate does not show; the ECO stage took out the trim ahead of the latest one. |
| channel B SRAM lead | 0.83 ns at slow against the 1.2 ns aim | final8 | every SRAM input's hold is met (worst +0.616 ns at slow, +0.192 ns at fast) |
| global placement | one routability iteration, no inflation | final7 | with step limit 1.0 the placer did not reach its congestion target and kept its least congested state; global route had no overflow at 39.09% |

RTL freeze: the RTL is frozen as of the commit that added the rounding-tie line. From here on
an RTL change needs a reason from a report, a review finding or a failing test. Changes since
the freeze, each with its reason:

| change | reason |
|---|---|---|
| the MAC lane's stage-2 rows, the eigen unit's fetch row and column pipes and the projection's Y buffer are packed arrays | sign-off `rtl` on the globally routed database of the first pass: 824 of 7,503 registers' next states differed, since synthesis had merged the words of these unpacked arrays under names that no longer matched the RTL's (`runs/rtl_names.rst`) |
| each part of the MAC lane's product (`cfp_booth_part`) registers its own copy of the operands, with the multiplier already Booth recoded ahead of the stage-1 registers | sign-off `slack` on final2: the worst setup paths at slow (-0.216 ns) run from the lane's stage-1 registers to `s2_row`; on the flow's clock-tree database the path from `s1_b_re` passed four fan-out buffers, the recoding and three more buffers before the first Booth row, 3.8 ns of its 7.75 ns (`runs/lane_stage1.rst`) |
| the result FIFO writes every push into its store, also one that passes straight to the empty head | sign-off `clocks` on final2: the store's registers were on a port path (`res_ready` chose whether a push was written) and were clocked 0.8 ns after the mean at slow; now only the head, the pointers and the count depend on `res_ready` |

Two earlier reasons were not acted on: the eigen divider's start path (-0.030 ns at
placement) and the projection operand select (-0.093 ns after the clock tree), both in
`runs/placement_timing.rst`; final4 met setup without them.

LANES is 1 (`runs/lanes.rst`): the synthesized cell count at one lane lies nearest the
planned 30,000 among the lane counts whose schedule meets the line budget.

The project's own checks: `make fourstate` (four-state reset simulation in Icarus),
`make scan-shift` (a pattern through all eight scan chains of the stitched netlist),
`make check-floorplan`, `make exception-scope` (no exception touches the accumulate loop or
the pass-through), `make clock-report`, `make clock-paths` (the SRAM clock lead with each
SRAM's worst input setup and hold slack, and the launch and capture clocks of the worst paths),
`make acc-loop` and `make rc-correlation` (the flow's global-route estimates against sign-off's
extraction, the clock tree's arrivals included). Each was seen to fail on a broken input;
`make clock-paths-test` runs `clock-paths` on constraints with 2 ns of hold uncertainty
(`tests/cases/clock_paths_hold/`) and passes only if it fails. `make signoff` runs them all
after the sign-off command, on the final database.
`make parasitics-fit` writes `flow/parasitics.tcl` from a routed build and its extraction.


## Release 1.2

Release 1.2 is commit e936c2bd3b916e6eec34333a57faabbcf0216d53, the commit its release run was made on. Its design and
constraints are those of release 1.1 and its flow that of commit
b23fd47efc5c295c7798b3f7569996ea4d852554 (below): final7 is `make signoff NUM_CORES=12` in a clean clone of 49e0877, whose
flow up to the ECO stage is b23fd47's, and final8 is b23fd47's ECO stage run on final7's flow
database (`make signoff-eco NUM_CORES=12`), whose views and `runs/signoff.csv` are committed.
`signoff run signoff/chickadee.toml --release` on final8's build, in a clean clone of the
release commit, ended SIGNOFF PASS with 31 checks passed, lock, rebuilt and
record among them (`runs/release3.rst`). The hand-off views are final8's:
`views/chickadee.lef`, `views/chickadee_slow.lib` and `views/chickadee_fast.lib`; `make views`
rebuilds the GDS, netlist, SPEF and stand-alone SDC from the build. Against release 1.1 the
abstract moved the `bm_out_*` pins 30 um south (171.8 to 279.3 um up the east edge) and
`core_clk` 32.6 um west (2,151.8 um); the models carry a mean insertion 0.137 ns earlier at
slow (the integration notes give both).

To rebuild release 1.2: `git checkout e936c2bd3b916e6eec34333a57faabbcf0216d53`, an empty `build/`, then
`make signoff NUM_CORES=12` (about two hours here). That one command was not run on the
release commit itself: final9 (`runs/final9.rst`) ran the flow from a clean clone of d59f0a2,
whose flow before the ECO stage is the release's, and then the release's ECO stage and whole
run at commit 75fb3c2 (final8's views): SIGNOFF PASS with 29 checks, rebuilt among them,
every own check passed, and its record and views equal final8's.

## Release 1.1

Release 1.1 is commit 69ad8244f5a9b82f78033dec23392ccf86566365, the commit its release run was made
on. Its design, flow and constraints are those of commit
78ef9f48ef7204bced5d4b0090e9261c62254c43, whose `make signoff NUM_CORES=12` in a clean clone is final6
(`runs/final6.rst`); 69ad824 adds only final5's record, the two rows of `signoff/pending` and
documents, and the commits after it add only records and documents. `signoff run
signoff/chickadee.toml --release` on final6's build, in a clean clone of 69ad824, ended
SIGNOFF PASS with 31 checks passed, lock, rebuilt and record among them
(`runs/release2.rst`); the two own-key rows of `signoff/pending` did not stop it, and they
stayed open until release 1.2. The hand-off views are final6's: the committed `views/chickadee.lef`,
`views/chickadee_slow.lib` and `views/chickadee_fast.lib`, and `make views` rebuilds the GDS,
netlist, SPEF and stand-alone SDC from the build. Against release 1.0 the abstract changed
only in the `bm_out_*` pins, placed again in their span, which moved 4.2 um south with the
covariance band; the timing models carry the new tree's insertion (the integration notes
give both).

Release 1.1 changed, each with its record:

- the clock tree (`runs/clock_tree.rst`, DR-13 to DR-15 and DR-17): a root buffer at the
  `core_clk` pin, trunk buffers at the mouths of channels A and B on the east region's west
  edge, and one tree a tap for channel A, channel B and the east region, so that no clock net
  crosses a bank row; the sub-trees balanced at their taps and early branches trimmed, on an
  estimate whose clock wire RC was calibrated on the routed trial tree2; an SRAM branch for
  each channel; branch nets at double width and spacing. The spread at slow went from 1,947
  to 374 ps and the tree's area from 57,954 to 39,300 um^2;
- the ECO stage (`runs/final5.rst`): nets under the clock rule are routed again whole (the
  first ECO on this tree left 226 clock nets cut short), and a driver still over its limit on
  its extracted wire gets the next drive strength;
- the east region's bands (DR-16): sized again from final4's routed areas, which brought
  bm_stage2 from 61.9% to 55.9% and eigen_proj from 64.6% to 61.6%.

Release 1.1 missed two targets, listed in its `signoff/pending` under keys of the project's own: `make check-floorplan` (eigen_proj 61.6%) and the clock-network power (12.07 mW against 11 mW); release 1.2 meets both.

To rebuild release 1.1: `git checkout 69ad8244f5a9b82f78033dec23392ccf86566365`, an empty `build/`,
then `make signoff NUM_CORES=12` (about two hours here). final5 and final6, two builds of the
same flow at 12 threads, wrote the same abstract, timing models and netlist byte for byte.

## Release 1.0

Release 1.0 is commit 64021b3290fbc991486082b876e5121b483d5206. Its design, flow and
constraints are those of commit ef0a8eafaf12c84906efc4b988eefdf130f3abe6, whose
`make signoff NUM_CORES=12` in a clean clone is final4 (`runs/final4.rst`); commits
49802591425e4378230335642185dc7e9c06583d and 64021b3 add only final4's record and documents.
`signoff run signoff/chickadee.toml --release` on final4's build, in a clean clone of
4980259, ended SIGNOFF PASS with 31 checks passed, lock and record among them
(`runs/release1.rst`). One of the project's own checks missed at that release
(`make check-floorplan`: eigen_proj 64.6%, bm_stage2 61.9%). Its hand-off views are
final4's, committed in `views/` at 64021b3.

To rebuild release 1.0: `git checkout 64021b3290fbc991486082b876e5121b483d5206`, an empty
`build/`, then `make signoff NUM_CORES=12`. At 12 threads the flow repeats itself: final3 and
final4, two builds of the same flow, gave the same database. At another thread count the
placer and the router give another layout.

## Layout of the repository

| folder | contents |
|---|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `chickadee` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python model and the generator of the test lines |
| tests/ | model tests; tests/cases/ holds the generated lines and expected results |
| constraints/ | SDC by mode (`func`, `shift`) and the flow's own SDC |
| flow/ | OpenROAD-flow-scripts configuration, floorplan generator and Tcl hooks |
| scripts/ | the project's own checks (floorplan, accumulate loop, clock tree, clock paths and SRAM lead, scan shift, four-state reset, exception scope, wire RC correlation), the wire RC fit and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run signoff/chickadee.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and
exception-scope checks and `signoff run --early` on the placed database. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make signoff` (the whole flow, the sign-off command and the project's own checks; several
hours, outside CI), `make views` and `make eco`. Build output goes to `build/`.
