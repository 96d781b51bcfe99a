# ==============================================================================
# merge_gds.py : final DEF and cell layouts merged into one GDS
# ==============================================================================
# Run as: klayout -zz -r flow/merge_gds.py -rd def=D -rd platform=P -rd output=G

import os

import pya

# ------------------------------------------------------------------------------
# Reader set-up from the platform's technology
# ------------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

lef_folder = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lef_files.append(os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ("fakeram_256x128", "fakeram7_256x256", "fakeram_256x64"):
    lef_files.append(os.path.join(lef_folder, f"{macro}.lef"))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# The DEF counts in nanometres, and the finer grid of the cell layouts holds it.
options.lefdef_config.dbu = 0.00025

# ------------------------------------------------------------------------------
# Layout from the DEF
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
if top is None or top.name != "kpn_top":
    raise SystemExit(f"merge_gds: expected top cell kpn_top in the DEF")

# ------------------------------------------------------------------------------
# Cell layouts in place of their abstracts
# ------------------------------------------------------------------------------
# The memories have no layout in the kit and stay as their LEF abstracts.
replaced = 0
for vt in ("L", "R", "SL"):
    cells = pya.Layout()
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    for source in cells.each_cell():
        if not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        if target.is_top():
            continue
        target.clear()
        target.copy_tree(source)
        replaced += 1

print(f"merge_gds: {replaced} cell layouts merged")
layout.write(output)
print(f"merge_gds: wrote {output}")
