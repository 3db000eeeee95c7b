"""Parasitics with one clock net made resistive"""

import argparse
import os
import re
import sys

FLOP_CLOCK = re.compile(r"^\*I\s+\S+:CLK\s+I\s+\*D\s+SDF")

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--scale", type=float, default=1000.0, help="factor on every resistance of the net")
arguments = parser.parse_args()

# Scale the resistances of the first net that reaches a scan flop's clock pin
temporary = arguments.spef + ".part"
net = None
block = []
done = False
with open(arguments.spef) as source, open(temporary, "w") as out:
    for line in source:
        if done:
            out.write(line)
            continue
        if line.startswith("*D_NET"):
            net = line.split()[1]
            block = [line]
            continue
        if net is None:
            out.write(line)
            continue
        block.append(line)
        if not line.startswith("*END"):
            continue
        sinks = sum(1 for entry in block if FLOP_CLOCK.match(entry))
        if sinks:
            section = None
            resistors = 0
            for number, entry in enumerate(block):
                if entry.startswith("*"):
                    section = entry.split()[0]
                elif section == "*RES" and entry.strip():
                    fields = entry.split()
                    fields[-1] = f"{float(fields[-1]) * arguments.scale:g}"
                    block[number] = " ".join(fields) + "\n"
                    resistors += 1
            if not resistors:
                sys.exit(f"slow clock net: net {net} has no resistors")
            print(f"slow clock net: {resistors} resistors of net {net}, clock of {sinks} flops, "
                  f"scaled by {arguments.scale:g}")
            done = True
        out.writelines(block)
        net = None
if not done:
    os.remove(temporary)
    sys.exit(f"slow clock net: no net reaches a flop clock pin in {arguments.spef}")
os.replace(temporary, arguments.spef)
