import re

import klayout.db as db
import klayout.lay as lay

# DIE, SRAMS AND SOFT BLOCKAGES FROM THE DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

sram_size = None
for line in open(sram_lef):
    words = line.split()
    if words[:1] == ["SIZE"]:
        sram_size = (float(words[1]), float(words[3]))
        break

srams = []
for match in re.finditer(r"- \S+ RM_IHPSG13_\S+ \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text):
    x, y = float(match.group(1)) / units, float(match.group(2)) / units
    srams.append((x, y, x + sram_size[0], y + sram_size[1]))

blockages = []
section = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
if section:
    for match in re.finditer(r"- PLACEMENT \+ SOFT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1)):
        blockages.append([float(v) / units for v in match.groups()])


# OVERFLOW BOXES FROM THE ROUTER'S REPORTS
def overflow_boxes(report):
    boxes = []
    for match in re.finditer(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", open(report).read()):
        boxes.append([float(v) for v in match.groups()])
    return boxes


layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("congestion")
layers = {
    "die": (layout.layer(1, 0), 0x404040),
    "sram": (layout.layer(2, 0), 0x8090a0),
    "channel": (layout.layer(3, 0), 0x90d890),
    "early": (layout.layer(4, 0), 0xf0a000),
    "final": (layout.layer(5, 0), 0xe00000),
}


# Outlines are drawn as solid rings 4 um wide, which reads better than a hatch at this scale.
def ring(box):
    outer = db.Region(db.Box(db.DBox(*box).to_itype(layout.dbu)))
    return outer - outer.sized(-int(4 / layout.dbu))


top.shapes(layers["die"][0]).insert(ring(die))
for box in srams:
    top.shapes(layers["sram"][0]).insert(ring(box))
for box in blockages:
    top.shapes(layers["channel"][0]).insert(db.DBox(*box))

# A gcell is 7.2 um, a few pixels here, so each overflow is drawn 30 um wide around its gcell.
for name, report in (("early", early_report), ("final", final_report)):
    if name == "final" and not report:
        continue
    for x1, y1, x2, y2 in overflow_boxes(report):
        center_x, center_y = (x1 + x2) / 2, (y1 + y2) / 2
        top.shapes(layers[name][0]).insert(db.DBox(center_x - 15, center_y - 15, center_x + 15, center_y + 15))

view = lay.LayoutView()
view.show_layout(layout, False)
for name, (index, color) in layers.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 1.5))
