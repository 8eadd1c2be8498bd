#!/usr/bin/env python3
"""Builds one of the project's own RTL benches with Icarus Verilog and runs it.

The bench prints '<TAG> PASS' when all its checks held and '<TAG> FAIL ...' when one did not.
The run fails on a missing tool or file, a compile error, a non-zero exit, a FAIL line, a
time-out, or no PASS line."""
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Icarus warns about the timing checks of the kit's cell models and about bit selects in
# always_comb blocks; neither changes the result, so both stay in the compile log only.
QUIET = ("ifnone with an edge-sensitive path", "constant selects in always_* processes")
TIME_LIMIT_S = 600


def fail(tag, message):
    print(f"rtl_bench {tag}: FAIL ({message})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--tag", required=True, help="word that starts the bench's verdict lines")
    parser.add_argument("--top", help="bench module (default: the bench file's stem)")
    parser.add_argument("--rtl", nargs="+", type=Path,
                        help="RTL files (default: every file of design.json)")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--build", type=Path)
    args = parser.parse_args()
    tag = args.tag
    top = args.top or args.bench.stem
    build = (args.build or ROOT / "build" / "tests" / top).absolute()

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / path for path in (args.rtl or design["files"])]
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models += [kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    bench = ROOT / args.bench
    for path in [bench] + sources + models:
        if not path.is_file():
            fail(tag, f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(tag, f"{tool} not found")

    build.mkdir(parents=True, exist_ok=True)
    image = build / f"{top}.vvp"
    compile_log = build / "compile.log"
    sim_log = build / "sim.log"
    for stale in (image, compile_log, sim_log):
        stale.unlink(missing_ok=True)

    # The RTL files carry no timescale, so the bench's is made the default.
    command_file = build / "timescale.f"
    command_file.write_text("+timescale+1ns/1ps\n")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(ROOT / "tests" / "common"), "-s", top,
               "-o", str(image), "-c", str(command_file)]
    command += [str(path) for path in sources + [bench] + models]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        if line.strip() and not any(word in line for word in QUIET):
            print(line)
    if result.returncode != 0 or not image.is_file():
        fail(tag, f"iverilog stopped with code {result.returncode}, see {compile_log}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)] + args.plusargs, cwd=build,
                                capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(tag, f"no end within {TIME_LIMIT_S} s")
    sim_log.write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(tag + " ")]
    for line in verdicts:
        print(line)
    failed = [line for line in verdicts if line.startswith(f"{tag} FAIL")]
    passed = [line for line in verdicts if line == f"{tag} PASS"]
    if result.returncode != 0 or failed or len(passed) != 1:
        fail(tag, f"vvp exit code {result.returncode}, {len(failed)} FAIL and {len(passed)} PASS lines, see {sim_log}")
    print(f"rtl_bench {tag}: PASS")


if __name__ == "__main__":
    main()
