"""Layout picture from the GDS.

Usage: python3 scripts/layout_picture.py LAYOUT.gds PICTURE.png [--width PIXELS]

Draws the whole die from the streamed GDS with KLayout's layout view, with
the kit's layer properties when they are found, so that standard cells,
macros and wires all show. The supply straps on TopMetal1 are left out,
since they would cover the rest.
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        sys.exit("no layout at %s" % args.gds)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, 0)
    lyp = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if os.path.exists(lyp):
        view.load_layer_props(lyp)
    view.max_hier()
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    if top is None:
        sys.exit("the layout has no top cell")
    # Hide TopMetal1 and TopMetal2 (the supply straps) and the text layers
    hidden = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        name = props.source
        if any(tag in name for tag in ("126/", "134/")) or "/25" in name:
            props.visible = False
            view.set_layer_properties(iterator, props)
            hidden += 1
        iterator.next()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print("picture of %s (%.1f x %.1f um) written to %s, %d layers hidden" % (top.name, box.width(), box.height(), args.png, hidden))


if __name__ == "__main__":
    main()
