"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Run in OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py PLACED.def flow/config.mk
It prints each miss and exits with 1 if there is one, or with 2 if it cannot judge.
"""

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_KINDS = {"fakeram_256x128": 8, "fakeram_256x64": 8, "fakeregfile_64x64": 4}
EDGE_CLEARANCE = 14.0
CHAIN_SPREAD = 0.10
MIDDLE_TOLERANCE = 2.0
# Taps, port buffers, scan and repair come in by placement, the tree adds more, and 68% routed clean
PLACED_UTILIZATION_MAX = 60.0
# The outline at RTL freeze, a goal of the specification
DIE_AREA_MAX = 52130.0
WEST_PORTS = ["reg_*", "scan_in*", "scan_out*", "scan_en", "test_mode", "cfg_clk", "scan_clk", "*_rst_n"]
CLOCK_ROOTS = ["u_occ_mclk.", "u_occ_lclk.", "u_cfg_clock_mux."]
# Repair builds fanout trees from any of these, the clock inverters included
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def read_settings(path):
    """Plain assignments of a make file, with the environment over ?= ones."""
    settings = {}
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*(\?|:)?=\s*(.*)$")
    with open(path) as lines:
        for line in lines:
            found = pattern.match(line.strip())
            if not found:
                continue
            name, kind, value = found.groups()
            if kind == "?" and name in os.environ:
                value = os.environ[name]
            settings[name] = value.strip()
    return settings


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def microns(value, dbu):
    return value / dbu


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def covers(box, area):
    return box.xMin() <= area.xMin() and box.yMin() <= area.yMin() and box.xMax() >= area.xMax() and box.yMax() >= area.yMax()


def touches(box, area):
    """Overlap with some area, not only a shared edge."""
    return box.xMax() > area.xMin() and box.xMin() < area.xMax() and box.yMax() > area.yMin() and box.yMin() < area.yMax()


def check_outline(block, settings, dbu):
    core = block.getCoreArea()
    width = microns(core.xMax() - core.xMin(), dbu)
    height = microns(core.yMax() - core.yMin(), dbu)
    fixed_width = float(settings["BIME_CORE_WIDTH"])
    fixed_height = float(settings["BIME_CORE_HEIGHT"])
    if abs(width - fixed_width) > 0.001 or abs(height - fixed_height) > 0.001:
        miss(f"outline: core is {width:.3f} x {height:.3f} um, not the frozen {fixed_width} x {fixed_height} um")
    aspect = float(settings["BIME_ASPECT"])
    if abs(width / height - aspect) > 0.01 * aspect:
        miss(f"outline: core is {width:.2f} x {height:.2f} um, {width / height:.3f}:1 against {aspect}:1")
    target = float(settings["BIME_UTILIZATION"])
    frozen = float(settings["BIME_FROZEN_AREA"])
    utilization = 100 * frozen / (width * height)
    if abs(utilization - target) > 0.5:
        miss(f"outline: the frozen netlist's {frozen:.0f} um2 fill {utilization:.1f}% of the core, against {target}%")
    die = block.getDieArea()
    die_area = microns(die.xMax() - die.xMin(), dbu) * microns(die.yMax() - die.yMin(), dbu)
    if die_area > DIE_AREA_MAX:
        miss(f"outline: die of {die_area:.0f} um2, over the specification's {DIE_AREA_MAX:.0f} um2")
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        placed += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
    placed_utilization = 100 * placed / (width * height)
    print(f"core {width:.2f} x {height:.2f} um, die {die_area:.0f} um2, frozen netlist {utilization:.1f}%, "
          f"placed {placed_utilization:.1f}%")
    if placed_utilization > PLACED_UTILIZATION_MAX:
        miss(f"utilization: {placed_utilization:.1f}% placed, over {PLACED_UTILIZATION_MAX}%")


def check_keepout(block, tech, settings, dbu):
    size = round(float(settings["BIME_KEEPOUT"]) * dbu)
    die = block.getDieArea()
    keepout = odb.Rect(die.xMax() - size, die.yMin(), die.xMax(), die.yMin() + size)
    for inst in block.getInsts():
        if touches(rect(inst.getBBox()), keepout):
            miss(f"keep-out: cell {inst.getName()} lies in it")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.xMax() > keepout.xMin() and box.yMin() < keepout.yMax():
                    miss(f"keep-out: pin {bterm.getName()} lies along it")
    if not any(covers(rect(b.getBBox()), keepout) for b in block.getBlockages()):
        miss("keep-out: no placement blockage covers it")
    covered = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if covers(rect(o.getBBox()), keepout)}
    for layer in KEEPOUT_LAYERS:
        if layer not in covered:
            miss(f"keep-out: no routing blockage on {layer}")
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in KEEPOUT_LAYERS:
                    continue
                if touches(rect(box), keepout):
                    miss(f"keep-out: {net.getName()} has a {layer.getName()} shape in it")
                    break


def pin_edge(bterm, die):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.yMin() <= die.yMin():
                return "south", box
            if box.yMax() >= die.yMax():
                return "north", box
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
    return None, None


def check_pins(block, dbu):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, box = pin_edge(bterm, die)
        if edge is None:
            miss(f"pins: {name} is not on the die edge")
            continue
        layer = box.getTechLayer().getName()
        if name.startswith("mc_"):
            want = "south"
            if layer not in ("M5", "M7"):
                miss(f"pins: {name} is on {layer}, not M5 or M7")
        elif name.startswith("lk_"):
            want = "north"
        elif matches(name, WEST_PORTS):
            want = "west"
        elif name in ("mclk", "lclk"):
            want = "south" if name == "mclk" else "north"
            centre = (box.xMin() + box.xMax()) / 2
            if abs(centre - middle) > MIDDLE_TOLERANCE * dbu:
                miss(f"pins: {name} is {microns(centre - middle, dbu):.2f} um from the middle of its edge")
        else:
            miss(f"pins: {name} belongs to no interface")
            continue
        if edge != want:
            miss(f"pins: {name} is on the {edge} edge, not the {want}")


def check_macros(block, tech, dbu):
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid() or 1
    counts = dict.fromkeys(MACRO_KINDS, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        counts[master.getName()] = counts.get(master.getName(), 0) + 1
        if inst.getOrient() not in ("R0", "MY"):
            miss(f"macros: {name} is {inst.getOrient()}, not R0 or MY")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            miss(f"macros: {name} at ({x}, {y}) is off the {grid} dbu grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss(f"macros: {name} is {inst.getPlacementStatus()}, not fixed")
        box = rect(inst.getBBox())
        gaps = {
            "west": box.xMin() - core.xMin(),
            "east": core.xMax() - box.xMax(),
            "south": box.yMin() - core.yMin(),
            "north": core.yMax() - box.yMax(),
        }
        for side, gap in gaps.items():
            if gap < 0 or 0 < gap < EDGE_CLEARANCE * dbu:
                miss(f"macros: {name} is {microns(gap, dbu):.3f} um from the {side} core edge")
    for kind, count in MACRO_KINDS.items():
        if counts.get(kind, 0) != count:
            miss(f"macros: {counts.get(kind, 0)} of {kind}, not {count}")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if touches(rect(first.getBBox()), rect(second.getBBox())):
                miss(f"macros: {first.getName()} overlaps {second.getName()}")


def check_supplies(block):
    """Every supply pin of every instance is on a net of its kind."""
    open_pins = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                open_pins += 1
                if open_pins <= 5:
                    miss(f"supplies: {inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")
    if open_pins > 5:
        miss(f"supplies: {open_pins} supply pins in all are not connected")


def clock_root(iterm):
    """The controller or clock mux at the root of a clock pin's tree."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return "open"
        driver = net.getFirstOutput()
        if driver is None:
            bterms = net.getBTerms()
            return bterms[0].getName() if bterms else "undriven"
        inst = driver.getInst()
        for root in CLOCK_ROOTS:
            if inst.getName().startswith(root):
                return root.rstrip(".")
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return inst.getName()
    return "deep"


def inverts(inst):
    """True for an inverter, False for a buffer, None for a cell of any other kind."""
    master = inst.getMaster().getName()
    if master.startswith(INVERTERS):
        return True
    if master.startswith(BUFFERS):
        return False
    return None


def fanout(net, inverted):
    """Input pins on a net and on the nets that buffers and inverters drive from it, each with
    its polarity against the start."""
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or (net.getName(), inverted) in seen:
            continue
        seen.add((net.getName(), inverted))
        yield None, net, inverted
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            yield iterm, net, inverted
            kind = inverts(iterm.getInst())
            if kind is None:
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal():
                    pending.append((output.getNet(), inverted != kind))


def muxed_flop(mux):
    """The flop with a reset behind a scan mux, through buffers and inverter pairs."""
    for iterm, _, inverted in fanout(mux.findITerm("Y").getNet(), False):
        if iterm is None or inverted:
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "D" and inst.getMaster().getName().startswith("DFFASRHQN"):
            return inst
    return None


def shift_successor(net):
    """The element that a scan output shifts into, the ports on the way, and whether the path
    inverts. Every element shifts out through QN, so the path between two must not invert, and
    one that does is returned only when there is no other."""
    ports = []
    inverted_successor = None
    for iterm, net, inverted in fanout(net, False):
        if iterm is None:
            ports += [(bterm.getName(), inverted) for bterm in net.getBTerms()]
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        successor = None
        if pin == "SI" and inst.getMaster().getName().startswith("SDF"):
            successor = inst
        elif pin == "B1" and inst.getName().startswith("scan_mux_"):
            successor = muxed_flop(inst)
        elif pin == "D" and inst.getName().startswith("scan_lockup_"):
            successor = inst
        if successor is None:
            continue
        if not inverted:
            return successor, ports, False
        inverted_successor = inverted_successor or successor
    return inverted_successor, ports, inverted_successor is not None


def check_chains(block, settings):
    count = int(settings["BIME_SCAN_CHAINS"])
    synchronizers = set()
    for inst in block.getInsts():
        found = re.match(r"^(.*)\.first_stage(\\?\[\d+\\?\])?\$", inst.getName())
        if found:
            synchronizers.add(found.group(1) + ".")
    kept_off = tuple(synchronizers) + ("u_occ_mclk.", "u_occ_lclk.")
    lengths = []
    for chain in range(count):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            miss(f"chains: scan_in[{chain}] is missing or open")
            continue
        net = port.getNet()
        length = 0
        previous_root = None
        latched = False
        seen = set()
        while True:
            inst, ports, inverted = shift_successor(net)
            if inst is None:
                break
            if inverted:
                miss(f"chains: chain {chain} inverts on its way into {inst.getName()}")
            if inst.getName() in seen:
                miss(f"chains: chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            if inst.getName().startswith("scan_lockup_"):
                latched = True
                net = inst.findITerm("Q").getNet()
                continue
            name = inst.getName()
            if name.startswith(kept_off):
                miss(f"chains: chain {chain} holds the synchronizer or controller flop {name}")
            root = clock_root(inst.findITerm("CLK"))
            if previous_root is not None and root != previous_root and not latched:
                miss(f"chains: chain {chain} passes from {previous_root} to {root} at {name} without a lockup latch")
            previous_root = root
            latched = False
            length += 1
            net = inst.findITerm("QN").getNet()
        if (f"scan_out[{chain}]", False) not in ports:
            if (f"scan_out[{chain}]", True) in ports:
                miss(f"chains: chain {chain} reaches scan_out[{chain}] inverted")
            else:
                miss(f"chains: chain {chain} does not end on scan_out[{chain}]")
        lengths.append(length)
    print(f"chains: lengths {lengths}")
    if lengths and (min(lengths) == 0 or (max(lengths) - min(lengths)) > CHAIN_SPREAD * max(lengths)):
        miss(f"chains: lengths {min(lengths)} to {max(lengths)} differ by more than 10%")
    for inst in block.getInsts():
        iterm = inst.findITerm("SE") if inst.getMaster().getName().startswith("SDF") else None
        if iterm is None or iterm.getNet() is None:
            continue
        driver = iterm.getNet().getFirstOutput()
        if driver is None or not driver.getInst().getName().startswith("scan_en_tree_"):
            miss(f"chains: scan enable of {inst.getName()} is not on the scan_en tree")
            break


def check_layers(block, settings):
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        miss(f"layers: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in ("M8", "M9") and not supply:
                    miss(f"layers: signal net {net.getName()} has special wiring on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None and not supply:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > 7:
                    miss(f"layers: signal net {net.getName()} is routed on {layer.getName()}")
                    break
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > 7:
                    miss(f"layers: pin {bterm.getName()} is on {box.getTechLayer().getName()}")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    def_path, config_path = sys.argv[1], sys.argv[2]
    settings = read_settings(config_path)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef") for vt in settings["ASAP7_USE_VT"].split()]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in settings["BIME_MACROS"].split()]
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None:
        print(f"cannot read {def_path}")
        sys.exit(2)
    dbu = block.getDbUnitsPerMicron()
    check_outline(block, settings, dbu)
    check_keepout(block, tech.getDB().getTech(), settings, dbu)
    check_pins(block, dbu)
    check_macros(block, tech.getDB().getTech(), dbu)
    check_supplies(block)
    check_chains(block, settings)
    check_layers(block, settings)
    print(f"check_floorplan: {len(misses)} misses")
    sys.exit(1 if misses else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"check_floorplan: cannot judge: {error!r}")
    sys.exit(2)
