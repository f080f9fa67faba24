#!/usr/bin/env python3
# ============================================================================
# gate_share.py
# Share of flip-flops clocked through a clock gate
# ============================================================================

import re
import sys

TARGET_PCT = 90.0
MAX_DEPTH  = 64
SHOW_LIMIT = 12

FLOP       = re.compile(r"sg13g2_s?df\w*$")
GATE       = re.compile(r"sg13g2_slgcp_\d+$")
BUFFER     = re.compile(r"sg13g2_buf_\d+$")
INVERTER   = re.compile(r"sg13g2_inv_\d+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE   = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN     = re.compile(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", re.S)
KEYWORDS   = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def net_name(text):
    return re.sub(r"\s+", "", text)


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise ValueError(f"{path}: expected exactly one flat module")
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    flops   = {}
    drivers = {}
    aliases = {}
    for statement in statements(path):
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        if FLOP.match(cell):
            if "CLK" not in pins:
                raise ValueError(f"{path}: flip-flop {name} has no clock pin")
            flops[name] = pins["CLK"]
        elif GATE.match(cell):
            drivers[pins.get("GCLK")] = ("gate", name, None)
        elif BUFFER.match(cell):
            drivers[pins.get("X")] = ("buffer", name, pins.get("A"))
        elif INVERTER.match(cell):
            drivers[pins.get("Y")] = ("buffer", name, pins.get("A"))
    return flops, drivers, aliases


# A clock pin counts as gated when the walk back through buffers,
# inverters and plain assigns ends on the output of a clock gate.
def is_gated(net, drivers, aliases):
    for _ in range(MAX_DEPTH):
        while net in aliases:
            net = aliases[net]
        kind, _, source = drivers.get(net, (None, None, None))
        if kind == "gate":
            return True
        if kind != "buffer":
            return False
        net = source
    raise ValueError(f"clock path deeper than {MAX_DEPTH} cells at {net}")


def share(path):
    flops, drivers, aliases = read_netlist(path)
    if not flops:
        raise ValueError(f"{path}: no flip-flops found")
    ungated = sorted(name for name, clock in flops.items() if not is_gated(clock, drivers, aliases))
    gated   = len(flops) - len(ungated)
    return len(flops), gated, ungated


# ============================================================================
# Report
# ============================================================================

def main(paths):
    if not paths:
        print("usage: gate_share.py NETLIST.v [NETLIST.v ...]", file=sys.stderr)
        return 2

    lowest = None
    print(f"{'netlist':<48} {'flops':>8} {'gated':>8} {'share %':>8}")
    for path in paths:
        try:
            total, gated, ungated = share(path)
        except (OSError, ValueError) as error:
            print(f"gate_share: {error}", file=sys.stderr)
            return 2
        percent = 100.0 * gated / total
        print(f"{path:<48} {total:>8} {gated:>8} {percent:>8.2f}")
        for name in ungated[:SHOW_LIMIT]:
            print(f"    ungated  {name}")
        if len(ungated) > SHOW_LIMIT:
            print(f"    ungated  ... {len(ungated) - SHOW_LIMIT} more")
        lowest = percent if lowest is None else min(lowest, percent)

    print(f"FIGURE gated_flops_pct {lowest:.2f}")
    if lowest < TARGET_PCT:
        print(f"gate_share: FAIL, {lowest:.2f}% is under the specification's {TARGET_PCT:.0f}%")
        return 1
    print(f"gate_share: PASS, at least {TARGET_PCT:.0f}% on every netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
