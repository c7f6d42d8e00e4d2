"""Copy a flat Verilog netlist with each scan lockup latch replaced by a buffer.

A lockup latch drives, through buffers and inverters at most, only scan inputs of the next
element of its chain, which take no part in functional mode. The copy lets a register-by-register
comparison with scan_en held at 0 run without partners for the latches. Any other load stops it.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Loads of every net
    loads = collections.defaultdict(list)
    outputs = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, instance = match.group(1), match.group(2)
        for pin, net in PIN.findall(match.group(3)):
            if pin in ("Y", "Q", "QN"):
                continue
            loads[net].append((cell, instance, pin))
        if cell.startswith(("BUF", "INV")):
            outputs[instance] = dict(PIN.findall(match.group(3))).get("Y")

    latch = re.compile(r"\b(DLLx\d+_ASAP7_75t_\w+)\s+(scan_lockup_\d+)\s*"
                       r"\(\s*\.CLK\(([^)]*)\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);")
    latches = list(latch.finditer(text))

    # Scan inputs only
    # A net is followed through buffers and inverters to a flop's SI pin or the B1 pin of a
    # scan mux in front of a flop with a reset.
    for match in latches:
        name = match.group(2)
        pending = [match.group(5).strip()]
        ends = 0
        while pending:
            net = pending.pop()
            for cell, instance, pin in loads[net]:
                if pin == "SI" or (pin == "B1" and instance.startswith("scan_mux_")):
                    ends += 1
                elif pin == "A" and outputs.get(instance):
                    pending.append(outputs[instance])
                else:
                    sys.exit("bypass_lockup_latches: %s reaches %s of %s" % (name, pin, instance))
        if ends == 0:
            sys.exit("bypass_lockup_latches: %s reaches no scan input" % name)

    copy = latch.sub(lambda match: "%s %s (.A(%s),\n    .Y(%s));" % (
        args.buffer, match.group(2), match.group(4), match.group(5)), text)
    with open(args.output, "w") as output:
        output.write(copy)
    print("bypass_lockup_latches: %d lockup latches replaced by %s" % (len(latches), args.buffer))


if __name__ == "__main__":
    main()
