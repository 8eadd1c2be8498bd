# Chickadee-CFP

Chickadee-CFP is the color-flow Doppler processor of a handheld ultrasound SoC. For each line
it takes an ensemble of 12 firings by 256 range gates of beamformed I/Q, forms the 12x12
temporal covariance, finds up to two clutter eigenvectors by power iteration, removes them from
every gate and returns velocity, power and variance per gate from the lag-zero and lag-one
autocorrelations, while a 128-bit B-mode bus passes through it with exactly two cycles of
latency. The block is closed flat on IHP SG13G2 at 115 MHz, with six 512x64 ensemble SRAMs and
one 256x48 covariance SRAM.

<img src="runs/routed.png" width="600" alt="Routed block of final8 after the ECO stage">

*Routed block of final8 (`runs/final8.rst`) after the ECO stage. The six ensemble banks stand in
three rows at the west and the covariance SRAM in the covariance box at the south of the east
region. Metal2 to Metal5 and the TopMetal1 grid are drawn. The picture is made from the GDS by
`scripts/layout_picture.py`.*

## Targets and results

The figures are from final8 (`runs/final8.rst`), the build of release 1.2. It is the flow of
`make signoff NUM_CORES=12` in a clean clone of commit 49e0877 with an empty build folder
(final7, `runs/final7.rst`), followed by the ECO stage of commit b23fd47 on that flow's
database. Timing is taken on sign-off's extraction of the routed database after the ECO stage.
A row that names another run gives that run's figure. The earlier releases' figures are in the
[release notes](doc/releases.rst), and `runs/runs.csv` lists every run.

| target | limit | final8 (1.2) |
|---|---|---|
| core clock setup, slow corner | 8.695 ns, WNS >= 0 | +0.164 ns, TNS 0 (typical +2.356, fast +3.333) |
| hold, slow / typical / fast corner | >= 0 | +0.304 / +0.168 / +0.075 ns |
| accumulate loop, setup slow / hold slow / hold fast | positive | +0.483 / +0.842 / +0.312 ns (`make acc-loop`) |
| flip-flop clock spread at slow, over the 7,765 core_clk flip-flop clock pins | <= 0.45 ns (release 1.1) | 0.440 ns (typical 0.352, fast 0.298; `make clock-report`) |
| clock insertion at slow, flip-flops | none | 1.855 to 2.295 ns (typical 1.165 to 1.517, fast 0.770 to 1.068) |
| SRAM clock lead at slow / fast, every SRAM input pin met | sized from the input hold slack (DR-13) | 0.869 to 1.510 / 0.333 to 0.618 ns; worst input hold +0.616 / +0.192 ns, worst input setup +1.134 ns at slow (`make clock-paths`) |
| clock port skew, core_clk | <= 0.5 ns | 0.117 ns |
| clock-pin slew, typical | <= 150 ps | 131 ps |
| clock tree | none | 1,967 cells (10 `sg13g2_buf_16`, 999 `sg13g2_buf_8`, 636 `sg13g2_buf_4`, 255 `sg13g2_buf_2`, 67 gates), 37,629 um^2, 12 levels |
| hold buffers after the tree / global route / ECO | none (reported) | 305 / 377 / 377 (instances named `hold` and a number; final6 by that count 231 / 290 / 373) |
| clock-network power on the workload | <= 11 mW (release 1.1) | 10.46 mW |
| power on the workload (clock, sequential, combinational, SRAM) | 30 to 60 mW expected | 47.35 mW (10.46, 24.04, 11.57, 1.27) |
| unit region density once routed (`make check-floorplan`) | <= 60% | eigen_proj 59.4%, cov 58.7%, regs 58.7%, bm_stage2 36.4%, the rest lower |
| global-route overflow | 0 | 0 (39.09% usage, final7) |
| router markers | 0 | 0 (flow), 0 after the ECO stage |
| line time at two lanes | <= 24,576 cycles | 20,849 |
| pass-through latency | exactly 2 cycles | 2 |
| cells | about 30,000 (limit 60,000) | 38,037 at synthesis, 53,782 placed |
| macro area | >= 971,000 um^2 | 971,464 um^2 |
| outline | 2:1, long side east-west; die_area_um2 <= 3,323,100 | 2578.08 x 1288.98 um |
| starting utilization | 53% | 53.0% at synthesis; 61.0% once routed |
| slew, capacitance, fanout | Liberty and SDC limits | met |
| static IR drop per rail | 3% | 0.070% (0.84 mV) |
| scan chains | 8, flushed | 8 chains, 7,853 flops, `make scan-shift` pass |
| coverage of lines and branches | 90% | 98.9% / 98.3% |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 |
| LVS, antenna, routing, grid, equivalence, gate-level bench | clean | pass |
| DRC | clean | 0 violations |

LANES is 1 (`runs/lanes.rst`), because the synthesized cell count at one lane lies nearest the
planned 30,000 among the lane counts whose schedule meets the line budget.

## Status

**Release 1.2 is signed off (final8, `runs/final8.rst` and `runs/release3.rst`).** final8's
whole run passed every check but `rebuilt`, which compared the views committed before it, and
every own check passed on final8. With final8's views committed, `signoff run
signoff/chickadee.toml --release` on final8's build, in a clean clone of the release commit,
ended SIGNOFF PASS (`runs/release3.rst`). No target above is missed, and `signoff/pending` is
empty.

What was not run is `make signoff` as one command from a clean clone of the release commit.
The nearest run is final9 (`runs/final9.rst`), which ran a clean clone's flow and then the
release's ECO stage and whole run with final8's views committed. It ended SIGNOFF PASS, every
own check passed, and its figures and views equal final8's.

## Build and test

The project needs the `signoff` command, its sign-off tool, together with OpenROAD-flow-scripts
in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

CI runs `.ci/run`, which calls the test command:

    make ci

It runs the model tests, `signoff run signoff/chickadee.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and
exception-scope checks and `signoff run --early` on the placed database.

The whole build and sign-off is one command, which takes several hours and is kept out of CI:

    make signoff NUM_CORES=12

It runs the flow and the ECO stage into `build/`, then the sign-off command on the final
database, then the project's own checks. Every release was built at 12 threads. At another
thread count the placer and the router give another layout. Each own check was seen to fail
on a broken input.

| target | checks |
|---|---|
| `make fourstate` | four-state reset simulation in Icarus |
| `make scan-shift` | a pattern through all eight scan chains of the stitched netlist |
| `make check-floorplan` | unit region density |
| `make exception-scope` | no exception touches the accumulate loop or the pass-through |
| `make clock-report` | the clock tree and the flip-flop clock spread at slow, typical and fast |
| `make clock-paths` | the SRAM clock lead with each SRAM's worst input setup and hold slack, and the launch and capture clocks of the worst paths |
| `make acc-loop` | the accumulate loop's slack |
| `make rc-correlation` | the flow's global-route estimates against sign-off's extraction, the clock tree's arrivals included |
| `make check-abstract-test` | `make check-abstract`, which holds the abstract to the routed database, must fail on an abstract with one pin moved |

`make clock-paths-test` runs `clock-paths` on constraints with 2 ns of hold uncertainty
(`tests/cases/clock_paths_hold/`) and passes only if that run fails. `make signoff` runs both
tests with the own checks. `make parasitics-fit` writes `flow/parasitics.tcl` from a routed
build and its extraction. The flow's stages can be run one at a time with `make synth`, `make floorplan`, `make place`, `make cts`, `make route`
and `make final`, and `make views` and `make eco` write the views and run the ECO stage.

## Releases

| release | commit | build | release run | open at release |
|---|---|---|---|---|
| 1.2 | e936c2bd3b916e6eec34333a57faabbcf0216d53 | final8 | SIGNOFF PASS, 31 checks (`runs/release3.rst`) | nothing, `signoff/pending` empty |
| 1.1 | 69ad8244f5a9b82f78033dec23392ccf86566365 | final6 | SIGNOFF PASS, 31 checks (`runs/release2.rst`) | two own-key rows in `signoff/pending`: `make check-floorplan` (eigen_proj 61.6%) and clock-network power (12.07 mW against 11 mW) |
| 1.0 | 64021b3290fbc991486082b876e5121b483d5206 | final4 | SIGNOFF PASS, 31 checks (`runs/release1.rst`) | own check `make check-floorplan` missed (eigen_proj 64.6%, bm_stage2 61.9%) |

The [release notes](doc/releases.rst) give each release's changes, records, figures and the
steps to rebuild it from its commit.
