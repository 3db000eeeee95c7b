"""Abstract with one signal pin left out"""

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# Cut the first signal pin, from its PIN line to its END line
for match in re.finditer(r"^(\s*)PIN\s+(\S+)\s*\n.*?^\1END\s+\2\s*\n", text, re.M | re.S):
    if re.search(r"^\s*USE\s+SIGNAL\s*;", match.group(0), re.M):
        break
else:
    sys.exit(f"drop abstract pin: no signal pin in {path}")

with open(path, "w") as handle:
    handle.write(text[:match.start()] + text[match.end():])
print(f"drop abstract pin: {match.group(2)} left out of {path}")
