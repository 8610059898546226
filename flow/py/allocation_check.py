#!/usr/bin/env python3
"""Stripe allocation timing of the Interface, judged by the allocation checker in the RTL runs that deliver descriptors.

The checker's probes bind inside the design, so they are built only here,
with NHC_ALLOCATION_CHECK, and never in the sign-off bench.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DEFINE = "NHC_ALLOCATION_CHECK"
PROBES = ["tb/nhc_port_probe.sv", "tb/nhc_register_probe.sv", "tb/nhc_allocation_checker.sv"]
CELLS = Path("tests/cases/asap7_rtl_cells.sv")
BANK_MODEL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/fakeram7_256x256.v"
BANK_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"

# every run of the bench but this one, which sends no ingest traffic
WITHOUT_DESCRIPTORS = ["+test=counters"]
RUN_SECONDS = 300
SUMMARY = re.compile(r"^allocation rows fired: (.*); (\d+) descriptors reached a port with unit_enable at 0$")
ROW = re.compile(r"^(.*) (\d+) of (\d+)$")
SEQUENCE_ROW = "sequence number"


def fail(message):
    print(f"allocation-check: FAIL, {message}", flush=True)
    sys.exit(1)


def bank_model(work):
    """The kit's bank model with its write corrected: the kit ORs the new word into the old one."""
    if not BANK_MODEL.is_file():
        fail(f"the bank model {BANK_MODEL} is missing")
    text = BANK_MODEL.read_text()
    if text.count(BANK_WRITE) != 1:
        fail(f"the bank model {BANK_MODEL} no longer holds the write '{BANK_WRITE}'")
    copy = work / BANK_MODEL.name
    copy.write_text(text.replace(BANK_WRITE, "mem[addr_in] <= wd_in;"))
    return copy


def build(work, threads):
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    files = list(bench["files"])
    if any(probe in files for probe in PROBES):
        fail("design.json's bench already lists the probes")
    files[-1:-1] = PROBES
    sources = [str(CELLS), str(bank_model(work))] + design["files"] + files
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"sources are missing: {', '.join(missing)}")

    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               f"-D{DEFINE}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(threads), "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "-Itb", "-Irtl"] + sources
    log = work / "build.log"
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    print(f"allocation-check: build with -D{DEFINE} from {len(design['files'])} RTL files and "
          f"{len(files)} bench files, log {log}", flush=True)
    start = time.time()
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = work / "obj" / "bench"
    if result.returncode or not binary.is_file():
        print("".join(log.read_text(errors="replace").splitlines(keepends=True)[-20:]), end="")
        fail(f"the build failed, exit {result.returncode}, see {log}")
    print(f"allocation-check: built in {time.time() - start:.0f} s", flush=True)
    runs = [plusargs for plusargs in bench["plusargs"] if plusargs not in WITHOUT_DESCRIPTORS]
    return binary, design["clocks"][0]["period_ns"], runs


def log_name(plusargs):
    return "run." + ",".join(argument.lstrip("+") for argument in plusargs.split()) + ".log"


def run(binary, period, plusargs, work):
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period:g}"]
    log = work / log_name(plusargs)
    (work / (log.name + ".cmd")).write_text(" ".join(command) + "\n")
    start = time.time()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.time() - start
    # Verilator's own report after $finish begins with "- "
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    return judge(plusargs, log, lines, status, seconds)


def judge(plusargs, log, lines, status, seconds):
    problems = []
    rows = {}
    if status is None:
        problems.append(f"did not finish within {RUN_SECONDS} s")
    elif status:
        problems.append(f"exit {status}")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"last line '{lines[-1] if lines else ''}', not BENCH PASS")

    checker = [line for line in lines if "allocation, " in line]
    others = [line for line in lines if ("BENCH ERROR" in line or "%Error" in line or "Assertion failed" in line)
              and "allocation, " not in line]
    if checker:
        problems.append(f"{len(checker)} checker messages, the first: {checker[0]}")
    if others:
        problems.append(f"{len(others)} other errors, the first: {others[0]}")

    summaries = [SUMMARY.match(line) for line in lines]
    summaries = [match for match in summaries if match]
    if not summaries:
        problems.append("no allocation summary")
    else:
        for part in summaries[-1].group(1).split(", "):
            match = ROW.match(part)
            if match:
                rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        if rows.get(SEQUENCE_ROW, (0, 0))[1] == 0:
            problems.append("no descriptor was judged")
    return {"run": plusargs, "log": log, "problems": problems, "rows": rows, "seconds": seconds}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=Path("build/allocation_check"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    for old in args.work.glob("run.*"):
        old.unlink()
    start = time.time()
    binary, period, runs = build(args.work, args.threads)

    print(f"allocation-check: {len(runs)} runs, {args.threads} at a time: {', '.join(runs)}", flush=True)
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda plusargs: run(binary, period, plusargs, args.work), runs))

    failed = 0
    for result in results:
        rows = result["rows"]
        descriptors = rows.get(SEQUENCE_ROW, (0, 0))[1]
        fired = [f"{row} {count[0]} of {count[1]}" for row, count in rows.items() if count[0]]
        verdict = "FAIL" if result["problems"] else "pass"
        failed += bool(result["problems"])
        print(f"{result['run']}: {verdict}, {descriptors} descriptors, rows fired: {', '.join(fired) or 'none'} "
              f"({result['seconds']:.0f} s, {result['log']})")
        for problem in result["problems"]:
            print(f"    {problem}")

    seconds = time.time() - start
    if failed:
        print(f"allocation-check: FAIL, {failed} of {len(results)} runs ({seconds:.0f} s)")
        return 1
    print(f"allocation-check: PASS, {len(results)} runs ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
