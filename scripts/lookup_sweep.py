#!/usr/bin/env python3
"""Lookup latency of several start-rule variants of the filter bank, from bench runs with the lookup
probe: each variant's bench build runs every run over every seed, and the figures are summed."""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

HISTOGRAM = re.compile(r"^lookup: (\d+) lookups with no functional wait, mclk cycles from FIFO read to completion push: (.*)$")
STRUCTURAL = re.compile(r"^lookup: at most (\d+) cycles where only a busy bank or a walk set held L1$")
HELD = re.compile(r"^lookup: (\d+) of those over 5 cycles met (.*)$")


def run(binary, log, test, seed, extra):
    with open(log, "w") as out:
        subprocess.run([str(binary), f"+test={test}", f"+seed={seed}", "+lookup_probe", "+period_ns=1.0"] + extra,
                       stdout=out, stderr=subprocess.STDOUT, timeout=600)


def parse(log):
    verdict = None
    histogram = None
    structural = None
    held = {}
    for line in log.read_text().splitlines():
        if line.startswith("BENCH PASS"):
            verdict = "pass"
        elif line.startswith("BENCH FAIL"):
            verdict = "fail"
        elif match := HISTOGRAM.match(line):
            histogram = {int(cycles): int(count) for cycles, count in
                         (item.split(":") for item in match.group(2).split())}
            if sum(histogram.values()) != int(match.group(1)):
                raise ValueError(f"{log}: histogram does not add up")
        elif match := STRUCTURAL.match(line):
            structural = int(match.group(1))
        elif match := HELD.match(line):
            held[match.group(2)] = int(match.group(1))
    if verdict is None or histogram is None or structural is None:
        raise ValueError(f"{log}: no verdict, histogram or structural maximum")
    return verdict, histogram, structural, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--variants", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plusargs", default="")
    args = parser.parse_args()

    variants = [item.split(":")[0] for item in args.variants.split()]
    runs = args.runs.split()
    seeds = args.seeds.split()
    extra = args.plusargs.split()
    jobs = []
    for variant in variants:
        binary = args.dir / variant / "obj" / "bime_tb"
        if not binary.exists():
            sys.exit(f"lookup sweep: no bench build for {variant}")
        (args.dir / variant / "logs").mkdir(exist_ok=True)
        for test in runs:
            for seed in seeds:
                jobs.append((binary, args.dir / variant / "logs" / f"{test}.{seed}.log", test, seed))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for future in [pool.submit(run, *job, extra) for job in jobs]:
            future.result()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    print(f"Written by make lookup-sweep (scripts/lookup_sweep.py) at commit {commit or 'unknown'}")
    print(f"lookup sweep: runs {' '.join(runs)}, seeds {' '.join(seeds)}")
    print("variant        run       fails  lookups  max  over5%  max_structural  held_bank  held_walk")
    for variant in variants:
        for test in runs:
            fails = 0
            total = {}
            structural = 0
            held_bank = held_walk = 0
            for seed in seeds:
                verdict, histogram, most, held = parse(args.dir / variant / "logs" / f"{test}.{seed}.log")
                fails += verdict == "fail"
                for cycles, count in histogram.items():
                    total[cycles] = total.get(cycles, 0) + count
                structural = max(structural, most)
                held_bank += held.get("bank not ready", 0)
                held_walk += held.get("walk set's turn", 0)
            count = sum(total.values())
            over = sum(n for cycles, n in total.items() if cycles > 5)
            print(f"{variant:<14} {test:<9} {fails:>5}  {count:>7}  {max(total):>3}  {100.0 * over / count:>6.2f}"
                  f"  {structural:>14}  {held_bank:>9}  {held_walk:>9}")


if __name__ == "__main__":
    main()
