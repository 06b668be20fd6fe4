#!/usr/bin/env python3
# ==========================================================================
# drop_outputs.py    Netlist copy with some output ports made wires
# ==========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_outputs: no module {args.top}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    for port in args.ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"drop_outputs: {args.top} has no port {port}")
        header = ",".join(part for part in header.split(",")
                          if part.strip() != port)
        text = text[:start.end()] + header + text[header_end:]
        header_end = start.end() + len(header)
        text, count = re.subn(rf"\boutput(\s*\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              rf"wire\1 {port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port}")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
