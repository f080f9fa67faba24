#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of an ECO's added and removed cells
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

from integration_tables import InputError, read_def, read_lef
from unit_picture import Picture

SKIPPED_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP"}
RELEASED = "#c8c8c8"
SRAM     = "#a0a0a0"
ADDED    = "#d62728"
REMOVED  = "#1f77b4"
MARGIN   = 60.0


def outline(component, master, units):
    x, y = component["origin"]
    width, height = (round(value * units) for value in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    try:
        masters, _ = read_lef(args.lef)
        before = read_def(args.before, ("COMPONENTS",))
        after = read_def(args.after, ("COMPONENTS",))
        units = after["units"]

        def cells(layout):
            result = {}
            for name, component in layout["components"].items():
                master = masters.get(component["master"])
                if master is None:
                    raise InputError(f"no LEF macro {component['master']} for {name}")
                if master["class"] not in SKIPPED_CLASSES:
                    result[name] = outline(component, master, units)
            return result

        old = cells(before)
        new = cells(after)
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        if not added and not removed:
            raise InputError("the two layouts hold the same cells")

        # Window round every added and removed cell
        boxes = [new[name] for name in added] + [old[name] for name in removed]
        margin = MARGIN * units
        window = db.Box(int(min(box[0] for box in boxes) - margin), int(min(box[1] for box in boxes) - margin),
                        int(max(box[2] for box in boxes) + margin), int(max(box[3] for box in boxes) + margin))

        picture = Picture(units)
        released = picture.layer(RELEASED, "#909090", 1)
        memory = picture.layer(SRAM, "#606060", 1)
        gone = picture.layer("#ffffff", REMOVED, 3)
        fresh = picture.layer(ADDED, "#800000", 1)
        label = picture.layer("#000000")
        for name, box in new.items():
            if name in added:
                continue
            if not window.overlaps(db.Box(*[int(value) for value in box])):
                continue
            is_macro = masters[after["components"][name]["master"]]["class"].startswith("BLOCK")
            picture.box(memory if is_macro else released, *box)
        for name in removed:
            picture.box(gone, *old[name])
        for name in added:
            picture.box(fresh, *new[name])
        height = 6.0 * units
        picture.text(label, f"added {len(added)} (red), removed {len(removed)} (blue outline)",
                     window.left + height, window.top - 3 * height, height)
        pixels = picture.save(args.png, args.width, window)
    except (InputError, KeyError, ValueError, RuntimeError) as error:
        print(f"eco_picture: FAIL {error}", file=sys.stderr)
        return 1

    print(f"eco_picture: {len(added)} added, {len(removed)} removed, window "
          f"{window.width() / units:.0f} x {window.height() / units:.0f} um, "
          f"{args.png} {args.width} x {pixels} px, {os.path.getsize(args.png) // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
