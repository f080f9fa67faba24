#!/usr/bin/env python3
# ============================================================================
# power_pins.py
# Net activity copied onto every cell pin
# ============================================================================

import re
import sys

INSTANCE_START = re.compile(r"^\s*((?:sg13g2_|RM_IHPSG13_)\w+)\s+(\\\S+|\S+)\s*\($")
PIN            = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
NET_ENTRY      = re.compile(r"^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)")


def plain_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


# The timer's reader matches a dot in an instance name only when it is left
# unescaped, so only brackets and the divider are escaped.
def saif_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def split_connection(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    return [part.strip() for part in text[1:-1].split(",")]


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    cells = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE_START.match(line)
                if match:
                    current = (plain_name(match.group(2)), match.group(1), [])
                continue
            if line.strip() == ");":
                cells.append(current)
                current = None
                continue
            match = PIN.match(line)
            if not match:
                raise SystemExit(f"power_pins: unparsed netlist line: {line.rstrip()}")
            pin, connection = match.groups()
            nets = split_connection(connection)
            if len(nets) == 1:
                current[2].append((pin, plain_name(nets[0])))
            else:
                # A concatenation lists the top bit first
                width = len(nets)
                for position, net in enumerate(nets):
                    current[2].append((f"{pin}[{width - 1 - position}]", plain_name(net)))
    if current is not None:
        raise SystemExit("power_pins: netlist ends inside an instance")
    if not cells:
        raise SystemExit(f"power_pins: no cell found in {path}")
    return cells


# ============================================================================
# Net activity
# ============================================================================

def read_activity(path, scope):
    header = []
    nets = {}
    instances = []
    depth = 0
    with open(path) as activity:
        for line in activity:
            stripped = line.strip()
            unescaped = re.sub(r"\\.", "", stripped)
            if stripped.startswith("(INSTANCE"):
                instances.append((depth, stripped.split(None, 1)[1].replace("\\", "")))
            elif depth == 1 and stripped.startswith("("):
                header.append(stripped)
            elif instances and [name for _, name in instances] == scope:
                match = NET_ENTRY.match(stripped)
                if match:
                    name = match.group(1).replace("\\", "")
                    nets[name] = tuple(int(value) for value in match.groups()[1:])
            depth += unescaped.count("(") - unescaped.count(")")
            while instances and depth <= instances[-1][0]:
                instances.pop()
    if depth != 0:
        raise SystemExit(f"power_pins: unbalanced activity file {path}")
    if not nets:
        raise SystemExit(f"power_pins: no net of scope {'/'.join(scope)} in {path}")
    return header, nets


# ============================================================================
# Pin activity
# ============================================================================

def write_pins(path, header, scope, cells, nets):
    constants = {"1'b0", "1'b1", "1'h0", "1'h1"}
    missing = []
    pins = 0
    with open(path, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for name in scope:
            out.write(f"(INSTANCE {saif_name(name)}\n")
        out.write("(NET\n")
        for name, values in sorted(nets.items()):
            out.write(f"({saif_name(name)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))\n")
        out.write(")\n")
        for cell, _, connections in cells:
            out.write(f"(INSTANCE {saif_name(cell)}\n(NET\n")
            for pin, net in connections:
                if net in constants or net == "":
                    continue
                values = nets.get(net)
                if values is None:
                    missing.append(f"{cell}/{pin} {net}")
                    continue
                out.write(f"({saif_name(pin)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))\n")
                pins += 1
            out.write(")\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")
    return pins, missing


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: power_pins.py NETLIST NET_SAIF SCOPE PIN_SAIF")
    netlist_path, activity_path, scope_text, output_path = sys.argv[1:]
    scope = scope_text.split("/")

    cells = read_netlist(netlist_path)
    header, nets = read_activity(activity_path, scope)
    pins, missing = write_pins(output_path, header, scope, cells, nets)

    print(f"power_pins: {len(cells)} cells, {len(nets)} nets, {pins} pins annotated")
    if missing:
        for line in missing[:10]:
            print(f"power_pins: no activity for {line}")
        raise SystemExit(f"power_pins: {len(missing)} pins without activity")


if __name__ == "__main__":
    main()
