# Chickadee-CFP

Chickadee-CFP is the color-flow Doppler processor of a handheld ultrasound SoC. For each line
it takes an ensemble of 12 firings by 256 range gates of beamformed I/Q, forms the 12x12
temporal covariance, finds up to two clutter eigenvectors by power iteration, removes them from
every gate and returns velocity, power and variance per gate from the lag-zero and lag-one
autocorrelations, while a 128-bit B-mode bus passes through it with exactly two cycles of
latency. The block is closed flat on IHP SG13G2 at 115 MHz, with six 512x64 ensemble SRAMs and
one 256x48 covariance SRAM.

<img src="runs/routed.png" width="600" alt="Routed block of final20, release 1.5">

*Routed block of final20, the build of release 1.5 (`runs/release6.rst`), after the ECO
stage, with its spare cells. The six ensemble banks stand in three rows at the west and the covariance SRAM in
the covariance box at the south of the east region. Metal2 to Metal5 and the TopMetal1 grid
are drawn. The picture is made from the GDS by `scripts/layout_picture.py`.*

## Targets and results

The figures are from final20 (`runs/release6.rst`), the build of release 1.5: `make signoff
NUM_CORES=8` in a fresh clone of the release commit, with its whole sign-off run, its own
checks and its release run. Its databases and sign-off figures equal final19's
(`runs/final19.rst`), the development build of the same design. Timing is taken on sign-off's
extraction of the routed database. Release 1.4 (final17, `runs/release5.rst`) is given beside
it; the earlier releases are in the [release notes](doc/releases.rst), and `runs/runs.csv`
lists every run.

| target | limit | release 1.5, final20 (release run) | release 1.4, final17 (release run) |
|---|---|---|---|
| power on the workload (clock, sequential, combinational, SRAM) | <= 40 mW (goal) | 34.11 mW (7.41, 13.70, 11.73, 1.27) | 33.99 mW (7.34, 13.71, 11.67, 1.27) |
| clock-network power on the workload | <= 11 mW (goal) | 7.41 mW | 7.34 mW |
| register bits behind a clock gate (RTL count) | reported | 6,630 of 7,877 (not counted again: the two armed flags added since release 1.4 are loaded every cycle) | 6,630 of 7,875, 138 gates (142 in the netlist); by unit in `runs/gating_rtl.rst` |
| core clock setup, slow corner | 8.695 ns, WNS >= 0 | +0.016 ns, TNS 0 (typical +2.345, fast +3.301) | +0.057 ns, TNS 0 (typical +2.335, fast +3.287) |
| hold, slow / typical / fast corner | >= 0 | +0.233 / +0.109 / +0.027 ns | +0.274 / +0.149 / +0.064 ns |
| accumulate loop, setup slow / hold slow / hold fast | positive | +0.575 / +0.848 / +0.314 ns (`make acc-loop`) | +0.597 / +0.866 / +0.321 ns (`make acc-loop`) |
| flip-flop clock spread over the core_clk flip-flop clock pins, slow | <= 0.45 ns | 0.366 ns over 7,779 pins (typical 0.252, fast 0.212) | 0.263 ns over 7,778 pins (typical 0.224, fast 0.208) |
| clock port skew, core_clk | <= 0.5 ns | 0.128 ns | 0.123 ns |
| clock-pin slew, typical | <= 150 ps | 128 ps | 110 ps |
| clock tree | none | 2,842 cells (10 `sg13g2_buf_16`, 1,836 `sg13g2_buf_8`, 320 `sg13g2_buf_4`, 532 `sg13g2_buf_2`, 144 gates), 57,673 um^2, levels 0 to 20 | 2,698 cells (10 `sg13g2_buf_16`, 1,828 `sg13g2_buf_8`, 315 `sg13g2_buf_4`, 403 `sg13g2_buf_2`, 142 gates), 56,179 um^2, levels 0 to 19 |
| hold buffers after the tree / global route / ECO stage | none (reported) | 411 / 538 / 538 | 404 / 487 / 487 |
| unit region density once routed, spares counted (`make check-floorplan`) | <= 60% | eigen_proj 58.2%, est_fifo 55.2%, cov 55.0%, the rest lower | eigen_proj 57.8%, est_fifo 55.4%, cov 55.4%, the rest lower |
| spare cells | reach 150 um | 80 sets, 21,192 um^2, farthest row point 144.7 um | 80 sets, 21,192 um^2, farthest row point 144.7 um |
| router markers, DRC | 0 | 0, DRC 0 | 0, DRC 0 |
| antenna, LVS, equivalence, gate-level bench | clean | pass | pass |
| STATUS rank and ID 0x02 (`+test=rank_status`) | locked bench passes on RTL and netlist | pass | pass |
| line time at LANES = 1 | <= 49,152 cycles (24,576 at two lanes, scaled by the lane count) | 41,698 | 41,698 |
| pass-through latency | exactly 2 cycles | 2 | 2 |
| cells | about 30,000 (limit 60,000) | 35,490 at synthesis, 53,742 placed (1,280 of them spares) | 35,481 at synthesis, 53,555 placed (1,280 of them spares) |
| outline | 2:1, long side east-west; die_area_um2 <= 3,323,100 | 2578.08 x 1288.98 um | 2578.08 x 1288.98 um |
| static IR drop per rail | 3% | 0.046% (0.55 mV) | 0.046% (0.56 mV) |
| scan chains | 8, flushed | 8 chains, 7,868 flops, `make scan-shift` and `make scan-capture` pass | 8 chains, 7,866 flops, `make scan-shift` and `make scan-capture` pass |
| coverage of lines and branches | 90% | 99.05% / 98.40% | 99.0% / 98.4% |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |

LANES is 1 (`runs/lanes.rst`), because the synthesized cell count at one lane lies nearest the
planned 30,000 among the lane counts whose schedule meets the line budget.

## Status

**Release 1.5 is made: commit 9d9a781414481b5a31ab04852fb80a2dad357f2f (`runs/release6.rst`).**
Its build, final20, was one `make signoff NUM_CORES=8` in a fresh clone of that commit. It
signed off with 30 checks and both power goals met, every own check passed, and its release
run passed with 31 checks; `signoff/pending` is empty. Against release 1.4 it holds the
holding-register fix: the loads of `status_hold_q` and `fetch_hold_q`, the words that the
other clock reads, are each the AND of the synchronized request and an armed flag that the
domain's reset clears, and `make reset-load` checks that form. It also holds the ECO stage's
buffer for a gate over its limit with no stronger size. Known weaknesses, listed in its record
and the release notes:

- The setup margin is +0.016 ns (release 1.4: +0.057) and the flip-flop clock spread at slow is
  366 ps (263). The record names the worst path's last stage and the latest clock branches;
  why those branches arrive later than in release 1.4 is not traced.
- The measured saving of the gating (9.08 mW in final16) is not traced group by group against
  its budget (6.55 mW).
- Two mutants survive the design's bench: the divider's `remainder_q[31]` and
  `u_seq.fetch_start`.

**This commit is release 1.5 with tests added, and it is not a release.** Its design,
constraints, flow and views are release 1.5's, so final20 is its layout. It adds an own RTL
bench for each of the two surviving mutants, and a sign-off `[[fault]]` that plants each one
and requires its bench to fail (`runs/mutant_tests.rst`). The mutant check still counts both
as survivors, since it runs only the design's bench. The whole sign-off run of 876e82b, whose
design, configuration and tests this commit keeps, on final20's build gave SIGNOFF PASS with 32
passed, `faults` (2 of 2) and `record` (20 of 20) among them (`runs/mutant_tests.rst`).
The sign-off goal `line_time_at_two_lanes` is the one-lane line time scaled to two lanes by the
budget's rule (20,849 against 24,576), not a two-lane measurement.

## Build and test

The project needs the `signoff` command, its sign-off tool, together with OpenROAD-flow-scripts
in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU patch and Python 3 with
pytest.

CI runs `.ci/run`, which calls the test command:

    make ci

It runs the model tests, `signoff run signoff/chickadee.toml --only
lock,design,bench,mutants,coverage,faults`, the own RTL benches `make divider` and `make
reset-fetch`, `make stall-boundary`, `make reset-load` and its test,
the flow through global placement, the floorplan and exception-scope checks and `signoff run
--early` on the placed database.

The whole build and sign-off is one command, which takes several hours and is kept out of CI:

    make signoff NUM_CORES=12

It runs the flow and the ECO stage into `build/`, then the sign-off command on the ECO
stage's database (`signoff/chickadee.toml`) and the project's own checks. Release 1.3's
metal-only revision (`make rev`, `signoff/chickadee_eco.toml`) builds only from release 1.3's
commit, a2780bf; the later layouts do not need it. Releases 1.0 to 1.4 were built at 12
threads, and release 1.5 (final20) at 8, as final19 was. final20's databases after placement,
the tree step, detailed routing and the ECO stage equal final19's to the byte. In final19 the
databases up to the tree step were equal to the byte at 7 and 8 threads, and detailed routing
gave the same marker counts at 7, 8 and 12 threads, while the databases after global routing
differed. Whether a release's layout repeats at another thread count was not checked. Each own check was seen to fail on a broken input.

| target | checks |
|---|---|
| `make reset-load` | no register without a reset that the other clock reads has a load that its own reset's clears can raise (structural, on the elaborated RTL) |
| `make divider` | the eigen divider alone: every exponent from 0 to 31, quotients against the rounded reciprocal |
| `make reset-fetch` | a core reset that meets the start of a line's processing: no fetch request follows it (reads the request inside the design) |
| `make fourstate` | four-state reset simulation in Icarus, with every clock gate's enable and output |
| `make scan-capture` | a capture cycle through a gated group holds with its enable scanned to 0 and loads at 1 |
| `make scan-shift` | a pattern through all eight scan chains of the stitched netlist |
| `make check-floorplan` | unit region density |
| `make exception-scope` | no exception touches the accumulate loop or the pass-through |
| `make clock-report` | the clock tree and the flip-flop clock spread at slow, typical and fast |
| `make clock-paths` | the SRAM clock lead with each SRAM's worst input setup and hold slack, and the launch and capture clocks of the worst paths |
| `make acc-loop` | the accumulate loop's slack |
| `make rc-correlation` | the flow's global-route estimates against sign-off's extraction, the clock tree's arrivals included |
| `make check-abstract-test` | `make check-abstract`, which holds the abstract to the routed database, must fail on an abstract with one pin moved |

`make reset-load-test` runs `reset-load` on the RTL with the holding loads formed from the
inverted acknowledge (`tests/cases/reset_load_inverted_ack/`), and `make clock-paths-test`
runs `clock-paths` on constraints with 2 ns of hold uncertainty (`tests/cases/clock_paths_hold/`).
Each passes only if that run fails. The two own RTL benches answer the two mutants that the
design's bench does not catch; a `[[fault]]` in `signoff/chickadee.toml` plants each mutant
and requires its bench to fail (`runs/mutant_tests.rst`). `make signoff` runs both tests with the own checks, and
`make ci` runs `reset-load` and its test. `make parasitics-fit` writes `flow/parasitics.tcl` from a routed
build and its extraction. The flow's stages can be run one at a time with `make synth`, `make floorplan`, `make place`, `make cts`, `make route`
and `make final`, and `make views` and `make eco` write the views and run the ECO stage.

## Releases

| release | commit | build | release run | open at release |
|---|---|---|---|---|
| 1.5 | 9d9a781414481b5a31ab04852fb80a2dad357f2f | final20 | SIGNOFF PASS, 31 checks (`runs/release6.rst`) | nothing, `signoff/pending` empty |
| 1.4 | dbfaf2316bb833e11c15a1a0cd327352e8055d81 | final17 | SIGNOFF PASS, 31 checks (`runs/release5.rst`) | nothing, `signoff/pending` empty |
| 1.3 | a2780bf9257bfd84ce375aa31c2636a2c5640cb8 | final14 (base and revision 2) | SIGNOFF PASS, 32 checks, on revision 2 (`runs/release4.rst`) | nothing, `signoff/pending` empty |
| 1.2 | e936c2bd3b916e6eec34333a57faabbcf0216d53 | final8 | SIGNOFF PASS, 31 checks (`runs/release3.rst`) | nothing, `signoff/pending` empty |
| 1.1 | 69ad8244f5a9b82f78033dec23392ccf86566365 | final6 | SIGNOFF PASS, 31 checks (`runs/release2.rst`) | two own-key rows in `signoff/pending`: `make check-floorplan` (eigen_proj 61.6%) and clock-network power (12.07 mW against 11 mW) |
| 1.0 | 64021b3290fbc991486082b876e5121b483d5206 | final4 | SIGNOFF PASS, 31 checks (`runs/release1.rst`) | own check `make check-floorplan` missed (eigen_proj 64.6%, bm_stage2 61.9%) |

The [release notes](doc/releases.rst) give each release's changes, records, figures and the
steps to rebuild it from its commit.
