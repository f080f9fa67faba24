#!/usr/bin/env python3
# ============================================================================
# power_summary.py
# Power ratios and unit breakdown against the targets
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_pins import read_netlist  # noqa: E402

IDLE_LIMIT_PCT    = 15.0
PARTIAL_LIMIT_PCT = 45.0
SHARED_LIMIT_PCT  = 17.5

SHARED_UNITS = ["u_ahb_regs", "u_config_cdc", "u_sample_in", "u_frame_ctrl", "u_derotator",
                "u_code_store", "u_cfar", "u_det_queue", "u_estimator", "u_reset_sync"]
SLICE        = re.compile(r"^g_slice\[(\d+)\]\.u_slice\.")
UNASSIGNED   = "top level"
CLOCK_TREE   = "clock tree"
CLOCK_BUFFER = re.compile(r"^clkbuf_")
OUTPUT_PINS  = {"Y", "X", "Q", "GCLK", "L_HI", "L_LO"}
MACRO        = re.compile(r"^RM_IHPSG13_")


# ============================================================================
# Units of the flat netlist
# ============================================================================

def unit_of_name(name, slice_units):
    for unit in slice_units + SHARED_UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def majority(units):
    counts = Counter(unit for unit in units if unit is not None)
    if not counts:
        return None
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def assign_units(netlist_path):
    cells = read_netlist(netlist_path)

    # One slice for each hypothesis, as many as the netlist holds
    indices = sorted({int(match.group(1)) for match in (SLICE.match(name) for name, _, _ in cells) if match})
    if not indices:
        raise SystemExit(f"power_summary: no filter slice in {netlist_path}")
    slice_units = [f"g_slice[{index}].u_slice" for index in indices]

    unit = {}
    outputs = {}
    inputs = {}
    loads = defaultdict(list)
    drivers = {}

    for name, cell_type, connections in cells:
        output_nets = [net for pin, net in connections
                       if pin in OUTPUT_PINS or pin.startswith("A_DOUT")]
        input_nets = [net for pin, net in connections
                      if not (pin in OUTPUT_PINS or pin.startswith("A_DOUT"))]
        outputs[name] = output_nets
        inputs[name] = input_nets
        for net in output_nets:
            drivers[net] = name
        for net in input_nets:
            loads[net].append(name)

        # Instance name first, then the name of the driven net
        unit[name] = unit_of_name(name, slice_units)
        if unit[name] is None:
            unit[name] = majority(unit_of_name(net, slice_units) for net in output_nets)
    named = sum(1 for found in unit.values() if found is not None)

    # Unnamed logic belongs to the unit whose cells it feeds, and logic that
    # feeds nothing named belongs to the unit that feeds it.
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in unit:
                if unit[name] is not None:
                    continue
                if direction == "loads":
                    neighbours = [unit[load] for net in outputs[name] for load in loads[net]]
                else:
                    neighbours = [unit[drivers[net]] for net in inputs[name] if net in drivers]
                found = majority(neighbours)
                if found is not None:
                    unit[name] = found
                    changed = True

    # A clock-tree cell belongs to a unit only when every cell it reaches is in
    # that unit. The trunk that serves several units is shared logic.
    buffers = {name for name in unit if CLOCK_BUFFER.match(name)}
    reached = {}

    def units_reached(name):
        if name not in reached:
            found = set()
            for net in outputs[name]:
                for load in loads[net]:
                    found |= units_reached(load) if load in buffers else {unit[load]}
            reached[name] = found
        return reached[name]

    for name in buffers:
        found = units_reached(name)
        unit[name] = next(iter(found)) if len(found) == 1 else CLOCK_TREE

    macros = {name for name, cell_type, _ in cells if MACRO.match(cell_type)}
    unassigned = sum(1 for found in unit.values() if found is None)
    counts = (named, len(unit) - named - unassigned, unassigned)
    return {name: (found or UNASSIGNED) for name, found in unit.items()}, macros, buffers, counts, slice_units


# ============================================================================
# Reports
# ============================================================================

def read_groups(prefix):
    groups = json.loads(Path(f"{prefix}.power.json").read_text())
    return groups["Total"]["total"], groups["Macro"]["total"], groups["Clock"]["total"]


def read_instances(prefix):
    power = {}
    for line in Path(f"{prefix}.instances.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            total = float(fields[3])
        except ValueError:
            continue
        power[fields[4].replace("\\", "")] = total
    if not power:
        raise SystemExit(f"power_summary: no instance in {prefix}.instances.txt")
    return power


def read_window(prefix):
    path = Path(f"{prefix}.activity.saif")
    with open(path) as activity:
        for line in activity:
            match = re.match(r"\(DURATION (\d+)\)", line.strip())
            if match:
                return int(match.group(1)) * 1e-6
            if line.startswith("(INSTANCE"):
                break
    raise SystemExit(f"power_summary: no duration in {path}")


def read_verdict(prefix):
    path = Path(f"{prefix}.sim.log")
    if not path.exists():
        return "no log"
    verdict = "no verdict"
    errors = "?"
    for line in path.read_text().splitlines():
        if line.startswith("BENCH "):
            verdict = line.split()[1]
        match = re.search(r"test \S+ seed \d+: (\d+) errors", line)
        if match:
            errors = match.group(1)
    if verdict == "FAIL":
        verdict = f"FAIL ({errors} errors)"
    return verdict


def breakdown(power, units, macros):
    if len(power) != len(units):
        raise SystemExit(f"power_summary: {len(power)} instances in the report, {len(units)} in the netlist")
    sums = defaultdict(float)
    for name, value in power.items():
        if name in macros:
            continue
        if name not in units:
            raise SystemExit(f"power_summary: instance {name} is not in the netlist")
        sums[units[name]] += value
    return sums


# ============================================================================
# Summary
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--full", required=True, help="report prefix of the full-load run")
    parser.add_argument("--partial", required=True, help="report prefix of the run with two hypotheses enabled")
    parser.add_argument("--idle", required=True, help="report prefix of the idle run")
    parser.add_argument("--spef", help="parasitics read by the timer, if any")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    runs = {"full": arguments.full, "partial": arguments.partial, "idle": arguments.idle}
    units, macros, buffers, counts, slice_units = assign_units(arguments.netlist)
    cells = {}
    sram = {}
    by_unit = {}
    verdicts = {}
    windows = {}
    tree = {}
    trunk = {}
    clock_group = {}
    for run, prefix in runs.items():
        power = read_instances(prefix)
        by_unit[run] = breakdown(power, units, macros)
        cells[run] = sum(by_unit[run].values())
        sram[run] = sum(value for name, value in power.items() if name in macros)
        tree[run] = sum(power[name] for name in buffers)
        trunk[run] = sum(power[name] for name in buffers if units[name] == CLOCK_TREE)

        # The group report carries three digits only, so it serves as a cross-check
        total, macro, clock_group[run] = read_groups(prefix)
        if abs(cells[run] + sram[run] - total) > 0.01 * total + 1e-6:
            raise SystemExit(f"power_summary: {run} instances sum to {cells[run] + sram[run]:.4e} W, "
                             f"the report gives {total:.4e} W")
        verdicts[run] = read_verdict(prefix)
        windows[run] = read_window(prefix)
    if cells["full"] <= 0.0:
        raise SystemExit("power_summary: full-load power is zero")
    units_full = by_unit["full"]
    units_partial = by_unit["partial"]

    idle_pct = 100.0 * cells["idle"] / cells["full"]
    partial_pct = 100.0 * cells["partial"] / cells["full"]
    shared_full = sum(value for unit, value in units_full.items() if unit not in slice_units)
    shared_pct = 100.0 * shared_full / cells["full"]
    slice_mean = sum(units_full[unit] for unit in slice_units) / len(slice_units)
    shared_slices = shared_full / slice_mean if slice_mean > 0.0 else float("inf")

    idle_pass = idle_pct <= IDLE_LIMIT_PCT
    partial_pass = partial_pct <= PARTIAL_LIMIT_PCT
    shared_pass = shared_pct <= SHARED_LIMIT_PCT

    def verdict(passed):
        return "pass" if passed else "FAIL"

    lines = []
    lines.append("Standard-cell power at typ_1p20V_25C from the testbench's activity")
    if arguments.spef:
        lines.append(f"Netlist {arguments.netlist} with parasitics {arguments.spef}")
    else:
        lines.append(f"Netlist {arguments.netlist} without clock tree or wires")
    lines.append("")
    rows = [("full", 100.0, "", ""),
            ("partial", partial_pct, f"{PARTIAL_LIMIT_PCT:.1f}%", verdict(partial_pass)),
            ("idle", idle_pct, f"{IDLE_LIMIT_PCT:.1f}%", verdict(idle_pass))]
    lines.append(f"{'Run':<10} {'Window us':>10} {'Cells mW':>10} {'SRAM mW':>10} {'Of full':>9} "
                 f"{'Limit':>7}  {'Target':<7} Bench")
    for run, share, limit, target in rows:
        lines.append(f"{run:<10} {windows[run]:>10.1f} {1e3 * cells[run]:>10.3f} {1e3 * sram[run]:>10.3f} "
                     f"{share:>8.1f}% {limit:>7}  {target:<7} {verdicts[run]}")
    lines.append("")
    lines.append("Standard-cell power by unit (mW, and share of full-load standard-cell power)")
    lines.append("")
    lines.append(f"{'Unit':<22} {'Full':>9} {'Share':>7} {'Partial':>9} {'Share':>7}")
    for unit in SHARED_UNITS + [CLOCK_TREE, UNASSIGNED] + slice_units:
        full = units_full.get(unit, 0.0)
        partial = units_partial.get(unit, 0.0)
        lines.append(f"{unit:<22} {1e3 * full:>9.3f} {100.0 * full / cells['full']:>6.1f}% "
                     f"{1e3 * partial:>9.3f} {100.0 * partial / cells['full']:>6.1f}%")
    lines.append("")
    lines.append(f"Shared logic at full load: {1e3 * shared_full:.3f} mW, {shared_pct:.1f}% of full load "
                 f"(allowance {SHARED_LIMIT_PCT:.1f}%, {verdict(shared_pass)}), "
                 f"{shared_slices:.2f} times the mean slice (allowance 1.27)")
    lines.append(f"Cells placed in a unit by name: {counts[0]}, by connection: {counts[1]}, "
                 f"left at the top level: {counts[2]}")
    lines.append("")
    lines.append("Clock network (mW)")
    lines.append("")
    lines.append(f"{'Part':<34} {'Full':>9} {'Partial':>9} {'Idle':>9}")
    shared_buffers = sum(1 for name in buffers if units[name] == CLOCK_TREE)
    clock_rows = [(f"clock-tree cells ({len(buffers)})", tree),
                  (f"of which shared trunk ({shared_buffers})", trunk),
                  ("timer's clock group (with gates)", clock_group)]
    for label, values in clock_rows:
        lines.append(f"{label:<34} {1e3 * values['full']:>9.3f} {1e3 * values['partial']:>9.3f} "
                     f"{1e3 * values['idle']:>9.3f}")

    text = "\n".join(lines) + "\n"
    Path(arguments.summary).write_text(text)
    print(text, end="")

    print(f"FIGURE power_full_mw {1e3 * cells['full']:.3f}")
    print(f"FIGURE power_partial_mw {1e3 * cells['partial']:.3f}")
    print(f"FIGURE power_idle_mw {1e3 * cells['idle']:.3f}")
    print(f"FIGURE power_idle_pct {idle_pct:.2f}")
    print(f"FIGURE power_partial_pct {partial_pct:.2f}")
    print(f"FIGURE power_clock_tree_mw {1e3 * tree['full']:.3f}")

    if not (idle_pass and partial_pass):
        print("power: a ratio exceeds its target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
