import re
import struct
import zlib
from collections import Counter, defaultdict

import numpy
import pya

# UNITS AND COLOURS
# Lanes and engines alternate between two shades, so their strips can be
# told apart.
colours = {
    "lane even": (0x3b, 0x6f, 0xb6),
    "lane odd": (0x8d, 0xb6, 0xe6),
    "engine even": (0x2f, 0x8f, 0x4e),
    "engine odd": (0x94, 0xd0, 0x8e),
    "mask": (0xe8, 0xa8, 0x30),
    "voter": (0xd2, 0x43, 0x3a),
    "ingress egress": (0x8e, 0x5c, 0xb8),
    "control": (0x9a, 0x70, 0x4c),
    "buffers": (0xa8, 0xa8, 0xa8),
}
spare_colour = (0xe0, 0x10, 0x90)
ram_colours = {"lane": (0x1c, 0x36, 0x63), "tree": (0x17, 0x4d, 0x29)}
band_colour = (0x40, 0x30, 0x60)
die_colour = (0x20, 0x20, 0x20)
core_colour = (0x90, 0x90, 0x90)
empty_colour = (0xf3, 0xf3, 0xf3)
white = (0xff, 0xff, 0xff)

unit_patterns = [
    (re.compile(r"g_lane\[(\d+)\]"), "lane"),
    (re.compile(r"g_engine\[(\d+)\]"), "engine"),
    (re.compile(r"u_mask\b"), "mask"),
    (re.compile(r"u_voter\b"), "voter"),
    (re.compile(r"u_(ingress|egress)\b"), "ingress egress"),
    (re.compile(r"u_(ring_node|csr|mbist|reset_sync)\b"), "control"),
    (re.compile(r"spare_"), "spares"),
]
# Names given by the resizer and the clock tree builder.
buffer_pattern = re.compile(r"(clkbuf|clkload|delaybuf|ram_clock_buffer|scan_en_input_buffer|hold|place|input|output"
                            r"|load_slew|wire|rebuffer|clone|split)_?\d")


def unit_of(name):
    for pattern, unit in unit_patterns:
        found = pattern.match(name)
        if found:
            return f"{unit} {found.group(1)}" if unit in ("lane", "engine") else unit
    return None


def colour_class(unit):
    kind, _, index = unit.partition(" ")
    if kind in ("lane", "engine"):
        return f"{kind} {'even' if int(index) % 2 == 0 else 'odd'}"
    return unit


# READ
cells = {}
macros = []
bands = []
nets = []
for line in open(dump):
    fields = line.replace("\\", "").split()
    record = fields[0]
    if record == "dbu":
        dbu = int(fields[1])
    elif record == "die":
        die = pya.Box(*map(int, fields[1:5]))
    elif record == "core":
        core = pya.Box(*map(int, fields[1:5]))
    elif record == "obstruction" and fields[1] == "M7":
        bands.append(pya.Box(*map(int, fields[2:6])))
    elif record == "macro":
        macros.append((fields[1], fields[2], pya.Box(*map(int, fields[3:7]))))
    elif record == "cell":
        cells[fields[1]] = (fields[3], pya.Box(*map(int, fields[4:8])))
    elif record == "net":
        nets.append((fields[1], fields[2:]))

# NAMED CELLS
units = {}
for name, (kind, box) in cells.items():
    unit = unit_of(name)
    if unit is None and (kind == "clock" or buffer_pattern.match(name)):
        unit = "buffers"
    if unit is not None:
        units[name] = unit
named = len(units)

# UNNAMED CELLS
# Synthesis flattens most gates to bare numbered names. Each of them takes
# the unit that most of its neighbours and its nets' names belong to, round
# by round outward from the named cells. Nets of high fanout (scan enable,
# resets, the bin broadcast) would pull gates across units, so they do not
# vote.
fanout_limit = 16
neighbours = defaultdict(list)
votes = defaultdict(Counter)
for net, members in nets:
    if len(members) > fanout_limit:
        continue
    net_unit = unit_of(net)
    for member in members:
        if member not in cells:
            continue
        neighbours[member].extend(other for other in members if other != member and other in cells
                                  and units.get(other) != "spares")
        if net_unit is not None:
            votes[member][net_unit] += 1

pending = {name for name in cells if name not in units}
while pending:
    found = {}
    for name in pending:
        tally = Counter(votes[name])
        for other in neighbours[name]:
            unit = units.get(other)
            if unit is not None and unit != "buffers":
                tally[unit] += 1
        if tally:
            found[name] = tally.most_common(1)[0][0]
    if not found:
        break
    units.update(found)
    pending -= found.keys()
for name in pending:
    units[name] = "buffers"
print(f"floorplan image: {len(cells)} cells, {named} by name, {len(cells) - named - len(pending)} by their nets, "
      f"{len(pending)} unattributed")
print("floorplan image: " + ", ".join(f"{unit} {count}" for unit, count in sorted(Counter(units.values()).items())))

# RAM LABELS
labelled_macros = []
for name, master, box in macros:
    lane = re.match(r"g_lane\[(\d+)\]", name)
    engine = re.match(r"g_engine\[(\d+)\]", name)
    if lane:
        labelled_macros.append(("lane", f"lane {lane.group(1)}", box))
    elif engine:
        labelled_macros.append(("tree", f"tree {engine.group(1)}", box))
    else:
        raise SystemExit(f"floorplan image: RAM {name} ({master}) belongs to no lane or engine")


# DRAWING
def coverage(region, origin, step, columns, rows):
    # Raster rows count upward from the origin, so they are flipped into image order.
    areas = region.rasterize(origin, pya.Vector(step, step), pya.Vector(step, step), columns, rows)
    return numpy.flipud(numpy.array(areas, dtype=float)) / (step * step)


def blur(mask, radius):
    padded = numpy.pad(mask, radius, mode="edge")
    for axis in (0, 1):
        total = numpy.cumsum(padded, axis=axis)
        total = numpy.insert(total, 0, 0, axis=axis)
        padded = (numpy.take(total, range(2 * radius + 1, total.shape[axis]), axis=axis)
                  - numpy.take(total, range(0, total.shape[axis] - 2 * radius - 1), axis=axis)) / (2 * radius + 1)
    return padded


# KLayout's default font has capitals only, so every label prints in capitals.
font = pya.TextGenerator.default_generator()
glyph_height = font.text("A", 0.001).bbox().height()


def text_mask(text, height):
    region = font.text(text, 0.001)
    step = max(1, round(glyph_height / height))
    box = region.bbox()
    columns = -(-box.width() // step) + 2
    rows = -(-box.height() // step) + 2
    return coverage(region, pya.Point(box.left - step, box.bottom - step), step, columns, rows)


def paint(mask, colour, left, top, opacity=1.0):
    rows, columns = mask.shape
    target = canvas[top:top + rows, left:left + columns]
    alpha = (mask * opacity)[:, :, None]
    target[:] = target * (1 - alpha) + numpy.array(colour, dtype=float) * alpha


def hatch(rows, columns, left=0, top=0):
    row, column = numpy.indices((rows, columns))
    return ((row + top + column + left) % 7 == 0).astype(float)


def layout_mask(region):
    return coverage(region, pya.Point(die.left, die.bottom), pitch, die_columns, die_rows)


# CANVAS
image_width = int(width)
margin = 10
pitch = -(-die.width() // (image_width - 2 * margin))
die_columns = -(-die.width() // pitch)
die_rows = -(-die.height() // pitch)
die_left, die_top = margin, margin

# LEGEND LAYOUT
entries = [
    ([colours["lane even"], colours["lane odd"]], "lanes"),
    ([colours["engine even"], colours["engine odd"]], "tree engines"),
    ([colours["mask"]], "class mask"),
    ([colours["voter"]], "voter"),
    ([colours["ingress egress"]], "ingress, egress"),
    ([colours["control"]], "ring, CSR, MBIST"),
    ([colours["buffers"]], "clock and repair buffers"),
    ([spare_colour], "spare cells"),
    ([ram_colours["lane"]], "lane RAM"),
    ([ram_colours["tree"]], "tree RAM"),
    ([band_colour], "M7 reserved band"),
]
swatch = 12
line_height = 22
places = []
left, top = margin, die_top + die_rows + 14
for colours_shown, label in entries:
    mask = text_mask(label, 9)
    extent = swatch + 6 + mask.shape[1]
    if left + extent > image_width - margin:
        left, top = margin, top + line_height
    places.append((colours_shown, label, mask, left, top))
    left += extent + 22
image_height = top + line_height + margin - 8
canvas = numpy.empty((image_height, image_width, 3))
canvas[:] = white

# DIE AND CORE
paint(numpy.ones((die_rows, die_columns)), empty_colour, die_left, die_top)
core_mask = layout_mask(pya.Region(core))
paint(core_mask, white, die_left, die_top)

# STANDARD CELLS
# Each pixel takes the unit with the most cell area within about a micron,
# and is coloured where that area passes a quarter of it, so a unit reads
# as one flat region rather than as rows of cells.
classes = list(colours)
shapes = {name: pya.Region() for name in classes}
spares = pya.Region()
for name, (_, box) in cells.items():
    if units[name] == "spares":
        spares.insert(box)
        continue
    shapes[colour_class(units[name])].insert(box)
radius = max(1, round(1.0 * dbu / pitch))
densities = numpy.array([blur(layout_mask(shapes[name].merged()), radius) for name in classes])
dominant = numpy.array([colours[name] for name in classes], dtype=float)[densities.argmax(axis=0)]
covered = densities.sum(axis=0) > 0.25
target = canvas[die_top:die_top + die_rows, die_left:die_left + die_columns]
target[covered] = dominant[covered]

# M7 BANDS
band_region = pya.Region()
for band in bands:
    band_region.insert(band & die)
band_mask = layout_mask(band_region)
paint(band_mask, band_colour, die_left, die_top, 0.22)
paint(band_mask * hatch(die_rows, die_columns), band_colour, die_left, die_top, 0.6)
edges = layout_mask(band_region - band_region.sized(-pitch, 0))
paint(edges, band_colour, die_left, die_top, 0.9)

# SPARES
# Each cluster is drawn a micron larger all round, so it shows at this scale.
paint(layout_mask(spares.sized(dbu).merged()), spare_colour, die_left, die_top)

# RAMS
for kind, label, box in labelled_macros:
    paint(layout_mask(pya.Region(box)), ram_colours[kind], die_left, die_top)
    mask = numpy.rot90(text_mask(label, 11))
    rows, columns = mask.shape
    centre = box.center()
    left = die_left + round((centre.x - die.left) / pitch - columns / 2)
    top = die_top + round((die.top - centre.y) / pitch - rows / 2)
    paint(mask, white, left, top)

# OUTLINES
paint(layout_mask(pya.Region(core) - pya.Region(core).sized(-pitch)), core_colour, die_left, die_top)
paint(layout_mask(pya.Region(die) - pya.Region(die).sized(-2 * pitch)), die_colour, die_left, die_top)

# LEGEND
for colours_shown, label, mask, left, top in places:
    if label == "M7 reserved band":
        paint(numpy.ones((swatch, swatch)), band_colour, left, top, 0.22)
        paint(hatch(swatch, swatch, left, top), band_colour, left, top, 0.6)
        paint(numpy.ones((swatch, 1)), band_colour, left, top, 0.9)
        paint(numpy.ones((swatch, 1)), band_colour, left + swatch - 1, top, 0.9)
    else:
        part = swatch // len(colours_shown)
        for index, colour in enumerate(colours_shown):
            paint(numpy.ones((swatch, part)), colour, left + index * part, top)
    paint(mask, die_colour, left + swatch + 6, top + swatch // 2 - mask.shape[0] // 2)

# PNG
pixels = numpy.clip(numpy.rint(canvas), 0, 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(out_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image_height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"tEXt", b"Software\0generated by scripts/floorplan_dump.tcl and scripts/floorplan_image.py"))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"floorplan image: {out_file}, {image_width} x {image_height} pixels")
