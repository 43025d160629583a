import os

import pya

platform = os.environ["FLOW_PLATFORM"]
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram_256x128.lef"]

# units by the first level of the instance name, west to east
units = [
    ("u_input", 0x1f5fa8),
    ("u_lane_0", 0x1b7a2e),
    ("u_lane_1", 0x4caf50),
    ("u_lane_2", 0x8bc34a),
    ("u_lane_3", 0x2e9e8c),
    ("u_capture", 0xe6c229),
    ("u_combiner", 0xf57c00),
    ("u_covariance", 0x9e7d0a),
    ("u_regfile", 0xd32f2f),
    ("u_sinr", 0x7b3fa0),
    ("u_history", 0x8d5a3b),
    ("u_sorter", 0xe573b8),
    ("u_report", 0x26b5c9),
    ("u_output", 0x283593),
    ("u_reset_sync", 0x000000),
]
other_color = 0xb4b4b4
macro_labels = {
    "u_capture.u_ram_0.u_macro": "C0",
    "u_capture.u_ram_1.u_macro": "C1",
    "u_capture.u_ram_2.u_macro": "C2",
    "u_capture.u_ram_3.u_macro": "C3",
    "u_history.u_ram_0.u_macro": "H0",
    "u_history.u_ram_1.u_macro": "H1",
}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"

design = pya.Layout()
design.read(source, options)
top = design.top_cell()
outline_layer = design.find_layer(pya.LayerInfo("OUTLINE"))
region_layer = design.find_layer(pya.LayerInfo("REGIONS"))

# the drawing has one layer for each unit, then other cells, macros, regions, die and legend text
drawing = pya.Layout()
drawing.dbu = design.dbu
picture = drawing.create_cell("units")
unit_layers = {name: drawing.layer(index + 1, 0) for index, (name, _) in enumerate(units)}
other_layer = drawing.layer(100, 0)
macro_layer = drawing.layer(101, 0)
regions_layer = drawing.layer(102, 0)
die_layer = drawing.layer(103, 0)
text_layer = drawing.layer(104, 0)

# placed cells by unit
counts = dict.fromkeys(list(unit_layers) + ["other"], 0)
macros = []
for instance in top.each_inst():
    name = instance.property("name")
    master = design.cell(instance.cell_index).name
    if name is None and master.startswith(options.lefdef_config.via_cellname_prefix):
        continue
    if name is None:
        raise RuntimeError(f"instance of {master} without a name in {source}")
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master.startswith("fakeram"):
        macros.append((name, instance.bbox()))
        continue
    unit = name.split(".")[0] if "." in name else None
    if unit is not None and unit.startswith("u_") and unit not in unit_layers:
        raise RuntimeError(f"unit {unit} of {name} has no colour")
    layer = unit_layers.get(unit, other_layer)
    picture.shapes(layer).insert(instance.bbox())
    counts[unit if unit in unit_layers else "other"] += 1

if sum(counts.values()) == 0:
    raise RuntimeError(f"no placed cells in {source}")
if not macros:
    raise RuntimeError(f"no macros in {source}")
if region_layer is None:
    raise RuntimeError(f"no regions in {source}")

for name, count in counts.items():
    print(f"{name:16s} {count:7d}")

# die, regions and macros with their labels
die = top.dbbox_per_layer(outline_layer) if outline_layer is not None else top.dbbox()
picture.shapes(die_layer).insert(die)
for shape in top.shapes(region_layer).each():
    picture.shapes(regions_layer).insert(shape)

font = pya.TextGenerator.default_generator()
for name, box in macros:
    picture.shapes(macro_layer).insert(box)
    label = font.text(macro_labels.get(name, name.split(".")[0]), drawing.dbu, 6.0)
    center = box.center() - label.bbox().center()
    picture.shapes(text_layer).insert(label.moved(center.x, center.y))

# legend east of the die, with the flow-inserted cells in grey
entries = [(name, unit_layers[name]) for name, _ in units]
entries.append(("other: flow buffers, clock tree", other_layer))
entries.append(("SRAM: C capture, H history", macro_layer))
entries.append(("register-file region", regions_layer))
legend_x = die.right + 8.0
step = 7.5
size = 4.5
y = die.top - size
for text, layer in entries:
    swatch = pya.DBox(legend_x, y, legend_x + size, y + size)
    picture.shapes(layer).insert(swatch)
    label = font.text(text, drawing.dbu, 4.5).moved(int((legend_x + size + 3.0) / drawing.dbu), int(y / drawing.dbu))
    picture.shapes(text_layer).insert(label)
    y -= step

# stream edges
caption_y = int((die.bottom - 8.0) / drawing.dbu)
caption = font.text("west: RE input", drawing.dbu, 4.5)
picture.shapes(text_layer).insert(caption.moved(int(die.left / drawing.dbu), caption_y))
caption = font.text("east: report output", drawing.dbu, 4.5)
picture.shapes(text_layer).insert(caption.moved(int(die.right / drawing.dbu) - caption.bbox().right, caption_y))

view = pya.LayoutView()
view.show_layout(drawing, False)
view.clear_layers()


def show(layer, color, pattern, width=1, style=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{drawing.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.line_style = style
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# pattern 0 is solid, 1 hollow, 5 hatched; line style 1 is dotted
for name, color in units:
    show(unit_layers[name], color, 0)
show(other_layer, other_color, 0)
show(macro_layer, 0x202020, 5, 2)
show(regions_layer, 0x000000, 1, 3, 1)
show(die_layer, 0x000000, 1, 1)
show(text_layer, 0x000000, 0)

view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
target = picture.dbbox().enlarged(3.0, 3.0)
width = 1000
height = round(width * target.height() / target.width())
view.save_image_with_options(image, width, height, 0, 1, 0, target, False)
