import argparse
import re
import sys

import klayout.db as db

# GDS numbers of the routing vias in the kit's layer map
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the kit's cell layouts in place.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths of the technology file count from the DEF's folder, and a missing technology LEF
    # only drops the vias with a warning. Every LEF is therefore given with its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Cells that the design does not use, and any other top cell, are left out.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0})
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if refused:
        sys.exit(f"gds_merge: {len(refused)} cells have no layout, such as {', '.join(refused[:5])}")

    # A DEF read without the technology LEF keeps its wires but not its vias. Vias are counted in the
    # routing and the grid, not in the cells.
    library_cells = {cell.name for library in libraries for cell in library.each_cell()}
    kept_out = [index for index in used if layout.cell(index).name in library_cells]
    vias = 0
    for number in VIA_LAYERS.values():
        shapes = top.begin_shapes_rec(layout.layer(number, 0))
        shapes.unselect_cells(kept_out)
        while not shapes.at_end():
            vias += 1
            shapes.next()
    if not vias:
        sys.exit("gds_merge: the routing holds no via between M1 and M8")

    layout.write(args.out)
    print(f"gds_merge: {args.out}, {len(used)} cells, {vias} via shapes, "
          f"without layout: {', '.join(empty) if empty else 'none'}")


if __name__ == "__main__":
    main()
