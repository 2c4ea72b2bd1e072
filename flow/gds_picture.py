# Picture of the final layout from its GDS (klayout -zz -r): the wiring layers
# M3 to M7 and the cell and block outlines, with the base layers hidden.
import pya

# layer/datatype -> colour; M1, M2 (which carry the row rails) and the base
# layers are left out, since they would cover the wires
shown = {
    (30, 0): 0x20a020, (40, 0): 0xe08000,
    (50, 0): 0xc000c0, (60, 0): 0x00a0a0, (70, 0): 0xd02020,
    (235, 0): 0x000000,
}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#808080")
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in shown
    if key in shown:
        props.fill_color = shown[key]
        props.frame_color = shown[key]
        props.dither_pattern = 1 if key == (235, 0) else 5
        props.transparent = True
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
view.save_image_with_options(png_file, int(width), int(height), 0, 0, 0, pya.DBox(), False)
