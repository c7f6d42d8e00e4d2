"""Cell and flop counts of each instance of a hierarchical netlist, its children included."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_[LRS]L?$")
MACRO = re.compile(r"^fake(ram|regfile)_")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in DECLARATIONS:
                if current is None:
                    sys.exit(f"unit_sizes: {path}:{number}: an instance outside a module")
                current.append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = flops = macros = 0
    for cell, _ in modules[name]:
        if cell in modules:
            child = totals(modules, cell, memo)
            cells += child[0]
            flops += child[1]
            macros += child[2]
        elif MACRO.match(cell):
            macros += 1
        elif STANDARD_CELL.search(cell):
            cells += 1
            flops += bool(STORAGE.match(cell))
        else:
            sys.exit(f"unit_sizes: {cell} in {name} is neither a module of the netlist nor a kit cell")
    memo[name] = (cells, flops, macros)
    return memo[name]


def own_cells(modules, name):
    cells = flops = 0
    for cell, _ in modules[name]:
        if cell not in modules and STANDARD_CELL.search(cell):
            cells += 1
            flops += bool(STORAGE.match(cell))
    return cells, flops


def walk(modules, memo, module, path, depth, rows):
    cells, flops, macros = totals(modules, module, memo)
    rows.append((depth, path, module, cells, flops, macros))
    children = sorted((name, cell) for cell, name in modules[module] if cell in modules)
    if children:
        own, own_flops = own_cells(modules, module)
        rows.append((depth + 1, path + " (own cells)", "", own, own_flops, 0))
    for name, cell in children:
        walk(modules, memo, cell, f"{path}/{name}", depth + 1, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"unit_sizes: no module {arguments.top} in {arguments.netlist}")

    rows = []
    walk(modules, {}, arguments.top, arguments.top, 0, rows)

    print(f"# Written by scripts/unit_sizes.py from {arguments.netlist}")
    print("# Standard cells and flops (flip-flops and latches) of each instance with its children;")
    print("# macros are counted apart.")
    print(f"{'instance':<52} {'module':<28} {'cells':>7} {'flops':>6} {'macros':>6}")
    for depth, path, module, cells, flops, macros in rows:
        label = "  " * depth + path.rsplit("/", 1)[-1]
        print(f"{label:<52} {module:<28} {cells:>7} {flops:>6} {macros:>6}")


if __name__ == "__main__":
    main()
