"""Picture of a level's spare groups: the placed cells of the final DEF in grey, macros and slices dark, the spare
gates red and the spare flip-flops blue, drawn larger so that they show at this scale. Writes a binary PPM;
convert it to PNG with ImageMagick.

python3 flow/common/spare_image.py FINAL.def OUT.ppm WIDTH LEF...
"""

import re
import sys

final_def, out, width = sys.argv[1:4]
width = int(width)
lefs = sys.argv[4:]

sizes = {}
for lef in lefs:
    text = open(lef).read()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        if size:
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(final_def).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
    name, master, x, y, orient = match.groups()
    cells.append((name, master, float(x) / units, float(y) / units, orient))
if not cells:
    sys.exit(f"no placed cells in {final_def}")
missing = sorted({cell[1] for cell in cells if cell[1] not in sizes})
if missing:
    sys.exit("no LEF size for " + ", ".join(missing[:5]))

scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray(b"\xff\xff\xff" * width * height)


def fill(x0, y0, x1, y1, colour, grow=0):
    left = max(0, int((x0 - die[0]) * scale) - grow)
    right = min(width - 1, int((x1 - die[0]) * scale) + grow)
    top = max(0, height - 1 - int((y1 - die[1]) * scale) - grow)
    bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale) + grow)
    for row in range(top, bottom + 1):
        start = (row * width + left) * 3
        pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)


def box(cell):
    _, master, x, y, orient = cell
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h


def is_block(master):
    return master.startswith("fakeregfile") or master == "qpc_slice"


spares = [cell for cell in cells if cell[0].startswith("spare_")]
if not spares:
    sys.exit(f"no spare cells in {final_def}")
for cell in cells:
    if not is_block(cell[1]) and not cell[1].startswith(("FILLER", "DECAP", "TAPCELL")):
        fill(*box(cell), (205, 205, 205))
for cell in cells:
    if is_block(cell[1]):
        fill(*box(cell), (90, 90, 90))
flops = [cell for cell in spares if cell[1].startswith("SDF")]
for cell in spares:
    fill(*box(cell), (30, 60, 230) if cell in flops else (230, 30, 30), grow=1)

with open(out, "wb") as image:
    image.write(b"P6\n%d %d\n255\n" % (width, height))
    image.write(pixels)
print(f"{len(spares)} spare cells ({len(flops)} flip-flops), die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um")
