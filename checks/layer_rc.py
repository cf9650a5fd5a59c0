#!/usr/bin/env python3
"""Per-layer resistance and capacitance of routed wire, from the extraction of the block."""

import argparse
import math
import re
import sys

LEAST_WIRE = 1000.0      # um on a layer before it gets a value or a verdict
TOLERANCE = 0.05
CAPACITANCE_SECTIONS = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


def fail(text):
    raise SystemExit(f"layer_rc: {text}")


# LEF
def read_lef(path):
    """Routing layers in stack order, cut layer resistances and via masters."""
    routing = []
    cut_resistance = {}
    vias = {}
    layer = None
    layer_type = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if key == "LAYER" and via is None and len(words) == 2:
                layer, layer_type = words[1], None
            elif key == "TYPE" and layer is not None and via is None:
                layer_type = words[1].rstrip(";").upper()
                if layer_type == "ROUTING":
                    routing.append(layer)
            elif key == "RESISTANCE" and layer is not None and via is None and layer_type == "CUT":
                cut_resistance[layer] = float(words[1].rstrip(";"))
            elif key == "VIA" and len(words) >= 2:
                via = {"name": words[1], "layers": [], "resistance": None}
                layer = None
            elif via is not None and key == "RESISTANCE":
                via["resistance"] = float(words[1].rstrip(";"))
            elif via is not None and key == "LAYER":
                name = words[1].rstrip(";")
                if name not in via["layers"]:
                    via["layers"].append(name)
            elif via is not None and key == "END" and len(words) > 1 and words[1] == via["name"]:
                vias[via["name"]] = via
                via = None
            elif key == "END" and layer is not None and len(words) > 1 and words[1] == layer:
                layer = None
    if not routing:
        fail(f"no routing layers in {path}")
    for via in vias.values():
        cuts = [name for name in via["layers"] if name not in routing]
        metals = [name for name in via["layers"] if name in routing]
        if len(cuts) != 1 or len(metals) != 2:
            fail(f"via {via['name']} has layers {via['layers']}")
        via["cut"] = cuts[0]
        via["metals"] = sorted(metals, key=routing.index)
        if via["resistance"] is None:
            via["resistance"] = cut_resistance.get(cuts[0], 0.0)
    return routing, cut_resistance, vias


# DEF
def def_statements(lines, section):
    """Statements of a DEF section, as lists of words, up to its END line."""
    words = []
    for line in lines:
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"DEF section {section} has no end")


def read_def(path, routing, cut_resistance, vias):
    """Per net: routed length per layer in um, via count and resistance, use and rule."""
    vias = dict(vias)
    nets = {}
    units = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "VIAS":
                for statement in def_statements(lines, "VIAS"):
                    via = via_of_def(statement, routing, cut_resistance)
                    vias[via["name"]] = via
            elif words[0] == "NETS":
                if units is None:
                    fail(f"no UNITS line before NETS in {path}")
                for statement in def_statements(lines, "NETS"):
                    name, net = net_of_def(statement, routing, vias, units)
                    nets[name] = net
    if not nets:
        fail(f"no NETS section in {path}")
    return nets


def via_of_def(words, routing, cut_resistance):
    name = words[1]
    if "LAYERS" not in words:
        fail(f"DEF via {name} is not given by a via rule")
    index = words.index("LAYERS")
    bottom, cut, top = words[index + 1:index + 4]
    cuts = 1
    if "ROWCOL" in words:
        index = words.index("ROWCOL")
        cuts = int(words[index + 1]) * int(words[index + 2])
    return {"name": name, "cut": cut, "metals": sorted([bottom, top], key=routing.index),
            "resistance": cut_resistance.get(cut, 0.0) / cuts}


def net_of_def(words, routing, vias, units):
    # Names are compared without escapes, which the DEF and the SPEF place differently.
    name = words[1].replace("\\", "")
    net = {"use": "SIGNAL", "rule": "-", "pins": 0, "length": dict.fromkeys(routing, 0.0), "vias": 0,
           "via_resistance": 0.0}
    length = net["length"]
    position = 2
    while position < len(words) and words[position] == "(":
        net["pins"] += 1
        position = words.index(")", position) + 1
    layer = None
    last = None
    routed = False
    while position < len(words):
        word = words[position]
        if word == "+":
            keyword = words[position + 1]
            position += 2
            routed = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if keyword == "USE":
                net["use"] = words[position]
                position += 1
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = words[position]
                position += 1
            elif routed:
                layer, last = words[position], None
                position += 1
        elif not routed or word == ";":
            position += 1
        elif word == "NEW":
            layer, last = words[position + 1], None
            position += 2
        elif word == "TAPER":
            position += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif word == "RECT":
            # Patches are left out: the extraction drops them.
            position = words.index(")", position + 2) + 1
        elif word == "VIRTUAL":
            end = words.index(")", position)
            last = point(words[position + 2:end], last, name)
            position = end + 1
        elif word == "(":
            end = words.index(")", position)
            here = point(words[position + 1:end], last, name)
            if last is not None:
                if layer not in length:
                    fail(f"net {name} has wire on {layer}, which is no routing layer")
                length[layer] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
            last = here
            position = end + 1
        elif word in vias:
            via = vias[word]
            net["vias"] += 1
            net["via_resistance"] += via["resistance"]
            bottom, top = via["metals"]
            layer = top if layer == bottom else bottom
            position += 1
        else:
            fail(f"net {name}: cannot read '{word}' in its routing")
    return name, net


def point(words, last, name):
    if len(words) < 2 or (last is None and "*" in words[:2]):
        fail(f"net {name}: bad point {words}")
    x = last[0] if words[0] == "*" else int(words[0])
    y = last[1] if words[1] == "*" else int(words[1])
    return (x, y)


# SPEF
UNIT_SCALE = {"OHM": 1.0, "KOHM": 1e3, "PF": 1.0, "FF": 1e-3, "NF": 1e3}


def read_spef(path):
    """Per net: total capacitance in pF (couplings counted whole) and the sum of its resistors in ohm."""
    names = {}
    nets = {}
    resistance_scale = capacitance_scale = None
    pin_cap = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            if line[0] == "*":
                words = line.split()
                key = words[0]
                if key == "*D_NET":
                    if capacitance_scale is None:
                        fail(f"no *C_UNIT before the nets of {path}")
                    name = names.get(words[1], words[1].replace("\\", ""))
                    current = [float(words[2]) * capacitance_scale, 0.0]
                    nets[name] = current
                    section = None
                elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = key
                elif key == "*END":
                    current, section = None, None
                elif key == "*R_NET":
                    fail(f"reduced nets in {path}")
                elif section == "*NAME_MAP" and key[1:].isdigit():
                    names[key] = words[1].replace("\\", "")
                elif key == "*R_UNIT":
                    resistance_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif key == "*C_UNIT":
                    capacitance_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif key == "*DESIGN_FLOW":
                    found = re.search(r'"PIN_CAP (\w+)"', line)
                    pin_cap = found.group(1) if found else None
                elif current is None:
                    section = key
                continue
            if section == "*RES":
                words = line.split()
                if len(words) != 4:
                    fail(f"unreadable resistor in {path}: {line.strip()}")
                current[1] += float(words[3]) * resistance_scale
    if not nets:
        fail(f"no nets in {path}")
    if pin_cap != "NONE":
        fail(f"{path} does not say PIN_CAP NONE, so its totals may hold pin capacitance")
    return nets


# EXTRACTION RULES
def write_doubled_rules(rules_path, routing, layer, out_path):
    """A copy of the rules in which the resistance and the capacitance of one routing layer are doubled."""
    number = routing.index(layer) + 1
    text = open(rules_path).read().split("\n")
    count = next((int(line.split()[1]) for line in text if line.startswith("LayerCount")), None)
    if count != len(routing):
        fail(f"{rules_path} has {count} layers, the LEF {len(routing)} routing layers")
    section = None
    changed = {"resistance": 0, "capacitance": 0}
    for index, line in enumerate(text):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
            section = (int(words[1]), words[2])
        elif section and section[0] == number and len(words) == 4 and words[0][0].isdigit():
            if section[1] == "RESOVER":
                words[3] = repr(2 * float(words[3]))
                changed["resistance"] += 1
            elif section[1] in CAPACITANCE_SECTIONS:
                words[1] = repr(2 * float(words[1]))
                words[2] = repr(2 * float(words[2]))
                changed["capacitance"] += 1
            else:
                fail(f"unknown section Metal {number} {section[1]} in {rules_path}")
            text[index] = " ".join(words)
    for quantity, lines in changed.items():
        if lines == 0:
            fail(f"no {quantity} of {layer} (Metal {number}) in {rules_path}")
    with open(out_path, "w") as out:
        out.write("\n".join(text))


# NET TABLE
def write_nets(args):
    routing, cut_resistance, vias = read_lef(args.lef)
    nets = read_def(args.def_file, routing, cut_resistance, vias)
    extracted = read_spef(args.spef)
    doubled = {}
    for entry in args.doubled:
        layer, path = entry.split("=", 1)
        doubled[layer] = read_spef(path)
    unknown = [name for name in extracted if name not in nets]
    if unknown:
        fail(f"{len(unknown)} extracted nets are not in {args.def_file}, {unknown[0]} first")
    layers = args.layers
    for layer in layers:
        if layer not in routing:
            fail(f"{layer} is no routing layer of {args.lef}")
        if layer not in doubled:
            fail(f"no extraction with the resistance and capacitance of {layer} doubled")
    with open(args.out, "w") as out:
        columns = ["net", "use", "rule", "pins"] + [f"length:{layer}" for layer in layers] + \
            ["vias", "via_resistance", "capacitance", "resistance"] + [f"resistance:{layer}" for layer in layers] + \
            [f"capacitance:{layer}" for layer in layers]
        out.write("\t".join(columns) + "\n")
        for name, net in nets.items():
            wire = sum(net["length"].values())
            if wire == 0 and net["vias"] == 0:
                continue
            for layer in routing:
                if layer not in layers and net["length"][layer] > 0:
                    fail(f"net {name} has wire on {layer}, outside {' '.join(layers)}")
            row = [name, net["use"], net["rule"], str(net["pins"])]
            row += [f"{net['length'][layer]:.3f}" for layer in layers]
            row += [str(net["vias"]), f"{net['via_resistance']:.4f}"]
            if name in extracted:
                capacitance, resistance = extracted[name]
                row += [f"{capacitance:.6e}", f"{resistance:.4f}"]
                for layer in layers:
                    if name not in doubled[layer]:
                        fail(f"net {name} is missing from the extraction with {layer} doubled")
                    row.append(f"{doubled[layer][name][1] - resistance:.4f}")
                for layer in layers:
                    row.append(f"{doubled[layer][name][0] - capacitance:.6e}")
            else:
                row += ["missing", "missing"] + ["missing"] * (2 * len(layers))
            out.write("\t".join(row) + "\n")


def read_nets(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["net", "use", "rule", "pins"]:
            fail(f"{path} has no net table header")
        layers = [column.split(":", 1)[1] for column in header if column.startswith("length:")]
        nets = []
        for number, line in enumerate(table, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                fail(f"{path} line {number} has {len(values)} fields, not {len(header)}")
            row = dict(zip(header, values))
            net = {"name": row["net"], "use": row["use"], "rule": row["rule"], "missing": row["capacitance"] == "missing",
                   "length": {layer: float(row[f"length:{layer}"]) for layer in layers},
                   "via_resistance": float(row["via_resistance"])}
            if not net["missing"]:
                net["capacitance"] = float(row["capacitance"])
                net["resistance"] = float(row["resistance"])
                net["layer_resistance"] = {layer: float(row[f"resistance:{layer}"]) for layer in layers}
                if f"capacitance:{layers[0]}" not in row:
                    fail(f"{path} has no capacitance by layer; make it again")
                net["layer_capacitance"] = {layer: float(row[f"capacitance:{layer}"]) for layer in layers}
            net["wire"] = sum(net["length"].values())
            nets.append(net)
    if not nets:
        fail(f"{path} holds no nets")
    return layers, nets


def judged_nets(nets):
    """Routed nets of default width with an extraction and at least 1 um of wire."""
    return [net for net in nets if not net["missing"] and net["rule"] == "-" and net["wire"] >= 1.0]


# TABLE
def write_table(args):
    layers, nets = read_nets(args.nets)
    missing = [net["name"] for net in nets if net["missing"] and net["wire"] > 0]
    if missing:
        fail(f"{len(missing)} routed nets have no extraction, {missing[0]} first")
    nets = judged_nets(nets)
    wire = {layer: sum(net["length"][layer] for net in nets) for layer in layers}
    fitted = [layer for layer in layers if wire[layer] >= LEAST_WIRE]
    if not fitted:
        fail("no layer carries enough wire")
    capacitance = {layer: sum(net["layer_capacitance"][layer] for net in nets) / wire[layer] for layer in fitted}
    resistance = {layer: sum(net["layer_resistance"][layer] for net in nets) / wire[layer] for layer in fitted}
    for layer in fitted:
        if capacitance[layer] <= 0 or resistance[layer] <= 0:
            fail(f"{layer}: capacitance {capacitance[layer]:.3e} pF/um, resistance {resistance[layer]:.4f} ohm/um")

    kinds = {"signal": [net for net in nets if net["use"] != "CLOCK"], "clock": [net for net in nets if net["use"] == "CLOCK"]}
    mean = {}
    for kind, members in kinds.items():
        total = sum(net["wire"] for net in members)
        if total == 0:
            fail(f"no {kind} wire")
        mean[kind] = (sum(sum(net["layer_resistance"].values()) for net in members) / total,
                      sum(net["capacitance"] for net in members) / total)

    with open(args.out, "w") as out:
        out.write(f"# Generated by checks/layer_rc.py (make layer-rc-table) from run {args.run}.\n")
        out.write(f"# Values are per um of routed wire, from the nominal extraction of {len(nets)} nets. Resistance\n")
        out.write("# (kohm) and capacitance (pF) are the rise of the nets' resistance and capacitance when the\n")
        out.write("# rules double the layer's, over the layer's routed length. Each corner scales the capacitance.\n")
        for layer in layers:
            if layer not in fitted:
                out.write(f"# {layer}: {wire[layer]:.0f} um of routed wire in this run, so no value is set.\n")
        for layer in fitted:
            out.write(f"set_layer_rc -layer {layer} -resistance {resistance[layer] / 1000:.4e} "
                      f"-capacitance {capacitance[layer]:.4e}\n")
        out.write("# Placement estimates take the extracted values over the routed length of all signal and all clock wire.\n")
        for kind in ("signal", "clock"):
            out.write(f"set_wire_rc -{kind} -resistance {mean[kind][0] / 1000:.4e} -capacitance {mean[kind][1]:.4e}\n")

    with open(args.report, "w") as report:
        report.write(f"layer RC table from run {args.run}\n")
        report.write(f"nets {len(nets)} ({len(kinds['clock'])} clock); left out: non-default rule, no extraction, under 1 um\n\n")
        report.write(f"{'layer':10} {'wire um':>12} {'ohm/um':>9} {'fF/um':>7} {'signal fF/um':>13} {'clock fF/um':>12}\n")
        apart = {kind: {layer: sum(net["layer_capacitance"][layer] for net in members) /
                        max(sum(net["length"][layer] for net in members), 1e-9) for layer in fitted}
                 for kind, members in kinds.items()}
        for layer in layers:
            if layer in fitted:
                report.write(f"{layer:10} {wire[layer]:12.0f} {resistance[layer]:9.4f} {capacitance[layer] * 1000:7.4f} "
                             f"{apart['signal'].get(layer, 0) * 1000:13.4f} {apart['clock'].get(layer, 0) * 1000:12.4f}\n")
            else:
                report.write(f"{layer:10} {wire[layer]:12.0f} {'-':>9} {'-':>7}\n")
        errors = [(sum(capacitance[layer] * net["length"][layer] for layer in fitted) - net["capacitance"]) /
                  net["capacitance"] for net in nets if net["capacitance"] > 0]
        report.write(f"\ncapacitance of a net against its extraction: rms {100 * rms(errors):.1f}%, "
                     f"mean {100 * sum(errors) / len(errors):+.2f}%\n")
        rest = sum(net["capacitance"] - sum(net["layer_capacitance"].values()) for net in nets)
        total = sum(net["capacitance"] for net in nets)
        report.write(f"capacitance left over after the layers: {rest:.3f} pF of {total:.1f} pF ({100 * rest / total:+.3f}%)\n")
        rest = sum(net["resistance"] - net["via_resistance"] - sum(net["layer_resistance"].values()) for net in nets)
        total = sum(net["resistance"] for net in nets)
        report.write(f"resistance left over after the layers and the vias at the LEF's values: {rest:.1f} ohm "
                     f"of {total:.0f} ohm ({100 * rest / total:+.3f}%)\n")
        report.write(f"signal wire {mean['signal'][0]:.4f} ohm/um {1000 * mean['signal'][1]:.4f} fF/um, "
                     f"clock wire {mean['clock'][0]:.4f} ohm/um {1000 * mean['clock'][1]:.4f} fF/um\n")
    print(f"layer-rc-table: wrote {args.out} from {len(nets)} nets")


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values))


# CHECK
def read_table(path):
    values = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "set_wire_rc":
                continue
            if words[0] != "set_layer_rc":
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            options = dict(zip(words[1::2], words[2::2]))
            try:
                layer = options["-layer"]
                values[layer] = (1000 * float(options["-resistance"]), float(options["-capacitance"]))
            except (KeyError, ValueError):
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
    if not values:
        fail(f"no set_layer_rc line in {path}")
    return values


def check(args):
    layers, nets = read_nets(args.nets)
    table = read_table(args.table)
    lines = []

    def verdict(ok, text):
        lines.append(f"{'PASS' if ok else 'FAIL'} {text}")

    missing = [net["name"] for net in nets if net["missing"] and net["wire"] > 0]
    verdict(not missing, f"extraction: {len(missing)} routed nets without extracted values"
            + (f", {missing[0]} first" if missing else ""))
    nets = judged_nets(nets)
    for layer in args.layers:
        if layer not in layers:
            fail(f"{layer} is not in {args.nets}")
        wire = sum(net["length"][layer] for net in nets)
        if wire < LEAST_WIRE:
            verdict(False, f"{layer}: too little wire to judge, {wire:,.0f} um routed on it (at least "
                    f"{LEAST_WIRE:,.0f} um needed)" + ("" if layer in table else ", and the table gives it no value"))
            continue
        if layer not in table:
            verdict(False, f"{layer}: no value in {args.table} for its {wire:,.0f} um of routed wire")
            continue
        resistance, capacitance = table[layer]

        # RESISTANCE
        extracted = sum(net["layer_resistance"][layer] for net in nets) / wire
        error = resistance / extracted - 1
        verdict(abs(error) <= TOLERANCE, f"{layer} resistance: table {resistance:.4f} ohm/um, extracted "
                f"{extracted:.4f} ohm/um over all its {wire:,.0f} um of wire, {100 * error:+.2f}%")

        # CAPACITANCE
        extracted = sum(net["layer_capacitance"][layer] for net in nets) / wire
        error = capacitance / extracted - 1
        verdict(abs(error) <= TOLERANCE, f"{layer} capacitance: table {1000 * capacitance:.4f} fF/um, extracted "
                f"{1000 * extracted:.4f} fF/um over all its {wire:,.0f} um of wire, {100 * error:+.2f}%")

    failures = sum(line.startswith("FAIL") for line in lines)
    closing = f"check-layer-rc: {'PASS' if failures == 0 else 'FAIL'} ({failures} of {len(lines)} lines fail)"
    with open(args.report, "w") as report:
        first = open(args.table).readline().strip()
        report.write(f"table {args.table}\n  {first}\nextraction of {args.layout} ({args.nets})\n")
        report.write(f"Tolerance {100 * TOLERANCE:.0f}%. Resistance and capacitance are judged over all the wire of a "
                     f"layer, at least {LEAST_WIRE:,.0f} um, as the rise of each net's value when the rules double the "
                     f"layer's, and taken as the table takes them, so on the layout that made the table the two agree "
                     f"by construction.\n\n")
        report.write("\n".join(lines + [closing]) + "\n")
    print("\n".join(lines))
    print(closing)
    return 0 if failures == 0 else 1


# BROKEN TABLE
def write_broken(args):
    """The table with the changes of a test case: lines of LAYER resistance|capacitance FACTOR."""
    changes = []
    for line in open(args.case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[1] not in ("resistance", "capacitance"):
            fail(f"{args.case}: cannot read '{line.strip()}'")
        changes.append((words[0], words[1], float(words[2])))
    text = open(args.table).read().split("\n")
    for layer, quantity, factor in changes:
        pattern = re.compile(rf"^(set_layer_rc -layer {re.escape(layer)} .*-{quantity} )(\S+)")
        found = [index for index, line in enumerate(text) if pattern.match(line)]
        if len(found) != 1:
            fail(f"{args.table} has no single {quantity} line for {layer}")
        index = found[0]
        text[index] = pattern.sub(lambda m: f"{m.group(1)}{float(m.group(2)) * factor:.4e}", text[index])
    with open(args.out, "w") as out:
        out.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    rules = commands.add_parser("rules", help="copies of the extraction rules, each with one layer's resistance and capacitance doubled")
    rules.add_argument("--lef", required=True)
    rules.add_argument("--rules", required=True)
    rules.add_argument("--layers", nargs="+", required=True)
    rules.add_argument("--out", required=True, help="folder for LAYER.rules")

    nets = commands.add_parser("nets", help="per-net wire and extracted values")
    nets.add_argument("--lef", required=True)
    nets.add_argument("--def", dest="def_file", required=True)
    nets.add_argument("--spef", required=True)
    nets.add_argument("--doubled", nargs="+", required=True, help="LAYER=SPEF, extracted with that layer's resistance and capacitance doubled")
    nets.add_argument("--layers", nargs="+", required=True)
    nets.add_argument("--out", required=True)

    table = commands.add_parser("table", help="the set_layer_rc table")
    table.add_argument("--nets", required=True)
    table.add_argument("--run", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("--report", required=True)

    judge = commands.add_parser("check", help="the table against the extraction, layer by layer")
    judge.add_argument("--nets", required=True)
    judge.add_argument("--table", required=True)
    judge.add_argument("--layers", nargs="+", required=True)
    judge.add_argument("--report", required=True)
    judge.add_argument("--layout", required=True, help="the database that was extracted, for the report")

    broken = commands.add_parser("break", help="a table with the changes of a test case")
    broken.add_argument("--table", required=True)
    broken.add_argument("--case", required=True)
    broken.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "rules":
        routing, _, _ = read_lef(args.lef)
        for layer in args.layers:
            if layer not in routing:
                fail(f"{layer} is no routing layer of {args.lef}")
            write_doubled_rules(args.rules, routing, layer, f"{args.out}/{layer}.rules")
    elif args.command == "nets":
        write_nets(args)
    elif args.command == "table":
        write_table(args)
    elif args.command == "check":
        return check(args)
    elif args.command == "break":
        write_broken(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
