#!/usr/bin/env python3
# ============================================================================
# mask_diff.py
# Masks that differ between two GDS files
# ============================================================================

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_FILE   = os.path.join(KLAYOUT_TECH, "sg13g2.lyp")


class InputError(Exception):
    pass


def read_layer_names(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no kit layer file")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def read_layout(path, top):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no GDS")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise InputError(f"{path}: no cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        names = read_layer_names(LAYER_FILE)
        before, before_top = read_layout(args.before, args.top)
        after, after_top = read_layout(args.after, args.top)
    except InputError as error:
        print(f"mask_diff: FAIL {error}")
        return 1

    # Instances and the top cell's shapes are compared one by one first. Only
    # where shapes differ is the merged geometry compared, inside the area of
    # the differing shapes, since a via that lies wholly within a wire or pin
    # of the same net changes no mask.
    # The router's vias are cells of their own, placed like the standard cells
    def placements(top, vias):
        return sorted(f"{instance.cell.name} {instance.dcplx_trans}" for instance in top.each_inst()
                      if instance.cell.name.startswith("VIA_") == vias)

    def shapes(layout, top, key):
        index = layout.find_layer(key[0], key[1])
        if index is None:
            return {}
        found = {}
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = f"text {shape.text}"
            else:
                text = str(shape.polygon)
            found[text] = found.get(text, 0) + 1
        return found

    before_places = placements(before_top, False)
    after_places = placements(after_top, False)
    if before_places != after_places:
        moved = len(set(before_places) ^ set(after_places))
        print(f"mask_diff: FAIL {moved} cell placements differ")
        return 1
    vias_before = set(placements(before_top, True))
    vias_after = set(placements(after_top, True))
    via_changes = []
    for layout, top, changed in ((before, before_top, vias_before - vias_after),
                                 (after, after_top, vias_after - vias_before)):
        for instance in top.each_inst():
            if f"{instance.cell.name} {instance.dcplx_trans}" in changed:
                via_changes.append((layout, instance))
    for cell in before.each_cell():
        other = after.cell(cell.name)
        if cell.cell_index() == before_top.cell_index():
            continue
        if other is None or cell.bbox() != other.bbox():
            print(f"mask_diff: FAIL cell {cell.name} differs")
            return 1

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    dbu = before.dbu
    rows = []
    for key in sorted(keys):
        shapes_before = shapes(before, before_top, key)
        shapes_after = shapes(after, after_top, key)
        area = db.Box()
        count = 0
        for layout, instance in via_changes:
            index = layout.find_layer(key[0], key[1])
            if index is not None and not instance.cell.bbox(index).empty():
                area += instance.bbox(index)
                count += 1
        if shapes_before == shapes_after and count == 0:
            rows.append((names.get(key, "unnamed"), key, True, 0.0, 0.0, 0))
            continue
        for one, other in ((shapes_before, shapes_after), (shapes_after, shapes_before)):
            for text, number in one.items():
                if other.get(text, 0) != number and not text.startswith("text "):
                    area += db.Polygon.from_s(text).bbox()
                    count += abs(number - other.get(text, 0))
        window = area.enlarged(1000, 1000)
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(key[0], key[1])
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, window))
            regions.append(region & db.Region(window))
        removed = regions[0] - regions[1]
        added = regions[1] - regions[0]
        rows.append((names.get(key, "unnamed"), key, (removed + added).is_empty(),
                     removed.area() * dbu * dbu, added.area() * dbu * dbu, count))

    changed = [row for row in rows if not row[2]]
    with open(args.report, "w") as report:
        report.write(f"{'Layer':<24} {'GDS':>7}  {'State':<9} {'Removed um2':>12} {'Added um2':>12} {'Shapes':>7}\n")
        for name, key, same, removed, added, pieces in rows:
            state = "same" if same else "changed"
            report.write(f"{name:<24} {key[0]:>3}/{key[1]:<3}  {state:<9} {removed:>12.3f} {added:>12.3f} {pieces:>7}\n")
        report.write(f"mask_diff: {len(changed)} of {len(rows)} layers changed: "
                     f"{' '.join(row[0] for row in changed) or 'none'}\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
