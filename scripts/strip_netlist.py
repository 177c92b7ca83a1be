#!/usr/bin/env python3
"""Copy a routed netlist for an equivalence check.

The copy drops the instances of cells without pins (fill, decap, taps) and turns the
named output ports of the top module into wires, for an RTL in which they are tied.
"""
import argparse
import re
import sys


def strip(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"strip_netlist: no module {top}")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"strip_netlist: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?%s;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"strip_netlist: no output declaration of {port}")
    text = text[:start.end()] + kept + body + text[body_end:]
    text, dropped = re.subn(r"^\s*\w+\s+\S+\s*\(\);\n", "", text, flags=re.M)
    return text, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    args = parser.parse_args()
    with open(args.netlist) as source:
        text, dropped = strip(source.read(), args.top, args.port)
    with open(args.output, "w") as copy:
        copy.write(text)
    print(f"strip_netlist: {args.top}, {dropped} cells without pins dropped, ports {' '.join(args.port) or 'none'} made wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
