# Final GDS from the DEF and the kit's cell layouts: gds.py BUILD_DIR DESIGN MACRO...

import os
import sys

import klayout.db as db

build, design, *macros = sys.argv[1:]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["L", "R", "SL"]

# The technology file names its LEFs relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning. Give every LEF by absolute path.
tech = db.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(kit, "lef", f"{macro}.lef") for macro in macros]
)
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(design)

# Replace the abstract cells by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The fake SRAMs have no layout, so only they may stay empty
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in macros and not cell.name.startswith("VIA"):
        if any(True for _ in cell.each_parent_cell()):
            empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(os.path.join(build, "6_final.gds"))
print(f"wrote {os.path.join(build, '6_final.gds')}")
