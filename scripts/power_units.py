#!/usr/bin/env python3
# ============================================================================
# power_units.py
# Standard-cell power by unit and by group
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_pins import read_activity, read_netlist  # noqa: E402
from power_summary import SHARED_UNITS, UNASSIGNED, assign_units, majority, unit_of_name  # noqa: E402

CLOCK_PORTS = ["clk", "hclk"]
TRUNK       = "clock trunk"
SEVERAL     = "several units"
GROUPS      = ["gates", "clock buffers", "registers", "combinational"]
SEQUENTIAL  = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}

# Clock cells by the step of the flow that placed them. The last part of
# each list takes the rest.
GATE_PARTS = [
    ("SRAM gate copies", re.compile(r"_sram$")),
    ("synthesis clock gates", re.compile(r"^clockgate\$")),
    ("RTL clock gates", re.compile(r"")),
]
BUFFER_PARTS = [
    ("trunk inverters", re.compile(r"^clock_trunk_\d+$")),
    ("taps", re.compile(r"^clock_tap_\d+$")),
    ("leaves", re.compile(r"^clock_leaf_\d+_\d+$")),
    ("pads", re.compile(r"^clock_pad_\d+$")),
    ("router's buffers", re.compile(r"^clkbuf_")),
    ("other buffers", re.compile(r"")),
]

# The timer's group of each of ours
TIMER_GROUPS = [("Clock", ["gates", "clock buffers"]), ("Sequential", ["registers"]),
                ("Combinational", ["combinational"]), ("Macro", ["sram"]), ("Pad", [])]

INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
GROUP_LINE    = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")


def fail(message):
    raise SystemExit(f"power_units: FAIL {message}")


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"missing {what} {path}")
    return Path(path)


# ============================================================================
# Liberty
# ============================================================================

# Groups, simple attributes and complex attributes, in the order the text
# holds them. Anything else between them is an unparsed line. The SRAM's
# file ends some attributes at the line end without a semicolon.
LIBERTY_TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<name>[^()]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;"\n]*?)[ \t]*(?:;|(?=\n)))'
    r'|(?P<complex>\w+\s*\((?:[^()";]|"(?:[^"\\]|\\.)*")*\)\s*;)', re.S)


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", need_file(path, "Liberty file").read_text(), flags=re.S)
        stack = []
        position = 0
        for match in LIBERTY_TOKEN.finditer(text):
            gap = text[position:match.start()].replace("\\\n", " ")
            if gap.strip():
                fail(f"unparsed Liberty text in {path}: {gap.strip()[:60]}")
            position = match.end()
            scopes = [group for group, _ in stack]

            if match.group("open"):
                group = match.group("group")
                name = match.group("name").strip().strip('"')
                if group == "cell":
                    cells[name] = {"outputs": set(), "sequential": False, "memory": False,
                                   "clock_gate": False, "clock_pin": None}
                elif scopes[-1:] == ["cell"]:
                    cell = cells[stack[-1][1]]
                    cell["sequential"] |= group in SEQUENTIAL
                    cell["memory"] |= group == "memory"
                stack.append((group, name))
            elif match.group("close"):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                stack.pop()
            elif match.group("simple"):
                key, value = match.group("key"), match.group("value").strip('"')
                if scopes == ["library"] and key == "nom_voltage":
                    voltage = float(value)
                elif scopes[-1:] == ["cell"] and key == "clock_gating_integrated_cell":
                    cells[stack[-1][1]]["clock_gate"] = True
                elif scopes[-2:] in (["cell", "pin"], ["cell", "bus"]):
                    cell, pin = cells[stack[-2][1]], stack[-1][1]
                    if key == "direction" and value == "output":
                        cell["outputs"].add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell["clock_pin"] = pin
        if text[position:].strip() or stack:
            fail(f"unparsed end of {path}")
    if voltage is None:
        fail("no nom_voltage in the Liberty files")
    return cells, voltage


def base_pin(pin):
    return pin.split("[")[0]


# ============================================================================
# Inputs of the run
# ============================================================================

def numbers(fields):
    try:
        return [float(field) for field in fields]
    except ValueError:
        return None


def read_instances(path):
    lines = need_file(path, "instance report").read_text().splitlines()
    if len(lines) < 4 or lines[0].split() != ["Internal", "Switching", "Leakage", "Total"]:
        fail(f"{path} does not start with the instance report's header")
    power = {}
    for number, line in enumerate(lines[3:], start=4):
        match = INSTANCE_LINE.match(line)
        values = numbers(match.groups()[:4]) if match else None
        if values is None:
            fail(f"unparsed line {number} of {path}: {line.strip()[:80]}")
        name = match.group(5).replace("\\", "")
        if name in power:
            fail(f"instance {name} twice in {path}")
        power[name] = values[3]
    return power


def read_groups(path):
    groups = {}
    for line in need_file(path, "group report").read_text().splitlines():
        match = GROUP_LINE.match(line.strip())
        if match:
            groups[match.group(1)] = float(match.group(5))
        elif re.match(r"^[A-Z][a-z]+\s+\d", line.strip()):
            fail(f"unparsed group line in {path}: {line.strip()}")
    expected = {group for group, _ in TIMER_GROUPS} | {"Total"}
    if set(groups) != expected:
        fail(f"{path} gives the groups {sorted(groups)}, expected {sorted(expected)}")
    return groups


# The activity must come from a passing run of the bench, and every routed
# net must have it.
def read_window(prefix):
    log = need_file(f"{prefix}.sim.log", "bench log")
    if "BENCH PASS" not in log.read_text().splitlines():
        fail(f"no BENCH PASS in {log}, so its activity is not the workload's")
    activity = need_file(f"{prefix}.activity.saif", "activity")
    with open(activity) as lines:
        for line in lines:
            match = re.match(r"\(DURATION (\d+)\)", line.strip())
            if match and int(match.group(1)) > 0:
                return int(match.group(1)) * 1e-12
    fail(f"no activity window in {activity}")


def read_wires(path):
    names = {}
    capacitance = {}
    with open(need_file(path, "parasitics")) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                capacitance[names.get(index, index)] = float(total)
            elif re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
    if not capacitance:
        fail(f"no net in {path}")
    return capacitance


# ============================================================================
# Clock network
# ============================================================================

# A pin is on the clock network when a clock reaches it through buffers,
# logic or a clock gate's clock pin, and a cell belongs to the timer's
# clock group when every one of its outputs is on it.
def clock_network(cells, library):
    types = {name: cell_type for name, cell_type, _ in cells}
    loads = defaultdict(list)
    driven = {}
    for name, cell_type, connections in cells:
        outputs = library[cell_type]["outputs"]
        driven[name] = [net for pin, net in connections if base_pin(pin) in outputs]
        for pin, net in connections:
            if base_pin(pin) not in outputs:
                loads[net].append((name, pin))

    reached = set()
    children = defaultdict(list)
    nets = []
    for port in CLOCK_PORTS:
        if not loads.get(port):
            fail(f"clock port {port} drives no cell")
        nets.append((port, None))
    while nets:
        net, parent = nets.pop()
        for name, pin in loads[net]:
            kind = library[types[name]]
            passes = base_pin(pin) == kind["clock_pin"] if kind["clock_gate"] \
                else not (kind["sequential"] or kind["memory"])
            if passes and name not in reached:
                reached.add(name)
                children[parent].append(name)
                nets.extend((output, name) for output in driven[name])
    return reached, children, loads, driven


# Every clock cell under a gate belongs to that gate's unit. A gate's unit
# is that of its name, or else that of most of the registers it clocks.
# Cells above every gate are the trunk and carry the units they serve.
def clock_owners(network, units, gates, slices):
    reached, children, loads, driven = network
    below = {}

    def sinks_below(name):
        if name not in below:
            below[name] = []
            for net in driven[name]:
                for load, _ in loads[net]:
                    below[name] += sinks_below(load) if load in reached else [units[load]]
        return below[name]

    owner = {}
    nodes = [(name, None) for name in children[None]]
    while nodes:
        name, gate_unit = nodes.pop()
        if name in gates:
            gate_unit = unit_of_name(name, slices) or majority(sinks_below(name)) or UNASSIGNED
        owner[name] = gate_unit or TRUNK
        nodes.extend((child, gate_unit) for child in children[name])

    served = {}
    for name in owner:
        if owner[name] == TRUNK:
            found = set(sinks_below(name))
            served[name] = found.pop() if len(found) == 1 else SEVERAL
    return owner, served


def clock_part(name, is_gate):
    return next(part for part, pattern in (GATE_PARTS if is_gate else BUFFER_PARTS) if pattern.search(name))


# ============================================================================
# Tables
# ============================================================================

def milliwatts(value):
    return f"{1e3 * value:.3f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        fields = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(fields).rstrip())
    return lines


def unit_table(rows, by_unit, cell_count, wire, cell_total):
    body = []
    for unit in rows + ["total"]:
        members = rows if unit == "total" else [unit]
        parts = [sum(by_unit[member, part] for member in members) for part in GROUPS + ["sram"]]
        count = sum(cell_count[member] for member in members)
        capacitance = sum(wire[member][0] for member in members)
        switching = sum(wire[member][1] for member in members)
        body.append([unit, count] + [milliwatts(value) for value in parts[:-1]]
                    + [milliwatts(sum(parts[:-1])), f"{100.0 * sum(parts[:-1]) / cell_total:.1f}%",
                       f"{capacitance:.2f}", milliwatts(switching), milliwatts(parts[-1])])
    header = ["Unit", "Cells"] + [part.capitalize() for part in GROUPS] + ["Total", "Share", "Wire pF", "Wire", "SRAM"]
    return table(header, body)


def clock_tables(names, power, owner, served, gates):
    parts = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in names:
        entry = parts[clock_part(name, name in gates)]
        column = 2 if owner[name] == TRUNK else 0
        entry[column] += 1
        entry[column + 1] += power[name]
    body = [[part, entry[0], milliwatts(entry[1]), entry[2], milliwatts(entry[3])]
            for part, _ in GATE_PARTS + BUFFER_PARTS if (entry := parts[part])[0] + entry[2] > 0]
    lines = ["Clock cells by part (mW), in a unit or in the trunk above every gate", ""]
    lines += table(["Part", "In unit", "mW", "Trunk", "mW"], body)

    trunk = defaultdict(lambda: [0, 0.0])
    for name, unit in served.items():
        trunk[unit][0] += 1
        trunk[unit][1] += power[name]
    order = sorted(trunk, key=lambda unit: (unit == SEVERAL, unit.startswith("g_slice"), unit))
    lines += ["", "Trunk cells by the units below them (mW)", ""]
    lines += table(["Serves", "Cells", "mW"], [[unit, trunk[unit][0], milliwatts(trunk[unit][1])] for unit in order])
    return lines


# ============================================================================
# Breakdown
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="typical-corner parasitics of the netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty of the cells and SRAM")
    parser.add_argument("--run", required=True, help="report prefix of the full-load run")
    parser.add_argument("--scope", required=True, help="instance path of the design in the activity")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Inputs
    window = read_window(arguments.run)
    library, voltage = read_liberty(arguments.liberty)
    cells = read_netlist(need_file(arguments.netlist, "netlist"))
    unknown = sorted({cell_type for _, cell_type, _ in cells if cell_type not in library})
    if unknown:
        fail(f"cells without Liberty: {' '.join(unknown)}")
    power = read_instances(f"{arguments.run}.instances.txt")
    timer = read_groups(f"{arguments.run}.power.rpt")
    names = {name for name, _, _ in cells}
    if names != set(power):
        fail(f"{len(names - set(power))} netlist cells missing from the instance report, "
             f"{len(set(power) - names)} reported cells not in the netlist")
    _, activity = read_activity(need_file(f"{arguments.run}.activity.saif", "activity"), arguments.scope.split("/"))
    capacitance = read_wires(arguments.spef)

    # Units and groups
    units, _, _, counts, slices = assign_units(cells)
    network = clock_network(cells, library)
    reached = network[0]
    gates = {name for name, cell_type, _ in cells if library[cell_type]["clock_gate"] and name in reached}
    owner, served = clock_owners(network, units, gates, slices)
    group = {}
    for name, cell_type, _ in cells:
        kind = library[cell_type]
        if kind["memory"]:
            group[name] = "sram"
        elif name in reached:
            group[name] = "gates" if name in gates else "clock buffers"
            units[name] = owner[name]
        elif kind["sequential"]:
            group[name] = "registers"
        else:
            group[name] = "combinational"

    rows = SHARED_UNITS + slices + [TRUNK, UNASSIGNED]
    if set(units.values()) - set(rows):
        fail(f"cells in units outside the table: {sorted(set(units.values()) - set(rows))}")
    by_unit = defaultdict(float)
    cell_count = Counter()
    for name in names:
        by_unit[units[name], group[name]] += power[name]
        if group[name] != "sram":
            cell_count[units[name]] += 1
    for unit in SHARED_UNITS + slices:
        if cell_count[unit] == 0 or sum(by_unit[unit, part] for part in GROUPS) <= 0.0:
            fail(f"unit {unit} has no cells or no power")

    # Routed wire of each unit's outputs and its share of switching power
    driver = {net: name for name, nets in network[3].items() for net in nets}
    wire = defaultdict(lambda: [0.0, 0.0])
    for net, value in capacitance.items():
        if net not in activity:
            fail(f"no activity for the routed net {net}")
        unit = units[driver[net]] if net in driver else "ports"
        wire[unit][0] += value
        wire[unit][1] += 0.5 * value * 1e-12 * voltage ** 2 * activity[net][3] / window

    # The groups must add up to the timer's, which round to four digits.
    check_rows = []
    for timer_group, ours in TIMER_GROUPS:
        total = sum(value for (unit, part), value in by_unit.items() if part in ours)
        difference = total - timer[timer_group]
        if abs(difference) > 1e-6 + 1e-4 * timer[timer_group]:
            fail(f"{timer_group} group sums to {total:.4e} W, the timer gives {timer[timer_group]:.4e} W")
        check_rows.append([f"{timer_group} ({', '.join(ours) or 'none'})", milliwatts(total),
                           milliwatts(timer[timer_group]), f"{1e6 * difference:+.2f}"])
    cell_total = sum(value for (unit, part), value in by_unit.items() if part != "sram")
    if cell_total <= 0.0:
        fail("standard-cell power is zero")

    # Report
    shared = sum(by_unit[unit, part] for unit in SHARED_UNITS + [TRUNK, UNASSIGNED] for part in GROUPS)
    slice_total = cell_total - shared
    lines = [f"Standard-cell power at typ_1p20V_25C from the activity of {arguments.run}",
             f"Netlist {arguments.netlist}, activity window {1e6 * window:.1f} us", "",
             "Power by unit and group (mW, share of standard-cell power, SRAM apart)", ""]
    lines += unit_table(rows, by_unit, cell_count, wire, cell_total)
    lines += ["",
              f"Shared logic, every row but the slices: {milliwatts(shared)} mW, "
              f"{100.0 * shared / cell_total:.1f}%; slices {milliwatts(slice_total)} mW, "
              f"{milliwatts(slice_total / len(slices))} mW for each of {len(slices)}",
              f"Cells in a unit by name: {counts[0]}, by connection: {counts[1]}, at the top level: {counts[2]}; "
              f"clock cells by the gate above them",
              f"Wire is the routed capacitance of the nets each unit drives and its switching power, "
              f"within the total; nets of the ports {wire['ports'][0]:.2f} pF, {milliwatts(wire['ports'][1])} mW",
              "", "Groups against the timer's report (mW, difference in uW)", ""]
    lines += table(["Group", "Units", "Timer", "Difference"], check_rows)
    lines += [""] + clock_tables(reached, power, owner, served, gates)

    Path(arguments.report).write_text("\n".join(lines) + "\n")
    figures = {"power_cells_mw": milliwatts(cell_total), "power_shared_mw": milliwatts(shared),
               "power_shared_pct": f"{100.0 * shared / cell_total:.2f}"}
    print("\n".join(lines + [f"FIGURE {key} {value}" for key, value in figures.items()]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
