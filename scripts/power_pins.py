#!/usr/bin/env python3
# ============================================================================
# power_pins.py
# Net activity copied onto every cell pin
# ============================================================================

import re
import sys

CELL_TYPE      = re.compile(r"^(?:sg13g2_|RM_IHPSG13_)\w+$")
TOKEN          = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\[[^\]]*\]|[(){},.;:=]|\S")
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


# ============================================================================
# Netlist
# ============================================================================

# Synthesis writes one pin a line and the router packs the first pin beside
# the instance name, so the netlist is read as tokens, not lines.
def tokens_of(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_connection(tokens, position):
    nets = []
    depth = 0
    while True:
        token = tokens[position]
        position += 1
        if token == "(":
            depth += 1
        elif token == ")":
            if depth == 0:
                return nets, position
            depth -= 1
        elif token == "{" or token == "}" or token == ",":
            continue
        elif token.startswith("[") and nets:
            nets[-1] += token
        else:
            nets.append(plain_name(token))


def read_instance(tokens, position):
    connections = []
    while tokens[position] != ")":
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise SystemExit(f"power_pins: unparsed pin near {' '.join(tokens[position:position + 6])}")
        pin = tokens[position + 1]
        nets, position = read_connection(tokens, position + 3)
        if len(nets) == 1:
            connections.append((pin, nets[0]))
        else:
            # A concatenation lists the top bit first
            width = len(nets)
            for index, net in enumerate(nets):
                connections.append((f"{pin}[{width - 1 - index}]", net))
        if tokens[position] == ",":
            position += 1
    if tokens[position + 1] != ";":
        raise SystemExit(f"power_pins: unparsed instance end near {' '.join(tokens[position:position + 6])}")
    return connections, position + 2


def read_netlist(path):
    tokens = tokens_of(path)
    cells = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if CELL_TYPE.match(token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
            name = plain_name(tokens[position + 1])
            connections, position = read_instance(tokens, position + 3)
            cells.append((name, token, connections))
            continue
        if token == "endmodule":
            position += 1
            continue
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        position += 1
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
