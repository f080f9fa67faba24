#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Outline, pin, strap, scan and spare tables of the layout
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

EDGES      = ("north", "south", "west", "east")
MAX_DEPTH  = 64
SPARE      = re.compile(r"spare_([a-z0-9]+)_")
FLOP       = re.compile(r"sg13g2_s?df\w*$")
TIE        = re.compile(r"sg13g2_tie(hi|lo)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE        = re.compile(r"\+\s+USE\s+(\w+)")
SECTIONS   = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
              "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"}
SKIPPED    = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
              "GCELLGRID"}

# DEF orientations as the images of a point (x, y)
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    masters = {}
    sites   = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such LEF file")
        macro = None
        pin   = None
        site  = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = masters.setdefault(words[1], {"size": None, "class": None, "pins": {}})
                    macro_name = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None and pin is None:
                        macro["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif macro is not None and words[0] == "PIN":
                    pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL"})
                    pin_name = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif macro is not None and words[1] == macro_name:
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters, sites


# ============================================================================
# DEF
# ============================================================================

def def_statements(path, sections):
    """Yields (line, section, text) for every statement, ';' removed."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF file")
    section = None
    parts   = []
    start   = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                parts.append(text)
                start = start or number
                if not text.endswith(";") and not text.startswith("END"):
                    continue
                statement = " ".join(parts)
                parts, begin, start = [], start, 0
                keyword = statement.split()[0]
                if keyword in SECTIONS:
                    section = keyword
                    continue
                if statement == "END DESIGN":
                    return
                yield begin, None, statement.rstrip(";").strip()
                continue
            if text == f"END {section}":
                if parts:
                    raise InputError(f"{path}:{start}: statement not closed before END {section}")
                section = None
                continue
            if section not in sections:
                continue
            if not parts:
                if not text.startswith("-"):
                    raise InputError(f"{path}:{number}: expected '-' to open a statement: {text[:60]}")
                start = number
            parts.append(text)
            if text.endswith(";"):
                yield start, section, " ".join(parts).rstrip(";").strip()
                parts = []
    raise InputError(f"{path}: no END DESIGN")


def point(tokens, index, last, where):
    """Reads '( x y )' at tokens[index], with '*' repeating the last point."""
    if tokens[index] != "(":
        raise InputError(f"{where}: expected a point, found '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) < 2:
        raise InputError(f"{where}: short point {values}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def parse_pin(text, where):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"{where}: unexpected '{tokens[index]}' in pin {pin['name']}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = point(tokens, index, (0, 0), where)
            high, index = point(tokens, index, (0, 0), where)
            shapes.append((layer, low, high))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            origin, index = point(tokens, index, (0, 0), where)
            orient = ORIENTATIONS.get(tokens[index])
            if orient is None:
                raise InputError(f"{where}: unknown orientation '{tokens[index]}'")
            index += 1
            for layer, low, high in shapes:
                corners = [orient(*low), orient(*high)]
                xs = [origin[0] + corner[0] for corner in corners]
                ys = [origin[1] + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            shapes = []
        else:
            raise InputError(f"{where}: pin keyword '{keyword}' is not read")
    if shapes or not pin["shapes"]:
        raise InputError(f"{where}: pin {pin['name']} has shapes without a placement")
    return pin


def parse_component(text, where):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 3:
        raise InputError(f"{where}: short component statement")
    component = {"name": tokens[1], "master": tokens[2], "status": None}
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            component["origin"], after = point(tokens, index + 1, (0, 0), where)
            component["orient"] = tokens[after]
            component["status"] = token
        elif token == "UNPLACED" and tokens[index - 1] == "+":
            component["status"] = token
    if component["status"] is None:
        raise InputError(f"{where}: component {component['name']} has no placement status")
    return component


def parse_special_wires(text, where):
    """Returns (net, [(layer, width, points)]) of a special net."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    net = tokens[1]
    wires = []
    index = tokens.index("+") if "+" in tokens else len(tokens)
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        elif tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
        elif tokens[index] == "+" and tokens[index + 1] == "SHIELD":
            index += 3
        elif tokens[index] == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN"):
            index += 3
            continue
        else:
            raise InputError(f"{where}: unexpected '{tokens[index]}' in special net {net}")

        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        points = []
        while index < len(tokens) and tokens[index] == "(":
            last, index = point(tokens, index, points[-1] if points else (0, 0), where)
            points.append(last)
        if index < len(tokens) and tokens[index] not in ("+", "NEW"):
            index += 1
            if index < len(tokens) and tokens[index] == "DO":
                index += 7
        wires.append((layer, width, points))
    return net, wires


def read_def(path, sections=("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
    layout = {"rows": [], "pins": {}, "components": {}, "special": {}, "nets": {}, "units": None, "die": None}
    for line, section, text in def_statements(path, set(sections)):
        where = f"{path}:{line}"
        words = text.split()
        if section is None:
            keyword = words[0]
            if keyword == "UNITS" and len(words) == 4:
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise InputError(f"{where}: only a rectangular DIEAREA is read")
                layout["die"] = tuple(numbers)
            elif keyword == "ROW":
                match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
                if not match:
                    raise InputError(f"{where}: ROW not read: {text}")
                name, site, x, y, orient, columns, rows, step_x, step_y = match.groups()
                layout["rows"].append({"site": site, "x": int(x), "y": int(y), "columns": int(columns),
                                       "rows": int(rows), "step_x": int(step_x), "step_y": int(step_y)})
            elif keyword not in SKIPPED:
                raise InputError(f"{where}: statement not read: {text[:60]}")
        elif section == "PINS":
            pin = parse_pin(text, where)
            layout["pins"][pin["name"]] = pin
        elif section == "COMPONENTS":
            component = parse_component(text, where)
            layout["components"][component["name"]] = component
        elif section == "SPECIALNETS":
            net, wires = parse_special_wires(text, where)
            layout["special"][net] = wires
        elif section == "NETS":
            header = text.split(" + ", 1)[0]
            name = header.split()[1]
            connections = CONNECTION.findall(header)
            use = USE.search(text)
            layout["nets"][name] = {"connections": connections, "use": use.group(1) if use else "SIGNAL"}
    for key in ("units", "die"):
        if layout[key] is None:
            raise InputError(f"{path}: no {key.upper()} statement")
    return layout


# ============================================================================
# Scan chain file
# ============================================================================

def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such scan chain file")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) length (\d+)", line.strip())
            if header:
                chains.append({"index": int(header.group(1)), "length": int(header.group(2)), "flops": [],
                               "line": number})
            elif line.startswith("  ") and len(line.split()) == 1 and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise InputError(f"{path}:{number}: line not read: {line.rstrip()[:60]}")
    if not chains:
        raise InputError(f"{path}: no chain")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise InputError(f"{path}:{chain['line']}: chain {chain['index']} gives length {chain['length']}"
                             f" but lists {len(chain['flops'])} flip-flops")
    return chains


# ============================================================================
# Connectivity
# ============================================================================

class Netlist:
    def __init__(self, layout, masters):
        self.layout  = layout
        self.masters = masters
        self.net_of  = {}
        for name, net in layout["nets"].items():
            for inst, pin in net["connections"]:
                self.net_of[(inst, pin)] = name

    def pins(self, inst):
        master = self.layout["components"][inst]["master"]
        if master not in self.masters:
            raise InputError(f"no LEF macro {master} for instance {inst}")
        return self.masters[master]["pins"]

    def signal_pins(self, inst, direction):
        return [name for name, pin in self.pins(inst).items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def driver(self, net):
        for inst, pin in self.layout["nets"][net]["connections"]:
            if inst == "PIN":
                if self.layout["pins"][pin]["direction"] in ("INPUT", "INOUT"):
                    return ("port", pin)
            elif self.pins(inst)[pin]["direction"] == "OUTPUT":
                return ("inst", inst)
        raise InputError(f"net {net} has no driver")

    def is_repeater(self, inst):
        return len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1

    def source(self, inst, pin):
        """Walks back from an input pin through buffers and inverters."""
        for _ in range(MAX_DEPTH):
            net = self.net_of.get((inst, pin))
            if net is None:
                return None
            kind, name = self.driver(net)
            if kind == "port" or not self.is_repeater(name):
                return kind, name
            inst, pin = name, self.signal_pins(name, "INPUT")[0]
        raise InputError(f"no source within {MAX_DEPTH} cells of {inst}/{pin}")

    def clock_port(self, inst):
        """Walks back along clock nets, through clock gates and buffers, to a port."""
        pins = [pin for pin in self.signal_pins(inst, "INPUT")
                if self.layout["nets"].get(self.net_of.get((inst, pin)), {}).get("use") == "CLOCK"]
        for _ in range(MAX_DEPTH):
            if len(pins) != 1:
                raise InputError(f"{inst} has {len(pins)} inputs on clock nets")
            kind, name = self.driver(self.net_of[(inst, pins[0])])
            if kind == "port":
                return name
            inst = name
            pins = [pin for pin in self.signal_pins(inst, "INPUT")
                    if self.layout["nets"].get(self.net_of.get((inst, pin)), {}).get("use") == "CLOCK"]
        raise InputError(f"no clock port within {MAX_DEPTH} cells of {inst}")

    def output_ports(self, inst):
        """Ports reached forward from an instance's outputs through buffers and inverters."""
        ports = set()
        front = [inst]
        for _ in range(MAX_DEPTH):
            if not front:
                return ports
            following = []
            for cell in front:
                for pin in self.signal_pins(cell, "OUTPUT"):
                    net = self.net_of.get((cell, pin))
                    if net is None:
                        continue
                    for sink, sink_pin in self.layout["nets"][net]["connections"]:
                        if sink == "PIN":
                            ports.add(sink_pin)
                        elif sink != cell and self.pins(sink)[sink_pin]["direction"] == "INPUT" \
                                and self.is_repeater(sink):
                            following.append(sink)
            front = following
        raise InputError(f"no end within {MAX_DEPTH} cells of {inst}")


def trace_chains(chains, netlist, path):
    """Checks each listed chain against the layout and finds its ports and clock."""
    for chain in chains:
        flops = chain["flops"]
        for flop in flops:
            if flop not in netlist.layout["components"]:
                raise InputError(f"{path}: chain {chain['index']} lists {flop}, which the layout lacks")
        scan_pins = {}
        for previous, flop in zip(flops, flops[1:]):
            found = [pin for pin in netlist.signal_pins(flop, "INPUT") if netlist.source(flop, pin) == ("inst", previous)]
            if not found:
                raise InputError(f"{path}: in chain {chain['index']}, {flop} is not fed by {previous}")
            for pin in found:
                scan_pins[pin] = scan_pins.get(pin, 0) + 1
        if not scan_pins:
            raise InputError(f"{path}: chain {chain['index']} is too short to find its scan input pin")
        scan_pin = max(scan_pins, key=scan_pins.get)
        head = netlist.source(flops[0], scan_pin)
        if head is None or head[0] != "port":
            raise InputError(f"{path}: chain {chain['index']} does not start at a port")
        chain["scan_in"] = head[1]

        chain["ends"] = [port for port in netlist.output_ports(flops[-1])
                         if netlist.layout["pins"][port]["direction"] == "OUTPUT"]

        clocks = {netlist.clock_port(flop) for flop in flops}
        if len(clocks) != 1:
            raise InputError(f"{path}: chain {chain['index']} mixes clocks {sorted(clocks)}")
        chain["clock"] = clocks.pop()

    # A last flip-flop can also drive a functional output, so the scan outputs
    # are taken as the one output bus that every chain ends on.
    buses = set.intersection(*({bus_name(port) for port in chain["ends"]} for chain in chains))
    if len(buses) != 1:
        raise InputError(f"{path}: no single output bus ends every chain, candidates {sorted(buses)}")
    bus = buses.pop()
    for chain in chains:
        ends = [port for port in chain["ends"] if bus_name(port) == bus]
        if len(ends) != 1:
            raise InputError(f"{path}: chain {chain['index']} ends at {ends}")
        chain["scan_out"] = ends[0]
    if len({chain["scan_out"] for chain in chains}) != len(chains):
        raise InputError(f"{path}: two chains end at one port")


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# ============================================================================
# Spare cells
# ============================================================================

def spare_groups(layout, netlist):
    """Spare cells by group, with their extent, ties and clock."""
    groups = {}
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(component)
    if not groups:
        raise InputError("the layout has no spare cells")
    masters = netlist.masters
    result = []
    for group, cells in groups.items():
        boxes = []
        for cell in cells:
            if cell["status"] == "UNPLACED":
                raise InputError(f"spare cell {cell['name']} is not placed")
            width, height = (round(value * layout["units"]) for value in masters[cell["master"]]["size"])
            if cell["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((cell["origin"][0], cell["origin"][1], cell["origin"][0] + width, cell["origin"][1] + height))
        flops = [cell["name"] for cell in cells if FLOP.match(cell["master"])]
        ties  = [cell for cell in cells if TIE.match(cell["master"])]
        clocks = sorted({netlist.clock_port(flop) for flop in flops})
        result.append({"group": group,
                       "box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                               max(box[2] for box in boxes), max(box[3] for box in boxes)),
                       "cells": len(cells), "flops": len(flops),
                       "ties": ", ".join(sorted(tie["master"] for tie in ties)) or "none",
                       "clocks": "/".join(clocks) or "none",
                       "masters": [cell["master"] for cell in cells]})
    return sorted(result, key=lambda group: (group["group"].rstrip("0123456789"),
                                             int(re.sub(r"\D", "", group["group"]) or 0)))


# ============================================================================
# Geometry
# ============================================================================

def outline(layout, sites):
    rows = layout["rows"]
    if not rows:
        raise InputError("the DEF has no ROW")
    site = rows[0]["site"]
    if site not in sites:
        raise InputError(f"no LEF SITE {site}")
    units = layout["units"]
    site_width, row_height = (round(value * units) for value in sites[site])
    core = (min(row["x"] for row in rows),
            min(row["y"] for row in rows),
            max(row["x"] + row["columns"] * row["step_x"] for row in rows),
            max(row["y"] + row["rows"] * row_height for row in rows))
    levels = {row["y"] for row in rows}
    return {"core": core, "rows": len(levels), "site": site, "site_width": site_width, "row_height": row_height,
            "sites": (core[2] - core[0]) // site_width}


def pin_edge(pin, die):
    llx = min(shape[1] for shape in pin["shapes"])
    lly = min(shape[2] for shape in pin["shapes"])
    urx = max(shape[3] for shape in pin["shapes"])
    ury = max(shape[4] for shape in pin["shapes"])
    distances = {"north": die[3] - ury, "south": lly - die[1], "west": llx - die[0], "east": die[2] - urx}
    edge = min(distances, key=distances.get)
    if distances[edge] != 0:
        return None, None
    along = (llx + urx) / 2 if edge in ("north", "south") else (lly + ury) / 2
    return edge, along


def supply_straps(layout):
    """Straps of the supply pins' layer, one per net and centre line."""
    supply = [pin for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    if not supply:
        raise InputError("the DEF has no supply pins")
    layers = {shape[0] for pin in supply for shape in pin["shapes"]}
    if len(layers) != 1:
        raise InputError(f"supply pins on several layers {sorted(layers)}")
    layer = layers.pop()
    straps = {}
    for pin in supply:
        net = pin["net"]
        if net not in layout["special"]:
            raise InputError(f"supply net {net} has no special wiring")
        for wire_layer, width, points in layout["special"][net]:
            if wire_layer != layer or width == 0 or len(points) < 2:
                continue
            if len(points) != 2 or (points[0][0] != points[1][0] and points[0][1] != points[1][1]):
                raise InputError(f"{net}: {layer} wire {points} is not a straight strap")
            vertical = points[0][0] == points[1][0]
            position = points[0][0] if vertical else points[0][1]
            low  = min(point[1] if vertical else point[0] for point in points)
            high = max(point[1] if vertical else point[0] for point in points)
            key = (net, "vertical" if vertical else "horizontal", position)
            if key in straps:
                straps[key]["low"]  = min(straps[key]["low"], low)
                straps[key]["high"] = max(straps[key]["high"], high)
                straps[key]["width"] = max(straps[key]["width"], width)
            else:
                straps[key] = {"net": net, "direction": key[1], "position": position, "width": width,
                               "low": low, "high": high}
    if not straps:
        raise InputError(f"no supply straps on {layer}")
    return layer, sorted(straps.values(), key=lambda strap: (strap["direction"], strap["position"]))


# ============================================================================
# reStructuredText
# ============================================================================

def table(header, rows, align=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(f"{str(cell):{side}{width}}" for cell, side, width in zip(cells, align, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def heading(text, underline, number):
    title = f"{number} {text}" if number else text
    return f"{title}\n{underline * len(title)}"


def um(value, units):
    return f"{value / units:.2f}"


def render(layout, geometry, straps_layer, straps, chains, spares, label):
    units = layout["units"]
    die   = layout["die"]
    core  = geometry["core"]
    blocks = []

    blocks.append(heading("Outline", "-", label()))
    blocks.append("The die and the core are given in um from the die's lower left corner. The core is the "
                  "extent of the placement rows.")
    blocks.append(table(
        ["Item", "Lower left", "Upper right", "Width", "Height"],
        [["Die", f"({um(die[0], units)}, {um(die[1], units)})", f"({um(die[2], units)}, {um(die[3], units)})",
          um(die[2] - die[0], units), um(die[3] - die[1], units)],
         ["Core", f"({um(core[0], units)}, {um(core[1], units)})", f"({um(core[2], units)}, {um(core[3], units)})",
          um(core[2] - core[0], units), um(core[3] - core[1], units)]]))
    blocks.append(f"The core holds {geometry['rows']} rows of {geometry['site']} sites, "
                  f"{um(geometry['row_height'], units)} um high and {geometry['site_width'] / units:.2f} um wide, "
                  f"with {geometry['sites']} sites across the core.")

    placed = []
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along = pin_edge(pin, die)
        if edge is None:
            raise InputError(f"pin {pin['name']} does not touch the die edge")
        layers = "/".join(sorted({shape[0] for shape in pin["shapes"]}))
        placed.append((EDGES.index(edge), along, pin["name"], pin["direction"], edge, layers))
    placed.sort()

    blocks.append(heading("Pins by edge", "-", label()))
    blocks.append("The signal pins are counted by edge in the table below. Positions are the pin centres along "
                  "the edge, x on the north and south edges and y on the west and east edges.")
    summary = []
    for index, edge in enumerate(EDGES):
        on_edge = [entry for entry in placed if entry[0] == index]
        if not on_edge:
            continue
        summary.append([edge.capitalize(), len(on_edge), "/".join(sorted({entry[5] for entry in on_edge})),
                        um(on_edge[0][1], units), um(on_edge[-1][1], units)])
    blocks.append(table(["Edge", "Pins", "Layer", "From (um)", "To (um)"], summary))

    blocks.append(heading("Pin positions", "-", label()))
    blocks.append("Every signal pin is listed below, sorted by edge and then by position.")
    blocks.append(table(["Pin", "Direction", "Edge", "Layer", "Position (um)"],
                        [[f"``{name}``", direction.lower(), edge, layers, um(along, units)]
                         for _, along, name, direction, edge, layers in placed],
                        ["<", "<", "<", "<", ">"]))

    blocks.append(heading(f"Supply straps on {straps_layer}", "-", label()))
    by_net = {}
    for strap in straps:
        by_net.setdefault((strap["net"], strap["direction"]), []).append(strap)
    rows = []
    for (net, direction), group in sorted(by_net.items()):
        positions = [strap["position"] for strap in group]
        steps = {b - a for a, b in zip(positions, positions[1:])}
        widths = {strap["width"] for strap in group}
        rows.append([net, direction, len(group), "/".join(um(width, units) for width in sorted(widths)),
                     um(positions[0], units),
                     um(steps.pop(), units) if len(steps) == 1 else ("irregular" if steps else "none")])
    blocks.append(f"The supply pins are the {straps_layer} straps themselves, which the chip reaches from the layer "
                  f"above. The table below summarises each net's straps, with the first strap's centre measured "
                  f"from the die's lower left corner.")
    blocks.append(table(["Net", "Direction", "Straps", "Width (um)", "First (um)", "Pitch (um)"], rows))
    blocks.append("The straps are listed below by position, with their extent across the block.")
    blocks.append(table(["Strap", "Net", "Centre (um)", "Width (um)", "From (um)", "To (um)"],
                        [[index, strap["net"], um(strap["position"], units), um(strap["width"], units),
                          um(strap["low"], units), um(strap["high"], units)]
                         for index, strap in enumerate(sorted(straps, key=lambda strap: strap["position"]))],
                        ["<", "<", ">", ">", ">", ">"]))

    blocks.append(heading("Scan chains", "-", label()))
    blocks.append("The scan chains are listed below as stitched in the layout. The length counts flip-flops from "
                  "the scan input to the scan output.")
    blocks.append(table(["Chain", "Clock", "Length", "Scan in", "Scan out"],
                        [[chain["index"], f"``{chain['clock']}``", chain["length"], f"``{chain['scan_in']}``",
                          f"``{chain['scan_out']}``"] for chain in chains],
                        ["<", "<", ">", "<", "<"]))

    blocks.append(heading("Spare cells", "-", label()))
    blocks.append("The spare cell groups are listed below as placed in the layout, with the extent of each group "
                  "in um from the die's lower left corner and the clock of its flip-flops.")
    blocks.append(table(["Group", "Lower left", "Upper right", "Cells", "Flip-flops", "Tie cell", "Clock"],
                        [[group["group"], f"({um(group['box'][0], units)}, {um(group['box'][1], units)})",
                          f"({um(group['box'][2], units)}, {um(group['box'][3], units)})", group["cells"],
                          group["flops"], group["ties"], f"``{group['clocks']}``"] for group in spares],
                        ["<", ">", ">", ">", ">", "<", "<"]))
    totals = {}
    for group in spares:
        for master in group["masters"]:
            totals[master] = totals.get(master, 0) + 1
    blocks.append(f"The {sum(totals.values())} spare cells are counted by type in the table below.")
    blocks.append(table(["Cell", "Per group", "Total"],
                        [[f"``{master}``", f"{count / len(spares):g}", count] for master, count in sorted(totals.items())]))
    return blocks


# ============================================================================
# Figures of the layout's own checks
# ============================================================================

CLOCK_RUN     = re.compile(r"clock_report: (slow|fast) corner, clk period ([\d.]+) ns$")
CLOCK_VERDICT = re.compile(r"clock_report: (all passed|\d+ failed)$")
CLOCK_FIGURE  = re.compile(r"FIGURE (\w+) (-?[\d.]+)$")
POWER_ROW     = re.compile(r"(full|partial|idle)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%"
                           r"(?:\s+([\d.]+)%\s+(\w+))?\s+(\S.*)$")
POWER_CORNER  = re.compile(r"Standard-cell power at (\S+) from the testbench's activity$")
POWER_SHARED  = re.compile(r"Shared logic at full load: ([\d.]+) mW, ([\d.]+)% of full load \(allowance ([\d.]+)%")
DENSITY_ROW   = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s+\[([^\]]*)\]")
DENSITY_RULE  = re.compile(r"(Min|Max)\. global (\w+) density")


def require(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such {what}")


def read_clock_report(path):
    require(path, "clock report")
    run = None
    verdict = None
    figures = {}
    misses = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("FIGURE "):
                match = CLOCK_FIGURE.fullmatch(text)
                if not match:
                    raise InputError(f"{path}: figure not read: {text}")
                figures[match.group(1)] = float(match.group(2))
            elif text.startswith("FAIL "):
                misses.append(" ".join(text.split()[1:]))
            elif CLOCK_RUN.fullmatch(text):
                run = CLOCK_RUN.fullmatch(text).groups()
            elif CLOCK_VERDICT.fullmatch(text):
                verdict = text
    if run is None or verdict is None:
        raise InputError(f"{path}: the clock report has no corner or no verdict line")
    for clock in ("clk", "hclk"):
        for name in ("insertion_min_ns", "insertion_max_ns", "insertion_mean_ns", "register_skew_ns"):
            if f"{clock}_{name}" not in figures:
                raise InputError(f"{path}: no figure {clock}_{name}")
    return {"corner": run[0], "period": float(run[1]), "figures": figures, "misses": misses}


def render_clocks(reports, label):
    periods = {report["period"] for report in reports}
    if len(periods) != 1:
        raise InputError(f"clock reports at several periods {sorted(periods)}")
    rows = []
    for clock in ("clk", "hclk"):
        for report in sorted(reports, key=lambda report: report["corner"] != "slow"):
            figures = report["figures"]
            lead = figures.get(f"{clock}_sram_lead_ns")
            rows.append([clock, report["corner"],
                         f"{figures[clock + '_insertion_min_ns']:.3f} to {figures[clock + '_insertion_max_ns']:.3f}",
                         f"{figures[clock + '_insertion_mean_ns']:.3f}", f"{figures[clock + '_register_skew_ns']:.3f}",
                         "\\-" if lead is None else f"{lead:.3f}"])
    blocks = [heading("Clock insertion", "-", label()),
              f"The clock report gives the insertion delay at every register clock pin, the skew between them and "
              f"the lead of the latest SRAM clock over the register mean, at a clk period of {periods.pop():g} ns "
              f"with the extracted wires of each corner.",
              table(["Clock", "Corner", "Insertion (ns)", "Mean (ns)", "Skew (ns)", "SRAM lead (ns)"], rows,
                    ["<", "<", ">", ">", ">", ">"])]
    misses = [f"{miss} ({report['corner']} corner)" for report in reports for miss in report["misses"]]
    if misses:
        blocks.append("The clock report misses its bounds as follows: " + "; ".join(misses) + ".")
    else:
        blocks.append("Every bound of the clock report holds.")
    return blocks


def read_power(path):
    require(path, "power summary")
    runs = {}
    corner = None
    shared = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = POWER_ROW.fullmatch(text)
            if match:
                runs[match.group(1)] = match.groups()[1:]
            elif POWER_CORNER.fullmatch(text):
                corner = POWER_CORNER.fullmatch(text).group(1)
            elif POWER_SHARED.match(text):
                shared = POWER_SHARED.match(text).groups()
    missing = [run for run in ("full", "partial", "idle") if run not in runs]
    if missing or corner is None or shared is None:
        raise InputError(f"{path}: no corner, shared logic or run {', '.join(missing)}")
    return {"runs": runs, "corner": corner, "shared": shared}


def render_power(power, label):
    names = {"full": "Full load", "partial": "Two hypotheses enabled", "idle": "Idle"}
    rows = []
    for run in ("full", "partial", "idle"):
        window, cells, srams, share, limit, target, bench = power["runs"][run]
        rows.append([names[run], f"{float(cells):.3f}", f"{float(share):.1f}%",
                     f"{limit}%" if limit else "\\-", target or "\\-", f"{float(srams):.3f}", window, bench])
    shared_mw, shared_pct, allowance = power["shared"]
    return [heading("Power", "-", label()),
            f"Standard-cell power of the routed layout at the {power['corner']} corner, from the testbench's activity "
            f"in each run's window, is given below with the SRAMs' own Liberty power beside it.",
            table(["Run", "Cells (mW)", "Of full", "Limit", "Target", "SRAMs (mW)", "Window (us)", "Bench"], rows,
                  ["<", ">", ">", ">", "<", ">", ">", "<"]),
            f"The shared logic, everything outside the filter slices, takes {shared_mw} mW at full load, "
            f"{shared_pct}% of it, against the plan's allowance of {allowance}%."]


def read_density(log_path, report_path, layout_digest):
    require(log_path, "density report")
    layers = {}
    with open(log_path) as handle:
        for line in handle:
            match = DENSITY_ROW.search(line)
            if match:
                bounds = dict(re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3)))
                layers[match.group(1)] = (float(match.group(2)), bounds.get("Min"), bounds.get("Max"))
    if not layers:
        raise InputError(f"{log_path}: no density figures")
    require(report_path, "sign-off report")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise InputError(f"{report_path}: the drc check did not run")
    if layout_digest not in report.get("inputs", {}).values():
        raise InputError(f"{report_path}: the density run read another DEF than {layout_digest[:16]}")
    rules = {}
    others = []
    for item in drc["items"]:
        if item["status"] == "pass":
            continue
        match = DENSITY_RULE.search(item.get("text", ""))
        if match and match.group(2) in layers:
            rules.setdefault(match.group(2), []).append(item["name"].split("/", 1)[-1])
        else:
            others.append(f"{item['name']} ({item['status']})")
    return {"layers": layers, "rules": rules, "others": others, "verdict": report.get("verdict"),
            "drc": drc["status"]}


def render_density(density, label):
    rows = [[layer, f"{value:.2f}%", f"{low}%" if low else "\\-", f"{high}%" if high else "\\-",
             ", ".join(density["rules"].get(layer, [])) or "none"]
            for layer, (value, low, high) in density["layers"].items()]
    blocks = [heading("Density", "-", label()),
              f"The sign-off's drc check ran the kit's density deck on the GDS. The table gives the global density "
              f"of each layer with the deck's limits and the rules that failed. The drc check "
              f"{'passed' if density['drc'] == 'pass' else 'failed'}, and the run's verdict was "
              f"SIGNOFF {density['verdict']}.",
              table(["Layer", "Density", "Minimum", "Maximum", "Rules failed"], rows, ["<", ">", ">", ">", "<"])]
    if density["others"]:
        blocks.append("The drc check also failed items other than the global densities: "
                      + ", ".join(density["others"]) + ".")
    else:
        blocks.append("The drc check failed no item other than the global densities.")
    return blocks


def read_views_comparison(path):
    require(path, "view comparison")
    corner = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("Corner "):
                corner = words[1]
            elif corner and words and words[0] != "Arc":
                if len(words) != 7:
                    raise InputError(f"{path}: row not read: {line.strip()}")
                rows.append([corner, words[0], words[1]] + [float(value) for value in words[2:]])
    if not rows:
        raise InputError(f"{path}: no comparison table")
    return rows


def render_views(rows, label):
    plain = max(abs(row[6]) for row in rows)
    derated = max(abs(row[7]) for row in rows)
    return [heading("Liberty views against the block", "-", label()),
            "Each arc of the Liberty views is timed in a wrapper of the view and on the routed netlist with the "
            "corner's SPEF, at the port of its interface that the block finds worst. Times are in ns and "
            "capacitances in pF, and the difference is the view with the constraints' 5% OCV derate minus the block.",
            table(["Corner", "Arc", "Port", "View", "View, OCV", "Block", "Difference"],
                  [[corner, arc, f"``{port}``", f"{view:.4f}", f"{view_ocv:.4f}", f"{block:.4f}", f"{difference:+.4f}" if round(difference, 4) else "0.0000"]
                   for corner, arc, port, view, view_ocv, block, _, difference in rows],
                  ["<", "<", "<", ">", ">", ">", ">"]),
            f"With the derate every arc agrees with the block within {1e3 * derated:.1f} ps. Without it the views "
            f"differ from the block by up to {plain:.3f} ns."]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include")
    parser.add_argument("--section")
    parser.add_argument("--run", help="the run that made the layout, named at the head of the tables")
    parser.add_argument("--clock-report", action="append", default=[], help="log of the clock report at one corner")
    parser.add_argument("--views", action="append", default=[], help="Liberty comparison of one corner")
    parser.add_argument("--power", help="summary of the routed power runs")
    parser.add_argument("--density", help="log of the kit's density deck")
    parser.add_argument("--density-report", help="the sign-off's report.json of the density run")
    args = parser.parse_args()
    if bool(args.density) != bool(args.density_report):
        parser.error("give --density with --density-report")

    digest = hashlib.sha256()
    with open(args.def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    number = iter(range(1, 100))
    label  = (lambda: f"{args.section}.{next(number)}") if args.section else (lambda: "")

    try:
        masters, sites = read_lef(args.lef)
        chains = read_chains(args.chains)
        layout = read_def(args.def_path)
        geometry = outline(layout, sites)
        straps_layer, straps = supply_straps(layout)
        netlist = Netlist(layout, masters)
        trace_chains(chains, netlist, args.chains)
        spares = spare_groups(layout, netlist)
        blocks = render(layout, geometry, straps_layer, straps, chains, spares, label)
        if args.clock_report:
            blocks += render_clocks([read_clock_report(path) for path in args.clock_report], label)
        if args.views:
            blocks += render_views([row for path in args.views for row in read_views_comparison(path)], label)
        if args.power:
            blocks += render_power(read_power(args.power), label)
        if args.density:
            blocks += render_density(read_density(args.density, args.density_report, digest.hexdigest()), label)
    except (InputError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"integration_tables: FAIL {error}", file=sys.stderr)
        return 1

    source = f"{args.def_path} (sha256 {digest.hexdigest()[:16]}) and {args.chains}"
    figures = args.clock_report + args.views + [path for path in (args.power, args.density, args.density_report) if path]
    if figures:
        source += f", with {', '.join(figures)}"
    if args.run:
        blocks.insert(0, f"Every table below comes from the layout of {args.run}, whose routed DEF has a "
                         f"SHA-256 sum beginning {digest.hexdigest()[:16]}.")
    body = "\n\n".join(blocks) + "\n"

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    title = f"{args.design} integration tables"
    with open(args.report, "w") as handle:
        handle.write(f".. Generated by scripts/integration_tables.py from {source}\n\n")
        handle.write(f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n{body}")
    if args.include:
        with open(args.include, "w") as handle:
            handle.write(f".. Generated by scripts/integration_tables.py from the routed layout {source}."
                         f" Not edited by hand.\n\n{body}")

    pins = sum(1 for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"integration_tables: {pins} signal pins, {len(straps)} straps on {straps_layer}, "
          f"{len(chains)} scan chains, {sum(group['cells'] for group in spares)} spare cells in {len(spares)} groups, "
          f"written to {args.report}" + (f" and {args.include}" if args.include else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
