import sys

import pya

# values given by klayout -rd
source = globals()["source"]
output = globals()["output"]
old_name = globals()["old_name"]
new_name = globals()["new_name"]


def fail(message):
    print(f"FAIL {message}")
    sys.stdout.flush()
    sys.exit(1)


layout = pya.Layout()
layout.read(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [old_name]:
    fail(f"{source} has top cells {tops}, expected {old_name} alone")
if layout.cell(new_name) is not None:
    fail(f"{source} already holds a cell {new_name}")

# only the top is renamed: the tiles and memories keep the names that their own views carry
layout.cell(old_name).name = new_name

# the header keeps the library name and the zero dates of the source, so the copy depends on its
# content alone
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = layout.meta_info_value("libname") or "LIB"
layout.write(output, options)

# the file read back must hold the renamed layout shape for shape
check = pya.Layout()
check.read(output)
tops = [cell.name for cell in check.top_cells()]
if tops != [new_name] or not pya.LayoutDiff().compare(layout, check, 0):
    fail(f"{output} has top cells {tops} and differs from {source} in more than the name of its top cell")
print(f"{old_name} renamed {new_name}, {check.cells()} cells")
print("PASS")
