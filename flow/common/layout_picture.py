# ============================================================================
# layout_picture.py
# Layout picture of a level from its instance outlines
# ============================================================================

# Reads the outlines written by flow/common/dump_boxes.tcl (BOXES_IN) and
# draws them with KLayout: partitions in blue, SRAM macros in grey, standard
# cells in orange, the top's bulk hold buffers in green and detailed-route
# markers in red, on a white die. The supply grid and wires are left out,
# so that placement shows. Run with the Python that has the klayout module.
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
colours = {"die": 0x000000, "partition": 0x3060c0, "macro": 0x808080, "cell": 0xe07020, "hold": 0x20a040,
           "marker": 0xff0000}
kinds = ["die", "partition", "macro", "cell", "hold", "marker"]
for index, kind in enumerate(kinds):
    layers[kind] = layout.layer(index + 1, 0)

counts = {}
with open(os.environ["BOXES_IN"]) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            sys.exit(f"layout_picture: unparsed line: {line.strip()}")
        kind = fields[0]
        x0, y0, x1, y1 = (float(v) for v in fields[1:])
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        counts[kind] = counts.get(kind, 0) + 1
if counts.get("die") != 1:
    sys.exit("layout_picture: no die outline")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind in kinds:
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(kind) + 1}/0@1"
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 1 if kind == "die" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ["IMAGE_WIDTH"]), int(os.environ["IMAGE_HEIGHT"]))
print(f"layout_picture: {counts} drawn to {os.environ['IMAGE_PNG']}")
