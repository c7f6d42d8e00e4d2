"""Copy a flat Verilog netlist with some outputs of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), re.S)
    match = header.search(text)
    if not match:
        sys.exit("remove_output: no module %s in %s" % (args.top, args.netlist))
    ports = [port.strip() for port in match.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit("remove_output: %s is no port of %s" % (name, args.top))
    kept = [port for port in ports if port not in args.port]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    # Declarations
    for name in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % name, text, count=1)
        if count != 1:
            sys.exit("remove_output: no output declaration of %s" % name)

    with open(args.output, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
