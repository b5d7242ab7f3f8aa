"""Layout picture of a GDS, as PNG, with the kit's KLayout layer colours.

Usage: $PYTHON_EXE flow/layout_picture.py GDS PICTURE [WIDTH]

The whole hierarchy is drawn; met1 to met5 and the macros' outlines are shown
and the fill layers are hidden, so that the picture shows the routing.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    gds, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    properties = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/tech/sky130A.lyp")
    if not os.path.isfile(gds) or not os.path.isfile(properties):
        sys.exit(f"layout_picture: missing {gds} or {properties}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    # Metals and the macros' outlines only: datatype 20 is drawing, 5 is label, 28 fill
    shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
    it = view.begin_layers()
    count = 0
    while not it.at_end():
        node = it.current()
        info = view.cellview(0).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
        node.visible = info is not None and (info.layer, info.datatype) in shown
        count += node.visible
        it.next()
    if not count:
        sys.exit("layout_picture: none of the metal layers is in the layer properties")
    box = view.cellview(0).cell.dbbox()
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(picture, width, height)
    print(f"layout_picture: {picture} {width}x{height}, {count} layers shown")


main()
