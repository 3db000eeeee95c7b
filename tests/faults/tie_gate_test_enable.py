"""Clock gate with its test enable tied low"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find a tie-low net
    tie = re.search(r"^\s*TIELOx\w+\s+\S+\s*\(\s*\.L\(\s*([^()\s]+)\s*\)", text, re.M)
    if not tie:
        sys.exit("tie gate test enable: the netlist has no tie-low cell")

    # Move the first clock gate's SE onto it
    gate = re.search(r"^\s*ICGx\w+\s+(\S+)\s*\(", text, re.M)
    if not gate:
        sys.exit("tie gate test enable: the netlist has no clock gate")
    end = text.index(");", gate.end())
    enable = re.compile(r"\.SE\(\s*[^()]*?\s*\)").search(text, gate.end(), end)
    if not enable:
        sys.exit(f"tie gate test enable: {gate.group(1)} has no SE connection")
    text = text[:enable.start()] + f".SE({tie.group(1)})" + text[enable.end():]

    with open(arguments.netlist, "w") as handle:
        handle.write(text)
    print(f"tie gate test enable: SE of {gate.group(1)} moved onto {tie.group(1)} in {arguments.netlist}")


if __name__ == "__main__":
    main()
