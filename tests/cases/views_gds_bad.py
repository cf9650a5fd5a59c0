import shutil
import sys

# breaks: gds/same
source, target = sys.argv[1], sys.argv[2]
shutil.copyfile(source, target)

# One byte in the middle of the stream changed.
with open(target, "r+b") as gds:
    gds.seek(0, 2)
    middle = gds.tell() // 2
    gds.seek(middle)
    byte = gds.read(1)
    gds.seek(middle)
    gds.write(bytes([byte[0] ^ 0x01]))
