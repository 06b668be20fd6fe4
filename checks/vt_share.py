#!/usr/bin/env python3
# ==========================================================================
# vt_share.py    Share of SLVT cells in a netlist or placement
# ==========================================================================

import argparse
import re
import sys
from collections import Counter

from layout_files import read_def

LIMIT_PERCENT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")


def netlist_masters(path):
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                yield match.group(1)


def share(masters):
    flavours = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    return flavours, total, 100.0 * flavours["SL"] / total if total else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", nargs="*", default=[])
    parser.add_argument("--netlist", nargs="*", default=[])
    args = parser.parse_args()

    sources = [(path, (c.master for c in read_def(path).components.values()))
               for path in args.layout]
    sources += [(path, netlist_masters(path)) for path in args.netlist]
    if not sources:
        sys.exit("vt share: nothing to count")

    failed = False
    for path, masters in sources:
        flavours, total, slvt = share(masters)
        if slvt is None:
            print(f"vt share: FAIL {path} has no kit cells")
            failed = True
            continue
        counts = ", ".join(f"{name} {flavours[name]}" for name in ("L", "R", "SL")
                           if flavours[name])
        verdict = "FAIL" if slvt > LIMIT_PERCENT else "PASS"
        failed |= verdict == "FAIL"
        print(f"vt share: {verdict} {path}: SLVT {slvt:.1f} % of {total} cells "
              f"(limit {LIMIT_PERCENT:.0f} %; {counts})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
