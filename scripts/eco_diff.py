#!/usr/bin/env python3
"""Layers and nets that a fix changed"""

import argparse
import re
import sys


# Read the routing of every regular net of a DEF
def def_routes(path):
    routes = {}
    name = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                routes[name] = []
            elif name is not None:
                routes[name].append(line.strip())
    if not routes:
        sys.exit(f"eco_diff: no NETS section in {path}")
    return routes


# Compare the shapes of each layer, hierarchy flattened, in two GDS files
def gds_layers(start, fixed, names):
    import klayout.db as db

    layouts = []
    for path in (start, fixed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    changed = []
    for layer, datatype in sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        removed = regions[0] - regions[1]
        added = regions[1] - regions[0]
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        area = (removed.area() + added.area()) * layouts[0].dbu ** 2
        print(f"eco_diff: GDS {name:>8}: {removed.count():5d} pieces removed, {added.count():5d} added, {area:8.3f} um2",
              flush=True)
        if removed.count() or added.count():
            changed.append(name)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("fixed_def")
    parser.add_argument("--nets", required=True, help="file of the change's own nets")
    parser.add_argument("--rerouted", required=True, help="file written with every net whose wires differ")
    parser.add_argument("--gds", nargs=2, metavar=("START", "FIXED"))
    parser.add_argument("--lyp-names", default="", help="layer names as NAME=LAYER/DATATYPE,...")
    args = parser.parse_args()

    # List every net whose routing differs
    print(f"eco_diff: {args.start_def} against {args.fixed_def}", flush=True)
    start = def_routes(args.start_def)
    fixed = def_routes(args.fixed_def)
    with open(args.nets) as handle:
        own = {line.strip() for line in handle if line.strip()}
    rerouted = sorted(name for name in set(start) | set(fixed) if start.get(name) != fixed.get(name))
    with open(args.rerouted, "w") as handle:
        handle.write("".join(f"{name}\n" for name in rerouted))
    others = [name for name in rerouted if name not in own]
    print(f"eco_diff: {len(rerouted)} nets with other wires, {len(rerouted) - len(others)} of them the change's own")
    for name in others:
        print(f"eco_diff: rerouted beyond the change: {name}")
    missing = sorted(own - set(rerouted))
    for name in missing:
        print(f"eco_diff: net of the change with the same wires as before: {name}")

    # Compare the masks
    if args.gds:
        names = {}
        for entry in filter(None, args.lyp_names.split(",")):
            name, number = entry.split("=")
            layer, datatype = number.split("/")
            names[(int(layer), int(datatype))] = name
        changed = gds_layers(*args.gds, names)
        print(f"eco_diff: layers changed: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
