import os
import sys

import klayout.db as kdb

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}


def main(technology_file, def_file, gds_file, top_name, lef_files, cell_gds_files):
    technology = kdb.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a missing LEF costs the routing vias
    # with only a warning. Every LEF is therefore given with its full path, and none is taken from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)

    # Cells stay instances: the LEF abstracts are emptied and then filled from the cell library's GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds_files:
        layout.read(path)

    stream = kdb.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(top_name).copy_tree(top)

    errors = []
    for cell in stream.each_cell():
        if cell.is_empty():
            errors.append(f"cell {cell.name} has no layout")
        elif cell.name != top_name and cell.parent_cells() == 0:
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

    stream.write(gds_file)
    instances = stream.top_cell().child_instances()
    print(f"Streamed {gds_file}: {instances} instances in {top_name}")
    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    lefs = [path for path in arguments[4:] if path.endswith(".lef")]
    gds = [path for path in arguments[4:] if path.endswith(".gds")]
    sys.exit(main(arguments[0], arguments[1], arguments[2], arguments[3], lefs, gds))
