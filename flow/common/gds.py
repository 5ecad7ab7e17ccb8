import glob
import os
import sys

import pya

# values given by klayout -rd
platform = globals()["platform"]
design = globals()["design"]
def_file = globals()["def"]
out_file = globals()["out"]


def fail(message):
    # klayout ends with status 0 on sys.exit with a message, so the status is given as a number
    print(f"ERROR: {message}")
    sys.stdout.flush()
    sys.exit(1)


# the layer map of the platform's technology file, with the LEF files named in full, because the
# file's own paths count from the DEF's folder and a missing technology LEF only loses the vias
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files = [name for name in lef_files if "SRAM" not in name]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# kit cells
cell_files = [name for name in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
              if "SRAM" not in name]
kit_cells = set()
for name in cell_files:
    library = pya.Layout()
    library.read(name)
    kit_cells.update(cell.name for cell in library.each_cell())

# the cells' LEF views give way to their layouts
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
for name in used & kit_cells:
    layout.cell(name).clear()
for name in cell_files:
    layout.read(name)

# only the design's tree is written, so unused kit cells stay out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1
missing = sorted(name for name in used if name not in kit_cells and not name.startswith("VIA"))
if missing:
    print(f"note: cells drawn from the DEF alone: {', '.join(missing[:20])}")
print(f"cells {merged.cells()}, instances {merged_top.child_instances()}")
if errors:
    fail(f"{errors} cells without layout")

# no time stamps, so that the same database always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"wrote {out_file}")
