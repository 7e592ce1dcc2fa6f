#!/usr/bin/env python3
"""Draws where a level's GDS holds the LVT implant, inside its outline, as a PNG: one panel for each GDS."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LVT = (98, 0)
BOUNDARY = (100, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", action="append", required=True, help="TITLE:GDS, drawn side by side, left first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    combined = db.Layout()
    combined.dbu = 0.00025
    top = combined.create_cell("pictures")
    lvt = combined.layer(*LVT)
    outline = combined.layer(*BOUNDARY)
    offset = 0.0
    areas = []
    for entry in args.gds:
        title, path = entry.split(":", 1)
        source = db.Layout()
        try:
            source.read(path)
        except RuntimeError as error:
            print(f"FAIL cannot read {path}: {error}")
            sys.exit(1)
        cell = source.cell(args.top)
        if cell is None:
            print(f"FAIL {path} has no cell {args.top}")
            sys.exit(1)
        box = cell.dbbox()
        place = db.ICplxTrans(source.dbu / combined.dbu, 0, False,
                              round((offset - box.left) / combined.dbu), round(-box.bottom / combined.dbu))
        region = db.Region(cell.begin_shapes_rec(source.layer(*LVT))).merged()
        top.shapes(lvt).insert(region, place)
        frame = db.DBox(0, 0, box.width(), box.height()).moved(offset, 0)
        corners = [frame.p1, db.DPoint(frame.left, frame.top), frame.p2, db.DPoint(frame.right, frame.bottom), frame.p1]
        top.shapes(outline).insert(db.DPath(corners, 0.4))
        areas.append(f"{title}: LVT implant over {region.area() * source.dbu ** 2:.0f} um2")
        offset += box.width() * 1.08

    view = lay.LayoutView()
    view.show_layout(combined, False)
    view.max_hier()
    for layer, color in ((outline, 0x303030), (lvt, 0xD0402A)):
        props = lay.LayerPropertiesNode()
        props.source = f"{combined.get_info(layer).layer}/{combined.get_info(layer).datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    height = int(args.width * top.dbbox().height() / top.dbbox().width()) + 20
    view.save_image(args.out, args.width, height)
    for line in areas:
        print(f"vt_picture: {line}")


if __name__ == "__main__":
    main()
