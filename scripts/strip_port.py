#!/usr/bin/env python3
"""Copy a netlist with one output port turned into an internal wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_port: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"strip_port: {args.top} has no port {args.port}")
    ports.remove(args.port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(args.port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {args.port};", text, count=1)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {args.port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
