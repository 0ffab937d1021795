#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires.

The equivalence check compares functional outputs only, and the scan
outputs that stitching adds after synthesis have no counterpart in the RTL.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.module), text, re.S)
    if not header:
        print("no module %s in %s" % (args.module, args.netlist))
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        print("module %s has no port %s" % (args.module, " ".join(missing)))
        return 1
    kept = [port for port in ports if port not in args.port]
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for port in args.port:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            print("port %s is not an output of %s" % (port, args.module))
            return 1
    new_header = "module %s (%s);" % (args.module, ",\n    ".join(kept))
    with open(args.output, "w") as copy:
        copy.write(text[:header.start()] + new_header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
