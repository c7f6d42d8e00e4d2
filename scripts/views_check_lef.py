#!/usr/bin/env python3
"""Holds a block's LEF abstract to the final DEF: size and site, pins on their own nets' metal,
obstructions over the whole die on the signal layers, and the supply straps above them."""

import argparse
import re
import sys

faults = []


def miss(message):
    faults.append(message)
    print(f"MISS {message}")


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        print(f"views_check_lef: cannot read {path}: {error.strerror}", file=sys.stderr)
        sys.exit(1)


def parse_lef(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    site = re.search(r"^\s*SITE (\S+) ;", body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else None, "shapes": shapes(pin_body)}
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    return {"name": name, "size": tuple(map(float, size.groups())) if size else None,
            "site": site.group(1) if site else None, "pins": pins,
            "obs": shapes(obs.group(1)) if obs else []}


def shapes(body):
    """(layer, (x0, y0, x1, y1)) for each RECT, in um."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(word) for word in words[1:5])))
    return found


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    return match.group(1) if match else ""


def parse_def(text):
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)

    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section(text, "PINS"))[1:]:
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        rects = []
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if placed is None or placed.group(3) != "N":
                raise ValueError(f"pin {name} is not placed in orientation N")
            x, y = int(placed.group(1)), int(placed.group(2))
            x0, y0, x1, y1 = map(int, corners)
            rects.append((layer, tuple(value / units for value in (x + x0, y + y0, x + x1, y + y1))))
        pins[name] = {"net": net, "direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": rects}

    vias = {}
    for entry in re.split(r"\n\s*- ", "\n" + section(text, "VIAS"))[1:]:
        name = entry.split()[0]
        metal = {}
        for layer, *corners in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            metal[layer] = tuple(int(value) for value in corners)
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) \S+ (\S+).*\+ CUTSPACING (\d+) (\d+)"
                         r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+).*\+ ROWCOL (\d+) (\d+)", entry)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows_n, cols = rule.groups()
            width = int(cols) * int(cut_x) + (int(cols) - 1) * int(space_x)
            height = int(rows_n) * int(cut_y) + (int(rows_n) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                half_x, half_y = width / 2 + int(ex), height / 2 + int(ey)
                metal[layer] = (-half_x, -half_y, half_x, half_y)
        vias[name] = metal

    supplies = {}
    for entry in re.split(r"\n\s*- ", "\n" + section(text, "SPECIALNETS"))[1:]:
        net = entry.split()[0]
        found = supplies.setdefault(net, [])
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            found.append(("wire", layer, tuple(value / units for value in box)))
        for layer, x, y, via in re.findall(
                r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) ([A-Za-z]\S*)", entry):
            if via not in vias:
                raise ValueError(f"via {via} of {net} is not in the VIAS section")
            for via_layer, (x0, y0, x1, y1) in vias[via].items():
                box = (int(x) + x0, int(y) + y0, int(x) + x1, int(y) + y1)
                found.append(("via", via_layer, tuple(value / units for value in box)))

    signal_layers = set()
    for entry in re.split(r"\n\s*- ", "\n" + section(text, "NETS"))[1:]:
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))

    blockages = []
    for kind, *corners in re.findall(r"- (PLACEMENT|LAYER \S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     section(text, "BLOCKAGES")):
        blockages.append((kind, tuple(int(value) / units for value in corners)))

    return {"design": design, "units": units,
            "die": tuple(int(value) / units for value in die.groups()),
            "rows": rows, "pins": pins, "supplies": supplies, "signal_layers": signal_layers,
            "blockages": blockages}


def inside(box, outer, slack=1e-6):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def check(lef, layout, obstructed, strap_layers):
    units = layout["units"]
    die = layout["die"]

    # Size and site
    if lef["name"] != layout["design"]:
        miss(f"size: the LEF describes {lef['name']}, the layout is {layout['design']}")
    if lef["size"] is None or abs(lef["size"][0] - die[2] + die[0]) > 0.5 / units \
            or abs(lef["size"][1] - die[3] + die[1]) > 0.5 / units:
        miss(f"size: LEF {lef['size']}, die {die[2] - die[0]} x {die[3] - die[1]} um")
    sites = {site for site, _, _, _ in layout["rows"]}
    if lef["site"] not in sites or len(sites) != 1:
        miss(f"site: LEF {lef['site']}, rows on {sorted(sites)}")
    if layout["rows"]:
        step = int(layout["rows"][0][3])
        heights = sorted({int(y) for _, _, y, _ in layout["rows"]})
        pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else None
        width, height = round((die[2] - die[0]) * units), round((die[3] - die[1]) * units)
        if width % step or (pitch and height % pitch):
            miss(f"site: the die of {width} x {height} is no whole number of {step} x {pitch} sites")

    # Signal pins
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        abstract = lef["pins"].get(name)
        if abstract is None:
            miss(f"pins: {name} is not in the LEF")
            continue
        if pin["net"] != name:
            miss(f"pins: {name} is on net {pin['net']}")
        if abstract["direction"] != pin["direction"] or abstract["use"] != pin["use"]:
            miss(f"pins: {name} is {abstract['direction']} {abstract['use']} in the LEF, "
                 f"{pin['direction']} {pin['use']} in the layout")
        drawn = sorted((layer, tuple(round(value, 4) for value in box)) for layer, box in pin["shapes"])
        written = sorted((layer, tuple(round(value, 4) for value in box)) for layer, box in abstract["shapes"])
        if drawn != written:
            miss(f"pins: {name} has {written} in the LEF, {drawn} in the layout")
    extra = set(lef["pins"]) - set(layout["pins"])
    if extra:
        miss(f"pins: {len(extra)} LEF pins are no pins of the layout, such as {sorted(extra)[0]}")

    # Supply straps
    straps = 0
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        abstract = lef["pins"].get(net)
        if abstract is None or abstract["use"] != use:
            miss(f"supply: no {use} pin {net} in the LEF")
            continue
        drawn = layout["supplies"].get(net, [])
        wires = {(layer, tuple(round(value, 4) for value in box))
                 for kind, layer, box in drawn if kind == "wire" and layer in strap_layers}
        for layer, box in abstract["shapes"]:
            if layer not in strap_layers:
                miss(f"supply: {net} has a pin shape on {layer}, under the straps")
            elif (layer, tuple(round(value, 4) for value in box)) not in wires:
                miss(f"supply: {net} pin shape {layer} {box} is no strap of {net}")
        for layer in strap_layers:
            shapes_here = [box for shape_layer, box in abstract["shapes"] if shape_layer == layer]
            metal = [box for kind, shape_layer, box in drawn if shape_layer == layer]
            if not shapes_here:
                miss(f"supply: {net} has no pin shape on {layer}")
            for box in metal:
                if not any(inside(box, outer) for outer in shapes_here):
                    miss(f"supply: {net} metal {layer} {box} lies outside its LEF pin")
                    break
            straps += len(shapes_here)

    # Obstructions
    whole = (die[0], die[1], die[2], die[3])
    for layer in obstructed:
        boxes = [box for obs_layer, box in lef["obs"] if obs_layer == layer]
        if not any(inside(whole, box) for box in boxes):
            miss(f"obstructions: {layer} is not closed over the whole die")
    for layer, _ in lef["obs"]:
        if layer in strap_layers:
            miss(f"obstructions: {layer} is obstructed, where the chip's grid and wires must reach")
            break
    uncovered = layout["signal_layers"] - set(obstructed)
    if uncovered:
        miss(f"obstructions: signal wires on {sorted(uncovered)} lie under no obstruction")
    for kind, box in layout["blockages"]:
        for layer in obstructed:
            if not any(inside(box, obs) for obs_layer, obs in lef["obs"] if obs_layer == layer):
                miss(f"obstructions: the blockage {kind} {box} is open on {layer}")
                break

    print(f"views_check_lef: {len(lef['pins'])} pins, {straps} strap shapes, obstructions on "
          f"{', '.join(sorted({layer for layer, _ in lef['obs']}))}, signal wires on "
          f"{', '.join(sorted(layout['signal_layers']))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--obstructed", default="M1 M2 M3 M4 M5 M6 M7")
    parser.add_argument("--straps", default="M8 M9")
    args = parser.parse_args()
    try:
        lef = parse_lef(read_text(args.lef))
        layout = parse_def(read_text(args.def_file))
    except (ValueError, AttributeError) as error:
        print(f"views_check_lef: cannot read the views: {error}", file=sys.stderr)
        sys.exit(1)
    check(lef, layout, args.obstructed.split(), args.straps.split())
    if faults:
        print(f"FAIL {args.lef}: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS {args.lef}")


if __name__ == "__main__":
    main()
