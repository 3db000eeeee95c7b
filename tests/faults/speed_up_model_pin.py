"""Timing model whose arcs at one pin are 10% faster than the block"""

import re
import sys

path, pin = sys.argv[1:3]
with open(path) as handle:
    text = handle.read()

# Find the pin's group and its closing brace
match = re.search(r'^\s*pin\("?' + re.escape(pin) + r'"?\)\s*\{', text, re.M)
if not match:
    sys.exit(f"speed up model pin: no pin {pin} in {path}")
depth = 0
for end in range(match.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
else:
    sys.exit(f"speed up model pin: the group of {pin} in {path} does not close")


# Scale every table value in the group
def faster(values):
    return re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * 0.9:g}", values.group(0))


group = text[match.start():end + 1]
scaled, count = re.subn(r"values\([^)]*\)", faster, group)
if not count:
    sys.exit(f"speed up model pin: the group of {pin} has no tables")
with open(path, "w") as handle:
    handle.write(text[:match.start()] + scaled + text[end + 1:])
print(f"speed up model pin: {count} tables of {pin} scaled by 0.9 in {path}")
