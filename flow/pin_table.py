#!/usr/bin/env python3
"""Writes the signal pins of a floorplan DEF as place_pin commands."""
import argparse
import re
import sys

PIN = re.compile(r'^\s*- (\S+) \+ NET \S+(.*?);', re.S | re.M)
SHAPE = re.compile(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)')
PLACE = re.compile(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()
    match = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M)
    if not match or not section:
        sys.exit(f"pin_table: {args.def_file} has no units or no PINS section")
    dbu = int(match.group(1))
    lines = [f"# Signal pins of {args.def_file}, written by flow/pin_table.py; do not edit."]
    for name, body in PIN.findall(section.group(1)):
        if '+ SPECIAL' in body:
            continue
        shapes = SHAPE.findall(body)
        place = PLACE.search(body)
        if len(shapes) != 1 or not place or place.group(3) != 'N':
            sys.exit(f"pin_table: pin {name} is not one shape placed in N")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        width, height = int(x2) - int(x1), int(y2) - int(y1)
        centre_x, centre_y = x + (int(x1) + int(x2)) / 2, y + (int(y1) + int(y2)) / 2
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre_x / dbu:g} {centre_y / dbu:g}}} "
                     f"-pin_size {{{width / dbu:g} {height / dbu:g}}}")
    if len(lines) == 1:
        sys.exit(f"pin_table: {args.def_file} has no signal pin")
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
