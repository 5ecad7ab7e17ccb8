#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
VALID_FLOP = re.compile(r"(stage\d_valid|valid_out|fec_valid)\$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main(source, target):
    text = open(source).read()
    cells = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        cells.append((match, match.group(2), match.group(3).strip(), pins))
    driver = {}
    for cell in cells:
        for pin, net in cell[3].items():
            if pin in OUTPUTS:
                driver[net] = cell

    # rst_n and its copies through inverters and buffers, with their polarity
    parity = {"rst_n": 0}
    pending = ["rst_n"]
    while pending:
        net = pending.pop()
        for _, master, _, pins in cells:
            if pins.get("A") == net and re.match(r"(INV|BUF|HB)", master):
                output = pins["Y"]
                if output not in parity:
                    parity[output] = parity[net] ^ master.startswith("INV")
                    pending.append(output)

    # each gate in front of a valid flop gets its reset input tied to the level it has out of reset
    edits = {}
    for _, master, name, pins in cells:
        if not VALID_FLOP.search(name) or "D" not in pins:
            continue
        gate = driver.get(pins["D"])
        if gate is None:
            sys.exit(f"no driver for D of {name}")
        for pin, net in gate[3].items():
            if pin not in OUTPUTS and net in parity:
                edits[(gate[0].start(), pin)] = (gate, pin, "1'b1" if parity[net] == 0 else "1'b0", name)

    if not edits:
        sys.exit("no reset input found in front of the valid flops")

    # apply from the end of the file so that earlier offsets stay valid
    for gate, pin, level, flop in sorted(edits.values(), key=lambda edit: -edit[0][0].start()):
        match = gate[0]
        block = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({level})", match.group(0), count=1)
        text = text[:match.start()] + block + text[match.end():]
        print(f"cut: {gate[2]}.{pin} tied to {level} in front of {flop.strip()}")
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: cut_valid_reset.py NETLIST OUT")
    main(*sys.argv[1:])
