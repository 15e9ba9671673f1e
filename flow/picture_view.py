# Drawing of a flat picture layout into a PNG, shared by the layout pictures
import pya


def save_picture(layout, shown, png_file, size, zoom=None):
    """Layers as (name, colour, frame width, dither pattern), drawn from the bottom up."""
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    present = set(layout.get_info(index).name for index in layout.layer_indexes())
    for name, colour, width, dither in shown:
        if name not in present:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = name
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.width = width
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier_levels = 1
    if zoom:
        view.zoom_box(pya.DBox(*zoom))
    else:
        view.zoom_fit()
    view.save_image(png_file, *size)
