#!/usr/bin/env python3
# ============================================================================
# metal_density.py
# Layer densities of the block against the kit's fill rules
# ============================================================================

import argparse
import json
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_FILE   = os.path.join(KLAYOUT_TECH, "sg13g2.lyp")
RULE_FILE    = os.path.join(KLAYOUT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")

# Rule values of the kit's density deck by layer: global minimum and maximum,
# then window size, window minimum and window maximum.
RULES = {
    "Activ":     (("AFil_g", "AFil_g1"), ("AFil_g_w", "AFil_g2", "AFil_g3")),
    "GatPoly":   (("GFil_g", None),      None),
    "Metal1":    (("M1_j", "M1_k"),      ("MFil_h_w", "MFil_h", "MFil_k")),
    "Metal2":    (("Mn_j", "Mn_k"),      ("MFil_h_w", "MFil_h", "MFil_k")),
    "Metal3":    (("Mn_j", "Mn_k"),      ("MFil_h_w", "MFil_h", "MFil_k")),
    "Metal4":    (("Mn_j", "Mn_k"),      ("MFil_h_w", "MFil_h", "MFil_k")),
    "Metal5":    (("Mn_j", "Mn_k"),      ("MFil_h_w", "MFil_h", "MFil_k")),
    "TopMetal1": (("TM1_c", "TM1_d"),    None),
}

# The deck counts drawing and filler shapes, and the Activ mask, less slits.
# The layout writes every pin shape on the drawing datatype too, so the pin
# datatype adds nothing; what of it lies outside the material is reported.
COUNTED  = ("drawing", "filler", "mask")
REMOVED  = ("slit",)
BOUNDARY = ("prBoundary.drawing", "prBoundary.boundary")


class InputError(Exception):
    pass


def rule_name(key, layer):
    """The deck's name of a rule, with the metal's number for Mn and MFil."""
    number = layer[-1]
    if key.startswith("Mn_"):
        return f"M{number}." + key[3:]
    if key.startswith("MFil_"):
        return f"M{number}Fil." + key[5:]
    return key.replace("_", ".", 1)


def read_layer_names(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no kit layer file")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[name] = (int(layer), int(datatype))
    return names


def read_rules(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no kit rule values")
    with open(path) as handle:
        values = json.load(handle)["drc_rules"]
    for global_rules, window_rules in RULES.values():
        for key in global_rules + (window_rules or ()):
            if key and key not in values:
                raise InputError(f"{path}: no value for {key}")
    return values


# ============================================================================
# Windows
# ============================================================================

def starts(low, high, size):
    """Window starts stepped by half a window, with a last one flush with the far edge."""
    if high - low <= size:
        return [low]
    positions = list(range(low, high - size + 1, size // 2))
    if positions[-1] + size < high:
        positions.append(high - size)
    return positions


def windows(die, size):
    return [db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            for x in starts(die.left, die.right, size)
            for y in starts(die.bottom, die.top, size)]


# ============================================================================
# Measurement
# ============================================================================

def measure(job):
    gds, top_name, corners, counted, removed, pin, window_size = job
    die = db.Box(*corners)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)

    def region(layer_datatype):
        index = layout.find_layer(*layer_datatype)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    material = db.Region()
    for layer_datatype in counted:
        material += region(layer_datatype)
    for layer_datatype in removed:
        material -= region(layer_datatype)
    material.merge()
    material &= db.Region(die)

    unit = layout.dbu ** 2
    densities = []
    if window_size:
        for window in windows(die, int(round(window_size / layout.dbu))):
            densities.append(material.area(window) / window.area())
    outside = (region(pin) - material).area() * unit if pin else 0.0
    return material.area() * unit, densities, outside


def die_box(layout, top, names):
    for name in BOUNDARY:
        index = layout.find_layer(*names[name]) if name in names else None
        if index is not None and not top.bbox_per_layer(index).empty():
            return top.bbox_per_layer(index), name
    return top.bbox(), "the cell's extent"


# ============================================================================
# Report
# ============================================================================

def cell(value, width, digits=2):
    return f"{'-' if value is None else f'{value:.{digits}f}':>{width}}"


def report_lines(name, drawing, area, die_area, densities, rules):
    (global_min, global_max), window_rules = RULES[name]
    density = 100.0 * area / die_area
    low     = 100.0 * rules[global_min]
    high    = 100.0 * rules[global_max] if global_max else None
    cited   = rule_name(global_min, name) + (f", {rule_name(global_max, name)}" if global_max else "")

    least = most = window_low = window_high = None
    if window_rules:
        size, minimum, maximum = window_rules
        least, most = 100.0 * min(densities), 100.0 * max(densities)
        window_low, window_high = 100.0 * rules[minimum], 100.0 * rules[maximum]
        cited += f"; {rule_name(minimum, name)}, {rule_name(maximum, name)} in {rules[size]:.0f} um windows"

    shortfall = []
    if density < low:
        shortfall.append(f"+{low - density:.1f}% of die")
    if least is not None and least < window_low:
        shortfall.append(f"windows to {window_low:.0f}%")
    excess = (high is not None and density > high) or (most is not None and most > window_high)
    if excess:
        verdict = "above the maximum"
    elif shortfall:
        verdict = "needs fill (" + ", ".join(shortfall) + ")"
    else:
        verdict = "pass"

    row = (f"{name:<10} {drawing:>6} {cell(density, 8)} {cell(least, 8)} {cell(most, 8)}  {cell(low, 5, 0)} "
           f"{cell(high, 5, 0)}  {cell(window_low, 5, 0)} {cell(window_high, 5, 0)}  {verdict}")
    return row, cited, verdict


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    try:
        if not os.path.isfile(args.gds):
            raise InputError(f"{args.gds}: no such GDS file")
        names = read_layer_names(LAYER_FILE)
        rules = read_rules(RULE_FILE)
        layout = db.Layout()
        layout.read(args.gds)
        if not layout.has_cell(args.top):
            raise InputError(f"{args.gds}: no cell {args.top}")
        die, boundary = die_box(layout, layout.cell(args.top), names)

        jobs = []
        for name, (_, window_rules) in RULES.items():
            if f"{name}.drawing" not in names:
                raise InputError(f"{LAYER_FILE}: no layer {name}.drawing")
            if layout.find_layer(*names[f"{name}.drawing"]) is None:
                raise InputError(f"{args.gds}: nothing drawn on {name}")
            counted = [names[f"{name}.{purpose}"] for purpose in COUNTED if f"{name}.{purpose}" in names]
            removed = [names[f"{name}.{purpose}"] for purpose in REMOVED if f"{name}.{purpose}" in names]
            window_size = rules[window_rules[0]] if window_rules else None
            corners = (die.left, die.bottom, die.right, die.top)
            jobs.append((args.gds, args.top, corners, counted, removed, names.get(f"{name}.pin"), window_size))
        dbu = layout.dbu
        del layout

        with multiprocessing.Pool(min(args.threads, len(jobs))) as pool:
            results = pool.map(measure, jobs)
    except (InputError, OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"metal_density: FAIL {error}", file=sys.stderr)
        return 1

    width, height = die.width() * dbu, die.height() * dbu
    window_count = len(windows(die, int(round(rules[RULES["Metal1"][1][0]] / dbu))))
    header = (f"{'Layer':<10} {'GDS':>6} {'Density':>8} {'Window':>8} {'Window':>8}  {'Min':>5} {'Max':>5}  "
              f"{'Win':>5} {'Win':>5}  Fill step")
    lines = [f"Density of {args.top} in {args.gds}, die {width:.2f} x {height:.2f} um from {boundary}",
             "",
             "Material is the drawing, filler and mask datatypes less slits, as the kit's density deck counts it.",
             f"Windows are stepped by half their size, clipped to the die, {window_count} per layer.",
             "Limits are the kit's rule values (SG13G2 KLayout density deck), all in percent.",
             "",
             header,
             f"{'':<10} {'':>6} {'%':>8} {'min %':>8} {'max %':>8}  {'%':>5} {'%':>5}  {'min %':>5} {'max %':>5}"]
    ruled     = len(lines)
    citations = []
    verdicts  = []
    outside   = []
    for name, (area, densities, pin_outside) in zip(RULES, results):
        layer, datatype = names[f"{name}.drawing"]
        row, cited, verdict = report_lines(name, f"{layer}/{datatype}", area, width * height, densities, rules)
        lines.append(row)
        citations.append(f"  {name:<10} {cited}")
        verdicts.append(verdict)
        if pin_outside > 0:
            outside.append(f"{name} {pin_outside:.3f} um2")
    lines.insert(ruled, "-" * max(len(line) for line in lines[ruled:]))
    lines += ["", "Rules:"] + citations
    lines.append("")
    lines.append("Pin shapes outside the material: " + (", ".join(outside) if outside else "none"))
    lines.append(f"metal_density: {sum(verdict.startswith('needs') for verdict in verdicts)} layers need fill, "
                 f"{sum(verdict.startswith('above') for verdict in verdicts)} above a maximum, "
                 f"{time.time() - started:.0f} s")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
