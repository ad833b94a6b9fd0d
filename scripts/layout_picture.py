# ============================================================================
# layout_picture.py   PNG of a placed or routed DEF, coloured by unit
# ============================================================================
# Usage: python3 scripts/layout_picture.py DEF PNG [UM_PER_PIXEL]

import re
import struct
import sys
import zlib

import numpy

def_path = sys.argv[1]
png_path = sys.argv[2]
scale_um = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0

# Unit colours, first match wins
unit_colours = [
    (r"gen_port",      (40, 150, 40)),
    (r"gen_slice\\?\[0", (200, 40, 40)),
    (r"gen_slice\\?\[1", (230, 130, 20)),
    (r"gen_slice\\?\[2", (40, 60, 210)),
    (r"gen_slice\\?\[3", (20, 170, 210)),
    (r"gen_slice\\?\[4", (160, 40, 170)),
    (r"u_ingress",     (130, 90, 20)),
    (r"u_queue",       (220, 40, 170)),
    (r"u_(regs|bank|fabric)", (30, 110, 110)),
]
other_colour = (165, 165, 165)
macro_size = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
    "RM_IHPSG13_2P_256x16_c2_bm_bist": (419.95, 136.97),
}

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [(int(x) / units, int(y) / units)
       for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
width = int(max(x for x, _ in die) / scale_um) + 1
height = int(max(y for _, y in die) / scale_um) + 1
image = numpy.full((height, width, 3), 255, numpy.uint8)

# Die outline, also for a rectilinear one
outline = die if len(die) > 2 else [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
    for step in range(int(max(abs(x2 - x1), abs(y2 - y1)) / scale_um) + 1):
        fraction = step / max(1.0, max(abs(x2 - x1), abs(y2 - y1)) / scale_um)
        px = min(width - 1, int((x1 + (x2 - x1) * fraction) / scale_um))
        py = min(height - 1, height - 1 - int((y1 + (y2 - y1) * fraction) / scale_um))
        image[py, px] = (0, 0, 0)

# Cells as dots, SRAMs as boxes with their pin edge drawn heavy
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
placed = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
macros = []
for match in placed.finditer(components):
    name, master, x, y, orient = match.groups()
    x = int(x) / units
    y = int(y) / units
    if master in macro_size:
        macros.append((x, y) + macro_size[master] + (orient,))
        continue
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    colour = other_colour
    for pattern, unit_colour in unit_colours:
        if re.match(pattern, name):
            colour = unit_colour
            break
    px = int(x / scale_um)
    py = height - 1 - int(y / scale_um)
    if 0 <= px < width and 0 <= py < height:
        image[py, px] = colour

for x, y, macro_width, macro_height, orient in macros:
    x1 = int(x / scale_um)
    x2 = int((x + macro_width) / scale_um)
    y1 = height - 1 - int((y + macro_height) / scale_um)
    y2 = height - 1 - int(y / scale_um)
    image[y1:y2, x1:x2] = (215, 215, 215)
    image[y1, x1:x2] = (0, 0, 0)
    image[y2 - 1, x1:x2] = (0, 0, 0)
    image[y1:y2, x1] = (0, 0, 0)
    image[y1:y2, x2 - 1] = (0, 0, 0)
    pin_row = y2 - 3 if orient in ("N", "FN") else y1
    image[pin_row:pin_row + 3, x1:x2] = (0, 0, 0)

# PNG writer
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
    handle.write(chunk(b"IEND", b""))
print("layout_picture: %s, %d x %d pixels, %d SRAMs" % (png_path, width, height, len(macros)))
