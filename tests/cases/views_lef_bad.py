import re
import sys

# breaks: outline pins netlist liberty pin-shape pin-edge pin-layer supply obs-macros obs-grid chip-layers
source, target = sys.argv[1], sys.argv[2]
with open(source) as lef:
    text = lef.read()


def edit_pin(text, name, change):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"views_lef_bad: no pin {name}")
    return text[:match.start()] + change(match.group(0)) + text[match.end():]


def shift_rects(block, dx):
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                  lambda m: f"RECT  {float(m[1]) + dx:g} {m[2]} {float(m[3]) + dx:g} {m[4]}", block)


# Outline a micron short, one port gone, one moved inside, one on the wrong layer, a supply strap lost.
text = re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m[1]) - 1:g} BY", text, count=1)
text = edit_pin(text, "fail_eoc", lambda block: "")
text = edit_pin(text, "rec_valid", lambda block: shift_rects(block, -100.0))
text = edit_pin(text, "scan_en", lambda block: block.replace("LAYER Metal2 ;", "LAYER Metal4 ;"))
text = edit_pin(text, "VDD", lambda block: re.sub(r"^\s+RECT .*\n", "", block, count=1, flags=re.M))

# No obstruction on Metal4 or TopMetal1, and one on the chip's TopMetal2.
start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
kept, layer = [], None
for line in text[start:end].split("\n"):
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
    elif line.strip().startswith("RECT") and layer in ("Metal4", "TopMetal1"):
        continue
    kept.append(line)
kept.append("    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;")
text = text[:start] + "\n".join(kept) + text[end:]

with open(target, "w") as lef:
    lef.write(text)
