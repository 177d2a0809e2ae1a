# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd png_file=PNG
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier()
layout = view.cellview(0).layout()

# RVT cells teal, LVT cells grey, SLVT cells orange, macros blue, supply straps and
# blockages outlined
# (cell outlines are left out, since at this size they hide the cells)
shown = [
    ("RVTN.OBS", 0x40a0a0, 0x40a0a0, 0),
    ("LVTN.OBS", 0xb0b0b0, 0xb0b0b0, 0),
    ("SLVTN.OBS", 0xf08020, 0xf08020, 0),
    ("M4.OBS", 0x3060c0, 0x3060c0, 0),
    ("PLACEMENT_BLK", 0x40a040, 0x40a040, 1),
    ("M8", 0x802080, 0x802080, 1),
    ("M9", 0xa04040, 0xa04040, 1),
]
view.clear_layers()
for name, fill, frame, pattern in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(layout.top_cell().dbbox())
view.save_image(png_file, 900, 620)
