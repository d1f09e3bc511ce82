#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# the bench at another tile count, from copies of the RTL and bench in the work folder
CELL_MODELS = "tests/xcheck/cells.v"
RTL_COUNT = re.compile(r"^(\s*parameter\s+int\s+TILES\s*=\s*)8(\s*)$", re.M)
BENCH_COUNT = re.compile(r"^(\s*localparam\s+int\s+TILES\s*=\s*)8(\s*;\s*)$", re.M)


def set_count(path, pattern, tiles):
    text = open(path).read()
    text, count = pattern.subn(lambda m: f"{m.group(1)}{tiles}{m.group(2)}", text)
    if count != 1:
        sys.exit(f"FAIL {path}: {count} places set the tile count, expected exactly 1")
    with open(path, "w") as handle:
        handle.write(text)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log, status):
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    if status != 0:
        return f"exit status {status}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL printed"
    if any(line.startswith("%Error") for line in lines):
        return "%Error printed"
    # Verilator's own summary follows the bench's last line
    lines = [line for line in lines if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, required=True, choices=[6, 8])
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="applied to the copy of the RTL")
    parser.add_argument("--runs", help="comma-separated test names (+test=NAME) to run, default all")
    parser.add_argument("--expect-fail", help="comma-separated test names that must fail, for a patch that is a bad input")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    design = json.load(open("design.json"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    rtl = os.path.join(work, "rtl")
    shutil.copytree("rtl", rtl)
    if args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", work, "-i", os.path.abspath(args.patch)],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            sys.exit(f"{result.stderr}\nFAIL {args.patch} does not apply to rtl")
    top_file = os.path.join(rtl, f"{design['top']}.sv")
    if not os.path.exists(top_file):
        sys.exit(f"FAIL no {top_file}")
    set_count(top_file, RTL_COUNT, args.tiles)
    bench_files = []
    for path in bench["files"]:
        copy = os.path.join(work, os.path.basename(path))
        shutil.copy(path, copy)
        bench_files.append(copy)
    set_count(bench_files[0], BENCH_COUNT, args.tiles)

    sources = [os.path.join(work, path) if path.startswith("rtl/") else path for path in design["files"]]
    for path in sources:
        if not os.path.exists(path):
            sys.exit(f"FAIL no {path}")
    models = [CELL_MODELS, "tb/fakeram_256x64_model.sv"]
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(args.jobs), "--Mdir", obj, "--top-module", bench["top"],
               "-o", "bench", f"-I{rtl}", "-Itb"] + models + sources + bench_files
    if shutil.which("verilator") is None:
        sys.exit("FAIL verilator is not installed")
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        sys.exit(f"FAIL the bench did not build with TILES = {args.tiles} (status {build.returncode}), see "
                 f"{work}/build.log")
    print(f"built with TILES = {args.tiles} in {time.time() - started:.0f} s")

    runs = bench["plusargs"]
    names = [re.search(r"\+test=(\w+)", plusargs).group(1) for plusargs in runs]
    wanted = set(args.runs.split(",")) if args.runs else set(names)
    must_fail = set(args.expect_fail.split(",")) if args.expect_fail else set()
    for name in wanted | must_fail:
        if name not in names:
            sys.exit(f"FAIL no run +test={name} in design.json")
    failed = []
    passed = []
    for plusargs, name in zip(runs, names):
        if name not in wanted and name not in must_fail:
            continue
        label = run_name(plusargs)
        command = [os.path.join(obj, "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
        started = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            log = result.stdout + result.stderr
            reason = judge(log, result.returncode)
        except subprocess.TimeoutExpired as expired:
            log = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            reason = f"time-out after {args.timeout} s"
        with open(os.path.join(work, f"run.{label}.log"), "w") as handle:
            handle.write(" ".join(command) + "\n" + log)
        seconds = time.time() - started
        if reason:
            first = next((line.strip() for line in log.splitlines() if "BENCH FAIL" in line or "%Error" in line), "")
            print(f"FAIL {label} ({reason}, {seconds:.1f} s) {first}")
            failed.append(name)
        else:
            print(f"PASS {label} ({seconds:.1f} s)")
            passed.append(name)

    if must_fail:
        missed = sorted(must_fail - set(failed))
        if missed:
            print(f"BENCH-TILES {args.tiles} FAIL: {', '.join(missed)} passed with {args.patch}, expected a failure")
            return 1
        print(f"BENCH-TILES {args.tiles} PASS: {', '.join(sorted(must_fail))} failed with {args.patch} as expected")
        return 0
    if failed:
        print(f"BENCH-TILES {args.tiles} FAIL: {len(failed)} of {len(failed) + len(passed)} runs failed")
        return 1
    print(f"BENCH-TILES {args.tiles} PASS: {len(passed)} of {len(passed)} runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
