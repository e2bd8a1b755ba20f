import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

UNITS = [
    ("desc_queue", 0x1f77b4),
    ("queue_head", 0x7fb2e0),
    ("write_xbar", 0xd62728),
    ("index_map", 0xff7f0e),
    ("raster_reader", 0x9467bd),
    ("fetch_sched", 0x2ca02c),
    ("avail_unit", 0x17becf),
    ("reasm_buffer", 0xbcbd22),
    ("recon_out", 0xe377c2),
    ("mbr_regs", 0x8c564b),
    ("reset_sync", 0x8c564b),
]
OTHER_COLOUR = 0x9a9a9a
MACRO_COLOUR = 0x505050
PIN_COLOUR = 0xffffff


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def main(def_path, units_path, png_path):
    unit_of = dict(line.rstrip("\n").split("\t")[:2] for line in open(units_path))
    lefs = [os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    sizes = master_sizes(lefs)
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mbr")
    layers = {}
    colours = {}
    for label, colour in UNITS + [("other cells", OTHER_COLOUR), ("macros", MACRO_COLOUR), ("ports", PIN_COLOUR), ("die", 0xffffff)]:
        layers[label] = layout.layer(len(layers) + 1, 0, label)
        colours[label] = colour

    def box(x0, y0, x1, y1):
        return kdb.DBox(x0, y0, x1, y1)

    edge = 2.0
    left, bottom, right, top_edge = die
    for outline in (box(left, bottom, right, bottom + edge), box(left, top_edge - edge, right, top_edge),
                    box(left, bottom, left + edge, top_edge), box(right - edge, bottom, right, top_edge)):
        top.shapes(layers["die"]).insert(outline)
    component = re.compile(r"- (\S+) (\S+)(?:\s+\+ \S+(?: \S+)?)*?\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for name, master, x, y, orient in component.findall(section(text, "COMPONENTS")):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = float(x) / dbu
        y0 = float(y) / dbu
        shape = box(x0, y0, x0 + width, y0 + height)
        if master.startswith("RM_IHPSG13_"):
            top.shapes(layers["macros"]).insert(shape)
            continue
        label = unit_of.get(name.replace("\\", ""), "other cells")
        top.shapes(layers[label if label in layers else "other cells"]).insert(shape)
    for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", section(text, "PINS")):
        centre_x = float(x) / dbu
        centre_y = float(y) / dbu
        top.shapes(layers["ports"]).insert(box(centre_x - 3, centre_y - 3, centre_x + 3, centre_y + 3))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for label, layer in layers.items():
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = colours[label]
        properties.frame_color = colours[label]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
    width = 1600
    view.save_image(png_path, width, int(width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40)))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
