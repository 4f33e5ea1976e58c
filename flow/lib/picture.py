# ============================================================================
# picture.py : layout picture from instance outlines
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

palette = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948,
           0xb07aa1, 0xff9da7, 0x9c755f, 0x86bcb6, 0xd37295, 0x8cd17d]
fixed = {"macro": 0x505050, "physical": 0xdddddd, "blockage": 0xd62728}

# ----------------------------------------------------------------------------
# One layer a group of instances
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
counts = {}
die = None

with open(boxes_path) as handle:
    for line in handle:
        group, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = db.DBox(x0, y0, x1, y1)
        if group == "die":
            die = box
            continue
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(box)
        counts[group] = counts.get(group, 0) + 1

outline = layout.layer(0, 0, "die")
top.shapes(outline).insert(die)

# ----------------------------------------------------------------------------
# Colours and image
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
layout_path = boxes_path + ".oas"
layout.write(layout_path)
cell_view = view.load_layout(layout_path, True)
view.max_hier()

order = sorted((name for name in counts if name not in fixed), key=lambda name: -counts[name])
colours = {name: palette[index % len(palette)] for index, name in enumerate(order)}
colours.update(fixed)
colours["die"] = 0x000000

iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = view.cellview(cell_view).layout().get_info(node.layer_index()).name
    colour = colours.get(name, 0x999999)
    node.fill_color = colour
    node.frame_color = 0xffffff if name == "macro" else colour
    node.dither_pattern = 0 if name != "die" else 1
    node.transparent = name == "blockage"
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_box(die.enlarged(2.0, 2.0))
width = 900
height = int(width * (die.height() + 4.0) / (die.width() + 4.0))
view.save_image(image_path, width, height)
print(f"wrote {image_path}: " + ", ".join(f"{name} {counts[name]}" for name in order[:12]))
