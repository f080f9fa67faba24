#!/usr/bin/env python3
# ============================================================================
# unit_census.py
# Cells, flip-flops and area by unit of a netlist
# ============================================================================

import argparse
import collections
import re
import sys

SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FLOP = re.compile(r"^sg13g2_(s?df\w*|dl\w*)$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|tie\w*)$")


class InputError(Exception):
    pass


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, area in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", text):
            areas[name] = float(area)
    if not areas:
        raise InputError("no cell areas in the Liberty files")
    return areas


def read_modules(path):
    """Leaf cells and submodule instances of every module."""
    text = open(path).read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        leaves = collections.Counter()
        children = []
        for cell, instance in re.findall(r"^\s+(\\?\S+)\s+(\\\S+\s|\S+)\s*\(\s*$", body, re.M):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if cell.startswith("sg13g2_") or cell == SRAM:
                leaves[cell] += 1
            else:
                children.append((cell, instance.strip().lstrip("\\")))
        modules[name] = (leaves, children)
    if not modules:
        raise InputError(f"no modules in {path}")
    return modules


def flatten(modules, name, seen=()):
    """Leaf counts of a module and everything below it."""
    if name not in modules:
        raise InputError(f"module {name} is instantiated but not defined")
    if name in seen:
        raise InputError(f"module {name} instantiates itself")
    leaves, children = modules[name]
    total = collections.Counter(leaves)
    for child, _ in children:
        total += flatten(modules, child, seen + (name,))
    return total


def figures(leaves, areas):
    missing = sorted(cell for cell in leaves if cell not in areas and cell != SRAM)
    if missing:
        raise InputError("no area for " + ", ".join(missing[:5]))
    cells = sum(count for cell, count in leaves.items() if cell != SRAM)
    return {
        "cells": cells,
        "flops": sum(count for cell, count in leaves.items() if FLOP.match(cell)),
        "gates": sum(count for cell, count in leaves.items() if GATE.match(cell)),
        "buffers": sum(count for cell, count in leaves.items() if BUFFER.match(cell)),
        "srams": leaves.get(SRAM, 0),
        "area": sum(areas[cell] * count for cell, count in leaves.items() if cell != SRAM),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist with the hierarchy kept")
    parser.add_argument("--top", default="acq_bank")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", help="report file, also printed")
    args = parser.parse_args()

    try:
        areas = read_areas(args.lib)
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise InputError(f"no module {args.top}")
        top_leaves, units = modules[args.top]
        rows = []
        for module, instance in units:
            rows.append((instance, figures(flatten(modules, module), areas)))
        rows.append(("top level", figures(top_leaves, areas)))
        total = figures(flatten(modules, args.top), areas)
    except (InputError, OSError) as error:
        print(f"unit_census: FAIL {error}")
        return 1

    if sum(row["cells"] for _, row in rows) != total["cells"]:
        print("unit_census: FAIL units do not add up to the total")
        return 1

    lines = [f"{'Unit':<26} {'Cells':>7} {'Flops':>6} {'Gates':>6} {'Buffers':>8} {'Area um2':>11}"]
    for name, row in rows + [("total", total)]:
        lines.append(f"{name:<26} {row['cells']:>7} {row['flops']:>6} {row['gates']:>6} "
                     f"{row['buffers']:>8} {row['area']:>11.1f}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        open(args.out, "w").write(report)
    print(f"unit_census: PASS {len(rows) - 1} units, {total['cells']} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
