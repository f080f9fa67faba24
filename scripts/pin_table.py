#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Signal pin positions of a DEF as a table
# ============================================================================

import argparse
import hashlib
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


def read_pins(path):
    units = None
    pins = {}
    section = False
    entry = None
    with open(path) as source:
        for line in source:
            match = UNITS.match(line)
            if match:
                units = int(match.group(1))
            if line.startswith("PINS "):
                section = True
                continue
            if line.startswith("END PINS"):
                break
            if not section:
                continue
            match = PIN.match(line)
            if match:
                entry = {"name": match.group(1), "special": "SPECIAL" in match.group(3) or "USE POWER" in line
                         or "USE GROUND" in line, "shapes": [], "places": []}
                pins[entry["name"]] = entry
                continue
            if entry is None:
                continue
            if "USE POWER" in line or "USE GROUND" in line or "+ SPECIAL" in line:
                entry["special"] = True
            shape = SHAPE.search(line)
            if shape:
                entry["shapes"].append((shape.group(1),) + tuple(int(value) for value in shape.groups()[1:]))
            place = PLACE.search(line)
            if place:
                entry["places"].append((int(place.group(2)), int(place.group(3)), place.group(4)))
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    if not section:
        raise ValueError("no PINS section")
    return units, pins


def table(units, pins):
    rows = []
    for name in sorted(pins):
        entry = pins[name]
        if entry["special"]:
            continue
        if len(entry["shapes"]) != 1 or len(entry["places"]) != 1:
            raise ValueError(f"pin {name} has {len(entry['shapes'])} shapes and {len(entry['places'])} places")
        layer, llx, lly, urx, ury = entry["shapes"][0]
        x, y, orientation = entry["places"][0]
        if orientation != "N":
            raise ValueError(f"pin {name} is turned to {orientation}")
        rows.append((name, layer, (x + (llx + urx) / 2) / units, (y + (lly + ury) / 2) / units,
                     (urx - llx) / units, (ury - lly) / units))
    return rows


def lef_table(path, cell):
    """Signal pins of an abstract's one macro, as rows of table()."""
    macro = None
    pins = {}
    entry = None
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = words[1]
            elif words[0] == "ORIGIN" and [float(value) for value in words[1:3]] != [0.0, 0.0]:
                raise ValueError(f"{path}:{number}: the macro's origin is not at 0 0")
            elif words[0] == "PIN":
                entry = {"use": "SIGNAL", "shapes": []}
                pins[words[1]] = entry
            elif entry is not None and words[0] == "USE":
                entry["use"] = words[1]
            elif entry is not None and words[0] == "LAYER":
                layer = words[1]
            elif entry is not None and words[0] == "RECT":
                entry["shapes"].append((layer,) + tuple(float(value) for value in words[1:5]))
            elif entry is not None and words[0] == "END" and len(words) == 2:
                entry = None
    if macro != cell:
        raise ValueError(f"{path}: the macro is {macro}, not {cell}")
    rows = []
    for name in sorted(pins):
        entry = pins[name]
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if len(entry["shapes"]) != 1:
            raise ValueError(f"pin {name} has {len(entry['shapes'])} shapes")
        layer, llx, lly, urx, ury = entry["shapes"][0]
        rows.append((name, layer, (llx + urx) / 2, (lly + ury) / 2, urx - llx, ury - lly))
    return rows


def read_table(path):
    entries = {}
    with open(path) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"unreadable line in {path}: {line.strip()}")
            entries[fields[0]] = (fields[1],) + tuple(round(float(value), 3) for value in fields[2:])
    return entries


def compare(rows, path):
    try:
        expected = read_table(path)
    except (OSError, ValueError) as error:
        print(f"pin_table: FAIL {error}")
        return 1
    found = {name: (layer, round(x, 3), round(y, 3), round(width, 3), round(height, 3))
             for name, layer, x, y, width, height in rows}
    misses = 0
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            print(f"pin_table: FAIL {name} is missing from the layout")
        elif name not in expected:
            print(f"pin_table: FAIL {name} has no position in {path}")
        elif found[name] != expected[name]:
            print(f"pin_table: FAIL {name} at {found[name]}, table {expected[name]}")
        else:
            continue
        misses += 1
    if misses:
        print(f"pin_table: FAIL {misses} of {len(expected)} pins differ from {path}")
        return 1
    print(f"pin_table: PASS {len(found)} signal pins as in {path}")
    return 0


# ============================================================================
# Scaling to another die
# ============================================================================

# Pin centres stay on the routing tracks of flow/tracks.tcl, which start at
# the die origin.
TRACK_X = 0.48
TRACK_Y = 0.42


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def scale(path, from_die, to_die):
    """Each pin keeps its edge and its distance from that edge, and moves
    along the edge by the ratio of the die's sides."""
    from_width, from_height = from_die
    to_width, to_height = to_die
    rows = []
    edges = {}
    for name, (layer, x, y, width, height) in read_table(path).items():
        if x < 1.0:
            edge, new_x, new_y = "west", x, snap(y * to_height / from_height, TRACK_Y)
        elif y < 1.0:
            edge, new_x, new_y = "south", snap(x * to_width / from_width, TRACK_X), y
        elif y > from_height - 1.0:
            edge, new_x, new_y = "north", snap(x * to_width / from_width, TRACK_X), round(to_height - (from_height - y), 3)
        else:
            raise ValueError(f"pin {name} at ({x} {y}) is on no west, south or north edge")
        along = (y, new_y) if edge == "west" else (x, new_x)
        edges.setdefault(edge, []).append((along, name))
        rows.append((name, layer, new_x, new_y, width, height))

    # The order along every edge must survive the rounding.
    for edge, pins in edges.items():
        pins.sort()
        for (before, first), (after, second) in zip(pins, pins[1:]):
            if not after[1] > before[1]:
                raise ValueError(f"{first} and {second} on the {edge} edge lose their order")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--source", help="what the DEF is, for the table's header")
    parser.add_argument("--out", help="table to write")
    parser.add_argument("--compare", help="table that the DEF's or the abstract's pins must match")
    parser.add_argument("--lef", help="abstract LEF to compare in place of a DEF")
    parser.add_argument("--cell", help="the abstract's macro")
    parser.add_argument("--scale", help="table to scale in place of a DEF's pins")
    parser.add_argument("--from-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die of the table to scale, in um")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die to scale to, in um")
    args = parser.parse_args()
    if args.scale:
        if not (args.out and args.from_die and args.die) or args.def_path or args.compare:
            parser.error("give --scale with --from-die, --die and --out")
    elif args.lef:
        if not (args.cell and args.compare) or args.def_path or args.out:
            parser.error("give --lef with --cell and --compare")
    elif not args.def_path or bool(args.out) == bool(args.compare) or (args.out and not args.source):
        parser.error("give --def with --out and --source, or with --compare")

    try:
        if args.scale:
            rows = scale(args.scale, args.from_die, args.die)
        elif args.lef:
            rows = lef_table(args.lef, args.cell)
        else:
            units, pins = read_pins(args.def_path)
            rows = table(units, pins)
    except (OSError, ValueError) as error:
        print(f"pin_table: FAIL {error}")
        return 1
    if not rows:
        print("pin_table: FAIL no signal pins")
        return 1

    if args.compare:
        return compare(rows, args.compare)

    with open(args.scale or args.def_path, "rb") as source:
        digest = hashlib.md5(source.read()).hexdigest()
    if args.scale:
        from_width, from_height = args.from_die
        width, height = args.die
        source = (f"{args.scale} (MD5 {digest}) scaled from a die of {from_width:.2f} x {from_height:.2f} um "
                  f"to {width:.2f} x {height:.2f} um")
    else:
        source = f"{args.source}, DEF MD5 {digest}"
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/pin_table.py; do not edit.\n")
        out.write(f"# Source: {source}\n")
        out.write("# name layer x_um y_um width_um height_um (centre of the pin shape)\n")
        for name, layer, x, y, width, height in rows:
            out.write(f"{name:20s} {layer:7s} {x:10.3f} {y:10.3f} {width:6.3f} {height:6.3f}\n")
    print(f"pin_table: {len(rows)} signal pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
