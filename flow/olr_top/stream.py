import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import def_extensions  # noqa: E402

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--technology", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cell libraries")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                        help="a hardened block and its own GDS")
    parser.add_argument("--black-box", action="append", default=[], help="a macro that has no GDS")
    arguments = parser.parse_args()

    technology = kdb.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a missing LEF costs the routing vias
    # with only a warning. Every LEF is therefore given with its full path.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    # Paths that end on a short extended segment are split first (see def_extensions).
    with open(arguments.def_file) as stream:
        text, splits = def_extensions.rewrite(stream.read())
    split_def = f"{arguments.out}.split.def"
    with open(split_def, "w") as stream:
        stream.write(text)
    print(f"Split paths: {splits}")
    layout = kdb.Layout()
    layout.read(split_def, options)
    os.remove(split_def)
    top = layout.cell(arguments.top)

    # Cells stay instances. The LEF abstracts are emptied, and the vias of the DEF are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # HARDENED BLOCKS
    # A block's GDS brings its own copies of the standard cells, which are identical to the library's, and its
    # own vias. Its standard cells fill the empty cells of the same name, and every other cell of the block
    # whose name is taken at the top is renamed, so that no via of the top gains the block's shapes.
    libraries = [read(path) for path in arguments.cells]
    library_names = {cell.name for library in libraries for cell in library.each_cell()}
    errors = []
    for name, path in arguments.block:
        if layout.cell(name) is None:
            errors.append(f"block {name} is not placed in the DEF")
            continue
        block = read(path)
        if block.cell(name) is None:
            errors.append(f"{path} has no cell {name}")
            continue
        for cell in list(block.each_cell()):
            if cell.name == name or cell.name in library_names:
                continue
            if layout.cell(cell.name) is not None:
                cell.name = f"{name}_{cell.name}"
        for cell in list(block.each_cell()):
            if cell.name in library_names and layout.cell(cell.name) is not None and not layout.cell(cell.name).is_empty():
                cell.clear()
        scratch = f"{arguments.out}.{name}.gds"
        block.write(scratch)
        layout.read(scratch)
        os.remove(scratch)

    # STANDARD CELLS
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        for library in libraries:
            source = library.cell(cell.name)
            if source is not None:
                cell.copy_tree(source)
                break

    stream = kdb.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(arguments.top).copy_tree(top)

    for cell in stream.each_cell():
        if cell.is_empty() and cell.name not in arguments.black_box:
            errors.append(f"cell {cell.name} has no layout")
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")

    # CHECK VIAS
    for name, (number, datatype) in VIA_LAYERS.items():
        index = stream.find_layer(number, datatype)
        count = 0
        if index is not None:
            count = sum(1 for _ in stream.top_cell().begin_shapes_rec(index).each())
        print(f"{name} shapes: {count}")
        if count == 0:
            errors.append(f"no {name} shape in the stream")

    stream.write(arguments.out)
    instances = stream.top_cell().child_instances()
    print(f"Streamed {arguments.out}: {instances} instances in {arguments.top}")
    for box in arguments.black_box:
        print(f"{box} has no GDS in the kit and stays an empty cell")
    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
