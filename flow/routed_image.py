import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef",
                    platform + "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
config.produce_cell_outlines = False
config.produce_via_geometry = False
config.produce_routing = True
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False

layout = db.Layout(True)
layout.read(def_file, options)

# SRAM OUTLINES
# The reader leaves the LEF cells empty, so the macros get their outlines from the LEF SIZE.
outline = layout.layer(db.LayerInfo("SRAM"))
for line in open(config.lef_files[2]):
    words = line.split()
    if words[:1] == ["SIZE"]:
        sram_size = (float(words[1]), float(words[3]))
for cell in layout.each_cell():
    if cell.name == "RM_IHPSG13_1P_512x64_c2_bm_bist" and cell.is_ghost_cell():
        cell.shapes(outline).insert(db.DBox(0, 0, *sram_size))

# Flattened, so that the empty standard cells are not drawn as boxes
layout.top_cell().flatten(True)

view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()

# Signal routing by layer, the macros as outlines, standard cells not drawn
colors = {
    "Metal2": 0x3060d0,
    "Metal3": 0x20b0b0,
    "Metal4": 0xd08020,
    "Metal5": 0xb040c0,
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    name = info.name.split(".")[0] if info.name else ""
    props = node.dup()
    props.visible = name in colors or info.name == "SRAM"
    if name in colors:
        props.fill_color = colors[name]
        props.frame_color = colors[name]
        props.dither_pattern = 0
    elif info.name == "SRAM":
        props.frame_color = 0x404040
        props.dither_pattern = 1
        props.width = 2
    view.set_layer_properties(iterator, props)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 1.5))
