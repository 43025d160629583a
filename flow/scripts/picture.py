import os

import pya

platform = os.environ["FLOW_PLATFORM"]
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram_256x128.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(source, options, True)
layout = view.cellview(index).layout()
view.clear_layers()

# placed cells, the die, the register file region, macro blockages and pins
styles = [("OUTLINE", 0x5080c0, 1), ("REGIONS", 0xe08000, 1), ("M4.OBS", 0xc04040, 2), ("M4.PIN", 0x208020, 0),
          ("M5.PIN", 0x208020, 0)]
numbers = {info.name: f"{info.layer}/{info.datatype}" for info in layout.layer_infos()}
for name, color, pattern in styles:
    if name not in numbers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[name]}@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 2 if name == "REGIONS" else 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1000)
