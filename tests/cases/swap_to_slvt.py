#!/usr/bin/env python3
import re
import sys

LOGIC_CELL = re.compile(r"^(\s*-\s+\S+\s+)(?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t_)(L|R)(\s)")


def main(source, target, every=2):
    swapped = 0
    seen = 0
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = LOGIC_CELL.match(line)
                if match:
                    seen += 1
                    if seen % every == 0:
                        line = LOGIC_CELL.sub(r"\1\2SL\4", line, count=1)
                        swapped += 1
            writer.write(line)
    if not swapped:
        sys.exit(f"no rvt or lvt logic cell found in {source}")
    print(f"fault: {swapped} of {seen} rvt and lvt logic cells of {source} swapped to slvt in {target}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
