# Reading a DEF and drawing a flat picture layout into a PNG, shared by the layout pictures
import os

import pya

MACRO_MASTERS = ("fakeram_256x64", "fakeregfile_64x64")
LEFS = ["asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeregfile_64x64.lef"]


def read_def(def_file, outlines=False, net_names=False):
    """The DEF with the kit's LEFs, supply wires on datatype 5 with the suffix .SUPPLY."""
    lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [lef_dir + name for name in LEFS]
    # The kit's LEFs name GDS cells by FOREIGN; draw them from the LEF instead.
    config.macro_resolution_mode = 1
    if outlines:
        config.produce_cell_outlines = True
        config.cell_outline_layer = "CELL_OUTLINE (199/0)"
    if net_names:
        config.produce_net_names = True
        config.net_property_name = "NET"
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 5
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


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
