#!/usr/bin/env python3
# ============================================================================
# outline.py
# Frozen outline from the instance area
# ============================================================================

import argparse
import sys

ROW = 3.78
SITE = 0.48


def outline(area, utilization, aspect, margin_x, margin_y):
    """Rows and sites of the core nearest the utilization in a die within 0.1% of the aspect.

    The insets stay as given. Utilization is compared to 0.01%, and of two
    cores as near, the one whose die is nearer the aspect is taken."""
    best = None
    for rows in range(2, 2000):
        die_height = rows * ROW + 2 * margin_y
        low = int((aspect * 0.999 * die_height - 2 * margin_x) / SITE)
        for sites in range(max(low, 1), low + int(aspect * 0.002 * die_height / SITE) + 3):
            die_width = sites * SITE + 2 * margin_x
            if abs(die_width / die_height - aspect) > 0.001 * aspect:
                continue
            filled = area / (rows * ROW * sites * SITE)
            key = (round(abs(filled - utilization), 4), abs(die_width / die_height - aspect))
            if best is None or key < best[0]:
                best = (key, rows, sites, filled)
    return best[1:]


def whole(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--area", type=float, required=True, help="frozen instance area in um2")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--margin-x", type=float, default=26.40)
    parser.add_argument("--margin-y", type=float, default=22.68)
    args = parser.parse_args()

    if args.area <= 0:
        print("outline: FAIL no instance area")
        return 1
    if not whole(args.margin_x, SITE) or not whole(args.margin_y, ROW):
        print(f"outline: FAIL insets {args.margin_x} and {args.margin_y} um are not whole sites and rows")
        return 1
    rows, sites, filled = outline(args.area, args.utilization, args.aspect, args.margin_x, args.margin_y)
    core_width = sites * SITE
    core_height = rows * ROW
    die_width = core_width + 2 * args.margin_x
    die_height = core_height + 2 * args.margin_y
    print(f"rows {rows} sites {sites} margin_x {args.margin_x:.2f} core {core_width:.2f} x {core_height:.2f} um "
          f"die {die_width:.2f} x {die_height:.2f} um ({die_width / die_height:.3f}:1) "
          f"die area {die_width * die_height:.0f} um2 utilization {100 * filled:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
