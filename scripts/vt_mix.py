"""Threshold voltage mix"""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")

# The kit's design rule manual, section 3.7, applies the 108 nm minimum width of NSELECT (NSELECT.W.1) to the LVT
# and SLVT layers too, and the KLayout deck does not check it. RVT cells draw no threshold layer.
DRAWN = ("L", "SL")
LEAST_RUN_UM = 0.108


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


def macro_widths(paths):
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY", match.group(2))
            if size:
                widths[match.group(1)] = float(size.group(1))
    return widths


def placed_cells(path):
    """Master, lower left corner and row of every placed component"""
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    if units is None:
                        raise ValueError(f"{path} has no UNITS line ahead of its components")
                    yield match.group(1), int(match.group(2)) / units, int(match.group(3)) / units
    raise ValueError(f"{path} has no complete COMPONENTS section")


def implant_runs(def_path, widths):
    """Runs of abutting cells of one flavour along each row, as (flavour, start, end, row)"""
    rows = {}
    for master, x, y in placed_cells(def_path):
        match = CELL.match(master)
        if not match:
            continue
        if master not in widths:
            raise ValueError(f"no LEF gives the width of {master}")
        rows.setdefault(y, []).append((x, x + widths[master], match.group(2)))
    runs = []
    for y, cells in rows.items():
        cells.sort()
        start, end, flavour = cells[0]
        for left, right, kind in cells[1:]:
            if kind == flavour and abs(left - end) < 1e-6:
                end = right
                continue
            runs.append((flavour, start, end, y))
            start, end, flavour = left, right, kind
        runs.append((flavour, start, end, y))
    return runs


def check_rows(def_path, lef_paths):
    print(f"vt mix: reading the rows of {def_path}")
    runs = implant_runs(def_path, macro_widths(lef_paths))
    if not runs:
        raise ValueError(f"{def_path} has no standard cells in its rows")
    narrow = [run for run in runs if run[0] in DRAWN and run[2] - run[1] < LEAST_RUN_UM - 1e-6]
    for flavour, name in FLAVOURS.items():
        widths = [end - start for kind, start, end, _ in runs if kind == flavour]
        if widths:
            print(f"vt mix: {name:4} {len(widths):7d} runs along the rows, narrowest {min(widths):.3f} um")
    for flavour, start, end, y in narrow[:10]:
        print(f"FAIL: {FLAVOURS[flavour]} run of {end - start:.3f} um at ({start:.3f}, {y:.3f}), under {LEAST_RUN_UM} um")
    if narrow:
        print(f"FAIL: {len(narrow)} LVT or SLVT runs under {LEAST_RUN_UM} um")
        return False
    print(f"pass: every LVT and SLVT run along the rows is at least {LEAST_RUN_UM} um wide")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="most SLVT cells allowed, in percent")
    parser.add_argument("--rows", help="DEF whose rows are checked for narrow threshold layers")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the cells' widths")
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
    passed = share <= arguments.slvt_limit
    if passed:
        print(f"pass: SLVT {share:.1f}% of cells, at most {arguments.slvt_limit:.0f}%")
    else:
        print(f"FAIL: SLVT {share:.1f}% of cells, over {arguments.slvt_limit:.0f}%")

    # Width of the threshold layers along the rows
    if arguments.rows:
        try:
            passed = check_rows(arguments.rows, arguments.lef) and passed
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            passed = False
    print(f"vt mix: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
