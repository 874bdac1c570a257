#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py: picture of the routed layout from its GDS
# ----------------------------------------------------------------------
# Usage: layout_picture.py LAYOUT.gds OUT.png [--width PIXELS] [--macro-lef FILE]
# Run with a Python that has the klayout module. The SRAM's LEF is
# taken from $FLOW_HOME unless --macro-lef is given.

import argparse
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------
# Layout data
# ----------------------------------------------------------------------

# The flow's stream-out writes the DEF placement blockages to 31/0, a
# layer outside the kit's map.
BLOCKAGE_LAYER  = (31, 0)
LABEL_DATATYPE  = 2
SUPPLY_NAMES    = {"VDD", "VSS"}
UNCOUNTED_CELLS = ("VIA", "FILLER", "DECAP", "TAPCELL")
SRAM_CELL       = "fakeram_256x128"

# Pin groups: name pattern, label, colour, label inside the die.
# core_clk and core_rst_n sit between the two sample buses, where an
# outside label has no room.
PIN_GROUPS = [
    (r"s0_axis_",          "s0_axis",              (230, 159, 0),   False),
    (r"s1_axis_",          "s1_axis",              (230, 159, 0),   False),
    (r"core_(clk|rst_n)$", "core_clk, core_rst_n", (213, 94, 0),    True),
    (r"m_axis_",           "m_axis",               (0, 158, 115),   False),
    (r"ring_",             "ring",                 (204, 121, 167), False),
    (r"scan_",             "scan",                 (0, 114, 178),   False),
]
OTHER_PIN_COLOUR = (120, 120, 120)

# ----------------------------------------------------------------------
# Picture geometry and colours (um)
# ----------------------------------------------------------------------

DENSITY_BIN    = 2.16
DENSITY_STEPS  = 6
DENSITY_FLOOR  = 0.03
TEXT_HEIGHT    = 6.0
PIN_TEXT       = 5.0
TEXT_ADVANCE   = 0.9
TICK_LENGTH    = 3.0
TICK_WIDTH     = 0.5
LABEL_GAP      = 1.5
PIN_EDGE_WIDTH = 2.0
MARGIN         = 14.0
SCALE_BAR      = 50.0

BACKGROUND     = (255, 255, 255)
DENSITY_LIGHT  = (236, 239, 244)
DENSITY_DARK   = (120, 134, 158)
SRAM_COLOUR    = (40, 40, 110)
SRAM_PINS      = (120, 130, 215)
SRAM_TEXT      = (255, 255, 255)
KEEPOUT_FILL   = (255, 235, 235)
KEEPOUT_COLOUR = (215, 90, 90)
KEEPOUT_TEXT   = (160, 30, 30)
TEXT_COLOUR    = (0, 0, 0)
EDGE_COLOUR    = (0, 0, 0)
HOLLOW         = 1
KEEPOUT_HATCH  = 5


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_macros(path):
    macros = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                macros[macro] = {"size": None, "pins": db.DBox()}
            elif macro is None:
                continue
            elif fields[0] == "SIZE":
                macros[macro]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = {"name": fields[1], "signal": True, "box": db.DBox()}
            elif pin and fields[0] == "USE":
                pin["signal"] = fields[1] not in ("POWER", "GROUND")
            elif pin and fields[0] == "RECT":
                pin["box"] += db.DBox(*(float(value) for value in fields[1:5]))
            elif pin and fields[0] == "END" and fields[1:2] == [pin["name"]]:
                if pin["signal"]:
                    macros[macro]["pins"] += pin["box"]
                pin = None
    return {name: macro for name, macro in macros.items() if macro["size"]}


def nearest_edge(die, x, y):
    distances = {
        "west":  x - die.left,
        "east":  die.right - x,
        "south": y - die.bottom,
        "north": die.top - y,
    }
    return min(distances, key=distances.get)


def read_layout(gds, macro_views):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None:
        fail(f"no top cell in {gds}")
    die = top.dbbox()

    # Macros, cell area and instance names
    kinds = {}
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        if cell.name in macro_views or cell.is_empty():
            kinds[cell_index] = "macro"
        elif cell.name.startswith(UNCOUNTED_CELLS):
            kinds[cell_index] = None
        else:
            kinds[cell_index] = "cell"
    columns = int(numpy.ceil(die.width() / DENSITY_BIN))
    rows = int(numpy.ceil(die.height() / DENSITY_BIN))
    cell_area = numpy.zeros((columns, rows))
    macros = []
    for instance in top.each_inst():
        kind = kinds[instance.cell_index]
        if kind == "cell":
            box = instance.dbbox()
            column = min(columns - 1, int((box.center().x - die.left) / DENSITY_BIN))
            row = min(rows - 1, int((box.center().y - die.bottom) / DENSITY_BIN))
            cell_area[column, row] += box.area()
        elif kind == "macro":
            name = instance.cell.name
            if name not in macro_views:
                fail(f"macro {name} has no layout in {gds} and no SIZE in the macro LEF")
            width, height = macro_views[name]["size"]
            box = instance.dcplx_trans * db.DBox(0, 0, width, height)
            pins = macro_views[name]["pins"]
            pin_edge = None
            if not pins.empty():
                if pins.center().x < width / 2:
                    pin_edge = db.DBox(0, pins.bottom, PIN_EDGE_WIDTH, pins.top)
                else:
                    pin_edge = db.DBox(width - PIN_EDGE_WIDTH, pins.bottom, width, pins.top)
                pin_edge = instance.dcplx_trans * pin_edge
            macros.append((name, str(instance.property(1) or ""), box, pin_edge))
    if not any(macro[0] == SRAM_CELL for macro in macros):
        fail(f"no {SRAM_CELL} instance in {gds}")
    if not cell_area.any():
        fail(f"no standard cell in {gds}")
    density = cell_area / (DENSITY_BIN * DENSITY_BIN)

    # Keep-out
    blockage_index = layout.find_layer(*BLOCKAGE_LAYER)
    keepouts = []
    if blockage_index is not None:
        for shape in top.shapes(blockage_index).each():
            box = shape.dbbox()
            if abs(box.bottom - die.bottom) < 0.5:
                keepouts.append(box)
    if not keepouts:
        fail(f"no placement blockage on the south edge in {gds} (layer {BLOCKAGE_LAYER[0]}/{BLOCKAGE_LAYER[1]})")

    # Pins
    pins = []
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).datatype != LABEL_DATATYPE:
            continue
        for shape in top.shapes(layer_index).each():
            if shape.is_text() and shape.text_string not in SUPPLY_NAMES:
                text = shape.dtext
                pins.append((text.string, text.x, text.y))
    if not pins:
        fail(f"no pin label in {gds}")

    return die, density, macros, keepouts, pins


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

class Picture:

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, colour, pattern=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def label(self, layer, string, x, y, height, rotate=False):
        text = db.DText(string, db.DTrans(1 if rotate else 0, False, db.DVector(x, y)))
        text.size = height
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

        # Estimated extent in the view's stroke font, for backing boxes
        length = TEXT_ADVANCE * height * len(string)
        box = db.DBox(x - length / 2, y - height / 2, x + length / 2, y + height / 2)
        if rotate:
            box = db.DBox(x - height / 2, y - length / 2, x + height / 2, y + length / 2)
        return box

    def save(self, path, frame, width):
        height = max(1, round(width * frame.height() / frame.width()))
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, pattern, line_width in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = rgb(colour)
            properties.frame_color = rgb(colour)
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#%06x" % rgb(BACKGROUND))
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "1")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.max_hier()

        # A pixel size of 1/6 at threefold oversampling draws the stroke
        # font and the frames two pixels wide, so the labels stay legible.
        view.save_image_with_options(path, width, height, 0, 3, 1 / 6, frame, False)


def rgb(colour):
    return (colour[0] << 16) | (colour[1] << 8) | colour[2]


def blend(light, dark, fraction):
    return tuple(round(a + (b - a) * fraction) for a, b in zip(light, dark))


def draw(die, density, macros, keepouts, pins, path, width):
    picture = Picture()

    # Layers, bottom up
    density_layers = [picture.layer(blend(DENSITY_LIGHT, DENSITY_DARK, step / (DENSITY_STEPS - 1)))
                      for step in range(DENSITY_STEPS)]
    keepout_fill_layer = picture.layer(KEEPOUT_FILL)
    keepout_layer = picture.layer(KEEPOUT_COLOUR, pattern=KEEPOUT_HATCH)
    sram_layer = picture.layer(SRAM_COLOUR)
    sram_edge_layer = picture.layer(BACKGROUND, pattern=HOLLOW)
    sram_pin_layer = picture.layer(SRAM_PINS)
    edge_layer = picture.layer(EDGE_COLOUR, pattern=HOLLOW)
    backing_layer = picture.layer(BACKGROUND)
    pin_layers = {colour: picture.layer(colour)
                  for colour in [group[2] for group in PIN_GROUPS] + [OTHER_PIN_COLOUR]}
    sram_text_layer = picture.layer(SRAM_TEXT, width=0)
    keepout_text_layer = picture.layer(KEEPOUT_TEXT, width=0)
    text_layer = picture.layer(TEXT_COLOUR, width=0)

    # Standard-cell density
    columns, rows = density.shape
    padded = numpy.pad(density, 1)
    smooth = sum(padded[i:i + columns, j:j + rows] for i in range(3) for j in range(3)) / 9
    for column in range(columns):
        for row in range(rows):
            if smooth[column, row] < DENSITY_FLOOR:
                continue
            step = min(DENSITY_STEPS - 1, int(smooth[column, row] * DENSITY_STEPS))
            x = die.left + column * DENSITY_BIN
            y = die.bottom + row * DENSITY_BIN
            picture.box(density_layers[step], db.DBox(x, y, x + DENSITY_BIN, y + DENSITY_BIN))

    # Keep-out
    for box in keepouts:
        picture.box(keepout_fill_layer, box)
        picture.box(keepout_layer, box)
        text = picture.label(keepout_text_layer, "PLL keep-out", box.center().x, box.center().y, TEXT_HEIGHT)
        picture.box(backing_layer, text.enlarged(1.5, 1.5))

    # SRAM wall
    for name, instance, box, pin_edge in macros:
        picture.box(sram_layer, box)
        picture.box(sram_edge_layer, box)
        if pin_edge:
            picture.box(sram_pin_layer, pin_edge)
        bank = re.search(r"bank_(\d+)", instance)
        string = f"SRAM {bank.group(1)}" if bank else "SRAM"
        picture.label(sram_text_layer, string, box.center().x, box.center().y, TEXT_HEIGHT, rotate=True)

    # Logic band
    wall_bottom = min(macro[2].bottom for macro in macros)
    keepout_top = max(box.top for box in keepouts)
    text = picture.label(text_layer, "logic band", die.center().x, (wall_bottom + keepout_top) / 2, TEXT_HEIGHT)
    picture.box(backing_layer, text.enlarged(1.5, 1.5))

    # Die edge
    picture.box(edge_layer, die)

    # Pins by interface
    groups = {}
    for string, x, y in pins:
        group = next((entry for entry in PIN_GROUPS if re.match(entry[0], string)), None)
        colour = group[2] if group else OTHER_PIN_COLOUR
        edge = nearest_edge(die, x, y)
        if edge == "west":
            tick = db.DBox(die.left - TICK_LENGTH, y - TICK_WIDTH / 2, die.left, y + TICK_WIDTH / 2)
        elif edge == "east":
            tick = db.DBox(die.right, y - TICK_WIDTH / 2, die.right + TICK_LENGTH, y + TICK_WIDTH / 2)
        elif edge == "south":
            tick = db.DBox(x - TICK_WIDTH / 2, die.bottom - TICK_LENGTH, x + TICK_WIDTH / 2, die.bottom)
        else:
            tick = db.DBox(x - TICK_WIDTH / 2, die.top, x + TICK_WIDTH / 2, die.top + TICK_LENGTH)
        picture.box(pin_layers[colour], tick)
        if group:
            groups.setdefault((group, edge), []).append(x if edge in ("north", "south") else y)

    offset = TICK_LENGTH + LABEL_GAP + PIN_TEXT / 2
    for (group, edge), positions in groups.items():
        _, string, _, inside = group
        middle = (min(positions) + max(positions)) / 2
        if inside:
            length = TEXT_ADVANCE * PIN_TEXT * len(string)
            x = die.left + LABEL_GAP + length / 2 if edge == "west" else die.right - LABEL_GAP - length / 2
            text = picture.label(text_layer, string, x, middle, PIN_TEXT)
            picture.box(backing_layer, text.enlarged(1.0, 1.0))
        elif edge == "west":
            picture.label(text_layer, string, die.left - offset, middle, PIN_TEXT, rotate=True)
        elif edge == "east":
            picture.label(text_layer, string, die.right + offset, middle, PIN_TEXT, rotate=True)
        elif edge == "south":
            picture.label(text_layer, string, middle, die.bottom - offset, PIN_TEXT)
        else:
            picture.label(text_layer, string, middle, die.top + offset, PIN_TEXT)

    # Scale bar
    bar_right = die.right - 5
    bar_middle = die.bottom - offset
    picture.box(text_layer, db.DBox(bar_right - SCALE_BAR, bar_middle - 0.5, bar_right, bar_middle + 0.5))
    string = f"{SCALE_BAR:g} um"
    length = TEXT_ADVANCE * PIN_TEXT * len(string)
    picture.label(text_layer, string, bar_right - SCALE_BAR - 2 - length / 2, bar_middle, PIN_TEXT)

    picture.save(path, die.enlarged(MARGIN, MARGIN), width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--macro-lef")
    args = parser.parse_args()

    # The GDS holds the SRAM as an empty cell, so its outline and pin edge
    # come from the kit's abstract.
    if args.macro_lef is None:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set, give --macro-lef")
        args.macro_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", SRAM_CELL + ".lef")

    for path in (args.gds, args.macro_lef):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    macro_views = read_macros(args.macro_lef)
    die, density, macros, keepouts, pins = read_layout(args.gds, macro_views)
    draw(die, density, macros, keepouts, pins, args.png, args.width)
    print(f"layout_picture: {len(macros)} macros, {len(pins)} pins, keep-out "
          + ", ".join(f"{box.left:g} to {box.right:g} x {box.bottom:g} to {box.top:g} um" for box in keepouts)
          + f", wrote {args.png}")


if __name__ == "__main__":
    main()
