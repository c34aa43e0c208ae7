import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]
macros = os.environ.get("MACROS", "").split()
out = os.environ["OUT"]

# LEF AND LAYER MAP
# The platform's technology file carries the DEF layer map. Its LEF paths are
# relative to the DEF's folder, so every LEF is named here by its full path to
# keep the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top = layout.cell(design)

# Cells read from the DEF hold only their LEF abstract. Clear them so that the
# kit's own cell layouts take their place. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Hardened blocks bring their own GDS. It is read first, and the kit's cell
# layouts then overwrite the copies of the cells that the block holds, so each
# cell is drawn once.
for block in os.environ.get("BLOCKS", "").split():
    layout.read(block)
kit_options = pya.LoadLayoutOptions()
kit_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for tag in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"), kit_options)

# Copy the design's own tree, which leaves the unused library cells behind.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# CHECKS
# The register files have no layout in the kit and stay empty black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print(f"GDS cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != design:
        print(f"GDS orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(os.path.join(out, "final.gds"))
print(f"GDS {result.cells()} cells written to {os.path.join(out, 'final.gds')}")
