#!/usr/bin/env python3
"""Functional ECO edits from the patched RTL's synthesized netlist and the routed layout's netlist.

Both netlists are simulated from the same random values on their common leaves (ports,
register, clock gate and macro outputs, matched by name). A sink (a register, clock gate
or macro input, or an output port) whose net differs between them changes. Its new cone
is copied from the patched netlist down to nets whose values the layout already carries,
and the layout's buffer trees are kept where every sink below a buffer changes alike.
Matching by simulation is only a search: the equivalence check of the finished layout
against the patched RTL is the proof. The edits are written as Tcl for the ECO stage.
"""
import argparse
import re
import subprocess
import sys
import zlib
from collections import defaultdict

import numpy

sys.setrecursionlimit(200000)

BUFFER = re.compile(r'^sg13g2_(buf_\d+|dlygate4sd\d_\d)$')
ANTENNA = re.compile(r'^sg13g2_antenna')
TIE = re.compile(r'^sg13g2_tie(lo|hi)$')
REGISTER_SUFFIX = re.compile(r'\$_\w+_$')
SCAN_PINS = ('SCD', 'SCE')
CLOCK_PINS = ('CLK',)

# Every other word of 64 patterns draws all leaf bits at one of these probabilities of a
# one, so that conditions on many bits (a count of zero, a full row) are reached; in the
# words between, each leaf draws at a probability of its own, so that mixed conditions are.
PROBABILITIES = (0.5, 0.1, 0.9, 0.02, 0.98, 0.003, 0.997, 0.3, 0.7, 0.0005, 0.9995, 0.05, 0.95, 0.2, 0.8, 0.5)
WORDS = 64
# A match needs this many ones and zeros, so that nearly constant nets are copied, not shared.
MIN_VARIETY = 16


# LIBERTY
def read_liberty(paths):
    """Output pins with their functions, and the sequential cells, of every cell."""
    functions = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block(text, match.end())
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                group = block(body, pin.end())
                group = re.sub(r'\b(pin|timing|internal_power)\s*\([^)]*\)\s*\{.*', '', group, flags=re.S)
                direction = re.search(r'direction\s*:\s*"?(\w+)', group)
                if direction and direction.group(1) == 'output':
                    function = re.search(r'function\s*:\s*"([^"]*)"', group)
                    pins[pin.group(2)] = function.group(1) if function else None
            functions[name] = pins
            if re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', body):
                sequential.add(name)
    return functions, sequential


def block(text, start):
    """The text of a brace group from just after its opening brace."""
    depth, index = 1, start
    while depth and index < len(text):
        character = text[index]
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        index += 1
    return text[start:index]


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if expression.strip() == '0':
        return lambda values, zero: zero
    if expression.strip() == '1':
        return lambda values, zero: ~zero
    code = compile(re.sub(r'\b([A-Za-z_]\w*)\b', r'values["\1"]', expression), text, 'eval')
    return lambda values, zero: eval(code, {}, {'values': values})


# NETLISTS
NAME = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, functions):
        self.insts = {}                    # name -> (cell, {pin: net})
        self.ports = {}                    # bit name -> direction
        self.driver = {}                   # net -> (inst, pin), ('', port) for an input
        self.loads = defaultdict(list)     # net -> [(inst, pin)], ('', port) for an output
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith(('module', 'endmodule', 'wire')):
                continue
            head = statement.split(None, 1)[0]
            if head == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled: {statement[:80]}')
            if head in ('input', 'output', 'inout'):
                declared = re.match(r'(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
                for port in re.findall(NAME, declared.group(5)):
                    port = net_name(port)
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{port}[{bit}]'] = head
                    else:
                        self.ports[port] = head
                continue
            match = re.match(r'(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit(f'{path}: statement not understood: {statement[:120]}')
            cell, inst, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)', body):
                expression = pin.group(2).strip()
                if expression.startswith('{'):
                    bits = [net_name(part) for part in re.findall(NAME, expression[1:-1])]
                    for offset, bit in enumerate(bits):
                        pins[f'{pin.group(1)}[{len(bits) - 1 - offset}]'] = bit
                elif expression:
                    pins[pin.group(1)] = net_name(expression)
            self.insts[inst] = (cell, pins)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('', port)
            else:
                self.loads[port].append(('', port))
        for inst, (cell, pins) in self.insts.items():
            if cell not in functions:
                raise SystemExit(f'{path}: cell {cell} of {inst} is in no Liberty file')
            for pin, net in pins.items():
                if is_output(functions, cell, pin):
                    if net in self.driver:
                        raise SystemExit(f'{path}: net {net} has two drivers')
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def is_output(functions, cell, pin):
    return pin in functions[cell] or pin.split('[')[0] in functions[cell]


def register_key(name):
    return REGISTER_SUFFIX.sub('', name)


# SIMULATION
class Simulation:
    """Values of every net over the random patterns; leaves take values by name."""

    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.values = {}
        self.zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        self.compiled = {}
        self.probability = numpy.repeat(numpy.array([PROBABILITIES[word % len(PROBABILITIES)]
                                                     for word in range(WORDS)]), 64).reshape(WORDS, 64)

    def boundary(self, cell):
        return cell in self.sequential or cell.startswith('RM_')

    def leaf(self, key):
        generator = numpy.random.default_rng(zlib.crc32(key.encode()))
        own = numpy.array(PROBABILITIES)[generator.integers(0, len(PROBABILITIES), WORDS)]
        probability = numpy.where(numpy.arange(WORDS)[:, None] % 2 == 0, self.probability, own[:, None])
        bits = generator.random((WORDS, 64)) < probability
        return numpy.packbits(bits, axis=1, bitorder='little').view(numpy.uint64).reshape(WORDS)

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f'undriven {net}'
        if driver[0] == '':
            return f'port {driver[1]}'
        inst, pin = driver
        cell = self.netlist.insts[inst][0]
        if self.boundary(cell):
            return f'leaf {register_key(inst)}/{pin}'
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf(key)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            cell, pins = self.netlist.insts[inst]
            inputs = [pins[name] for name in pins if not is_output(self.functions, cell, name)]
            waiting = [input_net for input_net in inputs if input_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            if (cell, pin) not in self.compiled:
                function = self.functions[cell][pin]
                if function is None:
                    raise SystemExit(f'cell {cell} pin {pin} has no function')
                self.compiled[(cell, pin)] = compile_function(function)
            arguments = {name: self.values[pins[name]] for name in pins if not is_output(self.functions, cell, name)}
            for name in re.findall(r'\b([A-Za-z_]\w*)\b', self.functions[cell][pin]):
                if name not in arguments:
                    arguments[name] = self.zero
            self.values[current] = self.compiled[(cell, pin)](arguments, self.zero)
            stack.pop()
        return self.values[net]

    def signature(self, net):
        return self.value(net).tobytes()

    def sinks(self):
        """Functional input pins of boundary cells by a name common to both netlists, and output ports."""
        result = {}
        for inst, (cell, pins) in self.netlist.insts.items():
            if not self.boundary(cell):
                continue
            for pin, net in pins.items():
                if is_output(self.functions, cell, pin) or pin in CLOCK_PINS:
                    continue
                if pin in SCAN_PINS and 'SCD' in pins:
                    continue
                result[(register_key(inst), pin)] = (inst, net)
        for port, direction in self.netlist.ports.items():
            if direction == 'output' and not port.startswith('scan_out'):
                result[('', port)] = ('', port)
        return result


# SAT CHECKS
# A match by simulation is taken only once the solver shows that no input
# makes the two nets differ; one that it cannot settle in time is not taken.
SOLVER_SECONDS = 20


class Miter:
    def __init__(self, functions):
        self.functions = functions
        self.tables = {}

    def table(self, cell, pin, inputs):
        if (cell, pin) not in self.tables:
            function = compile_function(self.functions[cell][pin])
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                for name in re.findall(r'\b([A-Za-z_]\w*)\b', self.functions[cell][pin]):
                    values.setdefault(name, 0)
                rows.append(function(values, 0) & 1)
            self.tables[(cell, pin)] = rows
        return self.tables[(cell, pin)]

    def encode(self, simulation, net, variables, leaves, clauses, tag):
        stack = [net]
        while stack:
            current = stack.pop()
            if (tag, current) in variables:
                continue
            key = simulation.leaf_key(current)
            if key is not None:
                if key not in leaves:
                    leaves[key] = len(leaves) + len(variables) + 1 + 1000000
                variables[(tag, current)] = leaves[key]
                continue
            inst, pin = simulation.netlist.driver[current]
            cell, pins = simulation.netlist.insts[inst]
            inputs = sorted(name for name in pins if not is_output(self.functions, cell, name))
            waiting = [pins[name] for name in inputs if (tag, pins[name]) not in variables]
            if waiting:
                stack.append(current)
                stack.extend(waiting)
                continue
            output = len(variables) + 1
            variables[(tag, current)] = output
            rows = self.table(cell, pin, inputs)
            for row, value in enumerate(rows):
                clause = []
                for index, name in enumerate(inputs):
                    variable = variables[(tag, pins[name])]
                    clause.append(-variable if (row >> index) & 1 else variable)
                clause.append(output if value else -output)
                clauses.append(clause)

    def equal(self, first, first_net, second, second_net, folder):
        variables, leaves, clauses = {}, {}, []
        self.encode(first, first_net, variables, leaves, clauses, 1)
        self.encode(second, second_net, variables, leaves, clauses, 2)
        a, b = variables[(1, first_net)], variables[(2, second_net)]
        clauses.append([a, b])
        clauses.append([-a, -b])
        numbering = {}
        def number(literal):
            variable = abs(literal)
            if variable not in numbering:
                numbering[variable] = len(numbering) + 1
            return numbering[variable] if literal > 0 else -numbering[variable]
        lines = [' '.join(str(number(literal)) for literal in clause) + ' 0' for clause in clauses]
        path = f'{folder}/miter.cnf'
        with open(path, 'w') as channel:
            channel.write(f'p cnf {len(numbering)} {len(lines)}\n' + '\n'.join(lines) + '\n')
        result = subprocess.run(['z3', f'-T:{SOLVER_SECONDS}', '-dimacs', path], capture_output=True, text=True)
        answer = result.stdout.split('\n', 1)[0].strip()
        if answer not in ('s SATISFIABLE', 's UNSATISFIABLE'):
            return None
        return answer == 's UNSATISFIABLE'


def variety(signature):
    ones = sum(bin(byte).count('1') for byte in signature)
    return min(ones, len(signature) * 8 - ones)


def cut_point(text, inst, pin, port):
    """The netlist text with one input pin of one instance driven by a new port instead."""
    found = re.search(r'\n  \w+ ' + re.escape('\\' + inst if not re.match(r'^[A-Za-z_]\w*$', inst) else inst)
                      + r'\s*\((.*?)\);', text, re.S)
    if not found:
        raise SystemExit(f'cut point {inst} not found')
    body = found.group(1)
    base, _, bit = pin.partition('[')
    connection = re.search(r'\.' + re.escape(base) + r'\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)', body)
    if not connection:
        raise SystemExit(f'cut point {inst}/{pin} not found')
    if bit:
        parts = [part.strip() for part in connection.group(1).strip()[1:-1].split(',')]
        parts[len(parts) - 1 - int(bit.rstrip(']'))] = port
        replacement = '{ ' + ', '.join(parts) + ' }'
    else:
        replacement = port
    body = body[:connection.start(1)] + replacement + body[connection.end(1):]
    return text[:found.start(1)] + body + text[found.end(1):]


def cut(released_path, patched_path, functions, sequential, folder, points=()):
    """Copies of both netlists in which each register that only the patched one has is an input,
    and each listed point is driven by an input of its own, so that a comparison finds the rest."""
    patched = Netlist(patched_path, functions)
    released = Netlist(released_path, functions)
    released_registers = {register_key(inst) for inst, (cell, pins) in released.insts.items()
                          if cell in sequential or cell.startswith('RM_')}
    texts = {'released': open(released_path).read(), 'patched': open(patched_path).read()}
    ports = []
    for inst, (cell, pins) in sorted(patched.insts.items()):
        if not (cell in sequential or cell.startswith('RM_')) or register_key(inst) in released_registers:
            continue
        text = texts['patched']
        found = re.search(r'\n  \w+ ' + re.escape('\\' + inst) + r'\s*\((.*?)\);', text, re.S)
        if not found or set(name for name in pins if is_output(functions, cell, name)) != {'Q'}:
            raise SystemExit(f'added register {inst} cannot be cut')
        port = f'eco_cut_{len(ports)}'
        ports.append(port)
        text = text[:found.start()] + text[found.end():]
        net = pins['Q']
        escaped = ('\\' + net + ' ') if not re.match(r'^[A-Za-z_]\w*$', net) else net
        text = re.sub(r'\n  wire ' + re.escape(escaped.strip()) + r'\s*;', '', text)
        text = text.replace('(' + escaped + ')', '(' + port + ')').replace('(' + escaped.strip() + ')', '(' + port + ')')
        texts['patched'] = text
    for number, (inst, pin) in enumerate(points):
        port = f'eco_point_{number}'
        ports.append(port)
        for name in texts:
            texts[name] = cut_point(texts[name], inst, pin, port)
    for name, text in texts.items():
        if ports:
            text, headers = re.subn(r'module (\w+)\(', lambda match: f'module {match.group(1)}({", ".join(ports)}, ', text, count=1)
            text, inputs = re.subn(r'\n(  input )', lambda match: '\n' + ''.join(f'  input {port};\n' for port in ports) + match.group(1), text, count=1)
            if headers != 1 or inputs != 1:
                raise SystemExit(f'{name}: the module header was not found')
        open(f'{folder}/{name}.v', 'w').write(text)
    print(f'eco cut: {len(ports)} added registers and found points made inputs')


def main():
    if len(sys.argv) > 1 and sys.argv[1] == 'cut':
        parser = argparse.ArgumentParser()
        parser.add_argument('command')
        parser.add_argument('--released', required=True)
        parser.add_argument('--patched', required=True)
        parser.add_argument('--liberty', action='append', required=True)
        parser.add_argument('--points', help='points already found, one "instance pin" a line')
        parser.add_argument('--out', required=True)
        args = parser.parse_args()
        functions, sequential = read_liberty(args.liberty)
        points = []
        if args.points:
            points = [tuple(line.split()) for line in open(args.points) if line.strip()]
        cut(args.released, args.patched, functions, sequential, args.out, points)
        return
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the released layout')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--changed', required=True, help='sinks that the equivalence check found changed, one "instance pin" a line')
    parser.add_argument('--work', default='.', help='folder for the solver files')
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    patched = Netlist(args.patched, functions)
    layout = Netlist(args.layout, functions)
    patched_values = Simulation(patched, functions, sequential)
    layout_values = Simulation(layout, functions, sequential)
    report = []

    # CHANGED SINKS
    patched_sinks = patched_values.sinks()
    layout_sinks = layout_values.sinks()
    patched_cells = {register_key(inst) for inst, (cell, pins) in patched.insts.items() if patched_values.boundary(cell)}
    layout_cells = {register_key(inst) for inst, (cell, pins) in layout.insts.items() if layout_values.boundary(cell)}
    added = sorted(patched_cells - layout_cells)
    removed = sorted(layout_cells - patched_cells)
    for name in removed:
        report.append(f'removed register: {name}')
    if removed:
        open(args.report, 'w').write('\n'.join(report) + '\n')
        raise SystemExit('the patch removes registers, clock gates or macros, which this ECO does not handle')
    known = set()
    for line in open(args.changed):
        if line.strip():
            inst, pin = line.split()
            known.add((register_key(inst) if inst != 'port' else '', pin))
    changed = {}
    for key, (inst, net) in sorted(patched_sinks.items()):
        if key[0] in added:
            continue
        if key not in layout_sinks:
            raise SystemExit(f'sink {key} of the patched netlist is not in the layout')
        layout_inst, layout_net = layout_sinks[key]
        if key in known:
            changed[(layout_inst, key[1])] = net
        elif patched_values.signature(net) != layout_values.signature(layout_net):
            raise SystemExit(f'sink {layout_inst}/{key[1]} differs in simulation but is not listed as changed')
    unknown = known - set(patched_sinks)
    if unknown:
        raise SystemExit(f'listed changes name no sink of the patched netlist: {sorted(unknown)[:5]}')

    # LAYOUT NETS BY VALUE
    by_signature = {}
    for net in layout.driver:
        signature = layout_values.signature(net)
        if variety(signature) < MIN_VARIETY:
            continue
        driver = layout.driver[net]
        rank = 1 if driver[0] and BUFFER.match(layout.insts[driver[0]][0]) else 0
        by_signature.setdefault(signature, []).append((rank, net))

    def layout_reference(net):
        driver = layout.driver[net]
        if driver[0] == '':
            return ('port', driver[1])
        return ('pin', driver[0], driver[1])

    def leaves(net, seen):
        """The sinks below a layout net, through its buffers; antenna cells are left out."""
        result = []
        for inst, pin in layout.loads.get(net, []):
            if inst == '':
                result.append(('', pin))
                continue
            cell, pins = layout.insts[inst]
            if ANTENNA.match(cell):
                continue
            if BUFFER.match(cell):
                output = [name for name in pins if is_output(functions, cell, name)]
                if output and pins[output[0]] not in seen:
                    seen.add(pins[output[0]])
                    result.extend(leaves(pins[output[0]], seen))
                continue
            result.append((inst, pin))
        return result

    # CONE COPY
    miter = Miter(functions)
    checks = {True: 0, False: 0, None: 0}
    refused = {}
    new_insts = []      # (name, cell, {pin: reference})
    resolved = {}
    counter = [0]

    def resolve(net):
        if net in resolved:
            return resolved[net]
        signature = patched_values.signature(net)
        for rank, candidate in sorted(by_signature.get(signature, []))[:3]:
            if candidate in refused.get(net, ()):
                continue
            verdict = miter.equal(patched_values, net, layout_values, candidate, args.work)
            checks[verdict] += 1
            if verdict:
                reference = layout_reference(candidate)
                resolved[net] = reference
                return reference
        driver = patched.driver.get(net)
        if driver is None or driver[0] == '':
            raise SystemExit(f'patched net {net} has no counterpart in the layout')
        inst, pin = driver
        cell, pins = patched.insts[inst]
        if patched_values.boundary(cell):
            raise SystemExit(f'output {inst}/{pin} has no counterpart in the layout')
        counter[0] += 1
        name = f'{args.prefix}{counter[0]}'
        reference = ('new', f'{name}_{pin}')
        resolved[net] = reference
        connections = {}
        for input_pin, input_net in pins.items():
            if is_output(functions, cell, input_pin):
                if input_pin != pin and layout_values is not None:
                    raise SystemExit(f'cell {inst} has two outputs in use')
                continue
            connections[input_pin] = resolve(input_net)
        connections[pin] = reference
        new_insts.append((name, cell, connections))
        return reference

    # ADDED REGISTERS
    # A register that synthesis of the patched RTL keeps and that of the
    # released RTL dropped takes the clock, reset and scan enable of a
    # register of the same name in the layout, and joins its scan chain
    # right after it.
    patched_names = {register_key(inst): inst for inst, (cell, pins) in patched.insts.items()
                     if patched_values.boundary(cell)}
    layout_names = {register_key(inst): inst for inst, (cell, pins) in layout.insts.items()
                    if layout_values.boundary(cell)}
    chain_reconnects = []
    chain_ends = {}
    chain_next = {}
    added_registers = []
    for key in added:
        inst = patched_names[key]
        cell, pins = patched.insts[inst]
        stem = re.sub(r'\[\d+\]$', '', key)
        siblings = sorted(name for name in layout_names if re.sub(r'\[\d+\]$', '', name) == stem)
        if not siblings:
            raise SystemExit(f'added register {inst} has no register of its name in the layout')
        sibling = layout_names[siblings[0]]
        output = [pin for pin in pins if is_output(functions, cell, pin)]
        if output != ['Q']:
            raise SystemExit(f'added register {inst} uses outputs {output}')
        # The layout writes brackets in cell names escaped, as the released registers have them.
        name = inst.replace('[', '\\[').replace(']', '\\]')
        resolved[pins['Q']] = ('new', f'{name}_Q')
        added_registers.append((inst, cell, pins, sibling))
        report.append(f'added register: {inst} (clock, reset and scan enable of {sibling}, '
                      f'and its place in the scan chain)')
    for inst, cell, pins, sibling in added_registers:
        sibling_pins = layout.insts[sibling][1]
        name = inst.replace('[', '\\[').replace(']', '\\]')
        connections = {'Q': resolved[pins['Q']]}
        for pin, net in pins.items():
            if pin in ('Q', 'D') + SCAN_PINS:
                continue
            if pin in sibling_pins and patched_values.signature(net) == layout_values.signature(sibling_pins[pin]):
                connections[pin] = ('pin', sibling, pin)
            else:
                raise SystemExit(f'added register {inst}: pin {pin} differs from {sibling}')
        connections['D'] = resolve(pins['D'])
        connections['SCE'] = ('pin', sibling, 'SCE')
        # Registers added beside one neighbour join the chain one after another.
        # In a netlist from before stitching, where the neighbour's scan input is
        # tied, the added register's is tied the same way.
        scan_driver = layout.driver.get(sibling_pins.get('SCD'), ('', ''))
        unstitched = bool(scan_driver[0]) and layout.insts[scan_driver[0]][0].startswith('sg13g2_tie')
        if unstitched:
            connections['SCD'] = ('pin', sibling, 'SCD')
        elif sibling in chain_ends:
            connections['SCD'] = chain_ends[sibling]
        else:
            following = [leaf for leaf in leaves(sibling_pins['Q'], {sibling_pins['Q']}) if leaf[1] == 'SCD']
            if len(following) != 1:
                raise SystemExit(f'the scan chain after {sibling} is not found in the layout')
            connections['SCD'] = ('pin', following[0][0], 'SCD')
            chain_next[sibling] = following[0][0]
        if not unstitched:
            chain_ends[sibling] = resolved[pins['Q']]
        new_insts.append((name, cell, connections))
    for sibling, following in chain_next.items():
        chain_reconnects.append((following, 'SCD', chain_ends[sibling]))

    targets = {}
    for (inst, pin), net in changed.items():
        targets[(inst, pin)] = resolve(net)

    # LAYOUT BUFFER TREES
    # A net whose every sink below its buffers changes to the same target moves
    # whole, with its buffers; otherwise each changed sink is reconnected alone.
    moves = []          # (layout net, reference): every load of the net moves
    reconnects = []     # (inst, pin, reference)
    done = set()

    def sink_net(inst, pin):
        return pin if inst == '' else layout.insts[inst][1].get(pin)

    def root(inst, pin):
        net = sink_net(inst, pin)
        while True:
            driver = layout.driver.get(net)
            if driver is None or driver[0] == '':
                return net
            cell, pins = layout.insts[driver[0]]
            if not BUFFER.match(cell):
                return net
            net = [pins[name] for name in pins if not is_output(functions, cell, name)][0]

    def place_tree(net):
        below = leaves(net, {net})
        wanted = {targets.get(leaf) for leaf in below}
        if below and None not in wanted and len(wanted) == 1:
            moves.append((net, wanted.pop()))
            done.update(below)
            return
        for inst, pin in layout.loads.get(net, []):
            cell = layout.insts[inst][0] if inst else ''
            if cell and BUFFER.match(cell):
                output = [name for name in layout.insts[inst][1] if is_output(functions, cell, name)][0]
                place_tree(layout.insts[inst][1][output])
            elif (inst, pin) in targets and (inst, pin) not in done:
                reconnects.append((inst, pin, targets[(inst, pin)]))
                done.add((inst, pin))

    roots = []
    for inst, pin in targets:
        net = root(inst, pin)
        if net not in roots:
            roots.append(net)
    for net in roots:
        place_tree(net)
    missing = set(targets) - done
    if missing:
        raise SystemExit(f'{len(missing)} changed sinks were not reached from their roots')

    # TCL EDITS
    def tcl_reference(reference):
        if reference[0] == 'new':
            return f'[eco_net new {{{reference[1]}}}]'
        if reference[0] == 'pin':
            return f'[eco_net pin {{{reference[1]}}} {{{reference[2]}}}]'
        return f'[eco_net port {{{reference[1]}}}]'

    lines = []
    for name, cell, connections in new_insts:
        lines.append(f'eco_inst {{{name}}} {cell}')
    for name, cell, connections in new_insts:
        for pin, reference in sorted(connections.items()):
            lines.append(f'eco_connect {{{name}}} {pin} {tcl_reference(reference)}')
    for net, reference in moves:
        lines.append(f'eco_move {{{net}}} {tcl_reference(reference)}')
    for inst, pin, reference in reconnects + chain_reconnects:
        if inst == '':
            lines.append(f'eco_port {{{pin}}} {tcl_reference(reference)}')
        else:
            lines.append(f'eco_connect {{{inst}}} {{{pin}}} {tcl_reference(reference)}')
    with open(args.tcl, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')

    # REPORT
    cells = defaultdict(int)
    for name, cell, connections in new_insts:
        cells[cell] += 1
    report.append(f'changed sinks: {len(changed)}')
    for inst, pin in sorted(changed):
        report.append(f'  {inst or "port"} {pin}')
    report.append(f'solver: {checks[True]} matches shown equal, {checks[False]} refused, {checks[None]} undecided')
    report.append(f'new cells: {len(new_insts)}')
    for cell in sorted(cells):
        report.append(f'  {cell} {cells[cell]}')
    report.append(f'nets moved with their buffers: {len(moves)}')
    for net, reference in moves:
        report.append(f'  {net}')
    report.append(f'sinks reconnected alone: {len(reconnects) + len(chain_reconnects)}')
    for inst, pin, reference in reconnects + chain_reconnects:
        report.append(f'  {inst or "port"} {pin}')
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print(f'eco cones: {len(changed)} changed sinks, {len(new_insts)} new cells, '
          f'{len(moves)} nets moved, {len(reconnects) + len(chain_reconnects)} sinks reconnected')


if __name__ == '__main__':
    main()
