import sys

# breaks: release-1.0
source, target = sys.argv[1], sys.argv[2]
with open(source, "rb") as layout:
    data = bytearray(layout.read())
if not data:
    raise SystemExit(f"digests_bad: {source} is empty")

# One byte in the middle of the file, its lowest bit flipped
data[len(data) // 2] ^= 1

with open(target, "wb") as layout:
    layout.write(data)
