# klayout -zz -r scripts/placement_picture.py -rd def_file=DEF -rd png_file=PNG [-rd size=PIXELS]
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
for name in lef_names:
    if not os.path.isfile(os.path.join(platform, "lef", name)):
        raise RuntimeError(f"placement_picture: no {name} in {platform}/lef")
if not os.path.isfile(def_file):
    raise RuntimeError(f"placement_picture: no DEF {def_file}")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS"

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier()
layout = view.cellview(0).layout()

# Cell outlines below the top level are filled in one dark grey, so free rows show
# white and the grey reads as cell density. The top level is left out because its
# outline is the die. Macros are blue, fences green and placement blockages outlined.
# Supply straps are left out because they cover the cells at this size.
shown = [
    ("OUTLINE", 0x505050, 0x505050, 0, 0, " #1..*"),
    ("M4.OBS", 0x3060c0, 0x3060c0, 0, 1, ""),
    ("PLACEMENT_BLK", 0x40a040, 0x40a040, 1, 1, ""),
    ("REGIONS", 0x00a040, 0x00a040, 1, 3, ""),
]
view.clear_layers()
found = set()
for name, fill, frame, pattern, width, levels in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1{levels}"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
            found.add(name)
if "OUTLINE" not in found or not layout.top_cell().child_cells():
    raise RuntimeError(f"placement_picture: no placed cells in {def_file}")

size = int(globals().get("size", 900))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(layout.top_cell().dbbox())
view.save_image(png_file, size, size)
print(f"placement_picture: {png_file} with {', '.join(sorted(found))}")
