#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# remove_ports.py : turn output ports of a netlist into wires
# ---------------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"^module\s+" + re.escape(args.module) + r"\s*\((.*?)\);", re.S | re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"module {args.module} not found in {args.netlist}")
    body_end = text.find("\nendmodule", match.end())
    if body_end < 0:
        sys.exit(f"module {args.module} has no end")

    # Port list of the header
    ports = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"ports not in {args.module}: {' '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    new_header = f"module {args.module} (" + ",\n    ".join(kept) + ");"

    # Declarations become wires, so the drivers stay connected
    body = text[match.end():body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")

    with open(args.output, "w") as target:
        target.write(text[:match.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
