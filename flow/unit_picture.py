# Placement picture by unit

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
macros = os.environ["MACROS"].split()

# Units in the order of the data flow, with the instance prefixes of each
UNITS = [
    ("Stream inputs", ("u_left_input.", "u_right_input."), "#1f77b4"),
    ("Frame control", ("u_frame_control.",), "#17becf"),
    ("Band writer", ("u_matcher.u_band_writer.",), "#2ca02c"),
    ("Band scheduler", ("u_matcher.u_band_scheduler.",), "#bcbd22"),
    ("Band read", ("u_matcher.u_band_read.",), "#ff7f0e"),
    ("SAD array", ("u_matcher.u_sad_array.",), "#d62728"),
    ("Cost writer", ("u_matcher.u_cost_writer.",), "#f781bf"),
    ("Minimum search", ("u_minimum_search.",), "#9467bd"),
    ("Record stores", ("u_record_stores.",), "#8c564b"),
    ("Fit unit", ("u_fit_unit.",), "#00665e"),
    ("Result port", ("u_result_port.",), "#e6b800"),
    ("Control registers", ("u_control_registers.",), "#1a1a66"),
    ("Disparity pass-through", ("u_disparity_pipe.",), "#ff00ff"),
    ("Other unit logic", ("u_matcher.", "u_cost_store.", "u_core_reset.", "u_cfg_reset."), "#707070"),
    ("Buffers and ties", ("",), "#c4c4c4"),
]
GREY = len(UNITS) - 1

# Tie and antenna cells carry the name of the pin they serve, so they go by master.
# Fill and decap cells are left out, because in a routed DEF they fill every gap.
GREY_MASTERS = re.compile(r"^sg13g2_(tie|antenna)")
SKIPPED_MASTERS = re.compile(r"^sg13g2_(fill|decap)")

WIDTH = 1400
DIE_WIDTH = 1060
MARGIN = 20
TEXT = "#000000"


def colour(code):
    return np.array([int(code[index:index + 2], 16) for index in (1, 3, 5)], dtype=np.float32)


# Read the cell sizes
sizes = {}
lef_files = [f"{platform}/lef/sg13g2_stdcell.lef"] + [f"{sram_dir}/lef/{macro}.lef" for macro in macros]
for path in lef_files:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# Read the die and the placed instances
die = None
units_per_um = 1000
instances = []
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_um = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units_per_um for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            break
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for line in lines:
        if line.startswith("END COMPONENTS"):
            break
        match = pattern.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            instances.append((name.replace("\\", ""), master, int(x) / units_per_um, int(y) / units_per_um, orient))
if die is None or not instances:
    sys.exit(f"Unit picture: no die area or no placed instances in {def_file}")
print(f"Unit picture: {len(instances)} instances in {def_file}", flush=True)

# Sort the cells into units
scale = DIE_WIDTH / (die[2] - die[0])
die_height = round((die[3] - die[1]) * scale)
height = die_height + 2 * MARGIN
boxes = [[] for _ in UNITS]
macro_boxes = []
counts = [0] * len(UNITS)
for name, master, x, y, orient in instances:
    if master not in sizes:
        sys.exit(f"Unit picture: no LEF size for {master}")
    width, length = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, length = length, width
    box = (x, y, x + width, y + length)
    if master in macros:
        macro_boxes.append((name, box))
        continue
    if SKIPPED_MASTERS.match(master):
        continue
    unit = GREY
    if not GREY_MASTERS.match(master):
        unit = next(index for index, (_, prefixes, _) in enumerate(UNITS) if name.startswith(prefixes))
    boxes[unit].append(box)
    counts[unit] += 1


def to_pixels(box):
    x0, y0, x1, y1 = (np.asarray(value) for value in box)
    left = MARGIN + (x0 - die[0]) * scale
    right = MARGIN + (x1 - die[0]) * scale
    top = MARGIN + (die[3] - y1) * scale
    bottom = MARGIN + (die[3] - y0) * scale
    return left, right, top, bottom


# Add up the area of each unit in every pixel, splitting a cell over the pixels it overlaps
coverage = np.zeros((len(UNITS), height, WIDTH), dtype=np.float32)
for unit, unit_boxes in enumerate(boxes):
    if not unit_boxes:
        continue
    left, right, top, bottom = to_pixels(np.array(unit_boxes).T)
    first_column = np.floor(left).astype(int)
    first_row = np.floor(top).astype(int)
    columns = int((np.ceil(right) - first_column).max())
    rows = int((np.ceil(bottom) - first_row).max())
    for column_step in range(columns):
        column = first_column + column_step
        share_x = np.clip(np.minimum(right, column + 1) - np.maximum(left, column), 0, 1)
        for row_step in range(rows):
            row = first_row + row_step
            share_y = np.clip(np.minimum(bottom, row + 1) - np.maximum(top, row), 0, 1)
            share = share_x * share_y
            used = share > 0
            np.add.at(coverage[unit], (row[used], column[used]), share[used])

# Smooth over a few cell rows, so that a unit reads as an area rather than as streaks of rows
def smooth(values, radius=2):
    for axis in (1, 2):
        padded = np.pad(values, [(0, 0)] + [(radius + 1, radius) if index == axis else (0, 0) for index in (1, 2)])
        sums = np.cumsum(padded, axis=axis)
        size = values.shape[axis]
        upper = np.take(sums, np.arange(2 * radius + 1, 2 * radius + 1 + size), axis=axis)
        lower = np.take(sums, np.arange(size), axis=axis)
        values = (upper - lower) / (2 * radius + 1)
    return values


coverage = smooth(coverage)

# Mix the unit colours of each pixel, and fade to white where the cells are sparse
palette = np.array([colour(code) for _, _, code in UNITS])
total = coverage.sum(axis=0)
mixed = np.einsum("khw,kc->hwc", coverage, palette) / np.maximum(total, 1e-6)[:, :, None]
opacity = np.clip(total / 0.4, 0, 1)[:, :, None]
image = np.full((height, WIDTH, 3), 255, dtype=np.float32)
image = image * (1 - opacity) + mixed * opacity


def fill(x0, y0, x1, y1, code):
    image[int(round(y0)):int(round(y1)), int(round(x0)):int(round(x1))] = colour(code)


def frame(x0, y0, x1, y1, code, line=1):
    x0, y0, x1, y1 = (int(round(value)) for value in (x0, y0, x1, y1))
    fill(x0, y0, x1, y0 + line, code)
    fill(x0, y1 - line, x1, y1, code)
    fill(x0, y0, x0 + line, y1, code)
    fill(x1 - line, y0, x1, y1, code)


font = db.TextGenerator.default_generator()


def write(text, x, y, pixel_height, code=TEXT, centre=False):
    """Draw text with its top left corner (or its centre) at x, y"""
    region = font.text(text, 0.001)
    bounds = region.bbox()
    step = max(1, round(font.height() / pixel_height))
    columns = bounds.width() // step + 2
    rows = (bounds.height() + font.height() // 4) // step + 2
    origin = db.Point(bounds.left - step, bounds.top - rows * step + step)
    areas = np.array(region.rasterize(origin, db.Vector(step, step), db.Vector(step, step), columns, rows),
                     dtype=np.float32)
    ink = np.clip(areas[::-1] / (step * step), 0, 1)
    if centre:
        x, y = x - columns / 2, y - rows / 2
    x, y = int(round(x)), int(round(y))
    target = image[y:y + rows, x:x + columns]
    ink = ink[:target.shape[0], :target.shape[1], None]
    target[:] = target * (1 - ink) + colour(code) * ink


# Draw the die and the macros with their names
frame(MARGIN - 1, MARGIN - 1, MARGIN + DIE_WIDTH + 1, MARGIN + die_height + 1, "#404040")
for name, box in macro_boxes:
    left, right, top, bottom = (float(value) for value in to_pixels(box))
    fill(left, top, right, bottom, "#f2f2f2")
    frame(left, top, right, bottom, "#000000", 2)
    label = name.rsplit(".", 2)[-2].removeprefix("u_")
    label = re.sub(r"(\D)(\d+)$", r"\1 \2", label).replace("_", " ")
    write(label, (left + right) / 2, (top + bottom) / 2, 13, centre=True)

# Draw the legend
legend_x = MARGIN + DIE_WIDTH + 24
write("Units", legend_x, MARGIN, 15)
for index, (label, _, code) in enumerate(UNITS):
    y = MARGIN + 32 + index * 26
    fill(legend_x, y, legend_x + 18, y + 18, code)
    frame(legend_x, y, legend_x + 18, y + 18, "#404040")
    write(f"{label} ({counts[index]:,})", legend_x + 26, y + 3, 12)
write("Outlined: SRAM macros", legend_x, MARGIN + 32 + len(UNITS) * 26 + 8, 11)

# Write the PNG
pixels = np.clip(np.round(image), 0, 255).astype(np.uint8)
raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
for index, (label, _, _) in enumerate(UNITS):
    print(f"Unit picture: {label:26s} {counts[index]:7d} cells")
print(f"Unit picture: wrote {png_file}, {WIDTH} x {height} px, {len(macro_boxes)} macros")
