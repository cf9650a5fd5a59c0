import re
import sys

# breaks: size origin pin-names pin-direction pin-use pin-shapes
source, target = sys.argv[1], sys.argv[2]
with open(source) as lef:
    text = lef.read()


def edit_pin(text, name, change):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"pins_bad: no pin {name}")
    block = change(match.group(0))
    if block == match.group(0):
        raise SystemExit(f"pins_bad: pin {name} left unchanged")
    return text[:match.start()] + block + text[match.end():]


def move_rects(block, dy):
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                  lambda m: f"RECT  {m[1]} {float(m[2]) + dy:g} {m[3]} {float(m[4]) + dy:g}", block)


# Outline a micron narrower, origin moved
text, count = re.subn(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m[1]) - 1:g} BY", text, count=1)
text, added = re.subn(r"^(  SIZE .*\n)", r"  ORIGIN 0 0.48 ;\n\1", text, count=1, flags=re.M)
if not count or not added:
    raise SystemExit("pins_bad: no SIZE")

# One pin renamed, one moved, one port on another layer, one direction and one use changed
text = edit_pin(text, "fail_eoc", lambda block: block.replace("PIN fail_eoc\n", "PIN fail_end\n")
                .replace("END fail_eoc\n", "END fail_end\n"))
text = edit_pin(text, "rec_valid", lambda block: move_rects(block, 10.0))
text = edit_pin(text, "scan_en", lambda block: block.replace("      LAYER Metal2 ;", "      LAYER Metal4 ;"))
text = edit_pin(text, "rst_n", lambda block: block.replace("DIRECTION INPUT ;", "DIRECTION INOUT ;"))
text = edit_pin(text, "reg_ack", lambda block: block.replace("USE SIGNAL ;", "USE CLOCK ;"))

with open(target, "w") as lef:
    lef.write(text)
