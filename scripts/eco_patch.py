#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Netlist difference of a functional change, as layout edits
# ============================================================================
"""Compares the synthesized netlist of a changed RTL with the one of the
released layout and writes the edits that bring the changed cones into the
layout database.

Synthesis restructures logic far from the change, so nets are compared by
function, not by structure: each net gets its values over 1,024 random
patterns, in which every flip-flop output, macro output and input port is an
independent source named alike in both netlists. An endpoint (a flip-flop or
macro input, or an output port) whose values differ, or that only one
netlist has, is changed. Its cone is copied from the new netlist until it
meets a net whose values a driver in the released layout also gives.
Equal values are not a proof; the equivalence check of the sign-off proves
the result.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

# ============================================================================
# Liberty pin directions
# ============================================================================


def read_directions(paths):
    outputs = defaultdict(set)
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line) and cell:
                    sequential.add(cell)
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return outputs, functions, sequential


def compile_function(text):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b0\b', 'ZERO', expression)
    expression = re.sub(r'\b1\b', 'ONE', expression)
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: m.group(1) if m.group(1) in ('ZERO', 'ONE') else f'v["{m.group(1)}"]', expression)
    return compile(expression.strip(), text, 'eval')


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def split_signals(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith('{'):
        inner = text[1:text.rindex('}')]
        return [clean(part) for part in inner.split(',')]
    return [clean(text)]


class Netlist:
    def __init__(self, path, outputs, functions, sequential):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r'(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$', statement)
            if match:
                name = clean(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
                continue
            if statement.startswith('wire') or statement.startswith('assign'):
                if statement.startswith('assign'):
                    raise SystemExit(f'eco_patch: assign statements are not read: {statement[:80]}')
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, flags=re.S)
            if not match:
                raise SystemExit(f'eco_patch: unread statement: {statement[:80]}')
            master = match.group(1)
            name = clean(match.group(2))
            pins = {}
            for pin, value in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^)]*\))*)\)', match.group(3)):
                signals = split_signals(value)
                if len(signals) == 1:
                    pins[pin] = signals[0]
                else:
                    width = len(signals)
                    for index, signal in enumerate(signals):
                        pins[f'{pin}[{width - 1 - index}]'] = signal
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                base = pin.split('[')[0]
                if base in outputs.get(master, ()):
                    if net in self.drivers:
                        raise SystemExit(f'eco_patch: net {net} has two drivers')
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = outputs
        self.functions = functions
        self.sequential = sequential
        self.signatures = {}

    def is_output(self, master, pin):
        return pin.split('[')[0] in self.outputs.get(master, ())

    def is_boundary(self, master):
        return master in self.sequential or master not in self.outputs or master.startswith('RM_')

    def signature(self, net):
        # Random-pattern value of the net over WIDTH patterns, with every
        # flip-flop, macro output and input port an independent source
        # seeded by its name. Equal values mean equal functions of those
        # sources, to a chance of 2**-WIDTH; the proof follows at sign-off.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in self.ports and self.ports[current] == 'input':
                self.signatures[current] = pattern('port', current)
                stack.pop()
                continue
            if current not in self.drivers:
                self.signatures[current] = pattern('undriven', current)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.cells[name]
            if self.is_boundary(master):
                self.signatures[current] = pattern('boundary', name, pin)
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins.items() if not self.is_output(master, p) and n]
            pending = [n for _, n in inputs if n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                raise SystemExit(f'eco_patch: no function for {master}/{pin}')
            values = {p: self.signatures[n] for p, n in inputs}
            self.signatures[current] = eval(function, {'ZERO': 0, 'ONE': MASK}, {'v': values}) & MASK
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary(master):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin) or not net:
                    continue
                result[(name, pin)] = self.signature(net)
        for port, direction in self.ports.items():
            if direction == 'output':
                result[('port', port)] = self.signature(port) if port in self.drivers else pattern('undriven', port)
        return result


WIDTH = 1024
MASK = (1 << WIDTH) - 1


def pattern(*parts):
    seed = hashlib.sha256('\x00'.join(parts).encode()).digest()
    value = 0
    while value.bit_length() < WIDTH - 64:
        seed = hashlib.sha256(seed).digest()
        value = (value << 256) | int.from_bytes(seed, 'big')
    return value & MASK


# ============================================================================
# Patch
# ============================================================================


def read_components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside and line.lstrip().startswith('- '):
                names.add(line.split()[1].replace('\\[', '[').replace('\\]', ']'))
    if not names:
        raise SystemExit(f'eco_patch: no components in {path}')
    return names


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist of the released layout')
    parser.add_argument('--changed', required=True, help='netlist of the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--layout', required=True, help='DEF of the released layout')
    parser.add_argument('--prefix', required=True, help='name prefix of new gates and nets')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    outputs, functions, sequential = read_directions(args.lib)
    base = Netlist(args.base, outputs, functions, sequential)
    changed = Netlist(args.changed, outputs, functions, sequential)

    base_endpoints = base.endpoints()
    changed_endpoints = changed.endpoints()
    # Every driver of the released netlist by value that the layout still
    # has, flip-flops and macros first. Layout repair removes synthesis
    # buffers and some gates, but never changes what a kept gate computes.
    layout = read_components(args.layout)
    known = defaultdict(list)
    for port, direction in base.ports.items():
        if direction == 'input':
            known[base.signature(port)].append(('port', port))
    for net, (name, pin) in sorted(base.drivers.items(), key=lambda item: not base.is_boundary(base.cells[item[1][0]][0])):
        if name in layout:
            known[base.signature(net)].append(('pin', name, pin))

    edited = sorted(key for key, value in changed_endpoints.items() if base_endpoints.get(key) != value)
    removed_cells = sorted({name for name, _ in base_endpoints if name != 'port' and name not in changed.cells})
    added_cells = sorted({name for name, _ in changed_endpoints if name != 'port' and name not in base.cells})

    # Copy of each changed cone down to nets that the layout already has
    new_cells = {}
    new_nets = {}
    connections = []
    sources = {}

    def source_of(net):
        if net in sources:
            return sources[net]
        signature = changed.signature(net)
        driver = changed.drivers.get(net)
        if driver and driver[0] in added_cells:
            result = [('pin', driver[0], driver[1])]
        elif signature in known and signature not in (0, MASK):
            result = known[signature][:8]
        elif driver is None:
            raise SystemExit(f'eco_patch: net {net} has no driver and no match in the released netlist')
        else:
            name, pin = driver
            master, pins = changed.cells[name]
            if changed.is_boundary(master):
                raise SystemExit(f'eco_patch: register {name} is neither new nor matched')
            # A constant gets a tie cell at each sink
            cell = f'{args.prefix}_{len(new_cells)}'
            new_cells[cell] = (name, master)
            result = [('pin', cell, pin)]
            if signature in (0, MASK):
                return result
            sources[net] = result
            for input_pin, input_net in sorted(pins.items()):
                if changed.is_output(master, input_pin) or not input_net:
                    continue
                connections.append((cell, input_pin, source_of(input_net)))
        sources[net] = result
        return result

    for name, pin in edited:
        if name == 'port':
            connections.append(('port', pin, source_of(pin)))
            continue
        net = changed.cells[name][1][pin]
        connections.append((name, pin, source_of(net)))

    # Report
    with open(args.report, 'w') as report:
        report.write(f'base        {args.base}\nchanged     {args.changed}\n\n')
        report.write(f'{"endpoints compared":28s} {len(changed_endpoints):8d}\n')
        report.write(f'{"endpoints changed":28s} {len(edited):8d}\n')
        report.write(f'{"registers added":28s} {len(added_cells):8d}\n')
        report.write(f'{"registers removed":28s} {len(removed_cells):8d}\n')
        report.write(f'{"gates copied":28s} {len(new_cells):8d}\n\n')
        for name in added_cells:
            report.write(f'added     {name} ({changed.cells[name][0]})\n')
        for name in removed_cells:
            report.write(f'removed   {name} ({base.cells[name][0]})\n')
        for name, pin in edited:
            report.write(f'changed   {name}/{pin}\n')
        for cell, (original, master) in new_cells.items():
            report.write(f'gate      {cell} {master} (from {original})\n')

    # Layout edits, read by the ECO stage
    with open(args.tcl, 'w') as tcl:
        tcl.write('# Generated by scripts/eco_patch.py from the netlists of the released layout\n')
        tcl.write(f'# and of the changed RTL; written at each build, never edited.\n\n')
        tcl.write('set eco_added_registers {\n')
        for name in added_cells:
            master, pins = changed.cells[name]
            gate = ''
            clock_net = pins.get('CLK', '')
            if clock_net in changed.drivers:
                gate = changed.drivers[clock_net][0]
            tcl.write(f'    {{{tcl_word(name)} {master} {tcl_word(gate)}}}\n')
        tcl.write('}\n\nset eco_removed_registers {\n')
        for name in removed_cells:
            tcl.write(f'    {tcl_word(name)}\n')
        tcl.write('}\n\nset eco_gates {\n')
        for cell, (original, master) in new_cells.items():
            tcl.write(f'    {{{cell} {master}}}\n')
        tcl.write('}\n\n# Sink instance and pin, and the drivers of its value in order of')
        tcl.write('\n# preference: pin INSTANCE PIN or port NAME\n')
        tcl.write('set eco_connections {\n')
        for cell, pin, source in connections:
            if cell in added_cells and pin == 'CLK':
                continue
            choices = ' '.join('{' + ' '.join(tcl_word(part) for part in choice) + '}' for choice in source)
            tcl.write(f'    {{{tcl_word(cell)} {tcl_word(pin)} {{{choices}}}}}\n')
        tcl.write('}\n')

    print(f'eco_patch: {len(edited)} endpoints changed, {len(added_cells)} registers added, '
          f'{len(removed_cells)} removed, {len(new_cells)} gates copied')
    return 0


if __name__ == '__main__':
    sys.exit(main())
