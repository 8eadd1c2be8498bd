# Chickadee-CFP

Chickadee-CFP is the color-flow Doppler processor of a handheld ultrasound SoC. For each line
it takes an ensemble of 12 firings by 256 range gates of beamformed I/Q, forms the 12x12
temporal covariance, finds up to two clutter eigenvectors by power iteration, removes them from
every gate and returns velocity, power and variance per gate from the lag-zero and lag-one
autocorrelations. A 128-bit B-mode bus passes through it with exactly two cycles of latency.
The block is closed flat on IHP SG13G2 at 115 MHz, with six 512x64 ensemble SRAMs and one
256x48 covariance SRAM.

![Routed block, third build cal1b (runs/wire_rc.rst): six ensemble banks in three rows at the west, the covariance SRAM at the south-east, Metal2 to Metal5 and the TopMetal1 grid drawn; made by scripts/layout_picture.py from the GDS](runs/routed.png)

## Targets and results

Figures are the latest run that measured them; `runs/runs.csv` lists every run. Timing from
the whole sign-off runs (signoff3 on the third build cal1b, the first with the wire RC fitted
to the extraction, `runs/signoff3.rst` and `runs/wire_rc.rst`; signoff2 on the second pass)
is on parasitics extracted from the routed layout; earlier figures rest on placement or
global-route estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, slow corner | 8.695 ns, WNS >= 0 | -0.256 ns (13 endpoints, TNS -1.31 ns); before the fitted RC -1.261 ns (799 endpoints) | signoff3, signoff2 |
| hold, fast / typical corner | >= 0 | -0.056 ns (8 endpoints) / met | signoff3 |
| accumulate loop, setup slow / hold slow / hold fast | positive | +0.222 / +0.861 / +0.321 ns | cal1b, `make acc-loop` |
| line time at two lanes | <= 24,576 cycles | 20,849 (41,698 cycles at LANES = 1) | bench `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | bench `+test=passthrough` |
| cells | about 30,000 (limit 60,000) | 40,196 at synthesis (sign-off `size`) | signoff3 |
| macro area | >= 971,000 um^2 | 971,464 um^2 | fp4 |
| outline | 2:1, long side east-west | 2578.08 x 1288.98 um | signoff3 |
| starting utilization | 53% | 53.14% | signoff2, `make check-floorplan` |
| unit region density | under about 60% | 58.1% at most after placement; 62.9 to 69.2% in three regions once routed | fp4, cal1b |
| global-route overflow | 0 | 0 (41.4% usage) | cal1b |
| router markers | 0 | 0 after 7 passes and two antenna rounds | cal1b |
| SRAM clock lead at the slow corner | about 1.2 ns | 1.13 to 1.23 ns after the tree; 1.33 to 1.53 ns on the routed database (estimated wires) | cts1, cal1b |
| clock port skew, core_clk | <= 0.5 ns | met; 1.070 ns at slow before the fitted RC | signoff3, signoff2 |
| slew and capacitance | Liberty limits | 8 slew and 7 capacitance pins over at slow (269 and 150 before the fitted RC) | signoff3, signoff2 |
| static IR drop per rail | 3% | 0.21% VDD, 0.16% VSS | signoff3 |
| power on the workload | 30 to 60 mW expected | 67.0 mW; 65.4 mW before (clock tree 26.8 mW) | signoff3, signoff2 |
| scan chains | 8, flushed | 8 chains, 7,676 flops, `make scan-shift` PASS | cal1b |
| coverage of lines and branches | 90% | 98.9% / 98.3% | signoff3 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff3 |
| LVS, antenna, routing, grid, equivalence, gate-level bench | clean | pass | signoff3 |
| DRC | clean | pass (SRAMs as the kit's black boxes; density rules not checked) | signoff3 |


## Status

**Latest run (final2, `runs/final2.rst`).** `make signoff NUM_CORES=12` from a clean clone of
81fd9a7 built the block with the planned clock tree in 50 minutes to a routed database with 0
markers, and the ECO stage, now part of `make signoff`, rerouted 141 nets to 0 markers. On
sign-off's extraction the flow's database misses setup by 0.216 ns and hold by 0.017 ns
(3 endpoints each); after the ECO hold passes, setup reads -0.296 ns and one capacitance pin
is left. The planned tree misses the `core_clk` port skew (0.795 ns at slow, the result FIFO
clocked late) and the clock-pin slew at typical (1,258 ps, four pins). DRC (0 violations), LVS,
antenna, routing, grid, IR (0.10% / 0.12%), power (53.9 mW: clock 15.0, sequential 23.4,
combinational 14.2, SRAM 1.3) and the functional checks passed in the whole run on the ECO's
database; its verdict is SIGNOFF FAIL from the rebuilt check, since no views were committed at
that commit (they are now, in views/). Own checks: acc-loop +0.296 / +0.883 / +0.323 ns pass;
check-floorplan fails on bm_stage2 61.9% and eigen_proj 64.7%.
The block is not signed off. The figures in the table below are still those of signoff3
where final2 did not measure them.

The block is **not signed off**. The first full pass is complete: synthesis, scan, clock tree,
global and detailed routing with antenna repair and fill, GDS, and whole `signoff` runs in
both modes at the slow, typical and fast corners on extracted parasitics (`runs/signoff2.rst`,
`runs/make_signoff.rst`, `runs/signoff3.rst`). The last, on the third build, ends SIGNOFF
OPEN with 26 checks passed; its misses stand in `signoff/pending`: setup at the slow corner,
hold at the fast corner, slew and capacitance with the scan ports' missing buffers, and clock
pin slew; one of the project's own checks misses too (the density of three regions).

The cause of most of them was found (`runs/wire_rc.rst`): the platform's wire RC, which the
flow read for every estimate, gives Metal5 less than half the capacitance that sign-off's
extraction finds on this block and every layer up to six times its resistance, so the flow's
repairs saw -0.05 ns where sign-off found -1.26 ns. The flow now reads `flow/parasitics.tcl`,
fitted to the extraction by `scripts/fit_wire_rc.py`, and repairs once more after its
global-route antenna repair (`flow/post_global_route.tcl`). The third build (cal1b), from the
second pass's placed database, took sign-off's setup from -1.261 ns (799 endpoints) to
-0.256 ns (13 endpoints), the slew and capacitance pins from 269 and 150 to 8 and 7, met the
port skew and the accumulate loop (+0.222 ns), with hold at -0.056 ns (8 endpoints), and
kept every other check passing in a whole run (signoff3).
`make rc-correlation` compares the flow's estimates with the extraction and fails on the
platform's values (-38.3% on the long nets). `make eco` (`flow/eco.tcl`) repairs on the
block's own extraction but its reroute does not converge (`runs/eco1.rst`); it is not part of
`make final`.

`make signoff` was run in one command from a clean checkout of the second pass's flow
(`runs/make_signoff.rst`): 3 h 14 min at 8 threads (flow 1 h 47 min, sign-off 1 h 22 min with
DRC the longest, own checks 5 min), verdict SIGNOFF OPEN with slack, clocks and electrical
open, the figures of the second pass's whole run to the last digit, and `runs/signoff.csv`
written from it (since written again by signoff3). The flow with the fitted wire RC has had
a whole run on a database built in steps (signoff3), not yet `make signoff` in one command.
`make views`
wrote the hand-off views of the second pass (`runs/views1.rst`).

RTL freeze: the RTL is frozen as of the commit that added the rounding-tie line. From here on
an RTL change needs a reason from a report, a review finding or a failing test. Changes since
the freeze, each with its reason:

| change | reason |
|---|---|
| the MAC lane's stage-2 rows, the eigen unit's fetch row and column pipes and the projection's Y buffer are packed arrays | sign-off `rtl` on the globally routed database of the first pass: 824 of 7,503 registers' next states differed, since synthesis had merged the words of these unpacked arrays under names that no longer matched the RTL's (`runs/rtl_names.rst`) |
| each part of the MAC lane's product (`cfp_booth_part`) registers its own copy of the operands, with the multiplier already Booth recoded ahead of the stage-1 registers | sign-off `slack` on final2: the worst setup paths at slow (-0.216 ns) run from the lane's stage-1 registers to `s2_row`; on the flow's clock-tree database the path from `s1_b_re` passed four fan-out buffers, the recoding and three more buffers before the first Booth row, 5 ns of its 7.8 (`runs/lane_stage1.rst`) |
| the result FIFO writes every push into its store, also one that passes straight to the empty head | sign-off `clocks` on final2: the store's registers were on a port path (`res_ready` chose whether a push was written) and were clocked 0.8 ns after the mean at slow; now only the head, the pointers and the count depend on `res_ready` |

Two reasons are known and not yet acted on: the eigen divider's start path (-0.030 ns at
placement) and the projection operand select (-0.093 ns after the clock tree), both in
`runs/placement_timing.rst`.

LANES is 1 (`runs/lanes.rst`): the synthesized cell count at one lane lies nearest the
planned 30,000 among the lane counts whose schedule meets the line budget.

Misses of the project's own checks, which `signoff/pending` cannot hold:

| check | miss | run |
|---|---|---|
| `make acc-loop` | setup -1.051 ns at the slow corner on sign-off's parasitics of the second pass (hold +0.538 / +0.134 ns): the accumulator register drove the long result net through two weak fan-out buffers before the adder read it back. Met on the third build (+0.222 ns on sign-off's extraction of cal1b) | signoff2, cal1b |
| `make check-floorplan` | regions cov 62.9%, bm_stage2 69.2% and eigen_proj 67.4% once routed, against the plan's 60% (62.1, 69.0 and 66.6% in the second pass) | cal1b, signoff2 |

The project's own checks: `make fourstate` (four-state reset simulation in Icarus),
`make scan-shift` (a pattern through all eight scan chains of the stitched netlist),
`make check-floorplan`, `make exception-scope` (no exception touches the accumulate loop or
the pass-through), `make clock-report`, `make acc-loop` and `make rc-correlation` (the flow's
global-route estimates against sign-off's extraction). Each was seen to fail on a broken
input. `make signoff` runs them all after the sign-off command, on the final database.
`make parasitics-fit` writes `flow/parasitics.tcl` from a routed build and its extraction.


## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `chickadee` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python model and the generator of the test lines |
| tests/ | model tests; tests/cases/ holds the generated lines and expected results |
| constraints/ | SDC by mode (`func`, `shift`) and the flow's own SDC |
| flow/ | OpenROAD-flow-scripts configuration, floorplan generator and Tcl hooks |
| scripts/ | the project's own checks (floorplan, accumulate loop, clock, scan shift, four-state reset, exception scope, wire RC correlation), the wire RC fit and the layout picture |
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
