#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
GATE_CELL = "sg13g2_slgcp_1"
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w*)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DRIVER_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")

parser = argparse.ArgumentParser(description="Every clock gate of a flat netlist must take its test enable "
                                             "from the scan enable port, directly or through buffers.")
parser.add_argument("netlist")
parser.add_argument("--port", default="scan_en")
parser.add_argument("--report", required=True)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"check-gate-test-enable: FAIL, {error}")
if text.count("\nendmodule") != 1:
    sys.exit(f"check-gate-test-enable: FAIL, {args.netlist} is not one flat module")
if not re.search(r"^\s*input\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(args.port), text, re.M):
    sys.exit(f"check-gate-test-enable: FAIL, no input port {args.port}")

# DRIVERS
driver = {}
gates = []
for cell, name, body in INSTANCE.findall(text):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
    for pin in DRIVER_PINS:
        if pins.get(pin):
            driver[pins[pin]] = (cell, name.lstrip("\\"), pins)
    if cell == GATE_CELL:
        gates.append((name.lstrip("\\"), pins))

for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[\w.\[\]]+)\s*=\s*(\\\S+\s|[\w.\[\]]+)\s*;", text, re.M):
    driver[left.strip().lstrip("\\")] = ("assign", "assign", {"A": right.strip().lstrip("\\")})


# TRACE
# From a gate's SCE back through buffers, delay cells and pairs of inverters.
# Returns the path and whether it ends on the port without inversion.
def trace(net):
    path = [net]
    inverted = False
    while net != args.port:
        if net not in driver or len(path) > 64:
            return path, False
        cell, name, pins = driver[net]
        if cell == "assign" or BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            net = pins.get("A", "")
            inverted = not inverted
        else:
            path.append(f"{name} ({cell})")
            return path, False
        path.append(net)
    return path, not inverted


failures = []
lines = []
for name, pins in sorted(gates):
    enable = pins.get("SCE", "")
    path, good = trace(enable) if enable else (["(unconnected)"], False)
    lines.append(f"{'PASS' if good else 'FAIL'} {name}: SCE " + " <- ".join(path))
    if not good:
        failures.append(name)

with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
for line in lines:
    if line.startswith("FAIL"):
        print(line)

if not gates:
    sys.exit(f"check-gate-test-enable: FAIL, no {GATE_CELL} in {args.netlist}")
if failures:
    sys.exit(f"check-gate-test-enable: FAIL, {len(failures)} of {len(gates)} clock gates do not take {args.port}")
print(f"check-gate-test-enable: PASS, {len(gates)} clock gates take {args.port} on SCE")
