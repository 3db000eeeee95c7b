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

    # Replace each cell's abstract with its drawn layout
    for path in cell_gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # The memories of the kit come as abstracts only, so they stay empty.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
    missing = [name for name in empty if not name.startswith("fake")]
    if missing:
        sys.exit(f"gds: cells without layout: {' '.join(sorted(missing)[:10])}")

    layout.write(gds_out)
    print(f"gds: wrote {gds_out}, {len(empty)} empty memory cells")


if __name__ == "__main__":
    main()
