"""Draw the block's GDS to a PNG for the run records.

Usage: $PYTHON_EXE scripts/layout_picture.py --gds 6_final.gds --out runs/routed.png

The kit's layer properties give the colours. Only the layers that show the floorplan and the
wiring are drawn (SRAM outlines, Metal2 to Metal5, TopMetal1), so that the picture stays
readable at the block's size. The script fails if the GDS has no top cell or no shape on
the drawn layers.
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer/datatype of the drawn layers (the kit's layer map).
LAYERS = {
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "prBoundary": (189, 4),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    lyp = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(args.gds):
        sys.exit(f"layout_picture: no GDS at {args.gds}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit("layout_picture: the GDS has no single top cell")

    shapes = 0
    for layer, datatype in LAYERS.values():
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += top.begin_shapes_rec(index).at_end() is False
    if shapes == 0:
        sys.exit("layout_picture: no shape on the drawn layers")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    if os.path.isfile(lyp):
        view.load_layer_props(lyp)
    keep = {f"{layer}/{datatype}" for layer, datatype in LAYERS.values()}
    it = view.begin_layers()
    while not it.at_end():
        node = it.current()
        source = node.source.split("@")[0]
        node.visible = source in keep
        it.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width()) if box.width() > 0 else args.width
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: wrote {args.out} ({args.width} x {height}) from {args.gds}")


if __name__ == "__main__":
    main()
