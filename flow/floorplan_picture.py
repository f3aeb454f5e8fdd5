#!/usr/bin/env python3
# ==============================================================================
# floorplan_picture.py - floorplan picture coloured by unit
# ==============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ==============================================================================
# Units and colours
# ==============================================================================

UNITS = [
    # name          legend              colour
    ("west",       "g_lane[0..7]",     "#2f6fd0"),
    ("east",       "g_lane[8..15]",    "#1f9e5a"),
    ("u_vrf",      "u_vrf",            "#f08c1a"),
    ("u_seq",      "u_seq",            "#d62728"),
    ("u_coef",     "u_coef",           "#8c4fc4"),
    ("u_param_in", "u_param_in",       "#8c5a2b"),
    ("u_sol_out",  "u_sol_out",        "#e04fb0"),
    ("u_regs",     "u_regs",           "#808000"),
    ("u_apb",      "u_apb",            "#17b8c8"),
    ("u_param",    "u_param",          "#d8a070"),
    ("u_solution", "u_solution",       "#f2c500"),
]
OTHER = ("other", "other", "#9a9a9a")
SPARE = ("spare", "spare cells", "#000000")
UNIT_NAMES = {name for name, _, _ in UNITS}

LANE_SHADE = 0.72
OTHER_SHADE = 0.55
MACRO_FILL = "#f4f4f4"
MACRO_COLOUR = "#202020"
DIE_COLOUR = "#000000"
TEXT_COLOUR = "#000000"
BACKGROUND = "#ffffff"

# Clock, reset and scan pins and wide nets join all units, so they are left out of the vote
IGNORED_PINS = {"CLK", "GATE", "GCLK", "RESET_B", "SCE", "SCD"}
MAX_NET_DEGREE = 40
FILLER_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
CLOCK_TREE = re.compile(r"^(clkbuf_|sram_clock_)")
LANE = re.compile(r"^g_lane\[(\d+)\]\.")

TEXT_FONT = 2
TEXT_SIZE_PX = 11
SWATCH_PX = 9
LEGEND_ROWS = 3
MARGIN_PX = 4


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


# ==============================================================================
# LEF
# ==============================================================================

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


# ==============================================================================
# DEF
# ==============================================================================

def read_def(path):
    scale = 1000.0
    die = None
    components = []
    nets = []
    section = None
    pending = ""
    connections = None

    with open(path) as stream:
        for line in stream:
            if section == "NETS":
                if line.startswith("      NEW") or line.startswith("      + ROUTED"):
                    continue
                if line.startswith("END NETS"):
                    section = None
                    continue
                if line.startswith("    - "):
                    connections = []
                    nets.append(connections)
                    line = line[6:].partition(" ")[2]
                if connections is None:
                    continue
                head = line.split(" + ", 1)[0].split(";", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        connections.append((instance.replace("\\", ""), pin))
                if " + " in line or ";" in line:
                    connections = None
                continue

            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += line
                if ";" not in line:
                    continue
                words = pending.split()
                pending = ""
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    components.append((words[1].replace("\\", ""), words[2],
                                       int(words[at + 2]) / scale, int(words[at + 3]) / scale,
                                       words[at + 5]))
                continue

            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}: DIEAREA is not a rectangle")
                die = db.DBox(numbers[0] / scale, numbers[1] / scale,
                              numbers[2] / scale, numbers[3] / scale)
            elif line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("NETS"):
                section = "NETS"

    if die is None:
        fail(f"{path}: no DIEAREA")
    if not components:
        fail(f"{path}: no placed COMPONENTS")
    if not nets:
        fail(f"{path}: no NETS")
    return die, components, nets


# ==============================================================================
# Unit of every cell
# ==============================================================================

def named_unit(name):
    found = LANE.match(name)
    if found:
        return f"lane{found.group(1)}"
    prefix = name.split(".", 1)[0]
    if "." in name and prefix in UNIT_NAMES:
        return prefix
    return None


def assign_units(cells, nets):
    unit = {}
    free = set()
    for name, kind in cells.items():
        if kind == "filler":
            continue
        found = named_unit(name)
        if found:
            unit[name] = found
        elif kind == "core" and not CLOCK_TREE.match(name):
            free.add(name)

    neighbours = collections.defaultdict(list)
    for connections in nets:
        members = [instance for instance, pin in connections
                   if pin not in IGNORED_PINS and instance in cells]
        if len(members) < 2 or len(members) > MAX_NET_DEGREE:
            continue
        for instance in members:
            if instance in free:
                neighbours[instance].extend(other for other in members if other != instance)

    # An unnamed cell takes the majority unit of its labelled net neighbours, one hop a pass
    while free:
        found = {}
        for name in free:
            votes = collections.Counter(unit[other] for other in neighbours.get(name, ())
                                        if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        free.difference_update(found)
    return unit


def column(owner):
    if owner.startswith("lane"):
        return "west" if int(owner[4:]) < 8 else "east"
    return owner


# ==============================================================================
# Drawing
# ==============================================================================

def shade(colour, factor):
    red, green, blue = (int(colour[index:index + 2], 16) for index in (1, 3, 5))
    mix = [round(255 - (255 - value) * factor) for value in (red, green, blue)]
    return int("%02x%02x%02x" % tuple(mix), 16)


def colour_value(colour):
    return int(colour[1:], 16)


def cell_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def macro_label(name):
    found = LANE.match(name)
    if found:
        return f"bank {found.group(1)}"
    if name.startswith("u_param."):
        return "param"
    if name.startswith("u_solution."):
        return "solution"
    return name.split(".")[0]


def label(text, x, y, size, centred):
    shape = db.DText(text, x, y)
    shape.size = size
    shape.font = TEXT_FONT
    shape.valign = db.VAlign.VAlignCenter
    if centred:
        shape.halign = db.HAlign.HAlignCenter
    return shape


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan coloured by unit.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--spares", metavar="PREFIX",
                        help="draw the cells whose names start with PREFIX in black, above the rest")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    die, components, nets = read_def(args.def_file)

    # Cell kinds from the LEF class
    cells = {}
    for name, cell, _, _, _ in components:
        if cell not in macros:
            fail(f"cell {cell} of {name} is in none of the LEF files")
        kind = macros[cell]["class"]
        if kind.startswith("BLOCK"):
            cells[name] = "macro"
        elif kind in FILLER_CLASSES or kind.startswith("ENDCAP"):
            cells[name] = "filler"
        else:
            cells[name] = "core"
    macro_count = sum(1 for kind in cells.values() if kind == "macro")
    if macro_count == 0:
        fail(f"{args.def_file}: no CLASS BLOCK macro is placed")

    unit = assign_units(cells, nets)
    counts = collections.Counter(column(unit.get(name, "other"))
                                 for name, kind in cells.items() if kind == "core")
    for name, _, _ in UNITS:
        if counts[name] == 0:
            fail(f"unit {name} has no cells in {args.def_file}")

    # Picture geometry
    micron_per_pixel = die.width() / (args.width - 2 * MARGIN_PX)
    margin = MARGIN_PX * micron_per_pixel
    text_size = TEXT_SIZE_PX * micron_per_pixel
    swatch = SWATCH_PX * micron_per_pixel
    entries = [("lane", UNITS[0][1]), ("lane", UNITS[1][1])]
    entries += [(name, legend) for name, legend, _ in UNITS[2:]]
    entries.append(("other", OTHER[1]))
    if args.spares:
        entries.append(("spare", SPARE[1]))
    per_row = -(-len(entries) // LEGEND_ROWS)
    row_pitch = 1.5 * text_size
    legend_height = (LEGEND_ROWS + 0.5) * row_pitch
    height = round((die.height() + legend_height) / micron_per_pixel) + 2 * MARGIN_PX
    target = db.DBox(die.left - margin, die.top + margin - height * micron_per_pixel,
                     die.right + margin, die.top + margin)

    # One layer a unit, lanes alternating in shade
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}
    styles = []

    def add_layer(key, fill, frame, pattern=0, width=1):
        layers[key] = layout.layer(len(layers) + 1, 0)
        styles.append((len(layers), fill, frame, pattern, width))

    grey = shade(OTHER[2], OTHER_SHADE)
    add_layer("other", grey, grey)
    for lane in range(16):
        base = UNITS[0][2] if lane < 8 else UNITS[1][2]
        colour = shade(base, 1.0 if lane % 2 == 0 else LANE_SHADE)
        add_layer(f"lane{lane}", colour, colour)
    for name, _, colour in UNITS[2:]:
        add_layer(name, colour_value(colour), colour_value(colour))
    add_layer("macro", colour_value(MACRO_FILL), colour_value(MACRO_COLOUR))
    add_layer("spare", colour_value(SPARE[2]), colour_value(SPARE[2]))
    add_layer("die", 0, colour_value(DIE_COLOUR), 1, 2)
    add_layer("text", colour_value(TEXT_COLOUR), colour_value(TEXT_COLOUR))

    # Cells
    placed = {}
    spare_count = 0
    for name, cell, x, y, orient in components:
        kind = cells[name]
        if kind == "filler":
            continue
        box = cell_box(x, y, *macros[cell]["size"], orient)
        if kind == "macro":
            placed[name] = box
        elif args.spares and name.startswith(args.spares):
            top.shapes(layers["spare"]).insert(box)
            spare_count += 1
        else:
            top.shapes(layers[unit.get(name, "other")]).insert(box)

    # Macros and die
    for name, box in placed.items():
        top.shapes(layers["macro"]).insert(box)
        top.shapes(layers["text"]).insert(label(macro_label(name), box.center().x, box.center().y,
                                                text_size, True))
    top.shapes(layers["die"]).insert(die)

    # Legend
    slot_width = die.width() / per_row
    for index, (key, legend) in enumerate(entries):
        row, slot = divmod(index, per_row)
        x = die.left + slot * slot_width + swatch
        y = die.bottom - (row + 1) * row_pitch
        box = db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
        if key == "lane":
            first = 0 if index == 0 else 8
            top.shapes(layers[f"lane{first}"]).insert(db.DBox(box.left, box.bottom, box.right, y))
            top.shapes(layers[f"lane{first + 1}"]).insert(db.DBox(box.left, y, box.right, box.top))
        else:
            top.shapes(layers[key]).insert(box)
        top.shapes(layers["text"]).insert(label(legend, x + 1.5 * swatch, y, text_size, False))

    # View
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", str(TEXT_FONT))
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.select_cell(top.cell_index(), index)
    for number, fill, frame, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Picture
    output = Path(args.output)
    try:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.unlink(missing_ok=True)
        view.save_image_with_options(str(output), args.width, height, 0, 2, 0, target, False)
    except (OSError, RuntimeError) as error:
        fail(f"{output} was not written: {error}")
    if not output.is_file() or output.stat().st_size == 0:
        fail(f"{output} was not written")

    if args.spares and spare_count == 0:
        fail(f"no cell of {args.def_file} starts with {args.spares}")
    summary = ", ".join(f"{name} {counts[name]}" for name, _, _ in UNITS + [OTHER])
    if args.spares:
        summary += f", spare {spare_count}"
    print(f"floorplan_picture: {output} {args.width}x{height} px, {macro_count} macros, "
          f"cells {summary}")


if __name__ == "__main__":
    main()
