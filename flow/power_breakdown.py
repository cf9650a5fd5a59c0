#!/usr/bin/env python3
"""Breaks a sign-off power report down by kind, by unit and by clock tree level."""
import argparse
import collections
import re
import sys

CLOCK_CELLS = re.compile(r'^sg13g2_(buf|inv|slgcp|dlygate)')
SEQUENTIAL = re.compile(r'^sg13g2_(s?dfr|dll|dlh|sdf)')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\($')
PIN = re.compile(r'\.(\w+)\((\\\S+ |[^()]*?)\)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_instances(path):
    rows = {}
    with open(path) as table:
        head = table.readline().rstrip('\n').split('\t')
        if head != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f"unexpected head line in {path}: {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_netlist(path):
    """Instance -> (cell, {pin: net}); escaped names lose their backslash."""
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    for block in text.split(';'):
        lines = block.strip().split('\n')
        match = INSTANCE.match(lines[0] + ' (') if lines and '(' not in lines[0] else None
        head = re.match(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\(', block.strip())
        if not head or head.group(1) in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        name = head.group(2).lstrip('\\')
        pins = {}
        for pin, net in PIN.findall(block[head.end():]):
            pins[pin] = net.strip().lstrip('\\')
        cells[name] = (head.group(1), pins)
    if not cells:
        fail(f"{path} holds no instance")
    return cells


def read_activity(path, frequency):
    rates = {}
    with open(path) as annotation:
        for line in annotation:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace('\\', '')] = (float(match.group(2)) / frequency, float(match.group(3)))
    if not rates:
        fail(f"{path} holds no activity")
    return rates


def read_wire_caps(path, nets):
    """Total wire capacitance, pF, of the named nets in a SPEF with a name map."""
    names = {}
    caps = {}
    wanted = set(nets)
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*'):
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        net = parts[1].strip().replace('\\', '')
                        if net in wanted:
                            names[parts[0]] = net
                        continue
                    in_map = False
                elif line.strip():
                    in_map = False
            if line.startswith('*D_NET'):
                _, key, cap = line.split()
                if key in names:
                    caps[names[key]] = float(cap)
    return caps


def unit_of(name):
    unit = name.split('.')[0]
    return re.sub(r'\[\d+\]$', '[*]', unit) if '.' in name else None


def group_of(name):
    return re.sub(r'\[\d+\]', '[*]', re.sub(r'\$_\w+$', '', name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--frequency', type=float, default=127.5e6)
    parser.add_argument('--clock-pin-pf', type=float, required=True, help="flop clock pin capacitance")
    parser.add_argument('--least-flops', type=int, default=16)
    args = parser.parse_args()

    power = read_instances(args.instances)
    netlist = read_netlist(args.netlist)
    activity = read_activity(args.activity, args.frequency)
    missing = [name for name in power if name not in netlist and not power[name][0].startswith(('sg13g2_fill', 'sg13g2_decap'))]
    if len(missing) > len(power) // 100:
        fail(f"{len(missing)} instances of the power report are not in the netlist, such as {missing[:3]}")

    # CLOCK NETWORK
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    clock_nets = {'clk', 'reg_clk'}
    clock_cells = {}
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell, pins = netlist[name]
            if name in clock_cells or not CLOCK_CELLS.match(cell) or pin not in ('A', 'CLK'):
                continue
            out = pins.get('X', pins.get('Y', pins.get('GCLK')))
            if out is None:
                fail(f"clock cell {name} ({cell}) has no output pin")
            clock_cells[name] = out
            clock_nets.add(out)
            frontier.append(out)

    # KINDS
    kinds = collections.OrderedDict((kind, [0.0, 0.0, 0.0, 0]) for kind in
                                    ('clock tree', 'sequential', 'combinational', 'macro'))
    units = collections.defaultdict(lambda: [0.0, 0.0, 0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name in clock_cells:
            kind = 'clock tree'
        elif cell.startswith('RM_'):
            kind = 'macro'
        elif SEQUENTIAL.match(cell):
            kind = 'sequential'
        else:
            kind = 'combinational'
        entry = kinds[kind]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
        if kind in ('sequential', 'macro'):
            unit = units[unit_of(name) or '(top)']
            unit[0 if kind == 'sequential' else 3] += total
            unit[2] += kind == 'sequential'

    # CLOCK TREE BY LEVEL
    # A leaf drives register clock pins; its switching splits into wire and
    # pin capacitance, and its power goes to the unit of most of its registers.
    sink_caps = read_wire_caps(args.spef, [clock_cells[name] for name in clock_cells])
    leaf = [0.0, 0.0, 0]
    upper = [0.0, 0.0, 0]
    gates = [0.0, 0.0, 0]
    pin_share = 0.0
    wire_share = 0.0
    for name, out in clock_cells.items():
        cell, internal, switching, leakage, total = power.get(name, (None, 0.0, 0.0, 0.0, 0.0))
        if cell is None:
            fail(f"clock cell {name} has no power row")
        flops = [load for load, pin in loads[out] if pin == 'CLK' and SEQUENTIAL.match(netlist[load][0])]
        if 'slgcp' in netlist[name][0]:
            target = gates
        elif flops:
            target = leaf
        else:
            target = upper
        target[0] += internal
        target[1] += switching
        target[2] += 1
        if flops:
            pins = len(flops) * args.clock_pin_pf
            wire = sink_caps.get(out)
            if wire is None:
                fail(f"no parasitics for clock net {out}")
            pin_share += switching * pins / (pins + wire)
            wire_share += switching * wire / (pins + wire)
            owners = collections.Counter(unit_of(flop) or '(top)' for flop in flops)
            units[owners.most_common(1)[0][0]][1] += total

    # REPORT
    total = sum(entry[0] + entry[1] + entry[2] for entry in kinds.values())
    print(f"Total {total * 1e3:.1f} mW, {len(power)} instances, {len(clock_cells)} clock tree cells\n")
    print("Kind | cells | internal mW | switching mW | leakage mW | total mW | share")
    for kind, (internal, switching, leakage, count) in kinds.items():
        print(f"{kind} | {count} | {internal * 1e3:.2f} | {switching * 1e3:.2f} | {leakage * 1e3:.3f} | "
              f"{(internal + switching + leakage) * 1e3:.2f} | {(internal + switching + leakage) / total:.1%}")
    print("\nClock tree part | cells | internal mW | switching mW")
    for label, (internal, switching, count) in (('upper levels', upper), ('leaf cells', leaf), ('clock gates', gates)):
        print(f"{label} | {count} | {internal * 1e3:.2f} | {switching * 1e3:.2f}")
    print(f"leaf switching: wires {wire_share * 1e3:.2f} mW, register clock pins {pin_share * 1e3:.2f} mW")

    print("\nUnit | flops | flops mW | leaf clock mW | macros mW | mW per flop incl. leaf")
    for unit, (flops_mw, leaf_mw, count, macro_mw) in sorted(units.items(), key=lambda item: -sum(item[1][:2]) - item[1][3]):
        per = (flops_mw + leaf_mw) / count * 1e6 if count else 0.0
        print(f"{unit} | {count} | {flops_mw * 1e3:.2f} | {leaf_mw * 1e3:.2f} | {macro_mw * 1e3:.2f} | {per:.2f} uW")

    # REGISTER GROUPS
    groups = collections.defaultdict(list)
    for name, (cell, *_rest) in power.items():
        if SEQUENTIAL.match(cell) and name not in clock_cells:
            rate = activity.get(name + '.Q')
            if rate is None:
                fail(f"no activity for {name}.Q")
            clock = activity.get(name + '.CLK')
            groups[group_of(name)].append((rate[0], clock[0] / 2 if clock else float('nan')))
    print(f"\nRegister group (at least {args.least_flops} flops) | flops | clock edges per cycle | "
          "Q toggles per cycle, mean | busiest bit")
    for group, bits in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(bits) < args.least_flops:
            continue
        mean = sum(bit[0] for bit in bits) / len(bits)
        edges = sum(bit[1] for bit in bits) / len(bits)
        print(f"{group} | {len(bits)} | {edges:.3f} | {mean:.4f} | {max(bit[0] for bit in bits):.4f}")

    # SRAM ACCESSES
    print("\nMacro pin | toggles per cycle | share of cycles high")
    for net in sorted(activity):
        if re.search(r'u_macro\.[AB]_(MEN|WEN|REN)$', net):
            rate, duty = activity[net]
            print(f"{net} | {rate:.4f} | {duty:.4f}")


if __name__ == '__main__':
    main()
