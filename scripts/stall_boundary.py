#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LONG_STALL = 500

# The monitor is bound into the top, so the locked bench runs unchanged. A
# stall crosses a line boundary when the sequencer releases a line while a
# result waits at the port.
MONITOR = """\
module stall_monitor (
  input logic clk,
  input logic res_ready,
  input logic res_valid,
  input logic line_release
);
  int run = 0;
  int waiting = 0;
  int releases = 0;

  always @(posedge clk) begin
    if (res_ready === 1'b0) begin
      run++;
      if (res_valid === 1'b1) waiting++;
      if (line_release === 1'b1 && res_valid === 1'b1) releases++;
    end else begin
      if (run >= %d) $display("STALL %%0d %%0d %%0d", run, waiting, releases);
      run = 0;
      waiting = 0;
      releases = 0;
    end
  end
endmodule

bind chickadee stall_monitor u_stall_monitor (
  .clk          (core_clk),
  .res_ready    (res_ready),
  .res_valid    (res_valid),
  .line_release (u_seq.line_release)
);
""" % LONG_STALL


def fail(message):
    print(f"stall_boundary: FAIL ({message})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "stall_boundary")
    parser.add_argument("--runs", nargs="*", help="stall plusargs to run (default: design.json's)")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    build = args.build.absolute()
    build.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    runs = args.runs if args.runs else [run for run in design["bench"]["plusargs"] if "test=stalls" in run]
    if not runs:
        fail("no stall run")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models += [kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    sources = [ROOT / name for name in design["files"]] + [ROOT / name for name in design["bench"]["files"]]
    for path in models + sources:
        if not path.is_file():
            fail(f"missing {path}")
    if shutil.which("verilator") is None:
        fail("verilator not found")
    monitor = build / "stall_monitor.sv"
    monitor.write_text(MONITOR)

    # BUILD
    objects = build / "obj"
    binary = objects / "bench"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", str(objects), "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--build", "-j", str(args.jobs)]
    command += [f"-I{ROOT / folder}" for folder in design["bench"]["inc"]]
    command += [str(path) for path in models + sources + [monitor]]
    with (build / "build.log").open("w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        fail(f"verilator stopped with code {result.returncode}, see {build / 'build.log'}")

    # RUNS
    crossing = 0
    for run in runs:
        plusargs = run.split()
        result = subprocess.run([str(binary), "+verilator+seed+1", *plusargs, "+period_ns=8.695"],
                                cwd=ROOT, capture_output=True, text=True, timeout=600)
        (build / f"{'_'.join(p.strip('+').replace('=', '-') for p in plusargs)}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "BENCH PASS" not in result.stdout:
            fail(f"{run} did not pass")
        stalls = []
        for line in result.stdout.splitlines():
            if line.startswith("STALL "):
                fields = line.split()
                if len(fields) != 4 or not all(re.fullmatch(r"\d+", field) for field in fields[1:]):
                    fail(f"unparsed line '{line}'")
                stalls.append(tuple(int(field) for field in fields[1:]))
        across = [stall for stall in stalls if stall[2] > 0]
        crossing += len(across)
        longest = max((stall[0] for stall in stalls), default=0)
        print(f"stall_boundary: {run}: {len(stalls)} stalls of {LONG_STALL} cycles or more (longest {longest}), "
              f"{len(across)} across a line boundary"
              + "".join(f", {cycles} cycles with {waiting} waiting" for cycles, waiting, _ in across))
    if not crossing:
        fail("no long stall spans a line boundary")
    print("stall_boundary: PASS")


if __name__ == "__main__":
    main()
