#!/usr/bin/env python3
# ==========================================================================
# diff_image.py    Picture of a layout with its changed shapes
# ==========================================================================

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the changed layout")
    parser.add_argument("--diff", required=True, help="its differing shapes, from gds_layers.py")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(args.gds, False)
    view.load_layer_props(args.layers)
    view.max_hier()

    # The layout stays dim, and the changed shapes are drawn over it in red
    for node in view.each_layer():
        node.fill_color = 0xd8d8d8
        node.frame_color = 0xc8c8c8
        node.dither_pattern = 1
    index = view.load_layout(args.diff, True)
    diff = view.cellview(index).layout()
    for layer_index in diff.layer_indexes():
        info = diff.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = 0xff2020
        props.frame_color = 0xff2020
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

    x0, y0, x1, y1 = args.area
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
