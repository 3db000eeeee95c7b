"""Netlist with its logic swapped to SLVT"""

import re
import sys

# Flops, latches, clock gates and physical cells keep their flavour
KEEP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(?:L|R)(\s)", re.M)

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# Rename every LVT and RVT logic cell to its SLVT twin
swapped = []
parts = []
position = 0
for match in CELL.finditer(text):
    if KEEP.match(match.group(2)):
        continue
    parts += [text[position:match.start()], f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"]
    position = match.end()
    swapped.append(match.group(2))
parts.append(text[position:])
if not swapped:
    sys.exit(f"swap to SLVT: no LVT or RVT logic cell in {path}")

with open(path, "w") as handle:
    handle.write("".join(parts))
print(f"swap to SLVT: {len(swapped)} LVT and RVT logic cells of {path} now SLVT")
