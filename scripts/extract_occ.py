"""Copy one clock controller out of the flat layout netlist as a module bime_occ."""

import argparse
import collections
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"^\d+'[bBoOdDhH]")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PORTS = ("pll_clk", "scan_clk", "scan_en", "test_mode", "clk_out")


class ExtractError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(items):
    statement = []
    for item in items:
        if item == ";":
            yield statement
            statement = []
        elif item == "endmodule":
            yield statement
            yield [item]
            statement = []
        else:
            statement.append(item)


def net_of(items):
    """One net of a pin expression: a name, a name with a bit select, or a constant."""
    if not items:
        return None
    if len(items) == 1:
        return items[0]
    if len(items) == 4 and items[1] == "[" and items[3] == "]" and not items[0].startswith("\\"):
        return "%s[%s]" % (items[0], items[2])
    raise ExtractError("unexpected pin expression %s" % " ".join(items))


def split_top(items, separator):
    parts, part, depth = [], [], 0
    for item in items:
        if item in "({":
            depth += 1
        elif item in ")}":
            depth -= 1
        if item == separator and depth == 0:
            parts.append(part)
            part = []
        else:
            part.append(item)
    parts.append(part)
    return parts


def parse_instance(statement):
    cell, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise ExtractError("cannot read the statement starting %s" % " ".join(statement[:6]))
    pins = {}
    for connection in split_top(statement[3:-1], ","):
        if not connection:
            continue
        if connection[0] != "." or connection[2] != "(" or connection[-1] != ")":
            raise ExtractError("cannot read a pin of %s: %s" % (name, " ".join(connection)))
        pin, expression = connection[1], connection[3:-1]
        if expression and expression[0] == "{":
            elements = split_top(expression[1:-1], ",")
            width = len(elements)
            for index, element in enumerate(elements):
                pins["%s[%d]" % (pin, width - 1 - index)] = net_of(element)
        else:
            pins[pin] = net_of(expression)
    return Instance(cell, name.lstrip("\\"), pins)


def read_netlist(path, top):
    with open(path) as source:
        items = tokens(source.read())
    inputs, outputs, instances = set(), set(), []
    module = None
    for statement in statements(items):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = statement[1]
            continue
        if keyword == "endmodule":
            if module == top:
                break
            module = None
            continue
        if module != top:
            continue
        if keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            declared = statement[1:]
            bits = None
            if declared and declared[0] == "[":
                high, low = int(declared[1]), int(declared[3])
                bits = range(min(high, low), max(high, low) + 1)
                declared = declared[5:]
            for name in (name for name in declared if name != ","):
                expanded = ["%s[%d]" % (name, bit) for bit in bits] if bits else [name]
                (outputs if keyword == "output" else inputs).update(expanded)
                if keyword == "inout":
                    outputs.update(expanded)
            continue
        if keyword == "assign":
            if "=" not in statement:
                raise ExtractError("cannot read %s" % " ".join(statement))
            split = statement.index("=")
            instances.append(Instance("assign", "assign %s" % " ".join(statement[1:split]),
                                      {"Y": net_of(statement[1:split]), "A": net_of(statement[split + 1:])}))
            continue
        instances.append(parse_instance(statement))
    if module != top:
        raise ExtractError("module %s not found in %s" % (top, path))
    return inputs, outputs, instances


def read_models(paths):
    """Pin directions of the cell models: cell name to (inputs, outputs, sequential)."""
    models = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            directions = {"input": set(), "output": set()}
            for direction, names in re.findall(r"\b(input|output)\b\s+([^;]*);", body):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^]]*\]", " ", names)
                directions[direction].update(name for name in re.split(r"[\s,]+", names) if name)
            sequential = re.search(r"\baltos_(latch|dff)", body) is not None
            models[match.group(1)] = (directions["input"], directions["output"], sequential)
    if not models:
        raise ExtractError("no cell models read")
    return models


def kind_of(cell, models):
    if cell not in models:
        return "unknown"
    if models[cell][2]:
        return "sequential"
    if re.match(r"TIE(HI|LO)", cell):
        return "tie"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "logic"


def verilog_name(net):
    if PLAIN_NAME.match(net) or CONSTANT.match(net):
        return net
    return "\\%s " % net.lstrip("\\")


def extract(netlist, prefix, models):
    inputs, outputs, instances = netlist
    by_name = {instance.name: instance for instance in instances}
    members = [instance for instance in instances if instance.name.startswith(prefix)]
    if not members:
        raise ExtractError("no instance starts with %s" % prefix)

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for instance in instances:
        cell_inputs, cell_outputs, _ = models.get(instance.cell, (set(), set(), False))
        if instance.cell == "assign":
            cell_inputs, cell_outputs = {"A"}, {"Y"}
        for pin, net in instance.pins.items():
            if net is None or CONSTANT.match(net):
                continue
            base = pin.split("[")[0]
            if base in cell_outputs:
                if net in driver:
                    raise ExtractError("net %s has two drivers, %s and %s" % (net, driver[net][0].name, instance.name))
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def anchor(name, pin):
        instance = by_name.get(prefix + name)
        if instance is None:
            raise ExtractError("%s%s not found" % (prefix, name))
        net = instance.pins.get(pin)
        if net is None or CONSTANT.match(net):
            raise ExtractError("pin %s of %s%s is not on a net" % (pin, prefix, name))
        return net

    anchors = {
        "pll_clk": anchor("u_pulse_gate.u_icg", "CLK"),
        "scan_clk": anchor("u_scan_gate.u_icg", "CLK"),
        "scan_en": anchor("u_scan_gate.u_icg", "ENA"),
        "test_mode": anchor("u_out_mux.u_select_inv", "A"),
    }
    clock_out = anchor("u_out_mux.u_mux", "Y")
    if len(set(anchors.values()) | {clock_out}) != len(PORTS):
        raise ExtractError("two ports share a net: %s, clk_out %s" % (anchors, clock_out))

    # Buffer trees of the input ports
    # A net whose chain of non-inverting buffers, or of inverter pairs, leads back to the root of a
    # port's anchor carries the same signal as the port. Timing repair puts such pairs on the
    # scan_en tree. The chain lists only the nets of the port's polarity, so the net between the
    # two inverters of a pair is never merged into the port.
    def chain(net):
        nets = [net]
        while nets[-1] in driver and len(nets) <= 1000:
            instance, _ = driver[nets[-1]]
            source = instance.pins.get("A")
            if instance.name.startswith(prefix) or source is None or CONSTANT.match(source):
                break
            kind = kind_of(instance.cell, models)
            if kind == "inverter" and source in driver:
                first, _ = driver[source]
                source = first.pins.get("A")
                if (first.name.startswith(prefix) or kind_of(first.cell, models) != "inverter"
                        or source is None or CONSTANT.match(source)):
                    break
            elif kind != "buffer":
                break
            nets.append(source)
        return nets

    port_of_root = {}
    for port, net in anchors.items():
        root = chain(net)[-1]
        if root in port_of_root:
            raise ExtractError("%s and %s come from the same net %s" % (port_of_root[root], port, root))
        port_of_root[root] = port
    usages = {port: {net} for port, net in anchors.items()}

    inside = {instance.name: instance for instance in members}
    notes = []

    # Scan flops
    # A controller flop on a chain would shift in the copy with scan_en, so its scan enable and
    # scan input are tied low there.
    tied = {}
    for instance in members:
        pins = instance.pins
        if "SE" not in pins or "SI" not in pins or kind_of(instance.cell, models) != "sequential":
            continue
        enable = pins["SE"]
        if enable == "1'b0" or (enable in driver and driver[enable][0].cell.startswith("TIELO")):
            if pins["SI"] is not None and not CONSTANT.match(pins["SI"]):
                tied[instance.name] = {"SI": "1'b0"}
                notes.append("%s: SI (%s) tied to 0, SE is low" % (instance.name, pins["SI"]))
            continue
        tied[instance.name] = {"SE": "1'b0", "SI": "1'b0"}
        notes.append("%s: SE (%s) and SI (%s) tied to 0, since the flop is on a scan chain"
                     % (instance.name, enable, pins["SI"]))

    # Fan-in of the controller's cells
    pending = list(members)
    while pending:
        instance = pending.pop()
        cell_inputs = models.get(instance.cell, (set(), set(), False))[0]
        if instance.cell not in models:
            raise ExtractError("no model of %s (%s)" % (instance.cell, instance.name))
        for pin, net in instance.pins.items():
            if pin not in cell_inputs or pin in tied.get(instance.name, {}):
                continue
            if net is None:
                raise ExtractError("input %s of %s is open" % (pin, instance.name))
            if CONSTANT.match(net):
                continue
            source = driver.get(net)
            if source and source[0].name in inside:
                continue
            root = chain(net)[-1]
            if root in port_of_root:
                usages[port_of_root[root]].add(net)
                continue
            if source is None:
                unknown = [load.cell for load, _ in loads[net] if load.cell not in models]
                where = ("the block's input" if net in inputs else
                         "a cell without a model (%s)" % unknown[0] if unknown else "no driver")
                raise ExtractError("net %s at %s of %s crosses into the controller from %s"
                                   % (net, pin, instance.name, where))
            other = source[0]
            kind = kind_of(other.cell, models)
            foreign = "." in other.name
            if kind == "tie" or (kind in ("buffer", "inverter", "logic") and not foreign):
                inside[other.name] = other
                pending.append(other)
                continue
            raise ExtractError("net %s at %s of %s crosses into the controller from %s %s (%s)"
                               % (net, pin, instance.name, kind, other.name, other.cell))

    # Port nets
    # Each port moves up its buffer tree to the lowest net that all its uses share. The buffers
    # below are left out and their nets merged into the port, because in a zero-delay run each
    # buffer would delay one clock pin of the controller by a delta cycle against the others.
    renamed = {}
    port_nets = {"clk_out": clock_out}
    for port, nets in usages.items():
        chains = [chain(net) for net in nets]
        common = next(net for net in chain(anchors[port]) if all(net in other for other in chains))
        for nets_up in chains:
            for net in nets_up[:nets_up.index(common) + 1]:
                renamed[net] = port
        port_nets[port] = common
        merged = sorted({net for nets_up in chains for net in nets_up[:nets_up.index(common)]})
        if common != anchors[port] or merged:
            notes.append("%s: port on net %s, buffered nets %s merged into it"
                         % (port, common, ", ".join(merged) or "none"))
    renamed[clock_out] = "clk_out"

    # Gates of the input ports alone
    # Synthesis may share such a gate (an inverter of test_mode, say) with other logic. The copy
    # keeps its own, which tells the outside nothing of the controller's state.
    port_only = set()
    changed = True
    while changed:
        changed = False
        for instance in inside.values():
            if instance.name in port_only or instance.name.startswith(prefix):
                continue
            cell_inputs = models[instance.cell][0]
            sources = [net for pin, net in instance.pins.items() if pin in cell_inputs]
            if all(CONSTANT.match(net) or renamed.get(net) in anchors
                   or (net in driver and driver[net][0].name in port_only) for net in sources):
                port_only.add(instance.name)
                changed = True

    # Loads outside the controller
    # Only clk_out, the input ports and gates of the ports alone may reach cells outside. The
    # next element of a chain may load a tied flop's output.
    crossing = []
    for instance in inside.values():
        cell_outputs = models[instance.cell][1]
        for pin, net in instance.pins.items():
            if pin not in cell_outputs or net is None or net in renamed:
                continue
            if net in outputs:
                crossing.append("%s (%s of %s) is the block's output" % (net, pin, instance.name))
            shared = [load.name for load, _ in loads[net] if load.name not in inside]
            if instance.name in port_only and shared:
                notes.append("%s (%s of %s, from the ports alone) also drives %d cells outside, such as %s"
                             % (net, pin, instance.name, len(shared), shared[0]))
                continue
            for load, load_pin in loads[net]:
                if load.name in inside:
                    continue
                if tied and load_pin == "SI":
                    notes.append("%s: chain continues at SI of %s, left out" % (net, load.name))
                    continue
                crossing.append("%s (%s of %s) drives %s of %s" % (net, pin, instance.name, load_pin, load.name))
    if crossing:
        raise ExtractError("nets leave the controller:\n  " + "\n  ".join(crossing))

    cells = [instance for instance in instances if instance.name in inside]
    return cells, renamed, port_nets, tied, notes


def write_module(path, source, prefix, cells, renamed, tied, notes):
    nets = set()
    for instance in cells:
        nets.update(net for net in instance.pins.values()
                     if net is not None and not CONSTANT.match(net) and net not in renamed)
    with open(path, "w") as output:
        output.write("// Generated by scripts/extract_occ.py from %s, controller %s\n" % (source, prefix.rstrip(".")))
        for note in notes:
            output.write("// %s\n" % note)
        output.write("module bime_occ (%s);\n" % ", ".join(PORTS))
        output.write("  input pll_clk;\n  input scan_clk;\n  input scan_en;\n  input test_mode;\n  output clk_out;\n\n")
        for net in sorted(nets):
            output.write("  wire %s;\n" % verilog_name(net))
        output.write("\n")
        for instance in cells:
            connections = []
            for pin, net in instance.pins.items():
                net = tied.get(instance.name, {}).get(pin, net)
                net = renamed.get(net, net)
                connections.append(".%s(%s)" % (pin, "" if net is None else verilog_name(net)))
            output.write("  %s %s (%s);\n" % (instance.cell, verilog_name(instance.name), ", ".join(connections)))
        output.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True, help="instance prefix of the controller, such as u_occ_mclk")
    parser.add_argument("--cells", required=True, help="folder of the cells' Verilog models")
    parser.add_argument("--top", default="bime")
    args = parser.parse_args()
    prefix = args.prefix if args.prefix.endswith(".") else args.prefix + "."

    try:
        models = read_models(sorted(glob.glob(os.path.join(args.cells, "*.v"))))
        netlist = read_netlist(args.netlist, args.top)
        cells, renamed, port_nets, tied, notes = extract(netlist, prefix, models)
    except ExtractError as error:
        sys.exit("extract_occ: %s: %s" % (prefix.rstrip("."), error))

    write_module(args.output, args.netlist, prefix, cells, renamed, tied, notes)
    counts = collections.Counter("named" if cell.name.startswith(prefix) else kind_of(cell.cell, models)
                                 for cell in cells)
    ports = ", ".join("%s=%s" % (port, port_nets[port]) for port in PORTS)
    print("extract_occ: %s: %d cells (%s)" % (prefix.rstrip("."), len(cells),
                                               ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items()))))
    print("extract_occ: %s: ports %s" % (prefix.rstrip("."), ports))
    for note in notes:
        print("extract_occ: %s: %s" % (prefix.rstrip("."), note))


if __name__ == "__main__":
    main()
