#!/usr/bin/env python3
"""Block abstract held to a reference abstract: outline, origin and every pin's name, direction, use and shapes."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 5                    # differences printed for each rule


class LefError(Exception):
    pass


# LEF
def read_words(path):
    words = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for word in line.split("#", 1)[0].split():
                if word.endswith(";") and word != ";":
                    words.append((word[:-1], number))
                    word = ";"
                words.append((word, number))
    return words


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = read_words(path)
        self.at = 0

    def error(self, text, line):
        raise LefError(f"{self.path} line {line}: {text}")

    def done(self):
        return self.at >= len(self.words)

    def word(self):
        if self.done():
            raise LefError(f"{self.path}: ends inside a block or statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        words = []
        while True:
            text, line = self.word()
            if text == ";":
                return words
            words.append(text)

    def numbers(self, words, line):
        try:
            return tuple(Decimal(word) for word in words)
        except InvalidOperation:
            self.error(f"not a number in {' '.join(words)}", line)


def read_shapes(reader, keep):
    """Shapes of a PORT or OBS block up to its END, as (layer, kind, coordinates)."""
    shapes = []
    layer = None
    while True:
        key, line = reader.word()
        word = key.upper()
        if word == "END":
            return shapes
        values = reader.statement()
        if word == "LAYER":
            if len(values) != 1:
                reader.error(f"LAYER with options: {' '.join(values)}", line)
            layer = values[0]
        elif word in ("RECT", "POLYGON"):
            if values and values[0].upper() == "MASK":
                values = values[2:]
            points = reader.numbers(values, line)
            if layer is None:
                reader.error(f"{word} before any LAYER", line)
            if word == "RECT":
                if len(points) != 4:
                    reader.error(f"RECT with {len(points)} numbers", line)
                points = (min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3]))
            elif len(points) < 6 or len(points) % 2:
                reader.error(f"POLYGON with {len(points)} numbers", line)
            if keep:
                shapes.append((layer, word, points))
        elif word == "CLASS" and keep:
            continue
        else:
            reader.error(f"unknown statement {key}", line)


def read_pin(reader, name, line):
    pin = {"direction": None, "use": None, "ports": [], "line": line}
    while True:
        key, line = reader.word()
        word = key.upper()
        if word == "END":
            end, line = reader.word()
            if end != name:
                reader.error(f"END {end} inside PIN {name}", line)
            return pin
        if word == "PORT":
            pin["ports"].append(tuple(sorted(read_shapes(reader, True))))
            continue
        values = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(values).upper()
        elif word == "USE":
            pin["use"] = " ".join(values).upper()
        elif word in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR") or word.startswith("ANTENNA"):
            continue
        else:
            reader.error(f"unknown statement {key} in PIN {name}", line)


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": None, "pins": {}}
    while True:
        key, line = reader.word()
        word = key.upper()
        if word == "END":
            end, line = reader.word()
            if end != name:
                reader.error(f"END {end} inside MACRO {name}", line)
            return macro
        if word == "PIN":
            pin, line = reader.word()
            if pin in macro["pins"]:
                reader.error(f"PIN {pin} given twice", line)
            macro["pins"][pin] = read_pin(reader, pin, line)
            continue
        if word == "OBS":
            read_shapes(reader, False)
            continue
        values = reader.statement()
        if word == "SIZE":
            if len(values) != 3 or values[1].upper() != "BY":
                reader.error(f"SIZE {' '.join(values)}", line)
            macro["size"] = reader.numbers([values[0], values[2]], line)
        elif word == "ORIGIN":
            if len(values) != 2:
                reader.error(f"ORIGIN {' '.join(values)}", line)
            macro["origin"] = reader.numbers(values, line)
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
            continue
        else:
            reader.error(f"unknown statement {key} in MACRO {name}", line)


def read_lef(path):
    reader = Reader(path)
    macros = []
    while not reader.done():
        key, line = reader.word()
        word = key.upper()
        if word == "MACRO":
            name, line = reader.word()
            macros.append(read_macro(reader, name))
        elif word == "UNITS":
            while True:
                key, line = reader.word()
                if key.upper() == "END":
                    reader.word()
                    break
                reader.statement()
        elif word == "END":
            end, line = reader.word()
            if end.upper() != "LIBRARY" or not reader.done():
                reader.error(f"END {end} at the top level", line)
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        else:
            reader.error(f"unknown statement {key}", line)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, one expected")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no PIN")
    return macro


# RULES
def text(values):
    return " ".join(str(value) for value in values)


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {text(points)}"


def ports_text(ports):
    shapes = [shape for port in ports for shape in port]
    if not shapes:
        return "no shape"
    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
    return shape_text(shapes[0]) + more


def shape_difference(ports, reference):
    """First shape found on one side only, or the port grouping when the shapes agree."""
    shapes = sorted(shape for port in ports for shape in port)
    wanted = sorted(shape for port in reference for shape in port)
    extra = [shape for shape in shapes if shape not in wanted]
    missing = [shape for shape in wanted if shape not in shapes]
    if extra or missing:
        found = shape_text(extra[0]) if extra else "none"
        lost = shape_text(missing[0]) if missing else "none"
        return f"{len(extra)} shapes not in the reference (first {found}), {len(missing)} missing (first {lost})"
    if len(shapes) != len(wanted):
        return f"{len(shapes)} shapes against {len(wanted)}, some given twice"
    return f"{len(ports)} ports against {len(reference)}, grouped differently"


def verdict(rule, differences, summary):
    if differences:
        shown = "; ".join(differences[:SHOWN])
        more = f"; and {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
        print(f"FAIL {rule}: {shown}{more}")
        return False
    print(f"PASS {rule}: {summary}")
    return True


def compare(lef, reference):
    passed = True

    size = [] if lef["size"] == reference["size"] else \
        [f"{' x '.join(map(str, lef['size']))} um against {' x '.join(map(str, reference['size']))} um"]
    passed &= verdict("size", size, f"{lef['size'][0]} x {lef['size'][1]} um")

    # ORIGIN defaults to 0 0 in LEF
    zero = (Decimal(0), Decimal(0))
    origin, origin_reference = lef["origin"] or zero, reference["origin"] or zero
    differs = [] if origin == origin_reference else [f"{text(origin)} against {text(origin_reference)}"]
    passed &= verdict("origin", differs, text(origin))

    pins, wanted = lef["pins"], reference["pins"]
    missing = sorted(name for name in wanted if name not in pins)
    extra = sorted(name for name in pins if name not in wanted)
    names = [f"missing {name}" for name in missing] + [f"extra {name}" for name in extra]
    passed &= verdict("pin-names", names, f"{len(pins)} pins")

    common = sorted(name for name in pins if name in wanted)
    for rule, key in (("pin-direction", "direction"), ("pin-use", "use")):
        differs = [f"{name} {pins[name][key] or 'not given'} against {wanted[name][key] or 'not given'}"
                   for name in common if pins[name][key] != wanted[name][key]]
        passed &= verdict(rule, differs, f"{len(common)} pins")

    differs = [f"{name} {shape_difference(pins[name]['ports'], wanted[name]['ports'])}"
               for name in common if sorted(pins[name]["ports"]) != sorted(wanted[name]["ports"])]
    shapes = sum(len(port) for name in common for port in pins[name]["ports"])
    passed &= verdict("pin-shapes", differs, f"{shapes} shapes on {len(common)} pins")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        reference = read_lef(args.reference)
    except OSError as error:
        print(f"FAIL read: {error.filename}: {error.strerror}")
        print("check-pins: FAIL")
        return 1
    except LefError as error:
        print(f"FAIL parse: {error}")
        print("check-pins: FAIL")
        return 1

    print(f"INFO abstract {args.lef}, macro {lef['name']}, {len(lef['pins'])} pins")
    print(f"INFO reference {args.reference}, macro {reference['name']}, {len(reference['pins'])} pins")
    passed = compare(lef, reference)
    print(f"check-pins: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
