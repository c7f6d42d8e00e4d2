#!/usr/bin/env python3
"""Block timing model against flat timing: the model's top, its constraints and the comparison."""

import argparse
import csv
import re
import sys

PORT_OBJECTS = re.compile(r"\[(get_pins|get_cells|get_nets|get_lib_cells|get_lib_pins)\b")


def fail(message):
    print(f"check_model: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def commands(text):
    """Whole commands of an SDC file, backslash continuations joined."""
    current = ""
    for line in text.splitlines(keepends=True):
        current += line
        if line.rstrip("\n").endswith("\\"):
            continue
        yield current
        current = ""
    if current:
        yield current


def write_top(netlist, top, cell, out):
    """A top with the block's ports, wired one to one to an instance of the model cell."""
    text = read_text(netlist)
    match = re.search(rf"^module {re.escape(cell)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {cell} in {netlist}")
    declarations = []
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            declarations.append((kind, width or "", name.strip()))
    if not declarations:
        fail(f"module {cell} in {netlist} declares no ports")
    names = [name for _, _, name in declarations]
    lines = [f"module {top} ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f"  {cell} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(out, "w") as result:
        result.write("\n".join(lines) + "\n")
    print(f"check_model: {out}: {len(names)} ports")


def write_port_sdc(sdc, out):
    """The stand-alone constraints without the commands that name objects inside the block."""
    kept = dropped = 0
    with open(out, "w") as result:
        for command in commands(read_text(sdc)):
            if PORT_OBJECTS.search(command):
                dropped += 1
                continue
            result.write(command)
            kept += 1
    if kept == 0:
        fail(f"{sdc} holds no command")
    print(f"check_model: {out}: {kept} commands kept, {dropped} on objects inside the block left out")


def budgeted_ports(sdc):
    """Ports with a set_input_delay or set_output_delay, the port budgets."""
    ports = set()
    for command in commands(read_text(sdc)):
        if re.match(r"\s*set_(input|output)_delay\b", command):
            ports.update(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
    return ports


def clock_ports(sdc):
    ports = set()
    for command in commands(read_text(sdc)):
        if re.match(r"\s*create_clock\b", command):
            ports.update(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
    return ports


def read_slacks(path):
    rows = {}
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != ["port", "direction", "setup", "hold"]:
            fail(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            for check in ("setup", "hold"):
                value = row[check]
                if value != "INF":
                    try:
                        float(value)
                    except ValueError:
                        fail(f"{path}: unparsed slack {value!r} of {row['port']}")
            rows[row["port"]] = row
    if not rows:
        fail(f"{path}: no ports")
    return rows


def compare(flat_path, model_path, sdc, label, limit):
    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    clocks = clock_ports(sdc)
    budgets = budgeted_ports(sdc)
    if not budgets:
        fail(f"{sdc}: no port budget")
    faults = []
    worst = (0.0, "-", "-", "-", "-")
    compared = bounded = unconstrained = 0

    for port in sorted(flat):
        if port not in model:
            faults.append(f"{port}: not a pin of the model")
            continue
        if port in clocks:
            continue
        for check in ("setup", "hold"):
            flat_value, model_value = flat[port][check], model[port][check]
            if flat_value == "INF" and model_value == "INF":
                unconstrained += 1
                continue
            if port not in budgets:
                # Bounded by an exception alone (set_max_delay -ignore_clock_latency). The model
                # holds the clock latency inside its check arcs, so only the arc's presence is judged.
                bounded += 1
                if flat_value != "INF" and model_value == "INF":
                    faults.append(f"{port} {check}: missing arc, flat slack {flat_value} ps, none through the model")
                continue
            compared += 1
            if flat_value == "INF" or model_value == "INF":
                kind = "missing arc" if model_value == "INF" else "arc that flat timing does not have"
                faults.append(f"{port} {check}: {kind}, flat {flat_value} ps, model {model_value} ps")
                continue
            difference = float(model_value) - float(flat_value)
            if abs(difference) > abs(worst[0]):
                worst = (difference, port, check, flat_value, model_value)
            if abs(difference) > limit:
                faults.append(f"{port} {check}: model {model_value} ps, flat {flat_value} ps, {difference:+.3f} ps")

    for port in sorted(set(model) - set(flat)):
        faults.append(f"{port}: in the model only")

    difference, port, check, flat_value, model_value = worst
    print(f"{label}: {compared} budgeted port checks compared, worst {difference:+.3f} ps at {port} {check} "
          f"(flat {flat_value}, model {model_value}); {bounded} bounded by exceptions checked for an arc; "
          f"{unconstrained} unconstrained in both")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... and {len(faults) - 20} more")
    if compared == 0:
        fail(f"{label}: nothing compared")
    if faults:
        print(f"FAIL {label}: {len(faults)} differences over {limit} ps or missing arcs")
        return False
    print(f"PASS {label}")
    return True


def drop_arc(lib, out, pin, related, timing_type):
    """A copy of a model without one timing group, for the check's bad case."""
    text = read_text(lib)
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"no pin {pin} in {lib}")
    indent = start - text.rfind("\n", 0, start) - 1
    end = text.find("\n" + " " * indent + "}\n", start)
    if end < 0:
        fail(f"the group of pin {pin} does not end in {lib}")
    body = text[start:end]
    pattern = re.compile(r"\n(\s*)timing\(\) \{\n(?:(?!\1\}\n).)*?related_pin : \"" + re.escape(related)
                         + r"\";\n(?:(?!\1\}\n).)*?timing_type : " + re.escape(timing_type) + r";.*?\n\1\}", re.S)
    found = pattern.search(body)
    if not found:
        fail(f"no {timing_type} arc of {pin} against {related} in {lib}")
    with open(out, "w") as result:
        result.write(text[:start] + body[:found.start()] + body[found.end():] + text[end:])
    print(f"check_model: {out}: the {timing_type} arc of {pin} against {related} removed")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    top = sub.add_parser("top")
    top.add_argument("netlist")
    top.add_argument("out")
    top.add_argument("--cell", default="bime")
    top.add_argument("--top", default="bime_model_top")
    sdc = sub.add_parser("sdc")
    sdc.add_argument("sdc")
    sdc.add_argument("out")
    cmp = sub.add_parser("compare")
    cmp.add_argument("flat")
    cmp.add_argument("model")
    cmp.add_argument("sdc")
    cmp.add_argument("--label", required=True)
    cmp.add_argument("--limit", type=float, default=5.0)
    drop = sub.add_parser("drop-arc")
    drop.add_argument("lib")
    drop.add_argument("out")
    drop.add_argument("case")
    args = parser.parse_args()

    if args.step == "top":
        write_top(args.netlist, args.top, args.cell, args.out)
    elif args.step == "sdc":
        write_port_sdc(args.sdc, args.out)
    elif args.step == "compare":
        if not compare(args.flat, args.model, args.sdc, args.label, args.limit):
            sys.exit(1)
    elif args.step == "drop-arc":
        lines = [line for line in read_text(args.case).splitlines() if not line.lstrip().startswith("#")]
        fields = " ".join(lines).split()
        if len(fields) != 3:
            fail(f"{args.case}: expected 'PIN RELATED_PIN TIMING_TYPE'")
        drop_arc(args.lib, args.out, *fields)


if __name__ == "__main__":
    main()
