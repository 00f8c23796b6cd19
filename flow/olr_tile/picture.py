import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Cells are drawn by role: input and output registers, the pair array's registers, port buffers, other logic
# and well taps.
ROLES = [
    ("e0", 0xd62728, lambda name, master: master.startswith("SDFH") and name.startswith("e0_")),
    ("e3", 0x1f77b4, lambda name, master: master.startswith("SDFH") and name.startswith("casc_out")),
    ("e1_e2", 0x2ca02c, lambda name, master: master.startswith("SDFH") and ".u_pair." in name),
    ("other_flops", 0x9467bd, lambda name, master: master.startswith("SDFH")),
    ("port_buffers", 0xff7f0e, lambda name, master: re.match(r"(input|output)\d+$", name) is not None),
    ("taps", 0x404040, lambda name, master: master.startswith("TAPCELL")),
    ("logic", 0xb0b0b0, lambda name, master: True),
]


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main(def_file, image_file, *lef_files):
    sizes = macro_sizes(lef_files)
    text = open(def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = kdb.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("olr_tile")
    layers = {role: layout.layer(index, 0) for index, (role, _, _) in enumerate(ROLES)}
    outline = layout.layer(len(ROLES), 0)
    top.shapes(outline).insert(kdb.Box(*die))

    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        name = name.replace("\\", "")
        width, height = sizes[master]
        role = next(role for role, _, test in ROLES if test(name, master))
        top.shapes(layers[role]).insert(kdb.Box(x, y, x + int(width * scale), y + int(height * scale)))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (role, color, _) in enumerate(ROLES):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{index}/0"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = klay.LayerPropertiesNode()
    properties.source = f"{len(ROLES)}/0"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_file, 360, 720)


if __name__ == "__main__":
    main(*sys.argv[1:])
