#!/usr/bin/env python3
"""Build and run a Murphi model with rumur, optionally with other constants or a seeded fault."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

TIME_LIMIT = 300
FAULT_LINE = "FAULT: FAULT_NONE;"


def model_faults(text):
    return [name for name in re.findall(r"^\s*FAULT_([A-Z0-9_]+):\s*\d+;", text, re.M) if name != "NONE"]


def seed(text, fault):
    if fault not in model_faults(text):
        sys.exit(f"unknown fault {fault}")
    if text.count(FAULT_LINE) != 1:
        sys.exit(f"model does not hold exactly one '{FAULT_LINE}'")
    return text.replace(FAULT_LINE, f"FAULT: FAULT_{fault};")


def configure(text, settings):
    for setting in settings:
        name, value = setting.split("=", 1)
        pattern = re.compile(rf"^(\s*{name}:\s*)[^;]+;", re.M)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            sys.exit(f"constant {name} not found once")
    return text


def run(model, label, settings, fault, build, threads, trace):
    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            print(f"{model.stem}: {tool} not found")
            return False

    name = label if fault is None else f"{label}.{fault.lower()}"
    text = configure(model.read_text(), settings)
    if fault is not None:
        text = seed(text, fault)
    source = build / f"{name}.m"
    source.write_text(text)

    # verifier
    generated = build / f"{name}.c"
    verifier = build / name
    steps = [
        ["rumur", "--threads", str(threads), "--deadlock-detection", "stuttering",
         "--counterexample-trace", trace, "--output", str(generated), str(source)],
        ["gcc", "-std=c11", "-O2", "-mcx16", "-o", str(verifier), str(generated), "-lpthread"],
    ]
    for step in steps:
        if subprocess.run(step).returncode != 0:
            print(f"{name}: {step[0]} failed")
            return False

    # check
    log = build / f"{name}.log"
    start = time.monotonic()
    with log.open("w") as out:
        try:
            status = subprocess.run([str(verifier)], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            print(f"{name}: stopped after {TIME_LIMIT} s, model too large")
            return False
    seconds = time.monotonic() - start
    result = log.read_text()

    explored = re.search(r"(\d+) states, (\d+) rules fired", result)
    states = explored.group(1) if explored else "?"
    failed = re.findall(r"^\s*(?:invariant .* failed|Assertion failed: .*|liveness property .* violated:?"
                        r"|deadlock)\s*$", result, re.M)
    clean = status == 0 and "No error found." in result and not failed
    if fault is None:
        verdict = "no error" if clean else "ERROR " + "; ".join(f.strip() for f in failed)
        print(f"{name}: {verdict}, {states} states, {seconds:.0f} s, log {log}")
        return clean
    verdict = "caught: " + "; ".join(f.strip() for f in failed) if failed else "NOT CAUGHT"
    print(f"{name}: {verdict}, {states} states, {seconds:.0f} s, log {log}")
    return bool(failed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/model"))
    parser.add_argument("--name", help="name of this run, the model's by default")
    parser.add_argument("--set", action="append", default=[], metavar="CONSTANT=VALUE",
                        help="run with another value of a constant")
    parser.add_argument("--fault", action="append", default=[], help="seed this fault and expect an error")
    parser.add_argument("--all-faults", action="store_true", help="seed every fault in turn")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--trace", choices=("diff", "full", "off"), default="diff")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    if args.all_faults:
        faults = model_faults(args.model.read_text())
    elif args.fault:
        faults = args.fault
    else:
        faults = [None]
    label = args.name or args.model.stem
    results = [run(args.model, label, args.set, fault, args.build, args.threads, args.trace) for fault in faults]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
