#!/usr/bin/env python3
# ==========================================================================
# gds_layers.py    Layer-by-layer difference of two GDS files
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for name in re.findall(r"<name>([^<]*)</name>", text):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*)", name)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    if not names:
        sys.exit(f"gds_layers: no layer names in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect", nargs="*", default=None,
                        help="layer names that may differ; any other difference fails")
    parser.add_argument("--diff", help="GDS file to write the differing shapes to")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    if before.top_cell().name != after.top_cell().name:
        sys.exit("gds_layers: the top cells differ")
    store = db.DeepShapeStore()
    store.threads = args.threads

    # Each layer and datatype of either file
    pairs = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
                   {(info.layer, info.datatype) for info in after.layer_infos()})
    changed = []
    output = db.Layout()
    output.dbu = before.dbu
    top = output.create_cell(before.top_cell().name)
    print("layer\tname\tpolygons\tarea_um2\tbox_um")
    for layer, datatype in pairs:
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        difference.flatten()
        count = difference.count()
        name = names.get((layer, datatype), "unnamed")
        box = str(difference.bbox().to_dtype(before.dbu)) if count else "-"
        area = difference.area() * before.dbu * before.dbu
        print(f"{layer}/{datatype}\t{name}\t{count}\t{area:.4f}\t{box}", flush=True)
        if count:
            changed.append(name)
            top.shapes(output.layer(layer, datatype)).insert(difference)

    if args.diff:
        output.write(args.diff)
    print(f"gds_layers: {len(changed)} of {len(pairs)} layers differ: {', '.join(changed) or 'none'}")
    if args.expect is not None:
        unexpected = [name for name in changed if name not in args.expect]
        if unexpected:
            print(f"gds_layers: FAIL, not expected to differ: {', '.join(unexpected)}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
