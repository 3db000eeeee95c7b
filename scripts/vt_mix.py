"""Threshold voltage mix"""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


def masters_of_verilog(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                yield match.group(1)


def masters_of_def(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    yield match.group(1)
    raise ValueError(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="most SLVT cells allowed, in percent")
    arguments = parser.parse_args()

    print(f"vt mix: reading {arguments.layout}")
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    others = {}
    try:
        reader = masters_of_def if arguments.layout.endswith(".def") else masters_of_verilog
        for master in reader(arguments.layout):
            match = CELL.match(master)
            if not match:
                others[master] = others.get(master, 0) + 1
            elif PHYSICAL.match(match.group(1)):
                physical += 1
            else:
                counts[match.group(2)] += 1
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("vt mix: FAIL")
        sys.exit(1)

    # Share of each flavour among the standard cells
    total = sum(counts.values())
    print(f"vt mix: {physical} fill, tap and decap cells left out")
    for master, count in sorted(others.items()):
        print(f"vt mix: {count} {master} left out, not a standard cell")
    if total == 0:
        print("FAIL: no standard cells found")
        print("vt mix: FAIL")
        sys.exit(1)
    for flavour, name in FLAVOURS.items():
        print(f"vt mix: {name:4} {counts[flavour]:7d} cells, {100.0 * counts[flavour] / total:5.1f}%")
    print(f"vt mix: all  {total:7d} cells")
    share = 100.0 * counts["SL"] / total
    if share <= arguments.slvt_limit:
        print(f"pass: SLVT {share:.1f}% of cells, at most {arguments.slvt_limit:.0f}%")
        print("vt mix: PASS")
    else:
        print(f"FAIL: SLVT {share:.1f}% of cells, over {arguments.slvt_limit:.0f}%")
        print("vt mix: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
