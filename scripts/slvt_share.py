#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)


class DefError(Exception):
    pass


def read_components(path):
    """Instance and master of every component, with its placement status, from a DEF."""
    declared = None
    statements = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise DefError(f"{path} has no COMPONENTS section")
        text = []
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
        else:
            raise DefError(f"{path} ends inside its COMPONENTS section")
    body = "".join(text)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: cannot read component '{statement[:80]}'")
        name, master, rest = match.groups()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", rest)
        statements.append((name, master, status.group(1) if status else "UNPLACED"))
    if len(statements) != declared:
        raise DefError(f"{path}: {len(statements)} components read, {declared} declared")
    return statements


def count_level(path, macros):
    """Cells of one level by threshold flavour, physical-only cells and macros apart."""
    counts = {"slvt": 0, "lvt": 0, "rvt": 0, "physical": 0}
    blocks = {}
    unknown = []
    unplaced = []
    for name, master, status in read_components(path):
        if status not in ("PLACED", "FIXED", "COVER"):
            unplaced.append(name)
        if master in macros:
            blocks[master] = blocks.get(master, 0) + 1
            continue
        flavour = STANDARD_CELL.match(master)
        if not flavour:
            unknown.append(f"{name} ({master})")
        elif PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
        else:
            counts[FLAVOURS[flavour.group(1)]] += 1
    return counts, blocks, unknown, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile", default="dfe_lane")
    parser.add_argument("--memory", default="fakeram7_256x32")
    parser.add_argument("--limit", type=float, default=0.28)
    args = parser.parse_args()

    failures = 0

    def check(ok, item, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL':4}  {item:18} {text}")
        failures += 0 if ok else 1

    try:
        tile, tile_blocks, tile_unknown, tile_unplaced = count_level(args.tile_def, {args.memory})
        top, top_blocks, top_unknown, top_unplaced = count_level(args.top_def, {args.tile, args.memory})
    except (OSError, ValueError, DefError) as error:
        check(False, "inputs", str(error))
        print("FAIL: 1 items fail")
        return 1

    for level, unknown, unplaced in (("tile", tile_unknown, tile_unplaced), ("top", top_unknown, top_unplaced)):
        check(not unknown, f"{level} masters", f"{len(unknown)} components of no known kind"
              + (f", for example {', '.join(unknown[:3])}" if unknown else ""))
        check(not unplaced, f"{level} placement", f"{len(unplaced)} components not placed"
              + (f", for example {', '.join(unplaced[:3])}" if unplaced else ""))

    copies = top_blocks.get(args.tile, 0)
    check(copies > 0 and not tile_blocks.get(args.tile), "tile copies", f"{copies} instances of {args.tile} at the top")

    # the share counts logic cells; fill and tap cells are shown but left out, since they would dilute it
    def share(counts):
        logic = counts["slvt"] + counts["lvt"] + counts["rvt"]
        return logic, counts["slvt"] / logic if logic else None

    total = {key: copies * tile[key] + top[key] for key in tile}
    for label, counts, scale in (("tile", tile, ""), ("top's own", top, ""), ("both levels", total, f" of {copies} tiles and the top")):
        logic, fraction = share(counts)
        if fraction is None:
            check(False, f"slvt {label}", "no logic cells")
            continue
        check(fraction <= args.limit, f"slvt {label}",
              f"{counts['slvt']} of {logic} cells{scale}, {100 * fraction:.2f}% (limit {100 * args.limit:.0f}%), "
              f"with {counts['lvt']} lvt, {counts['rvt']} rvt and {counts['physical']} fill and tap cells left out")

    print(f"FAIL: {failures} items fail" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
