import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the routed design with the platform's reader settings, the cells as empty shells
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # relative LEF paths would count from the DEF's folder
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # cell layouts from the library streams
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for gds in args.gds:
        layout.read(gds, cell_options)

    # drop the library's cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed and allowed.fullmatch(name):
                print(f"merge_gds: {name} has no layout and stays empty")
            else:
                empty.append(name)
    if empty:
        print(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, top cell {top.name}, {len(used)} cells below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
