# Chickadee-CFP

Chickadee-CFP is the color-flow Doppler processor of a handheld ultrasound SoC. For each line
it takes an ensemble of 12 firings by 256 range gates of beamformed I/Q, forms the 12x12
temporal covariance, finds up to two clutter eigenvectors by power iteration, removes them from
every gate and returns velocity, power and variance per gate from the lag-zero and lag-one
autocorrelations. A 128-bit B-mode bus passes through it with exactly two cycles of latency.
The block is closed flat on IHP SG13G2 at 115 MHz, with six 512x64 ensemble SRAMs and one
256x48 covariance SRAM.

![Placed block, run fp4: six ensemble banks in three rows at the west, the covariance SRAM at the south-east, unit regions in the channels and the east region](runs/placed.png)

## Targets and results

Figures are the latest run that measured them; `runs/runs.csv` lists every run. Timing figures
before routing rest on placement parasitics, so they are estimates until sign-off.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns, setup WNS >= 0 | -0.030 ns placed, -0.093 ns after the clock tree, +0.003 ns after global routing | fp4, cts1, grt1 |
| accumulate loop, setup slow / hold slow / hold fast | positive | +0.764 / +0.970 / +0.342 ns | grt1, `make acc-loop` |
| line time at two lanes | <= 24,576 cycles | 20,849 (41,698 cycles at LANES = 1) | bench `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | bench `+test=passthrough` |
| cells | about 30,000 (limit 60,000) | 40,660 at synthesis | fp4 |
| macro area | >= 971,000 um^2 | 971,464 um^2 | fp4 |
| outline | 2:1, long side east-west | 2578.08 x 1288.98 um | fp4 |
| starting utilization | 53% | 53.1% | fp4 |
| unit region density after placement | under about 60% | 58.1% at most | fp4 |
| global-route overflow | 0 | 0 | grt1 |
| SRAM clock lead at the slow corner | about 1.2 ns | 1.13 to 1.23 ns | cts1 |
| hold at the SRAM A_DIN / A_ADDR pins, fast corner | positive | +0.154 / +0.184 ns | cts1 |
| coverage of lines and branches | 90% | 98.9% / 98.3% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff --only mutants` |
| static IR drop per rail | 3% | not run | |
| router markers | 0 | 23 after the seventh detailed pass, routing not finished | drt1 |
| DRC, LVS | clean | not run | |


## Status

The block is **not signed off**. The RTL, the testbench and the flow through global routing
are complete and timed. Detailed routing has not yet finished (`runs/route1.rst`), so there is
no routed database, GDS, hand-off view or whole `signoff` run yet; `make signoff` and
`make views` exist and have not been run.

RTL freeze: the RTL is frozen as of the commit that added the rounding-tie line. From here on
an RTL change needs a reason from a report, a review finding or a failing test. Changes since
the freeze, each with its reason:

| change | reason |
|---|---|
| the MAC lane's stage-2 rows, the eigen unit's fetch row and column pipes and the projection's Y buffer are packed arrays | sign-off `rtl` on the globally routed database of the first pass: 824 of 7,503 registers' next states differed, since synthesis had merged the words of these unpacked arrays under names that no longer matched the RTL's (`runs/rtl_names.rst`) |

Two reasons are known and not yet acted on: the eigen divider's start path (-0.030 ns at
placement) and the projection operand select (-0.093 ns after the clock tree), both in
`runs/placement_timing.rst`.

LANES is 1 (`runs/lanes.rst`): the synthesized cell count at one lane lies nearest the
planned 30,000 among the lane counts whose schedule meets the line budget.

The project's own checks: `make fourstate` (four-state reset simulation in Icarus),
`make scan-shift` (a pattern through all eight scan chains of the placed netlist),
`make check-floorplan`, `make exception-scope` (no exception touches the accumulate loop or
the pass-through) and `make acc-loop`. Each was seen to fail on a broken input.


## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `chickadee` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python model and the generator of the test lines |
| tests/ | model tests; tests/cases/ holds the generated lines and expected results |
| constraints/ | SDC by mode (`func`, `shift`) and the flow's own SDC |
| flow/ | OpenROAD-flow-scripts configuration, floorplan generator and Tcl hooks |
| scripts/ | the project's own checks (floorplan, accumulate loop) |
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

It runs the model tests, `signoff run signoff/chickadee.toml --only lock,design,bench,mutants`,
the flow through global placement, `signoff run --early` on the placed database and the
floorplan check. Other targets: `make synth`, `make floorplan`, `make place`, `make signoff`.
Build output goes to `build/`.
