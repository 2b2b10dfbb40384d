#!/usr/bin/env python3
"""Runs a built bench at several bench seeds and clk_core periods."""

import argparse
import concurrent.futures
import json
import shlex
import subprocess
import sys
from pathlib import Path


def run_one(binary, plusargs, seed, period, log, limit):
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", str(binary), "+verilator+seed+1"]
    command += shlex.split(plusargs) + [f"+seed={seed}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=limit)
        text = result.stdout
        status = f"exit {result.returncode}"
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = f"time-out after {limit} s"
    log.write_text(" ".join(shlex.quote(word) for word in command) + "\n" + text)
    # the sign-off command's probe lines and Verilator's report follow the bench's last line
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
    passed = status == "exit 0" and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    reason = "" if passed else next((line for line in lines if "BENCH FAIL" in line), lines[-1] if lines else status)
    return passed, reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the bench binary")
    parser.add_argument("--design", required=True, help="design.json whose bench plusargs are run")
    parser.add_argument("--out", required=True, help="folder for the runs' logs")
    parser.add_argument("--seeds", default="1 2 3 4 5 6 7 8")
    parser.add_argument("--periods", default="0.941176 0.833333")
    parser.add_argument("--extra", action="append", default=[], help="another plusargs entry")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=120, help="seconds for one run")
    args = parser.parse_args()

    binary = Path(args.bench)
    if not binary.is_file():
        print(f"bench_seeds: FAIL no bench at {binary}")
        return 1
    runs = json.load(open(args.design))["bench"]["plusargs"] + args.extra
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for period in args.periods.split():
            for seed in args.seeds.split():
                for plusargs in runs:
                    name = f"{plusargs.replace('+', '').replace(' ', ',')},seed={seed},period={period}"
                    jobs[name] = pool.submit(run_one, binary, plusargs, seed, period, out / f"{name}.log", args.limit)

    failed = 0
    for name, job in jobs.items():
        passed, reason = job.result()
        if passed:
            print(f"bench_seeds: pass {name}")
        else:
            failed += 1
            print(f"bench_seeds: FAIL {name}: {reason}")
    print(f"bench_seeds: {len(jobs) - failed} of {len(jobs)} runs passed")
    return 1 if failed or not jobs else 0


if __name__ == "__main__":
    sys.exit(main())
