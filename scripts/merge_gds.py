import argparse
import os
import re
import sys

import klayout.db as db


def import_block(layout, path, library_cells):
    """Fill the block's empty shell with its own layout. Library cells are shared with the
    design, and every other cell of the block (its vias, say) is copied under a prefix where
    the design already holds a cell of that name."""
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        print(f"merge_gds: {path} has a unit of {block.dbu}, the design {layout.dbu}", file=sys.stderr)
        return False
    block_top = block.top_cell()
    shell = layout.cell(block_top.name)
    if shell is None or not shell.is_empty():
        print(f"merge_gds: the design holds no empty {block_top.name} for {path}", file=sys.stderr)
        return False
    mapping = {}

    def target(index):
        if index not in mapping:
            name = block.cell(index).name
            if name in library_cells:
                mapping[index] = layout.cell(name).cell_index()
            else:
                if layout.cell(name) is not None:
                    name = f"{block_top.name}_{name}"
                cell = layout.create_cell(name)
                mapping[index] = cell.cell_index()
                copy(block.cell(index), cell)
        return mapping[index]

    def copy(source, destination):
        for layer in block.layer_indexes():
            if not source.shapes(layer).is_empty():
                destination.shapes(layout.layer(block.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = target(instance.cell_index)
            destination.insert(array)

    copy(block_top, shell)
    print(f"merge_gds: {block_top.name} from {path}, {len(mapping)} cells below it")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--block-gds", action="append", default=[], help="GDS of a hardened block placed in the DEF")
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

    library_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
    for gds in args.block_gds:
        if not import_block(layout, gds, library_cells):
            return 1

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
