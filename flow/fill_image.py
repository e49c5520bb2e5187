import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds_file)

view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()

# Metal2 and Metal3 wires in grey tones, their fill in colour; -rd layers=L/D:RRGGBB,... shows other layers
colors = {
    (10, 0): 0x707070,
    (30, 0): 0xa0a0a0,
    (10, 22): 0x3060d0,
    (30, 22): 0x20b0b0,
}
if 'layers' in globals() and layers:
    colors = {}
    for entry in layers.split(','):
        layer, color = entry.split(':')
        number, datatype = layer.split('/')
        colors[(int(number), int(datatype))] = int(color, 16)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    key = (info.layer, info.datatype)
    props = node.dup()
    props.visible = key in colors
    if key in colors:
        props.fill_color = colors[key]
        props.frame_color = colors[key]
        props.dither_pattern = 0
    view.set_layer_properties(iterator, props)
    iterator.next()

x, y, size = [float(value) for value in window.split(",")]
view.zoom_box(db.DBox(x, y, x + size * 1.5, y + size))
view.save_image(png_file, int(width), int(int(width) / 1.5))
