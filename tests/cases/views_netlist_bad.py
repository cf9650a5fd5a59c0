import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

# The first two-input NAND becomes a NOR.
text, count = re.subn(r"^(\s*)sg13g2_nand2_1(\s)", r"\1sg13g2_nor2_1\2", text, count=1, flags=re.M)
if count != 1:
    raise SystemExit("views_netlist_bad: no sg13g2_nand2_1 in the netlist")

with open(target, "w") as netlist:
    netlist.write(text)
