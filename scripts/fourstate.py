#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate" / "fourstate_tb.sv"

# Icarus prints these for the timing checks of the kit's cell models and for
# bit selects in always_comb blocks. Neither changes the result, so they stay
# in the compile log only.
KIT_NOISE = ("ifnone with an edge-sensitive path", "constant selects in always_* processes")


def fail(message):
    print(f"fourstate: FAIL ({message})")
    sys.exit(1)


def clock_gates(sources, build):
    if shutil.which("yosys") is None:
        fail("yosys not found")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    libraries = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [platform / f"{macro}_typ_1p20V_25C.lib" for macro in
                  ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")]
    for path in libraries:
        if not path.is_file():
            fail(f"missing {path}")
    listing = build / "clock_gates.txt"
    listing.unlink(missing_ok=True)
    script = "".join(f"read_liberty -lib {path}; " for path in libraries)
    script += f"read_slang {' '.join(str(path) for path in sources)} --top chickadee; "
    script += f"hierarchy -top chickadee; flatten; select -write {listing} t:sg13g2_slgcp_1"
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not listing.is_file():
        fail(f"yosys could not list the clock gates: {result.stderr.strip()[-300:]}")
    gates = []
    for line in listing.read_text().splitlines():
        if not line.strip():
            continue
        module, _, cell = line.partition("/")
        if module != "chickadee" or not cell.endswith(".u_cell"):
            fail(f"unparsed clock gate '{line}'")
        gates.append(cell[:-len(".u_cell")])
    if not gates:
        fail("no clock gate found in the RTL")
    return sorted(gates)


def gate_monitor(gates):
    lines = ["`timescale 1ns/1ps", "", "module fourstate_gates;", "  int checked = 0;", "  int unknown = 0;",
             "  int printed = 0;", "  logic armed;", "",
             "  assign armed = (fourstate_tb.dut.core_rst_sync_n === 1'b1) && (fourstate_tb.dut.cfg_rst_sync_n === 1'b1);",
             "", "  task automatic report(input string name, input string what);", "    unknown++;",
             "    if (printed < 20) begin",
             "      $display(\"FOURSTATE ERROR at %0.3f ns: clock gate %s %s is unknown\", $realtime, name, what);",
             "      printed++;", "    end", "  endtask", ""]
    for index, gate in enumerate(gates):
        path = f"fourstate_tb.dut.{gate}"
        lines += [f"  // {gate}", f"  int seen_{index} = 0;", f"  always @(posedge {path}.clk) if (armed) begin",
                  f"    seen_{index}++;", f"    if ($isunknown({path}.enable)) report(\"{gate}\", \"enable\");",
                  f"    #0.1 if ($isunknown({path}.gclk)) report(\"{gate}\", \"output\");", "  end", ""]
    lines += ["  final begin"]
    lines += [f"    if (seen_{index} > 0) checked++;" for index in range(len(gates))]
    lines += [f"    $display(\"FOURSTATE GATES %0d of {len(gates)} gates checked, %0d unknown samples\", checked, unknown);",
              "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "dft" / "fourstate")
    parser.add_argument("--override", type=Path,
                        help="folder whose files replace the RTL files of the same name")
    args = parser.parse_args()
    args.build = args.build.absolute()

    # INPUTS
    if args.override is not None and not args.override.is_dir():
        fail(f"no folder {args.override}")
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    replaced = []
    for name in design["files"]:
        path = ROOT / name
        if args.override is not None and (args.override / path.name).is_file():
            path = args.override / path.name
            replaced.append(path)
        sources.append(path)

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models += [
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    for path in [BENCH] + sources + models:
        if not path.is_file():
            fail(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in replaced:
        print(f"fourstate: {path.name} taken from {path.parent}")

    args.build.mkdir(parents=True, exist_ok=True)
    image = args.build / "fourstate.vvp"
    compile_log = args.build / "compile.log"
    sim_log = args.build / "sim.log"
    for stale in (image, compile_log, sim_log):
        stale.unlink(missing_ok=True)

    # CLOCK GATES
    # Every clock gate of the elaborated RTL gets a monitor, which is a second
    # top module beside the bench: its enable must be known at each rising edge
    # of its clock and its output just after it, once both resets are released.
    gates = clock_gates(sources, args.build)
    monitor = args.build / "fourstate_gates.sv"
    monitor.write_text(gate_monitor(gates))
    print(f"fourstate: {len(gates)} clock gates in the RTL")

    # COMPILE
    # The RTL files carry no timescale, so the bench's is made the default.
    command_file = args.build / "timescale.f"
    command_file.write_text("+timescale+1ns/1ps\n")
    start = time.monotonic()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(ROOT / "tests" / "common"),
               "-s", "fourstate_tb", "-s", "fourstate_gates",
               "-o", str(image), "-c", str(command_file)] + [str(path) for path in sources + [BENCH, monitor] + models]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not any(noise in line for noise in KIT_NOISE)]
    for line in messages:
        print(line)
    if result.returncode != 0 or not image.is_file():
        fail(f"iverilog stopped with code {result.returncode}, see {compile_log}")
    compiled = time.monotonic() - start

    # SIMULATE
    start = time.monotonic()
    result = subprocess.run(["vvp", "-n", str(image)], cwd=args.build, capture_output=True, text=True)
    sim_log.write_text(result.stdout + result.stderr)
    simulated = time.monotonic() - start
    for line in result.stdout.splitlines():
        if line.startswith("FOURSTATE"):
            print(line)
    print(f"fourstate: compile {compiled:.1f} s, simulation {simulated:.1f} s")

    passed = "FOURSTATE PASS" in result.stdout and "FOURSTATE FAIL" not in result.stdout
    if result.returncode != 0 or not passed:
        fail(f"vvp exit code {result.returncode}, see {sim_log}")
    summary = [line for line in result.stdout.splitlines() if line.startswith("FOURSTATE GATES")]
    if len(summary) != 1:
        fail(f"no clock gate summary in {sim_log}")
    fields = summary[0].split()
    try:
        checked, listed, unknown = int(fields[2]), int(fields[4]), int(fields[7])
    except (IndexError, ValueError):
        fail(f"unparsed line '{summary[0]}'")
    if listed != len(gates) or checked != len(gates):
        fail(f"{checked} of {len(gates)} clock gates checked")
    if unknown:
        fail(f"{unknown} unknown clock gate samples")
    print("fourstate: PASS")


if __name__ == "__main__":
    main()
