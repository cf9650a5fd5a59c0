import re
import sys

# breaks: slacks/func
source, target = sys.argv[1], sys.argv[2]
with open(source) as sdc:
    text = sdc.read()

# The end-of-capture input loses its budget, and the record ready input gets a larger one.
lines = text.split("\n")
kept = [line for line in lines if not ("set_input_delay" in line and "{fail_eoc}" in line)]
text, count = re.subn(r"^(set_input_delay) 4\.3000( .* -max .*\{rec_ready\}\])", r"\1 5.3000\2", "\n".join(kept), flags=re.M)
if count != 1 or len(kept) != len(lines) - 2:
    raise SystemExit("views_sdc_bad: the fail_eoc or rec_ready delays were not found")

with open(target, "w") as sdc:
    sdc.write(text)
