# ============================================================================
# place_image.py   placement picture of a database as PNG
# ============================================================================
#
# openroad -exit -no_init -python place_image.py --odb <odb> --png <png>

import argparse
import struct
import zlib

import odb

WIDTH = 900
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
HARD_KEEP_OUT = (250, 200, 200)
SOFT_KEEP_OUT = (250, 235, 170)
MACRO = (90, 110, 140)
FLOP = (200, 60, 40)
PIN = (20, 20, 200)
SPARE = (20, 150, 40)
SPARE_REACH = (120, 200, 120)
SPARE_REACH_UM = 150.0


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--spares", action="store_true", help="draw the spare islands and their reach")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = [BACKGROUND] * (WIDTH * height)

    def fill(x0, y0, x1, y1, color):
        left, right = int((x0 - die.xMin()) * scale), int((x1 - die.xMin()) * scale)
        top, bottom = int((die.yMax() - y1) * scale), int((die.yMax() - y0) * scale)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(right + 1, WIDTH)):
                pixels[row * WIDTH + column] = color

    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), SOFT_KEEP_OUT if blockage.isSoft() else HARD_KEEP_OUT)

    # Cell density as shades of grey, flops drawn on top in red
    density = [0.0] * (WIDTH * height)
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        column, row = int((x - die.xMin()) * scale), int((die.yMax() - y) * scale)
        if 0 <= column < WIDTH and 0 <= row < height:
            density[row * WIDTH + column] += master.getWidth() * master.getHeight() * scale * scale
            if master.isSequential():
                flops.append(row * WIDTH + column)
    for index, value in enumerate(density):
        if value > 0:
            shade = int(200 - 160 * min(value, 1.0))
            pixels[index] = (shade, shade, shade)
    for index in flops:
        pixels[index] = FLOP

    # Spare islands as green squares, each with the diamond of its reach
    if args.spares:
        islands = {}
        for inst in block.getInsts():
            name = inst.getName()
            if name.startswith("spare_"):
                box = inst.getBBox()
                islands.setdefault(name.split("_")[1], []).append(
                    ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        reach = SPARE_REACH_UM * block.getDbUnitsPerMicron() * scale
        centres = []
        for points in islands.values():
            cx = sum(point[0] for point in points) / len(points)
            cy = sum(point[1] for point in points) / len(points)
            centres.append(((cx - die.xMin()) * scale, (die.yMax() - cy) * scale))
        for column, row in centres:
            for step in range(int(4 * reach)):
                offset = step / 4.0
                for x, y in ((column + offset, row + reach - offset), (column + offset, row - reach + offset),
                             (column - offset, row + reach - offset), (column - offset, row - reach + offset)):
                    if 0 <= int(x) < WIDTH and 0 <= int(y) < height and pixels[int(y) * WIDTH + int(x)] != FLOP:
                        pixels[int(y) * WIDTH + int(x)] = SPARE_REACH
        for column, row in centres:
            for y in range(int(row) - 2, int(row) + 3):
                for x in range(int(column) - 2, int(column) + 3):
                    if 0 <= x < WIDTH and 0 <= y < height:
                        pixels[y * WIDTH + x] = SPARE
        print(f"place_image: {len(islands)} spare islands drawn")

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            if pin.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            for box in pin.getBoxes():
                cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                span = 2 / scale
                fill(cx - span, cy - span, cx + span, cy + span, PIN)

    write_png(args.png, pixels, WIDTH, height)
    print(f"place_image: {args.png}, {WIDTH} x {height} pixels")


main()
