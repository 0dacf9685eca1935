"""Picture of an ECO: the cells of the final DEF in grey, the macros dark, the added cells red and the places of
the removed cells blue. Writes a binary PPM; convert it to PNG with ImageMagick.

python3 eco/eco_image.py START.def FINAL.def OUT.ppm WIDTH LEF...
"""

import re
import sys

start_def, final_def, out, width = sys.argv[1:5]
width = int(width)
lefs = sys.argv[5:]

sizes = {}
for lef in lefs:
    text = open(lef).read()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        if size:
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, float(x) / units, float(y) / units, orient)
    return die, cells


die, final = components(final_def)
_, start = components(start_def)
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = bytearray(b"\xff\xff\xff" * width * height)


def fill(x0, y0, x1, y1, colour, grow=0):
    left = max(0, int((x0 - die[0]) * scale) - grow)
    right = min(width - 1, int((x1 - die[0]) * scale) + grow)
    top = max(0, height - 1 - int((y1 - die[1]) * scale) - grow)
    bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale) + grow)
    for row in range(top, bottom + 1):
        start_index = (row * width + left) * 3
        pixels[start_index:start_index + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)


def box(cell):
    master, x, y, orient = cell
    w, h = sizes.get(master, (0.2, 0.27))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h


# cells, then macros, then the changes drawn larger so that they show at this scale
for name, cell in final.items():
    if not cell[0].startswith(("FILLER", "DECAP", "TAPCELL", "fakeregfile")):
        fill(*box(cell), (200, 200, 200))
for name, cell in final.items():
    if cell[0].startswith("fakeregfile"):
        fill(*box(cell), (90, 90, 90))
removed = [cell for name, cell in start.items() if name not in final and not cell[0].startswith(("FILLER", "DECAP"))]
added = [cell for name, cell in final.items() if name not in start and not cell[0].startswith(("FILLER", "DECAP"))]
for cell in removed:
    fill(*box(cell), (40, 80, 230), grow=2)
for cell in added:
    fill(*box(cell), (230, 30, 30), grow=2)

with open(out, "wb") as image:
    image.write(b"P6\n%d %d\n255\n" % (width, height))
    image.write(pixels)
print(f"{len(added)} cells added (red), {len(removed)} removed (blue), die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um")
