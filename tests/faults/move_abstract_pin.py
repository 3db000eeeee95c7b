"""Abstract with one signal pin moved along its edge"""

import os
import re
import sys

TRACKS = 3


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
tech_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7_tech_1x_201209.lef")
with open(tech_lef) as handle:
    pitches = dict(re.findall(r"^LAYER\s+(\S+)\s*\n(?:(?!^END).*\n)*?\s*PITCH\s+([\d.]+)", handle.read(), re.M))

# Find the first signal pin with one rectangle
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"move abstract pin: no SIZE in {path}")
width, height = float(size.group(1)), float(size.group(2))
for match in re.finditer(r"^(\s*)PIN\s+(\S+)\s*\n.*?^\1END\s+\2\s*\n", text, re.M | re.S):
    rects = list(re.finditer(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", match.group(0), re.M))
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)
    if re.search(r"^\s*USE\s+SIGNAL\s*;", match.group(0), re.M) and len(rects) == 1 and layers[0] in pitches:
        break
else:
    sys.exit(f"move abstract pin: no signal pin with one rectangle in {path}")
name, layer, rect = match.group(2), layers[0], rects[0]
left, bottom, right, top = (float(value) for value in rect.groups()[1:])

# Shift the rectangle along the edge that it lies on
step = TRACKS * float(pitches[layer])
edges = {"west": left <= 0, "east": right >= width, "south": bottom <= 0, "north": top >= height}
edge = next((edge for edge, touches in edges.items() if touches), None)
if edge is None:
    sys.exit(f"move abstract pin: {name} is not on the outline")
offset = (0, step) if edge in ("west", "east") else (step, 0)
moved = [left + offset[0], bottom + offset[1], right + offset[0], top + offset[1]]
line = f"{rect.group(1)}RECT  {' '.join(map(number, moved))} ;"
start = match.start() + rect.start()
with open(path, "w") as handle:
    handle.write(text[:start] + line + text[match.start() + rect.end():])
print(f"move abstract pin: {name} on {layer} moved {TRACKS} tracks ({number(step)} um) along the {edge} edge, "
      f"from {' '.join(map(number, (left, bottom, right, top)))} to {' '.join(map(number, moved))} in {path}")
