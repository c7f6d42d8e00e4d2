#!/usr/bin/env python3
"""Copies of the block constraints for the hand-off views, and the stand-alone SDC of a mode."""

import argparse
import re
import sys
import textwrap

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
BORROWED = "for the reason above"
CLOCK_DRIVER = re.compile(r"^(\s*set_driving_cell\b.*)\[all_inputs\](\s*)$")


def fail(message):
    print(f"views_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def commands(lines):
    """(first, last) line indices of each command, joining backslash continuations."""
    index = 0
    while index < len(lines):
        first = index
        while lines[index].rstrip().endswith("\\") and index + 1 < len(lines):
            index += 1
        yield first, index
        index += 1


def comment_above(lines, first):
    """The comment right above a command, without a heading line of its group."""
    block = []
    index = first - 1
    while index >= 0 and lines[index].strip().startswith("#"):
        block.insert(0, lines[index].strip().lstrip("#").strip())
        index -= 1
    if len(block) > 1 and not block[0].endswith((".", ",", ":", ";")) and block[1][:1].isupper():
        block = block[1:]
    return block


def noted(lines):
    """Each exception gets its reason as -comment, so that write_sdc carries it along."""
    out = list(lines)
    reason = None
    count = 0
    for first, last in commands(lines):
        words = lines[first].split()
        if not words or words[0] not in EXCEPTIONS:
            continue
        own = comment_above(lines, first)
        if len(" ".join(own).split()) < 3:
            fail(f"line {first + 1}: {words[0]} has no reason above it")
        text = " ".join(own)
        if BORROWED in text:
            if reason is None:
                fail(f"line {first + 1}: '{BORROWED}' with no reason above")
            text = f"{reason} {text}"
        else:
            reason = text
        if any(char in text for char in "{}[]\\$"):
            fail(f"line {first + 1}: the reason holds a Tcl special character")
        out[last] = out[last].rstrip("\n") + f" -comment {{{text}}}\n"
        count += 1
    if count == 0:
        fail("no exception found")
    return out


def without_clock_driver(lines):
    """The port driver goes on every input but the clocks; write_timing_model would count it into every arc."""
    out = []
    found = 0
    for line in lines:
        match = CLOCK_DRIVER.match(line.rstrip("\n"))
        if match:
            line = f"{match.group(1)}[all_inputs -no_clocks]{match.group(2)}\n"
            found += 1
        out.append(line)
    if found != 1:
        fail(f"expected one set_driving_cell on [all_inputs], found {found}")
    return out


def finish(lines, arrivals, header):
    """Reference pins become numbers, and -comment becomes the comment above the exception."""
    table = {}
    for line in arrivals:
        fields = line.split()
        if len(fields) != 6 or fields[0] == "pin":
            continue
        pin, clock, rise_early, rise_late, fall_early, fall_late = fields
        table[(pin, clock)] = {("rise", "min"): rise_early, ("rise", "max"): rise_late,
                               ("fall", "min"): fall_early, ("fall", "max"): fall_late}

    delay = re.compile(r"^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^}]+)\}\](.*?)"
                       r" -reference_pin \[get_pins \{([^}]+)\}\](.*)$")
    out = list(header)
    resolved = 0
    for first, last in commands(lines):
        text = "".join(lines[first:last + 1])
        if text.startswith("# libraries:"):
            continue
        if re.search(r"^\s*source\b", text, re.M):
            fail("the written constraints source another file")
        match = delay.match(text.rstrip("\n"))
        if match:
            command, value, clock, options, pin, ports = match.groups()
            side = "min" if " -min" in options else "max" if " -max" in options else None
            edge = "fall" if "-clock_fall" in options else "rise"
            if side is None or (pin, clock) not in table:
                fail(f"no arrival for {pin} on {clock}: {text.strip()}")
            arrival = table[(pin, clock)][(edge, side)]
            if arrival == "-":
                fail(f"{clock} does not reach {pin} ({edge}, {side})")
            # An input launches after the reference register's clock, and an output is
            # captured by it, so the arrival adds to one and comes off the other.
            if command == "set_input_delay":
                number = float(value) + float(arrival)
            else:
                number = float(value) - float(arrival)
            out.append(f"{command} {number:.4f} -clock [get_clocks {{{clock}}}]{options}{ports}\n")
            resolved += 1
            continue
        if "-reference_pin" in text:
            fail(f"a reference pin is left: {text.strip()}")
        note = re.search(r" -comment \{([^}]*)\}\s*$", text)
        if text.split() and text.split()[0] in EXCEPTIONS:
            if not note:
                fail(f"an exception lost its reason: {text.strip()}")
            out += [f"# {part}\n" for part in textwrap.wrap(note.group(1), 96)]
            text = text[:note.start()] + "\n"
        out.append(text)
    return out, resolved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--noted", nargs=2, metavar=("SDC", "OUT"))
    parser.add_argument("--model", nargs=2, metavar=("SDC", "OUT"))
    parser.add_argument("--finish", nargs=3, metavar=("WRITTEN", "ARRIVALS", "OUT"))
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    if args.noted:
        with open(args.noted[0]) as source:
            lines = source.readlines()
        with open(args.noted[1], "w") as out:
            out.writelines(noted(lines))
    if args.model:
        with open(args.model[0]) as source:
            lines = source.readlines()
        with open(args.model[1], "w") as out:
            out.writelines(without_clock_driver(lines))
    if args.finish:
        written, arrivals, target = args.finish
        with open(written) as source:
            lines = source.readlines()
        with open(arrivals) as source:
            table = source.readlines()
        header = [f"# {line}\n" for line in args.title.split("\\n") if line]
        out, resolved = finish(lines, table, header)
        if resolved == 0:
            fail("no port delay had a reference pin")
        with open(target, "w") as result:
            result.writelines(out)
        print(f"views_sdc: {target}: {resolved} port delays resolved")


if __name__ == "__main__":
    main()
