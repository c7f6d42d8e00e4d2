#!/usr/bin/env python3
"""The scan chain description of the routed block, from the traces in func and shift mode."""

import argparse
import csv
import json
import sys

COLUMNS = ["chain", "position", "kind", "instance", "cell", "tree", "clocks", "inverted"]


def fail(message):
    print(f"views_scan: {message}", file=sys.stderr)
    sys.exit(1)


def read_trace(path):
    try:
        with open(path) as source:
            reader = csv.DictReader(source, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                fail(f"{path}: unexpected header {reader.fieldnames}")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path}: no chain")
    return rows


def plain(name):
    """Instance names as timing reports and SDC give them, without the database's escapes."""
    return name.replace("\\[", "[").replace("\\]", "]")


def describe(func_rows, shift_rows, design, source):
    if len(func_rows) != len(shift_rows):
        fail("the traces in func and shift mode differ in length")
    chains = {}
    for func, shift in zip(func_rows, shift_rows):
        for column in ("chain", "position", "kind", "instance", "tree"):
            if func[column] != shift[column]:
                fail(f"chain {func['chain']} position {func['position']}: {column} differs between the modes")
        if func["inverted"] not in ("0", "1"):
            fail(f"chain {func['chain']}: no polarity at position {func['position']}")
        if func["inverted"] == "1":
            fail(f"chain {func['chain']} inverts on its way into {func['instance']}")
        chain = chains.setdefault(int(func["chain"]), {"elements": [], "end": None})
        if func["kind"] == "port":
            chain["end"] = func["instance"]
            continue
        chain["elements"].append({"name": plain(func["instance"]), "cell": func["cell"], "kind": func["kind"],
                                  "tree": func["tree"], "func_clock": func["clocks"],
                                  "shift_clock": shift["clocks"]})

    description = {"design": design, "source": source, "chains": []}
    for number in sorted(chains):
        elements = chains[number]["elements"]
        if chains[number]["end"] != f"scan_out[{number}]":
            fail(f"chain {number} ends on {chains[number]['end']}")
        flops = [element for element in elements if element["kind"] == "flop"]
        if not flops:
            fail(f"chain {number} holds no flop")
        segments = []
        latches = []
        for index, element in enumerate(elements):
            if element["kind"] == "lockup":
                latches.append({"name": element["name"], "cell": element["cell"],
                                "after": elements[index - 1]["name"] if index else f"scan_in[{number}]",
                                "before": elements[index + 1]["name"] if index + 1 < len(elements)
                                else f"scan_out[{number}]",
                                "clocked_by": element["tree"]})
                continue
            if not element["shift_clock"] or "," in element["shift_clock"]:
                fail(f"{element['name']} shifts on '{element['shift_clock']}', not one clock")
            if not segments or segments[-1]["tree"] != element["tree"]:
                segments.append({"tree": element["tree"], "shift_clock": element["shift_clock"],
                                 "func_clock": element["func_clock"], "first": element["name"],
                                 "last": element["name"], "length": 0})
            segment = segments[-1]
            if (element["shift_clock"], element["func_clock"]) != (segment["shift_clock"], segment["func_clock"]):
                fail(f"{element['name']} changes clock within the tree of {segment['tree']}")
            segment["last"] = element["name"]
            segment["length"] += 1
        if len(latches) < len(segments) - 1:
            fail(f"chain {number} changes tree {len(segments) - 1} times with {len(latches)} lockup latches")
        description["chains"].append({
            "chain": number, "scan_in": f"scan_in[{number}]", "scan_out": f"scan_out[{number}]",
            "length": len(flops), "lockup_latches": latches, "segments": segments,
            "order": [element["name"] for element in elements]})
    return description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func_trace")
    parser.add_argument("shift_trace")
    parser.add_argument("out")
    parser.add_argument("--design", default="bime")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    description = describe(read_trace(args.func_trace), read_trace(args.shift_trace), args.design, args.source)
    with open(args.out, "w") as out:
        json.dump(description, out, indent=1)
        out.write("\n")
    for chain in description["chains"]:
        trees = " ".join(f"{segment['tree']}:{segment['length']}" for segment in chain["segments"])
        print(f"views_scan: chain {chain['chain']} {chain['scan_in']} -> {chain['scan_out']}, "
              f"{chain['length']} flops, {len(chain['lockup_latches'])} lockup latches, {trees}")


if __name__ == "__main__":
    main()
