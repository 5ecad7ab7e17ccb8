import re
import sys

import pya

# values given by klayout -rd
gds_file = globals()["gds"]
design = globals()["design"]
netlist = globals()["netlist"]
blocks = globals().get("blocks", "").split()


def fail(message):
    # klayout ends with status 0 on sys.exit with a message, so the status is given as a number
    print(f"FAIL {message}")
    sys.stdout.flush()
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds_file} has top cells {tops}, expected {design} alone")
top = layout.cell(design)
print(f"top cell {design}, {layout.cells()} cells, die {top.dbbox()}")

# each block of the netlist is placed in the layout as often as the netlist instances it
with open(netlist) as channel:
    text = channel.read()
for block in blocks:
    expected = len(re.findall(rf"^\s*{re.escape(block)}\s+\S+\s*\(", text, re.M))
    cell = layout.cell(block)
    placed = 0 if cell is None else sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    shapes = 0 if cell is None else sum(not cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())
    print(f"{block}: {placed} placed, {expected} in the netlist, drawn on {shapes} layers")
    if expected == 0 or placed != expected:
        fail(f"{block} is placed {placed} times in {gds_file} and instanced {expected} times in {netlist}")
print("PASS")
