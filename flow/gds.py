# ============================================================================
# gds.py    GDS and layout picture of the final block
# ============================================================================

# Run as: klayout -zz -r flow/gds.py -rd platform_dir=DIR -rd in_def=DEF
#         -rd out_gds=GDS -rd out_png=PNG
# with DESIGN_NAME, ASAP7_USE_VT, MACROS and GDS_ALLOW_EMPTY in the
# environment, as the Makefile exports them.

import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
vt_tags = [vt.replace("VT", "") for vt in os.environ["ASAP7_USE_VT"].split()]
macros = os.environ["MACROS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The LEF files are given with absolute paths. In the platform's .lyt they
# count from the DEF's folder, and a DEF read from elsewhere then loses its
# vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
)

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# The LEF abstracts make way for the cells' layouts. Vias that KLayout
# builds from the LEF and DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for tag in vt_tags:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{tag}_220121a.gds"))

# ----------------------------------------------------------------------------
# Top cell with its cells as instances
# ----------------------------------------------------------------------------

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"[INFO] {cell.name} has no layout of its own and stays a black box")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] {cell.name} is not placed in {design}")
        errors += 1

# ----------------------------------------------------------------------------
# Checks against the DEF
# ----------------------------------------------------------------------------

# Every component of the DEF is one instance of the top cell, and every
# port has its pin label.
with open(in_def) as def_file:
    text = def_file.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
ports = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins_section, re.M))

instances = sum(1 for inst in top.each_inst() if not stream.cell(inst.cell_index).name.startswith("VIA_"))
if instances != components:
    print(f"[ERROR] {instances} cell instances in the GDS, {components} components in the DEF")
    errors += 1

labels = set()
for layer_index in stream.layer_indexes():
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(port.replace("\\", "") for port in ports if port.replace("\\", "") not in labels)
if missing:
    print(f"[ERROR] {len(missing)} ports have no label, first {missing[:5]}")
    errors += 1

print(f"[INFO] {instances} instances, {len(ports)} ports, {len(labels)} labels")
if errors:
    sys.exit(1)

stream.write(out_gds)
print(f"[INFO] wrote {out_gds}")

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Signal metal only: the cells' own layers and the M8/M9 mesh would cover
# the routing.
view = pya.LayoutView()
view.load_layout(out_gds, False)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in (20, 30, 40, 50, 60, 70) and properties.source_datatype == 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(out_png, 1600, 800)
print(f"[INFO] wrote {out_png}")
