import glob
import os
import re
import sys

import pya

# values given by klayout -rd
platform = globals()["platform"]
design = globals()["design"]
def_file = globals()["def"]
tile_lef = globals()["tile_lef"]
tile_gds = globals()["tile_gds"]
out_file = globals()["out"]


def fail(message):
    # klayout ends with status 0 on sys.exit with a message, so the status is given as a number
    print(f"ERROR: {message}")
    sys.stdout.flush()
    sys.exit(1)


# the platform ships no layout for its fake memories, so they stay empty cells, as in the stock flow
empty_allowed = re.compile(r"^fakeram7_")

# the layer map of the platform's technology file, with the LEF files named in full, because the
# file's own paths count from the DEF's folder and a missing technology LEF only loses the vias
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files = [name for name in lef_files if "SRAM" not in name]
lef_files += [os.path.join(platform, "lef", "fakeram7_256x32.lef"), os.path.abspath(tile_lef)]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# every cell's LEF view gives way to its layout; the vias that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
# pdngen names a via by its cuts' rows, columns and pitch, not by its metal, so the top and the
# tile can each have a via of one name drawn differently (the tile's M4-M5 stack under its wide
# M5 straps); the top's vias take the design's name as a prefix, and the tile keeps its own cells
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA"):
        cell.name = f"{design}_{cell.name}"
vias = {cell.name: cell for cell in layout.each_cell() if cell.name.startswith(f"{design}_VIA")}

def shape_count(cell):
    owner = cell.layout()
    return sum(cell.shapes(layer).size() for layer in owner.layer_indexes())


# the tile's layout brings its own kit cells and vias; a via of the same name must be the same via
tile = pya.Layout()
tile.read(tile_gds)
errors = 0
for cell in tile.each_cell():
    if cell.name in vias:
        ours = vias[cell.name]
        if ours.dbbox() != cell.dbbox() or shape_count(ours) != shape_count(cell):
            print(f"ERROR: via {cell.name} differs between the top and the tile")
            errors += 1
if tile.cell("dfe_lane") is None:
    fail(f"{tile_gds} has no cell dfe_lane")

overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(tile_gds, overwrite)

# kit cells, last, so every one has the kit's own layout
cell_files = [name for name in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
              if "SRAM" not in name]
for name in cell_files:
    layout.read(name, overwrite)

# only the design's tree is written, so unused kit cells stay out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            empty.append(cell.name)
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1
if empty:
    print(f"note: empty by design: {', '.join(sorted(set(empty)))}")
tiles = sum(1 for instance in merged_top.each_inst() if instance.cell.name == "dfe_lane")
print(f"cells {merged.cells()}, instances {merged_top.child_instances()}, tiles {tiles}")
if errors:
    fail(f"{errors} errors in the merge")

# no time stamps, so that the same database always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"wrote {out_file}")
