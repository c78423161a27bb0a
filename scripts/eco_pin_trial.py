# ============================================================================
# eco_pin_trial.py   picture of the north-east corner after the pin move
# ============================================================================
#
# openroad -exit -no_init -python eco_pin_trial.py --odb <moved odb>
#   --base <base odb> --png <png>

import argparse
import re
import struct
import sys
import zlib

import odb

SCALE = 1.25
MARGIN = 60.0
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
HARD_KEEP_OUT = (250, 200, 200)
SOFT_KEEP_OUT = (250, 235, 170)
MACRO = (90, 110, 140)
FLOP = (200, 60, 40)
ROUTE = (30, 150, 60)
PIN = (20, 20, 200)
BASE_PIN = (240, 140, 0)

AVERAGER = re.compile(r"^u_averager[./]u_mem([0-3])[./]u_macro$")
PORT = re.compile(r"^cor_(valid|data\[\d+\])$")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"eco_pin_trial.py: cannot read {path}")
    return db.getChip().getBlock()


def port_centres(block):
    centres = {}
    for bterm in block.getBTerms():
        if not PORT.match(bterm.getName()):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                centres[bterm.getName()] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    block = read_block(args.odb)
    base_centres = port_centres(read_block(args.base))
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Window from west of the corner down to below A3, up to the die corner
    macros = {}
    for inst in block.getInsts():
        match = AVERAGER.match(inst.getName())
        if match:
            macros[int(match.group(1))] = inst.getBBox()
    if len(macros) != 4:
        sys.exit(f"eco_pin_trial.py: {len(macros)} of 4 averager macros found")
    row_top = max(box.yMax() for box in macros.values())
    corner_west = max(box.xMax() for box in macros.values() if box.yMax() == row_top)
    x0 = corner_west - MARGIN * dbu
    y0 = min(macros[3].yMin(), min(y for _, y in base_centres.values())) - MARGIN * dbu
    x1, y1 = die.xMax(), die.yMax()

    scale = SCALE / dbu
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(left, bottom, right, top, color):
        first, last = int((left - x0) * scale), int((right - x0) * scale)
        upper, lower = int((y1 - top) * scale), int((y1 - bottom) * scale)
        for row in range(max(upper, 0), min(lower + 1, height)):
            for column in range(max(first, 0), min(last + 1, width)):
                pixels[row * width + column] = color

    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), SOFT_KEEP_OUT if blockage.isSoft() else HARD_KEEP_OUT)

    # Cell density as shades of grey, flops drawn on top in red
    density = {}
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        column, row = int((x - x0) * scale), int((y1 - y) * scale)
        if 0 <= column < width and 0 <= row < height:
            index = row * width + column
            density[index] = density.get(index, 0.0) + master.getWidth() * master.getHeight() * scale * scale
            if master.isSequential():
                flops.append(index)
    for index, value in density.items():
        shade = int(200 - 160 * min(value, 1.0))
        pixels[index] = (shade, shade, shade)
    for index in flops:
        pixels[index] = FLOP

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)

    # Global route guides of the port nets as centre lines
    half = 0.5 / scale
    for bterm in block.getBTerms():
        if not PORT.match(bterm.getName()) or bterm.getNet() is None:
            continue
        for guide in bterm.getNet().getGuides():
            box = guide.getBox()
            cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            if box.dx() >= box.dy():
                fill(box.xMin(), cy - half, box.xMax(), cy + half, ROUTE)
            else:
                fill(cx - half, box.yMin(), cx + half, box.yMax(), ROUTE)

    span = 1.5 / scale
    for cx, cy in base_centres.values():
        fill(cx - span, cy - span, cx + span, cy + span, BASE_PIN)
    for cx, cy in port_centres(block).values():
        fill(cx - span / 2, cy - 2 * span, cx + span / 2, cy + span, PIN)

    write_png(args.png, pixels, width, height)
    print(f"eco_pin_trial.py: {args.png}, {width} x {height} pixels, "
          f"x {x0 / dbu:.1f} to {x1 / dbu:.1f} um, y {y0 / dbu:.1f} to {y1 / dbu:.1f} um")


main()
