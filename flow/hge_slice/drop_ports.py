#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", nargs="+", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    if len(kept) != len(ports) - len(args.port):
        sys.exit(f"drop_ports: {args.top} lacks some of {args.port}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in args.port:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    open(args.out, "w").write(text)
    print(f"drop_ports: {args.out} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
