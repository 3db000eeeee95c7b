"""Placed DEF with one macro mirrored"""

import argparse
import re
import sys

MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--master", default="fakeram_256x128")
arguments = parser.parse_args()

with open(arguments.def_file) as handle:
    lines = handle.readlines()

# Mirror the first instance of the master about its vertical axis
placement = re.compile(
    rf"^(\s*-\s+\S+\s+{re.escape(arguments.master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;.*)$")
inside = False
turned = None
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = placement.match(line)
        if match and match.group(2) in MIRROR:
            turned = MIRROR[match.group(2)]
            lines[number] = f"{match.group(1)}{turned}{match.group(3)}\n"
            print(f"turn macro: {line.split()[1]} from {match.group(2)} to {turned} in {arguments.def_file}")
            break
if not turned:
    sys.exit(f"turn macro: no placed {arguments.master} in {arguments.def_file}")

with open(arguments.def_file, "w") as handle:
    handle.writelines(lines)
