"""Draw the shift and capture sequences of the clock controller from the VCD of its testbench."""

import argparse
import os
import sys

SCOPE = "bime_occ_tb"
SIGNALS = {
    "test_mode": f"{SCOPE}.test_mode",
    "scan_en": f"{SCOPE}.scan_en",
    "scan_clk": f"{SCOPE}.scan_clk",
    "pll_clk": f"{SCOPE}.pll_clk",
    "scan_en_sync": f"{SCOPE}.dut.scan_en_sync",
    "wait_count": f"{SCOPE}.dut.wait_count",
    "pulse_enable": f"{SCOPE}.dut.pulse_enable",
    "clk_out": f"{SCOPE}.clk_out",
}

# Drawing sizes (px)
LABEL_WIDTH = 120
PLOT_WIDTH = 840
ROW_HEIGHT = 34
WAVE_HEIGHT = 18
TOP = 56
BOTTOM = 44


class VcdError(Exception):
    pass


def read_vcd(path, wanted):
    """Value changes of the wanted signals as {name: [(time_ps, value), ...]}."""
    codes = {}
    scopes = []
    changes = {name: [] for name in wanted}
    time = 0
    in_definitions = True
    with open(path) as vcd:
        for number, line in enumerate(vcd, 1):
            words = line.split()
            if not words:
                continue
            if in_definitions:
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    full = ".".join(scopes + [words[4]])
                    for name, path_name in wanted.items():
                        if full == path_name:
                            codes.setdefault(words[3], []).append(name)
                elif words[0] == "$enddefinitions":
                    in_definitions = False
                continue
            head = words[0]
            if head.startswith("#"):
                time = int(head[1:])
            elif head[0] in "01xzXZ" and len(words) == 1:
                for name in codes.get(head[1:], ()):
                    changes[name].append((time, head[0].lower()))
            elif head[0] in "bB" and len(words) == 2:
                for name in codes.get(words[1], ()):
                    changes[name].append((time, head[1:].lower()))
            elif head[0] in "rR" and len(words) == 2:
                continue
            elif head.startswith("$"):
                continue
            else:
                raise VcdError(f"{path}:{number}: cannot read '{line.strip()}'")
    missing = [name for name in wanted if not changes[name]]
    if missing:
        raise VcdError(f"{path}: no values for {', '.join(missing)}")
    return changes


def value_at(trace, time):
    value = "x"
    for change_time, change in trace:
        if change_time > time:
            break
        value = change
    return value


def edges(trace, value, start, end):
    return [time for time, change in trace if change == value and start <= time <= end]


def find_capture(changes):
    """Time of the first fall of scan_en in test mode that follows a shift."""
    test_mode = changes["test_mode"]
    for time, value in changes["scan_en"]:
        if value == "0" and value_at(test_mode, time) == "1" and value_at(changes["scan_en"], time - 1) == "1":
            return time
    raise VcdError("no fall of scan_en in test mode after a shift")


def find_shift(changes, after):
    for time, value in changes["scan_en"]:
        if time > after and value == "1" and value_at(changes["test_mode"], time) == "1":
            return time
    raise VcdError("no rise of scan_en in test mode after the capture")


class Figure:
    def __init__(self, title, start, end, rows):
        self.title = title
        self.start = start
        self.end = end
        self.rows = rows
        self.height = TOP + ROW_HEIGHT * len(rows) + BOTTOM
        self.width = LABEL_WIDTH + PLOT_WIDTH + 20
        self.items = []

    def x(self, time):
        return LABEL_WIDTH + PLOT_WIDTH * (time - self.start) / (self.end - self.start)

    def row_y(self, index):
        return TOP + ROW_HEIGHT * index + (ROW_HEIGHT - WAVE_HEIGHT) / 2

    def text(self, x, y, words, size=12, anchor="start", colour="#000"):
        self.items.append(f'<text x="{x:.1f}" y="{y:.1f}" font-size="{size}" text-anchor="{anchor}" '
                          f'fill="{colour}">{words}</text>')

    def line(self, x1, y1, x2, y2, colour="#000", width=1.0, dash=None):
        style = f' stroke-dasharray="{dash}"' if dash else ""
        self.items.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" '
                          f'stroke="{colour}" stroke-width="{width}"{style}/>')

    def scalar(self, index, trace, colour):
        top = self.row_y(index)
        bottom = top + WAVE_HEIGHT
        level = {"1": top, "0": bottom}
        points = []
        value = value_at(trace, self.start)
        time = self.start
        for change_time, change in trace + [(self.end, None)]:
            if change_time <= self.start:
                continue
            change_time = min(change_time, self.end)
            self.segment(points, value, time, change_time, level, top, bottom)
            time = change_time
            if change is None or change_time >= self.end:
                break
            value = change
        self.items.append(f'<polyline points="{" ".join(points)}" fill="none" stroke="{colour}" '
                          f'stroke-width="1.6"/>')

    def segment(self, points, value, start, end, level, top, bottom):
        if value in level:
            y = level[value]
            points.append(f"{self.x(start):.1f},{y:.1f}")
            points.append(f"{self.x(end):.1f},{y:.1f}")
        else:
            middle = (top + bottom) / 2
            self.items.append(f'<rect x="{self.x(start):.1f}" y="{top:.1f}" '
                              f'width="{self.x(end) - self.x(start):.1f}" height="{WAVE_HEIGHT}" '
                              f'fill="#f2c0c0" stroke="none"/>')
            points.append(f"{self.x(start):.1f},{middle:.1f}")
            points.append(f"{self.x(end):.1f},{middle:.1f}")

    def bus(self, index, trace, colour):
        top = self.row_y(index)
        bottom = top + WAVE_HEIGHT
        middle = (top + bottom) / 2
        spans = []
        value = value_at(trace, self.start)
        time = self.start
        for change_time, change in trace + [(self.end, None)]:
            if change_time <= self.start:
                continue
            change_time = min(change_time, self.end)
            spans.append((time, change_time, value))
            time = change_time
            if change is None or change_time >= self.end:
                break
            value = change
        for start, end, value in spans:
            left = self.x(start)
            right = self.x(end)
            slope = min(3.0, (right - left) / 2)
            shape = (f"{left:.1f},{middle:.1f} {left + slope:.1f},{top:.1f} {right - slope:.1f},{top:.1f} "
                     f"{right:.1f},{middle:.1f} {right - slope:.1f},{bottom:.1f} {left + slope:.1f},{bottom:.1f}")
            fill = "#f2c0c0" if "x" in value or "z" in value else "none"
            self.items.append(f'<polygon points="{shape}" fill="{fill}" stroke="{colour}" stroke-width="1.2"/>')
            label = "x" if "x" in value or "z" in value else str(int(value, 2))
            if right - left > 12:
                self.text((left + right) / 2, middle + 4, label, size=10, anchor="middle")

    def marker(self, time, words, row=None):
        x = self.x(time)
        self.line(x, TOP - 8, x, self.height - BOTTOM, colour="#3060c0", dash="4,3")
        self.text(x + 3, TOP - 12 if row is None else row, words, size=11, colour="#3060c0")

    def axis(self, zero):
        y = self.height - BOTTOM + 8
        self.line(LABEL_WIDTH, y, LABEL_WIDTH + PLOT_WIDTH, y)
        first = int((self.start - zero) // 1000) + 1
        last = int((self.end - zero) // 1000)
        for step in range(first, last + 1):
            x = self.x(zero + step * 1000)
            major = step % 5 == 0
            self.line(x, y, x, y + (7 if major else 4))
            if major:
                self.text(x, y + 20, f"{step}", size=11, anchor="middle")
        self.text(LABEL_WIDTH + PLOT_WIDTH, y + 34, "ns", size=11, anchor="end")

    def svg(self, source):
        header = [
            '<?xml version="1.0" encoding="UTF-8"?>',
            f"<!-- Generated by scripts/occ_waveforms.py from {source}, the controller testbench run of",
            "     make occ-figures. Do not edit: run make occ-figures again. -->",
            f'<svg xmlns="http://www.w3.org/2000/svg" width="{self.width}" height="{self.height}" '
            f'viewBox="0 0 {self.width} {self.height}" font-family="DejaVu Sans, Arial, sans-serif">',
            f'<rect width="{self.width}" height="{self.height}" fill="#fff"/>',
        ]
        self.text(10, 22, self.title, size=14)
        for index, (label, _, _) in enumerate(self.rows):
            self.text(LABEL_WIDTH - 10, self.row_y(index) + WAVE_HEIGHT - 4, label, size=12, anchor="end")
        return "\n".join(header + self.items + ["</svg>", ""])


def draw(changes, title, start, end, zero, rows, markers, edge_numbers, source):
    figure = Figure(title, start, end, rows)
    for index, (label, name, kind) in enumerate(rows):
        if kind == "bus":
            figure.bus(index, changes[name], "#000")
        else:
            figure.scalar(index, changes[name], "#b03020" if name == "clk_out" else "#000")
    if edge_numbers:
        index = [name for _, name, _ in rows].index("pll_clk")
        y = figure.row_y(index) - 2
        for number, time in enumerate(edges(changes["pll_clk"], "1", zero, end), 1):
            figure.text(figure.x(time), y, str(number), size=9, anchor="middle", colour="#555")
    for time, words in markers:
        figure.marker(time, words)
    figure.axis(zero)
    return figure.svg(source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--capture", required=True, help="SVG of the capture sequence")
    parser.add_argument("--shift", required=True, help="SVG of the shift sequence")
    arguments = parser.parse_args()

    try:
        changes = read_vcd(arguments.vcd, SIGNALS)
        fall = find_capture(changes)
        rise = find_shift(changes, fall)
    except (OSError, VcdError) as error:
        sys.exit(f"occ_waveforms: {error}")

    # Capture
    pulses = edges(changes["clk_out"], "1", fall, fall + 40_000)
    pll_rises = edges(changes["pll_clk"], "1", fall, fall + 40_000)
    if len(pulses) != 2 or pulses[0] not in pll_rises:
        sys.exit(f"occ_waveforms: {len(pulses)} output pulses after scan_en fell at {fall} ps, not two PLL pulses")
    first_edge = pll_rises.index(pulses[0]) + 1
    capture_rows = [
        ("test_mode", "test_mode", "scalar"),
        ("scan_en", "scan_en", "scalar"),
        ("scan_clk", "scan_clk", "scalar"),
        ("pll_clk", "pll_clk", "scalar"),
        ("scan_en_sync", "scan_en_sync", "scalar"),
        ("wait_count", "wait_count", "bus"),
        ("pulse_enable", "pulse_enable", "scalar"),
        ("clk_out", "clk_out", "scalar"),
    ]
    capture = draw(
        changes,
        f"Capture: scan_en falls, two PLL pulses on PLL edges {first_edge} and {first_edge + 1} "
        "(numbered above pll_clk), time from the fall",
        fall - 3000, fall + 17000, fall, capture_rows,
        [(fall, "scan_en falls"), (pulses[0], ""), (pulses[1], f"pulses on edges {first_edge} and {first_edge + 1}")],
        True, arguments.vcd)

    # Shift
    scan_rises = edges(changes["scan_clk"], "1", rise, rise + 40_000)
    shift_pulses = [time for time in edges(changes["clk_out"], "1", rise, rise + 40_000) if time in scan_rises]
    if not shift_pulses:
        sys.exit(f"occ_waveforms: no scan_clk pulse at clk_out after scan_en rose at {rise} ps")
    shift_rows = [
        ("test_mode", "test_mode", "scalar"),
        ("scan_en", "scan_en", "scalar"),
        ("scan_clk", "scan_clk", "scalar"),
        ("pll_clk", "pll_clk", "scalar"),
        ("scan_en_sync", "scan_en_sync", "scalar"),
        ("pulse_enable", "pulse_enable", "scalar"),
        ("clk_out", "clk_out", "scalar"),
    ]
    shift = draw(
        changes,
        "Shift: scan_en rises, clk_out follows scan_clk from its next rising edge, "
        "time from the rise",
        rise - 6000, rise + 34000, rise, shift_rows,
        [(rise, "scan_en rises"), (shift_pulses[0], "first shift edge")],
        False, arguments.vcd)

    for path, text in ((arguments.capture, capture), (arguments.shift, shift)):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path + ".new", "w") as out:
            out.write(text)
        os.replace(path + ".new", path)
        print(f"occ_waveforms: wrote {path}")


if __name__ == "__main__":
    main()
