#!/usr/bin/env python3
"""One-line RTL faults that the top's bench must catch.

Each case names a line of the RTL, the text on it, the text that replaces it,
a bench run and the BENCH FAIL message that the run must print. The script
builds the bench once on the RTL as it stands, and each run named by a case
must pass there. It then builds the bench once per case on a copy of the RTL
with that one line changed, and the named run must fail with the message. A
case whose line does not hold its text, a build that stops, a run that passes,
fails with another message or runs out of time is a miss, and any miss ends
the script with status 1.

Case file: one case per line, fields separated by ' | ':
    FILE:LINE | RUN PLUSARGS | OLD TEXT | NEW TEXT | MESSAGE
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODEL = "tb/sim_cell_models.sv"
SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
RUN_SECONDS = 300
BUILD_SECONDS = 1200


def say(text):
    print(f"bench_faults: {text}", flush=True)


def read_cases(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 5 or ":" not in fields[0]:
            say(f"FAIL: {path}:{number} is not FILE:LINE | RUN | OLD | NEW | MESSAGE")
            sys.exit(1)
        place, run, old, new, message = fields
        source, _, line_number = place.rpartition(":")
        if not line_number.isdigit() or not old or not new or not message:
            say(f"FAIL: {path}:{number} has no line number, old text, new text or message")
            sys.exit(1)
        cases.append({"name": f"{source}:{line_number}", "source": source, "line": int(line_number),
                      "run": run, "old": old, "new": new, "message": message})
    if not cases:
        say(f"FAIL: {path} holds no case")
        sys.exit(1)
    return cases


def build(design, rtl_files, out, threads):
    """Build the bench with Verilator into out/obj and return the binary, or None."""
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--top-module", bench["top"], "-j", str(threads),
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(out / "obj"), "-o", "bench", "-Irtl", "-Itb",
               CELL_MODEL, str(SRAM_MODEL)] + rtl_files + bench["files"]
    log = out / "build.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            say(f"build in {out} ran out of {BUILD_SECONDS} s, see {log}")
            return None
    binary = out / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        say(f"build in {out} stopped with status {result.returncode}, see {log}")
        return None
    return binary


def run(binary, plusargs, period_ns, log):
    """Run the bench once; return (passed, the first BENCH FAIL line or None)."""
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return False, f"ran out of {RUN_SECONDS} s"
    lines = Path(log).read_text(errors="replace").splitlines()
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    # Verilator closes a run with report lines of its own, each starting with '- '
    bench_lines = [line for line in lines if not line.startswith("- ")]
    passed = (result.returncode == 0 and failure is None and bool(bench_lines)
              and bench_lines[-1].strip() == "BENCH PASS")
    if not passed and failure is None:
        failure = f"no BENCH FAIL line, status {result.returncode}"
    return passed, failure


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    rtl_files = design["files"]
    period_ns = design["clocks"][0]["period_ns"]
    cases = read_cases(args.cases)
    out = Path(args.out)
    for model in (Path(CELL_MODEL), SRAM_MODEL):
        if not model.exists():
            say(f"FAIL: no model at {model}")
            sys.exit(1)

    # the RTL as it stands must pass every run that a case names
    binary = build(design, rtl_files, out / "clean", args.threads)
    if binary is None:
        say("FAIL: the bench of the unchanged RTL did not build")
        sys.exit(1)
    for plusargs in sorted({case["run"] for case in cases}):
        log = out / "clean" / f"run.{plusargs.replace(' ', '_').lstrip('+')}.log"
        passed, failure = run(binary, plusargs, period_ns, log)
        if not passed:
            say(f"FAIL: run {plusargs} does not pass on the unchanged RTL ({failure}), see {log}")
            sys.exit(1)
        say(f"run {plusargs} passes on the unchanged RTL")

    misses = 0
    for index, case in enumerate(cases, 1):
        case_dir = out / f"case_{index}"
        source = Path(case["source"])
        if case["source"] not in rtl_files:
            say(f"MISS {case['name']}: {source} is not an RTL file of {args.design}")
            misses += 1
            continue
        lines = source.read_text().splitlines(keepends=True)
        if case["line"] > len(lines) or lines[case["line"] - 1].count(case["old"]) != 1:
            say(f"MISS {case['name']}: the line does not hold '{case['old']}' once")
            misses += 1
            continue
        changed = lines[case["line"] - 1].replace(case["old"], case["new"])
        lines[case["line"] - 1] = changed
        copy = case_dir / "rtl" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text("".join(lines))
        files = [str(copy) if name == case["source"] else name for name in rtl_files]
        binary = build(design, files, case_dir / "bench", args.threads)
        if binary is None:
            say(f"MISS {case['name']}: the bench did not build")
            misses += 1
            continue
        log = case_dir / "run.log"
        passed, failure = run(binary, case["run"], period_ns, log)
        if passed:
            say(f"MISS {case['name']}: run {case['run']} passes with '{changed.strip()}'")
            misses += 1
        elif case["message"] not in failure:
            say(f"MISS {case['name']}: run {case['run']} failed otherwise: {failure}")
            misses += 1
        else:
            say(f"caught {case['name']} ('{changed.strip()}'): {failure}")
    if misses:
        say(f"FAIL: {misses} of {len(cases)} faults not caught")
        sys.exit(1)
    say(f"PASS: {len(cases)} of {len(cases)} faults caught")


if __name__ == "__main__":
    main()
