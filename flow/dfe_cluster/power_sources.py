# Supply feed points for the sign-off's static IR drop: each bump of a net is given as the points of
# that net's top straps under a 16 um pad, one every 4 um along each strap. Die and straps come from
# the routed DEF.

import re
import sys

BUMP_PITCH = 50.0
VSS_OFFSET = 25.0
FIRST_BUMP = 25.0
PAD = 16.0
STEP = 4.0
LAYER = "M9"


def read_def(path):
    die = None
    units = 1000.0
    straps = {}
    net = None
    segment = re.compile(
        r"(?:ROUTED|NEW)\s+" + LAYER + r"\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+"
        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = segment.search(line)
                if found and net:
                    width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 == x1:
                        straps.setdefault(net, []).append(
                            (int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    if die is None:
        sys.exit(f"{path} has no DIEAREA")
    return die, straps


def bumps(die, offset):
    x_min, y_min, x_max, y_max = die
    places = []
    y = y_min + FIRST_BUMP + offset
    while y + PAD / 2 <= y_max:
        x = x_min + FIRST_BUMP + offset
        while x + PAD / 2 <= x_max:
            places.append((x, y))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return places


def points(places, straps):
    found = []
    for bump_x, bump_y in places:
        for x, bottom, top in straps:
            if abs(x - bump_x) > PAD / 2:
                continue
            y = bump_y - PAD / 2
            while y <= bump_y + PAD / 2 + 1e-6:
                if bottom <= y <= top:
                    found.append((x, round(y, 3)))
                y += STEP
    return sorted(set(found))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py ROUTED.def OUT.toml")
    die, straps = read_def(sys.argv[1])
    lines = [
        "# feed points: each bump as the points of its net's straps under a 16 um pad,",
        f"# bumps {BUMP_PITCH:g} um apart for each net, VSS {VSS_OFFSET:g} um off the VDD grid in x and y",
        f"# (die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um)",
    ]
    for net, offset in (("VDD", 0.0), ("VSS", VSS_OFFSET)):
        if net not in straps:
            sys.exit(f"no {LAYER} straps of {net} in {sys.argv[1]}")
        places = bumps(die, offset)
        feed = points(places, straps[net])
        if not feed:
            sys.exit(f"no {net} bump lies over a {LAYER} strap")
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in feed)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"{net}: {len(places)} bumps, {len(feed)} points")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
