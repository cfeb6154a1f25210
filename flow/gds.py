import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design, def_file, gds_file = sys.argv[1:4]

# The layer map is the platform's. The LEF files are named by full path,
# because the technology file would look for them beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64")]
lefs += [os.path.abspath("views/rflink_phy.lef")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from their own layout, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The SRAMs and the PHY have no layout in the kit and stay empty.
missing = [cell.name for cell in final.each_cell()
           if cell.is_empty() and not cell.name.startswith(("fakeram_", "rflink_phy"))]
if missing:
    sys.exit(f"cells without layout: {' '.join(missing[:10])}")
final.write(gds_file)
print(f"{gds_file}: {sum(1 for _ in final.each_cell())} cells")
