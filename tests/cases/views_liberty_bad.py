import re
import sys

# breaks: arcs/slow
# ports: rec_valid fail_eoc
source, target = sys.argv[1], sys.argv[2]
with open(source) as lib:
    text = lib.read()


def pin_block(text, name):
    start = text.index(f'pin("{name}") {{')
    depth, position = 0, text.index("{", start)
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
        position += 1


def change_values(block, group, change):
    def table(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda n: f"{change(float(n.group(0))):.5f}", match.group(2))
        return match.group(1) + numbers + match.group(3)
    return re.sub(rf"({group}\(\w+\) \{{\s*values\()(.*?)(\);)", table, block, flags=re.S)


# The record valid output 5% slower, and 0.05 ns more setup at the end-of-capture input.
start, end = pin_block(text, "rec_valid")
block = change_values(text[start:end], "cell_rise", lambda v: v * 1.05)
block = change_values(block, "cell_fall", lambda v: v * 1.05)
text = text[:start] + block + text[end:]

start, end = pin_block(text, "fail_eoc")
block = text[start:end]
setup = block.index("timing_type : setup_rising;")
block = block[:setup] + change_values(block[setup:], "rise_constraint", lambda v: v + 0.05)
text = text[:start] + block + text[end:]

with open(target, "w") as lib:
    lib.write(text)
