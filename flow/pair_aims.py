#!/usr/bin/env python3
# ==========================================================================
# pair_aims.py    Per-lane pin aims from flat pairing offsets
# ==========================================================================

import argparse
import csv
import re
import sys


def read_table(path):
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin differences of the routed layout")
    parser.add_argument("--offsets", required=True, help="flat offsets of the same layout")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    pins = {row["lane"]: float(row["pin_difference_ps"]) for row in read_table(args.pins)}
    offsets = {}
    for row in read_table(args.offsets):
        offsets.setdefault(row["lane"], {})[row["corner"]] = float(row["offset_ps"])

    # The registers' offset, averaged over the corners, moves with the pin
    # difference, so the aim that centres it is the difference less it.
    lanes = sorted(pins, key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    aims = []
    for lane in lanes:
        measured = offsets.get(lane, {})
        missing = [corner for corner in args.corners if corner not in measured]
        if missing:
            sys.exit(f"pair_aims: no {' '.join(missing)} offset for {lane}")
        centre = sum(measured[corner] for corner in args.corners) / len(args.corners)
        aims.append(pins[lane] - centre)
        print(f"pair_aims: {lane} pins {pins[lane]:+.2f} ps, registers' centre {centre:+.2f} ps, "
              f"aim {aims[-1]:+.2f} ps", file=sys.stderr)
    if not aims:
        sys.exit("pair_aims: no lanes")
    print(" ".join(f"{aim:.2f}" for aim in aims))


if __name__ == "__main__":
    main()
