import re
import sys
from collections import Counter, defaultdict

lef_file, design, top_layer = sys.argv[1:4]
failures = []

with open(lef_file) as channel:
    text = channel.read()
macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
if not macro:
    sys.exit(f"FAIL {lef_file} has no macro {design}")
body = macro.group(1)
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
print(f"{design}: {width} x {height} um")


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def rects(block):
    return [tuple(float(value) for value in match) for match in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block)]


# signal pins by bus, with the edges they touch and their layers
edge = 0.001
buses = defaultdict(lambda: [Counter(), set()])
supplies = {}
used = set()
for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
    use = re.search(r"USE (\w+)", block).group(1)
    layers = set(re.findall(r"LAYER (\S+)", block))
    used |= layers
    shapes = rects(block)
    if use in ("POWER", "GROUND"):
        supplies[name] = (use, sorted(layers), len(shapes))
        continue
    sides = set()
    for x0, y0, x1, y1 in shapes:
        if x0 < edge:
            sides.add("west")
        if x1 > width - edge:
            sides.add("east")
        if y0 < edge:
            sides.add("south")
        if y1 > height - edge:
            sides.add("north")
    if len(sides) != 1:
        failures.append(f"pin {name} touches the edges {sorted(sides) or 'none'}")
    bus = re.sub(r"\[\d+\]$", "", name)
    buses[bus][0].update(sides or {"inside"})
    buses[bus][1] |= layers
for bus, (sides, layers) in sorted(buses.items()):
    print(f"pin {bus}: {sum(sides.values())} on {', '.join(sorted(sides))}, layers {', '.join(sorted(layers))}")

for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in supplies or supplies[name][0] != use or not supplies[name][2]:
        failures.append(f"no {use.lower()} pin {name} with shapes")
    else:
        print(f"supply {name}: {supplies[name][2]} shapes on {', '.join(supplies[name][1])}")

# obstructions cover the routing layers up to the level's top one and none above it
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
blocked = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
metals = sorted({layer for layer in blocked if metal(layer)}, key=metal)
print(f"obstructions: {', '.join(metals) or 'none'}")
expected = [f"M{index}" for index in range(1, metal(top_layer) + 1)]
if metals != expected:
    failures.append(f"obstructions on {metals or 'no layer'}, expected M1 to {top_layer}")
highest = max((metal(layer) for layer in used | blocked), default=0)
if highest != metal(top_layer):
    failures.append(f"the highest layer used is M{highest}, expected {top_layer}")

for failure in failures:
    print(f"FAIL {failure}")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
