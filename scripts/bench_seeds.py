#!/usr/bin/env python3
"""Summary of the bench's runs over many seeds (make bench-seeds).

Reads DIR/RUN_SEED.log for every run and seed. A run passes when its log has the line
'BENCH PASS' and no 'BENCH FAIL'. Prints the pass count of each run and every other run with its
first ERROR line; exits 1 when a log is missing or a run did not pass.
"""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--seeds", required=True)
    args = parser.parse_args()
    runs = args.runs.split()
    seeds = args.seeds.split()
    if not runs or not seeds:
        print("bench-seeds: no runs or no seeds given")
        return 1
    missed = []
    for run in runs:
        passed = 0
        for seed in seeds:
            path = os.path.join(args.dir, f"{run}_{seed}.log")
            if not os.path.exists(path):
                missed.append(f"{run} seed {seed}: no log")
                continue
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
            if "BENCH PASS" in lines and "BENCH FAIL" not in lines:
                passed += 1
                continue
            errors = [line for line in lines if line.startswith("ERROR")]
            missed.append(f"{run} seed {seed}: {errors[0] if errors else 'no BENCH PASS and no ERROR line'}")
        print(f"{run}: {passed} of {len(seeds)} seeds passed")
    for line in missed:
        print(f"FAIL {line}")
    print(f"bench-seeds: {'PASS' if not missed else 'FAIL'}, {len(missed)} runs did not pass")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
