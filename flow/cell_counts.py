#!/usr/bin/env python3
# ==========================================================================
# cell_counts.py    Synthesized cells by kind and flavour
# ==========================================================================

import argparse
import re
from collections import Counter

from design_data import read_netlist

KINDS = [("register", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")),
         ("clock gate", re.compile(r"^ICG")),
         ("buffer", re.compile(r"^BUF|^HB\d")),
         ("inverter", re.compile(r"^INV")),
         ("tie", re.compile(r"^TIE")),
         ("tap", re.compile(r"^TAPCELL"))]
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def classify(master):
    if not FLAVOUR.search(master):
        return "macro"
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--estimate", type=int, required=True)
    parser.add_argument("--ceiling", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, instances = read_netlist(args.netlist, args.top)
    kinds = Counter(classify(master) for master, _ in instances)
    flavours = Counter(FLAVOUR.search(master).group(1)
                       for master, _ in instances if FLAVOUR.search(master))
    cells = sum(flavours.values())
    logic_cells = cells - kinds["buffer"] - kinds["tie"]

    lines = [f"Cells of {args.top} in {args.netlist}", ""]
    for kind in ["register", "clock gate", "logic", "inverter", "buffer",
                 "tie", "macro"]:
        lines.append(f"  {kind:<28}{kinds[kind]:8d}")
    lines += [
        f"  {'standard cells':<28}{cells:8d}",
        f"  {'logic_cells (no buffers, ties)':<28}{logic_cells:8d}",
        "",
        f"  {'planning estimate':<28}{args.estimate:8d}"
        f"   {100.0 * cells / args.estimate:6.1f} %",
        f"  {'locked cells':<28}{args.ceiling:8d}"
        f"   {100.0 * logic_cells / args.ceiling:6.1f} % (logic_cells)",
        f"  {'size bound, 1.5 x cells':<28}{int(1.5 * args.ceiling):8d}"
        f"   {100.0 * logic_cells / (1.5 * args.ceiling):6.1f} % (logic_cells)",
        "",
    ]
    for flavour in ["L", "R", "SL", "SRAM"]:
        if flavours[flavour]:
            lines.append(f"  {'flavour ' + flavour:<28}{flavours[flavour]:8d}"
                         f"   {100.0 * flavours[flavour] / cells:6.1f} %")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
