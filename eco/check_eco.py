# ============================================================================
# check_eco.py   ECO database against the base and the pin order
# ============================================================================

import argparse
import re
import sys

import odb

PITCH_UM = 2.76
CORNER_MIN_UM = 160.0
RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


class Verdicts:
    def __init__(self):
        self.misses = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if not ok:
            self.misses += 1


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"ECO CHECK FAIL: cannot read {path}")
    return db.getChip().getBlock()


def read_pin_order(path):
    names = []
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] != "north":
                sys.exit(f"ECO CHECK FAIL: pin order line '{line.strip()}' is not 'north NAME'")
            match = RANGE.match(words[1])
            if match:
                bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                names += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(words[1])
    return names


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        shapes[bterm.getName()] = sorted(
            (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for pin in bterm.getBPins() for box in pin.getBoxes())
    return shapes


def free_corner(block):
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    row_top = max(box.yMax() for box in macros)
    west = core.xMin()
    for box in macros:
        if box.yMax() < row_top:
            continue
        west = max(west, box.xMax())
        for area in blockages:
            if area.xMin() <= box.xMin() and area.xMax() >= box.xMax() and \
               area.yMin() <= box.yMin() and area.yMax() >= box.yMax():
                west = max(west, area.xMax())
    for area in blockages:
        if area.yMax() >= core.yMax():
            west = max(west, area.xMax())
    return west, core.xMax()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    check = Verdicts()
    names = read_pin_order(args.pin_order)
    block = read_block(args.odb)
    base = read_block(args.base)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Moved pins on the north edge
    shapes = {}
    faults = []
    for name in names:
        bterm = block.findBTerm(name)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()] if bterm else []
        if len(boxes) != 1:
            faults.append(f"{name} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        if box.yMax() != die.yMax():
            faults.append(f"{name} not on the north edge")
        shapes[name] = box
    check.result("pins on the north edge", not faults and len(names) == 57,
                 faults[0] if faults else f"{len(names)} pins, one shape each, at the die's north edge")
    if faults:
        print("ECO CHECK FAIL")
        sys.exit(1)

    centres = [(shapes[name].xMin() + shapes[name].xMax()) // 2 for name in names]
    order_faults = [names[index] for index in range(1, len(names)) if centres[index] >= centres[index - 1]]
    check.result("pin order", not order_faults,
                 f"{len(order_faults)} pins out of order, first {order_faults[0]}" if order_faults
                 else f"{names[0]} at the east end, {names[-1]} at the west end, as {args.pin_order} lists them")

    steps = [centres[index - 1] - centres[index] for index in range(1, len(names))]
    off_pitch = [step for step in steps if abs(step - round(PITCH_UM * dbu)) > 1]
    layer_faults = []
    for name in names:
        layer = shapes[name].getTechLayer()
        grid = block.findTrackGrid(layer)
        centre = (shapes[name].xMin() + shapes[name].xMax()) // 2
        if layer.getDirection() != "VERTICAL" or grid is None or centre not in grid.getGridX():
            layer_faults.append(name)
    check.result("pin pitch and tracks", not off_pitch and not layer_faults,
                 f"{len(off_pitch)} steps off {PITCH_UM} um" if off_pitch else
                 f"{len(layer_faults)} pins off a vertical track, first {layer_faults[0]}" if layer_faults else
                 f"every step {PITCH_UM} um on {shapes[names[0]].getTechLayer().getName()} tracks")

    west, east = free_corner(block)
    outside = [name for name in names if shapes[name].xMin() < west or shapes[name].xMax() > east]
    check.result("pins in the free corner", not outside and east - west >= CORNER_MIN_UM * dbu,
                 f"{len(outside)} pins outside x {west / dbu:.2f} to {east / dbu:.2f} um" if outside else
                 f"x {min(s.xMin() for s in shapes.values()) / dbu:.2f} to "
                 f"{max(s.xMax() for s in shapes.values()) / dbu:.2f} um in a corner of "
                 f"{(east - west) / dbu:.1f} um (at least {CORNER_MIN_UM:.0f})")

    # Spacing between every pin shape and the moved ones
    crowded = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                for name, shape in shapes.items():
                    if bterm.getName() == name or box.getTechLayer().getName() != shape.getTechLayer().getName():
                        continue
                    space = shape.getTechLayer().getSpacing()
                    if box.xMin() < shape.xMax() + space and box.xMax() > shape.xMin() - space and \
                       box.yMin() < shape.yMax() + space and box.yMax() > shape.yMin() - space:
                        crowded.append(f"{name} and {bterm.getName()}")
    check.result("pin spacing", not crowded,
                 f"{len(crowded)} pairs too close, first {crowded[0]}" if crowded else "no two pin shapes closer than the layer spacing")

    # Every other pin as in the base
    now, before = pin_shapes(block), pin_shapes(base)
    others = [name for name in before if name not in names]
    changed = [name for name in others if now.get(name) != before[name]]
    missing = sorted(set(before) ^ set(now))
    check.result("other pins unchanged", not changed and not missing,
                 f"{len(changed)} changed, first {changed[0]}" if changed else
                 f"ports differ: {missing[:3]}" if missing else f"{len(others)} pins as in the base")

    # SRAMs in place
    macros_before = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())
                     for inst in base.getInsts() if inst.getMaster().isBlock()}
    moved = []
    for name, place in macros_before.items():
        inst = block.findInst(name)
        if inst is None or (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()) != place:
            moved.append(name)
    check.result("SRAMs in place", not moved and len(macros_before) == 9,
                 f"{len(moved)} moved or missing, first {moved[0]}" if moved else
                 f"{len(macros_before)} macros at their base place, orientation and status")

    print(f"ECO CHECK {'PASS' if check.misses == 0 else 'FAIL'}")
    sys.exit(1 if check.misses else 0)


main()
