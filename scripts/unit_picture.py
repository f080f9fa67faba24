#!/usr/bin/env python3
# ============================================================================
# unit_picture.py
# Layout picture with cells coloured by unit
# ============================================================================

import argparse
import collections
import colorsys
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from integration_tables import InputError, read_def, read_lef

SKIPPED_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP"}
MAX_FANOUT      = 12
SUBUNIT_CELLS   = 16

# Pin groups by port name, first match wins
PIN_GROUPS = [
    ("clocks, resets, scan", "#000000", re.compile(r"^(clk|hclk|scan_\w+|\w*rst\w*|\w*reset\w*)(\[\d+\])?$")),
    ("sample port",          "#b8860b", re.compile(r"^s_axis_")),
    ("descriptor port",      "#800000", re.compile(r"^(m_axis_|det_flag)")),
    ("AHB-Lite",             "#000080", re.compile(r"^ahb_")),
]

# Spine units take these hues in turn, and each family of indexed units
# (the filter slices) takes shades of one blue so that the rows read as one.
SPINE_COLOURS = ["#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#bcbd22",
                 "#17becf", "#7f7f7f", "#ffbb78", "#98df8a", "#c5b0d5"]
FAMILY_HUES   = [0.58, 0.47, 0.75]
UNASSIGNED    = "#d0d0d0"


# ============================================================================
# Units
# ============================================================================

def hierarchy(name):
    return name.replace("\\", "").split(".")


def unit_path(parts):
    """Path to the first module instance (u_*) above the leaf, or None."""
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return parts[:index + 1]
    return None


def assign_named(components, macros):
    """Unit of every instance whose name carries its hierarchy."""
    paths = {name: unit_path(hierarchy(name)) for name in components}

    # A nested module with cells of its own and no SRAM is drawn as a unit
    # of its own (the divider inside the estimator).
    nested = collections.Counter()
    holds_macro = set()
    for name, path in paths.items():
        parts = hierarchy(name)
        if path and len(parts) > len(path) + 1 and parts[len(path)].startswith("u_"):
            key = tuple(parts[:len(path) + 1])
            nested[key] += 1
            if name in macros:
                holds_macro.add(key)

    units = {}
    for name, path in paths.items():
        if path is None:
            continue
        parts = hierarchy(name)
        key = tuple(parts[:len(path) + 1])
        if key in nested and nested[key] >= SUBUNIT_CELLS and key not in holds_macro:
            path = list(key)
        units[name] = ".".join(path)
    return units


def propagate(units, components, nets):
    """Gives each unnamed cell the unit most of its labelled neighbours have."""
    neighbours = collections.defaultdict(set)
    for net in nets.values():
        cells = [inst for inst, _ in net["connections"] if inst != "PIN" and inst in components]
        if 2 <= len(cells) <= MAX_FANOUT:
            for cell in cells:
                neighbours[cell].update(cells)

    pending = {name for name in components if name not in units}
    while pending:
        chosen = {}
        for name in pending:
            votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
            if votes:
                chosen[name] = max(votes.items(), key=lambda vote: (vote[1], vote[0]))[0]
        if not chosen:
            break
        units.update(chosen)
        pending -= chosen.keys()
    return pending


def describe(unit):
    """Legend name, family and index of a unit path."""
    parts = unit.split(".")
    name = parts[-1][2:]
    indices = [match.group(1) for part in parts for match in [re.search(r"\[(\d+)\]$", part)] if match]
    if indices:
        family = re.sub(r"\[\d+\]", "", unit)
        return f"{name} h{indices[-1]}", family, int(indices[-1])
    return name, None, None


def colours_of(units):
    families = collections.defaultdict(list)
    singles  = []
    for unit in units:
        _, family, index = describe(unit)
        if family:
            families[family].append((index, unit))
        else:
            singles.append(unit)

    colours = {}
    for number, (family, members) in enumerate(sorted(families.items())):
        hue = FAMILY_HUES[number % len(FAMILY_HUES)]
        members.sort()
        for position, (_, unit) in enumerate(members):
            # Neighbouring indices alternate between a light and a dark shade.
            lightness = 0.42 + 0.22 * (position % 2) + 0.04 * (position // 2)
            red, green, blue = colorsys.hls_to_rgb(hue, lightness, 0.70)
            colours[unit] = f"#{int(red * 255):02x}{int(green * 255):02x}{int(blue * 255):02x}"
    for number, unit in enumerate(sorted(singles)):
        colours[unit] = SPINE_COLOURS[number % len(SPINE_COLOURS)]
    return colours


# ============================================================================
# Drawing
# ============================================================================

class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("units")
        self.layers = []

    def layer(self, fill, frame=None, width=0, pattern=0):
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0)
        self.layers.append((number, fill, frame or fill, width, pattern))
        return index

    def box(self, layer, llx, lly, urx, ury):
        self.top.shapes(layer).insert(db.Box(int(llx), int(lly), int(urx), int(ury)))

    def glyphs(self, string, height):
        generator = db.TextGenerator.default_generator()
        return generator.text(string, self.layout.dbu, height * self.layout.dbu / generator.dheight())

    def text(self, layer, string, x, y, height, centre=False):
        glyphs = self.glyphs(string, height)
        bbox = glyphs.bbox()
        dx = x - (bbox.center().x if centre else bbox.left)
        dy = y - (bbox.center().y if centre else bbox.bottom)
        self.top.shapes(layer).insert(glyphs.moved(int(dx), int(dy)))

    def save(self, path, width, view_box):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.clear_layers()
        for number, fill, frame, line, pattern in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        dbu = self.layout.dbu
        target = db.DBox(view_box.left * dbu, view_box.bottom * dbu, view_box.right * dbu, view_box.top * dbu)
        height = int(round(width * target.height() / target.width()))
        view.save_image_with_options(path, width, height, 0, 2, 0, target, False)
        return height


def draw(layout, masters, units, colours, srams, show_other, path, width):
    die = layout["die"]
    die_width = die[2] - die[0]
    scale = die_width / width
    picture = Picture(layout["units"])

    # Cells by unit
    unit_layers = {unit: picture.layer(colour) for unit, colour in colours.items()}
    unit_layers[None] = picture.layer(UNASSIGNED)
    counts = collections.Counter()
    units_per_micron = layout["units"]
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master["class"] in SKIPPED_CLASSES or name in srams or component["status"] == "UNPLACED":
            continue
        cell_width, cell_height = (round(value * units_per_micron) for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x, y = component["origin"]
        unit = units.get(name)
        picture.box(unit_layers[unit if unit in unit_layers else None], x, y, x + cell_width, y + cell_height)
        counts[unit] += 1

    # SRAMs, outlined and labelled
    outline = picture.layer("#f4f4f4", "#303030", 2)
    ink = picture.layer("#000000")
    label_height = 16 * scale
    for name, label in srams.items():
        component = layout["components"][name]
        master = masters[component["master"]]
        sram_width, sram_height = (round(value * units_per_micron) for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            sram_width, sram_height = sram_height, sram_width
        x, y = component["origin"]
        picture.box(outline, x, y, x + sram_width, y + sram_height)
        picture.text(ink, label, x + sram_width / 2, y + sram_height / 2, label_height, centre=True)

    # Die outline and pin marks outside it
    frame = picture.layer("#ffffff", "#303030", 1, 1)
    picture.box(frame, *die)
    group_layers = [picture.layer(colour) for _, colour, _ in PIN_GROUPS]
    mark = 9 * scale
    thickness = 1.5 * scale
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((number for number, (_, _, pattern) in enumerate(PIN_GROUPS) if pattern.search(pin["name"])),
                     None)
        if group is None:
            raise InputError(f"pin {pin['name']} belongs to no pin group")
        llx = min(shape[1] for shape in pin["shapes"])
        lly = min(shape[2] for shape in pin["shapes"])
        urx = max(shape[3] for shape in pin["shapes"])
        ury = max(shape[4] for shape in pin["shapes"])
        centre_x, centre_y = (llx + urx) / 2, (lly + ury) / 2
        if ury >= die[3]:
            picture.box(group_layers[group], centre_x - thickness / 2, die[3], centre_x + thickness / 2, die[3] + mark)
        elif lly <= die[1]:
            picture.box(group_layers[group], centre_x - thickness / 2, die[1] - mark, centre_x + thickness / 2, die[1])
        elif llx <= die[0]:
            picture.box(group_layers[group], die[0] - mark, centre_y - thickness / 2, die[0], centre_y + thickness / 2)
        elif urx >= die[2]:
            picture.box(group_layers[group], die[2], centre_y - thickness / 2, die[2] + mark, centre_y + thickness / 2)
        else:
            raise InputError(f"pin {pin['name']} is not on the die edge")

    # Legend rows under the die
    entries = []
    families = collections.defaultdict(list)
    for unit in sorted(colours):
        label, family, index = describe(unit)
        if family:
            families[family].append((index, unit))
        else:
            entries.append((label, [unit_layers[unit]]))
    for family, members in sorted(families.items()):
        members.sort()
        base = describe(members[0][1])[0].rsplit(" ", 1)[0]
        label = f"{base} h{members[0][0]}-h{members[-1][0]}"
        entries.insert(0, (label, [unit_layers[unit] for _, unit in members]))
    if show_other:
        entries.append(("other", [unit_layers[None]]))
    entries += [(f"{name} pins", [layer]) for (name, _, _), layer in zip(PIN_GROUPS, group_layers)]

    # Entries run left to right and wrap at the die's width.
    text_height = 12 * scale
    swatch = 12 * scale
    row_pitch = 21 * scale
    gap = 18 * scale
    top_y = die[1] - mark - 8 * scale
    x, row = die[0], 1
    for label, layers in entries:
        label_x = swatch * (1.5 + 0.6 * (len(layers) - 1))
        entry_width = label_x + picture.glyphs(label, text_height).bbox().width()
        if x > die[0] and x + entry_width > die[2]:
            x, row = die[0], row + 1
        y = top_y - row * row_pitch
        for position, layer in enumerate(layers):
            picture.box(layer, x + position * swatch * 0.6, y, x + position * swatch * 0.6 + swatch, y + swatch)
        picture.text(ink, label, x + label_x, y, text_height)
        x += entry_width + gap

    view_box = db.Box(int(die[0] - mark - 4 * scale), int(top_y - row * row_pitch - 6 * scale),
                      int(die[2] + mark + 4 * scale), int(die[3] + mark + 4 * scale))
    height = picture.save(path, width, view_box)
    return counts, height


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    try:
        masters, _ = read_lef(args.lef)
        layout = read_def(args.def_path, ("COMPONENTS", "PINS", "NETS"))
        for name, component in layout["components"].items():
            if component["master"] not in masters:
                raise InputError(f"no LEF macro {component['master']} for {name}")
        components = {name for name, component in layout["components"].items()
                      if masters[component["master"]]["class"] not in SKIPPED_CLASSES}
        macros = {name for name in components if masters[layout["components"][name]["master"]]["class"].startswith("BLOCK")}
        if not macros:
            raise InputError(f"{args.def_path}: no SRAM macro")

        units = assign_named(components, macros)
        named = collections.Counter(units.values())
        unreached = propagate(units, components, layout["nets"])
        colours = colours_of(sorted(set(units.values())))

        srams = {}
        for name in sorted(macros):
            unit = units.get(name)
            if unit is None:
                raise InputError(f"SRAM {name} is in no unit")
            label, family, index = describe(unit)
            srams[name] = f"h{index}" if family else label

        counts, height = draw(layout, masters, units, colours, srams, bool(unreached), args.png, args.width)
    except (InputError, KeyError, ValueError, RuntimeError) as error:
        print(f"unit_picture: FAIL {error}", file=sys.stderr)
        return 1

    print(f"{'Unit':<28} {'Named':>7} {'Cells':>7}")
    for unit in sorted(colours, key=lambda unit: describe(unit)[0]):
        print(f"{describe(unit)[0]:<28} {named[unit]:>7} {counts[unit]:>7}")
    print(f"{'other':<28} {0:>7} {counts[None]:>7}")
    print(f"unit_picture: {sum(counts.values())} cells, {len(unreached)} in no unit, "
          f"{args.png} {args.width} x {height} px, {os.path.getsize(args.png) // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
