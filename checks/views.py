import argparse
import hashlib
import json
import re
import sys

SUPPLY = ("POWER", "GROUND")
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
CHIP_LAYERS = ("TopVia2", "TopMetal2")
EPSILON = 0.0005


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failed = False

    def rule(self, rule, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        self.failed |= not passed

    def end(self):
        print(f"check-views-{self.name}: {'FAIL' if self.failed else 'PASS'}")
        return 1 if self.failed else 0


def read_lines(path):
    with open(path) as source:
        lines = [line.split() for line in source if line.strip()]
    if not lines:
        raise SystemExit(f"{path}: empty")
    return lines


def box(words):
    return tuple(float(word) for word in words)


def covered(target, rects):
    """True when the union of rects covers the target box."""
    x0, y0, x1, y1 = target
    cuts = [r for r in rects if r[0] < x1 and r[2] > x0 and r[1] < y1 and r[3] > y0]
    xs = sorted({x0, x1} | {min(max(r[0], x0), x1) for r in cuts} | {min(max(r[2], x0), x1) for r in cuts})
    ys = sorted({y0, y1} | {min(max(r[1], y0), y1) for r in cuts} | {min(max(r[3], y0), y1) for r in cuts})
    for left, right in zip(xs, xs[1:]):
        if right - left < EPSILON:
            continue
        column = [r for r in cuts if r[0] <= left + EPSILON and r[2] >= right - EPSILON]
        for bottom, top in zip(ys, ys[1:]):
            if top - bottom < EPSILON:
                continue
            if not any(r[1] <= bottom + EPSILON and r[3] >= top - EPSILON for r in column):
                return False
    return True


def expand(names):
    return [name.strip("` ") for name in names.split(",")]


def interface_edges(path):
    """Edge of every port from the port table of the interface."""
    edges = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^(``.*?``(?:,\s*``.*?``)*)\s+(in|out)\s+(\d+)\s+(west|east|south|north)\s", line)
            if match:
                for name in expand(match.group(1)):
                    edges[name] = match.group(4)
    if not edges:
        raise SystemExit(f"{path}: no port table found")
    return edges


def flow_setting(path, key):
    with open(path) as source:
        match = re.search(rf"^set fbc\({key}\)\s+(\S+)", source.read(), re.M)
    if not match:
        raise SystemExit(f"{path}: no setting {key}")
    return match.group(1)


def base_name(pin):
    return pin.split("[")[0]


# ABSTRACT
def check_abstract(args):
    verdict = Verdict("abstract")
    layout = read_lines(args.layout)
    abstract = read_lines(args.abstract)
    die = next(box(words[1:]) for words in layout if words[0] == "die")
    width, height = die[2] - die[0], die[3] - die[1]

    size = next((box(words[1:]) for words in abstract if words[0] == "size"), None)
    verdict.rule("outline", size is not None and abs(size[0] - width) < EPSILON and abs(size[1] - height) < EPSILON,
                 f"abstract {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um" if size else "no size")

    def shapes(lines, shift):
        found = {}
        for words in lines:
            if words[0] == "pin":
                x0, y0, x1, y1 = box(words[4:8])
                found.setdefault(words[1], []).append((words[2], words[3], (x0 - shift[0], y0 - shift[1], x1 - shift[0], y1 - shift[1])))
        return found

    drawn = shapes(layout, die[:2])
    written = shapes(abstract, (0.0, 0.0))
    signals = {name for name, items in drawn.items() if items[0][0] not in SUPPLY}
    written_signals = {name for name, items in written.items() if items[0][0] not in SUPPLY}
    missing = sorted(signals - written_signals)
    extra = sorted(written_signals - signals)
    verdict.rule("pins", not missing and not extra,
                 f"{len(written_signals)} signal pins in the abstract, {len(signals)} ports in the layout"
                 + (f"; missing {' '.join(missing[:8])}" if missing else "") + (f"; extra {' '.join(extra[:8])}" if extra else ""))

    ports = {words[0] for words in read_lines(args.ports)} - {"VDD", "VSS"}
    verdict.rule("netlist", ports == written_signals,
                 f"{len(ports)} netlist ports; differ: {' '.join(sorted(ports ^ written_signals)[:8]) or 'none'}")
    liberty = {words[1] for words in abstract if words[0] == "liberty"} - {"VDD", "VSS"}
    verdict.rule("liberty", liberty == written_signals,
                 f"{len(liberty)} Liberty pins; differ: {' '.join(sorted(liberty ^ written_signals)[:8]) or 'none'}")

    moved = []
    for name in sorted(signals & written_signals):
        a = sorted((layer, tuple(round(v, 3) for v in rect)) for _, layer, rect in drawn[name])
        b = sorted((layer, tuple(round(v, 3) for v in rect)) for _, layer, rect in written[name])
        if a != b:
            moved.append(name)
    verdict.rule("pin-shape", not moved, f"{len(moved)} pins differ in layer or place from the layout"
                 + (f": {' '.join(moved[:8])}" if moved else ""))

    edges = interface_edges(args.interface)
    layer_of = {"west": flow_setting(args.config, "pin_layer_h"), "east": flow_setting(args.config, "pin_layer_h"),
                "south": flow_setting(args.config, "pin_layer_v"), "north": flow_setting(args.config, "pin_layer_v")}
    off_edge, wrong_layer, unknown = [], [], []
    counts = {}
    for name in sorted(written_signals):
        edge = edges.get(base_name(name))
        if edge is None:
            unknown.append(name)
            continue
        counts[edge] = counts.get(edge, 0) + 1
        for _, layer, (x0, y0, x1, y1) in written[name]:
            touches = {"west": abs(x0) < EPSILON, "east": abs(x1 - width) < EPSILON,
                       "south": abs(y0) < EPSILON, "north": abs(y1 - height) < EPSILON}[edge]
            if not touches:
                off_edge.append(name)
            if layer != layer_of[edge]:
                wrong_layer.append(name)
    verdict.rule("pin-edge", not off_edge and not unknown,
                 ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
                 + (f"; off their edge of the interface: {' '.join(off_edge[:8])}" if off_edge else "")
                 + (f"; not in the interface: {' '.join(unknown[:8])}" if unknown else ""))
    verdict.rule("pin-layer", not wrong_layer, f"west and east on {layer_of['west']}, south and north on {layer_of['south']}"
                 + (f"; wrong layer: {' '.join(sorted(set(wrong_layer))[:8])}" if wrong_layer else ""))

    supply_problems = []
    for net in ("VDD", "VSS"):
        a = sorted((layer, tuple(round(v, 3) for v in rect)) for _, layer, rect in drawn.get(net, []))
        b = sorted((layer, tuple(round(v, 3) for v in rect)) for _, layer, rect in written.get(net, []))
        layers = {layer for layer, _ in b}
        if not b or a != b or layers != {"TopMetal1"}:
            supply_problems.append(f"{net} ({len(b)} shapes on {' '.join(sorted(layers)) or 'nothing'}, layout {len(a)})")
    verdict.rule("supply", not supply_problems,
                 f"VDD {len(written.get('VDD', []))} and VSS {len(written.get('VSS', []))} straps on TopMetal1, as in the layout"
                 if not supply_problems else "; ".join(supply_problems))

    obstructions = {}
    for words in abstract:
        if words[0] == "obs":
            obstructions.setdefault(words[1], []).append(box(words[2:6]))
    macros = [(words[1], box(words[2:6])) for words in layout if words[0] == "macro"]
    open_macros = []
    for name, (x0, y0, x1, y1) in macros:
        target = (x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
        for layer in MACRO_LAYERS:
            if not covered(target, obstructions.get(layer, [])):
                open_macros.append(f"{name} on {layer}")
    verdict.rule("obs-macros", macros and not open_macros,
                 f"{len(macros)} macros covered on {', '.join(MACRO_LAYERS)}" if not open_macros
                 else f"{len(open_macros)} uncovered: {'; '.join(open_macros[:6])}")

    straps = [rect for _, layer, rect in written.get("VDD", []) + written.get("VSS", []) if layer == "TopMetal1"]
    grid = obstructions.get("TopMetal1", [])
    open_straps = [rect for rect in straps if not covered(rect, grid)]
    verdict.rule("obs-grid", straps and not open_straps,
                 f"{len(straps)} TopMetal1 straps under {len(grid)} TopMetal1 obstructions, {len(open_straps)} uncovered")

    chip = [words for words in abstract if (words[0] == "obs" and words[1] in CHIP_LAYERS)
            or (words[0] == "pin" and words[3] in CHIP_LAYERS)]
    verdict.rule("chip-layers", not chip, f"{len(chip)} shapes on {' or '.join(CHIP_LAYERS)}")
    return verdict.end()


# ARCS
def read_slacks(path):
    slacks = {}
    for words in read_lines(path):
        if len(words) != 4:
            raise SystemExit(f"{path}: cannot read {' '.join(words)}")
        slacks[(words[0], words[2])] = None if words[3] == "none" else float(words[3])
    return slacks


def compare_slacks(verdict, rule, reference, other, tolerance, names):
    keys = sorted(set(reference) | set(other))
    only, beyond, compared, unconstrained = [], [], 0, 0
    worst = (0.0, None)
    for key in keys:
        a, b = reference.get(key, "absent"), other.get(key, "absent")
        if a is None and b is None:
            unconstrained += 1
            continue
        if a in (None, "absent") or b in (None, "absent"):
            only.append(f"{key[0]} {key[1]} ({names[0]} {a}, {names[1]} {b})")
            continue
        compared += 1
        difference = b - a
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > tolerance:
            beyond.append(f"{key[0]} {key[1]} {difference:+.4f}")
    where = f" at {worst[1][0]} {worst[1][1]}" if worst[1] else ""
    verdict.rule(rule, compared > 0 and not only and not beyond,
                 f"{compared} port checks compared, largest difference {worst[0]:+.4f} ns{where}, "
                 f"tolerance {tolerance:.3f} ns, {len(beyond)} beyond it; {unconstrained} without a path on either side"
                 + (f"; on one side only: {'; '.join(only[:6])}" if only else "")
                 + (f"; beyond: {'; '.join(beyond[:6])}" if beyond else ""))


def check_arcs(args):
    verdict = Verdict(f"liberty-{args.corner}")
    compare_slacks(verdict, f"arcs/{args.corner}", read_slacks(args.block), read_slacks(args.model), args.tolerance,
                   ("block", "model"))
    loaded = []
    count = 0
    for words in read_lines(args.annotation) if open(args.annotation).read().strip() else []:
        count += 1
        if words[0] != "unannotated" or int(words[2]) > 0:
            loaded.append(words[1])
    verdict.rule(f"parasitics/{args.corner}", not loaded,
                 f"{count} drivers without parasitics, all on nets without loads" if not loaded
                 else f"{len(loaded)} drivers with loads have no parasitics: {' '.join(loaded[:6])}")
    return verdict.end()


# SDC
def check_sdc(args):
    verdict = Verdict(f"sdc-{args.mode}")
    with open(args.sdc) as source:
        text = source.read()
    words = re.findall(r"^\s*(source|set|proc|if|foreach)\s|\[(expr)\b", text, re.M)
    words = [word for pair in words for word in pair if word]
    verdict.rule(f"numbers/{args.mode}", not words and "set_input_delay" in text and "set_output_delay" in text,
                 f"{text.count('set_input_delay')} input and {text.count('set_output_delay')} output delays as plain numbers"
                 + (f"; Tcl found: {' '.join(sorted(set(words)))}" if words else ""))
    compare_slacks(verdict, f"slacks/{args.mode}", read_slacks(args.source), read_slacks(args.written), args.tolerance,
                   ("source", "written"))
    return verdict.end()


# GDS
def check_gds(args):
    verdict = Verdict("gds")
    digest = hashlib.sha256()
    with open(args.gds, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    with open(args.report) as source:
        report = json.load(source)
    signed = [(path, value) for path, value in report["inputs"].items() if path.endswith(".gds")]
    verdict.rule("gds/inputs", len(signed) == 1, f"sign-off report names {len(signed)} GDS input(s)")
    match = len(signed) == 1 and signed[0][1] == digest.hexdigest()
    verdict.rule("gds/same", match, f"view sha256 {digest.hexdigest()[:16]}, sign-off's "
                 + (f"{signed[0][0]} {signed[0][1][:16]}" if signed else "none"))
    for check in ("drc", "lvs"):
        status = report["checks"].get(check, {}).get("status", "absent")
        verdict.rule(f"gds/{check}", status == "pass", f"sign-off {check} {status}")
    return verdict.end()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("--layout", required=True)
    abstract.add_argument("--abstract", required=True)
    abstract.add_argument("--ports", required=True)
    abstract.add_argument("--interface", required=True)
    abstract.add_argument("--config", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("--corner", required=True)
    arcs.add_argument("--block", required=True)
    arcs.add_argument("--model", required=True)
    arcs.add_argument("--annotation", required=True)
    arcs.add_argument("--tolerance", type=float, required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--written", required=True)
    sdc.add_argument("--tolerance", type=float, required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--report", required=True)
    args = parser.parse_args()
    handler = {"abstract": check_abstract, "arcs": check_arcs, "sdc": check_sdc, "gds": check_gds}[args.command]
    sys.exit(handler(args))


if __name__ == "__main__":
    main()
