"""GDS merge of the routed layout with the cell layouts, in KLayout."""

import os
import sys

import klayout.db as db


def main():
    tech_file, def_file, gds_out = sys.argv[1:4]
    lefs = sys.argv[4].split()
    cell_gds = sys.argv[5].split()

    print(f"gds: reading {def_file}")
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Draw the metal of unrouted pins
    # The DEF reader writes a pin only as a pin mark and a label, so a port that no wire reaches (an unread input)
    # would have no metal under its pin. Each such pin shape is drawn on its metal layer.
    drawn = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        metal = layout.find_layer(info.layer, 0)
        pins = db.Region(top.shapes(index))
        if metal is None or pins.is_empty():
            continue
        bare = pins.not_interacting(db.Region(top.begin_shapes_rec(metal)))
        top.shapes(metal).insert(bare)
        drawn += bare.count()
    print(f"gds: drew the metal of {drawn} pins that no wire reaches")

    # Replace each cell's abstract with its drawn layout
    for path in cell_gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Drop the library cells that the layout does not use, which the merge leaves as other top cells
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in unused:
        layout.prune_cell(index, -1)
    print(f"gds: dropped {len(unused)} unused library cells")

    # The memories of the kit come as abstracts only, so they stay empty.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
    missing = [name for name in empty if not name.startswith("fake")]
    if missing:
        sys.exit(f"gds: cells without layout: {' '.join(sorted(missing)[:10])}")

    # Write without time stamps, so that a rebuild of the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_out, options)
    print(f"gds: wrote {gds_out}, {len(empty)} empty memory cells")


if __name__ == "__main__":
    main()
