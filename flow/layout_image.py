import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef",
                    platform + "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_via_geometry = False
config.produce_routing = False
config.produce_special_routing = True
config.produce_pins = True

# The reader leaves the LEF cells empty here, so each gets its outline from the LEF SIZE.
sizes = {}
for lef in config.lef_files[1:]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout(True)
layout.read(def_file, options)
outline = layout.layer(db.LayerInfo("OUTLINE"))
for cell in layout.each_cell():
    if cell.is_ghost_cell() and cell.name in sizes:
        size_x, size_y = sizes[cell.name]
        cell.shapes(outline).insert(db.DBox(0, 0, size_x, size_y))

view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()

colors = {
    "OUTLINE": 0x8090a0,
    "REGIONS": 0x30c030,
    "PLACEMENT_BLK": 0xd04040,
    "TopMetal1": 0xe0b000,
    "Metal5": 0xb060e0,
    "Metal4": 0x40a0ff,
    "Metal3": 0x40d0d0,
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    name = info.name.split(".")[0] if info.name else ""
    shown = info.name in colors or info.name in ("Metal3.PIN", "Metal4.PIN")
    props = node.dup()
    props.visible = shown
    if shown:
        props.fill_color = colors[name]
        props.frame_color = colors[name]
        props.dither_pattern = 1 if name in ("OUTLINE", "REGIONS") else (2 if name == "PLACEMENT_BLK" else 0)
        props.width = 2 if name == "REGIONS" else 1
    view.set_layer_properties(iterator, props)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 1.5))
