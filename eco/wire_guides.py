# ============================================================================
# wire_guides.py   routing guides along the routed wires of box-guided nets
# ============================================================================
#
# Up to run 22 the functional ECO's first routing guided some touched nets by
# their pins' box on every routing layer (eco/func_eco.tcl). Once routed,
# such a net keeps that box, and when a later routing puts the net in a fault,
# the router's guide-tile iterations search the whole box on one thread (over
# 33 minutes in one iteration in run 21). Before the timing repair, each such
# net is given guides along its routed wires and pins instead, grown by a
# margin, and the database is written again. Run with openroad -python.
# The first routing now keeps the global router's guides, so the timing stage
# runs this with --allow-none: a database of an earlier run still has its
# boxes replaced, and any other is written again unchanged.
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=float, default=10.0)
parser.add_argument("--smallest", type=float, default=40.0)
parser.add_argument("--allow-none", action="store_true")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
margin = int(args.margin * block.getDbUnitsPerMicron())

# Routing layers in order, li1 first, and the layer above each
routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
above = {layer.getName(): routing[min(i + 1, len(routing) - 1)] for i, layer in enumerate(routing)}
li1 = tech.findLayer("li1")
met1 = tech.findLayer("met1")


# The ECO stage's own guides: one box, the pins' box and a margin of 20 um,
# on each of the five routing layers. The global router's guides of a net
# confined to one gcell look alike but are smaller than two margins across,
# and are left as they are (the test of boxed_nets in eco/func_eco.tcl).
def boxed(net):
    guides = net.getGuides()
    if len(guides) != 5:
        return False
    boxes = {(g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(), g.getBox().yMax()) for g in guides}
    if len(boxes) != 1:
        return False
    x0, y0, x1, y1 = boxes.pop()
    return x1 - x0 + y1 - y0 > 2 * args.smallest * block.getDbUnitsPerMicron()


def grown(x0, y0, x1, y1):
    return odb.Rect(x0 - margin, y0 - margin, x1 + margin, y1 + margin)


# Every segment and via of the wire, and every pin, grown by the margin
def wire_rects(net):
    rects = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            else:
                layers = [shape.getTechLayer()]
            for layer in layers:
                if layer is not None and layer.getType() == "ROUTING":
                    rects.append((layer, grown(box.xMin(), box.yMin(), box.xMax(), box.yMax()), False))
    for iterm in net.getITerms():
        box = iterm.getBBox()
        rects.append((li1, grown(box.xMin(), box.yMin(), box.xMax(), box.yMax()), True))
        rects.append((met1, grown(box.xMin(), box.yMin(), box.xMax(), box.yMax()), False))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                rects.append((pin_box.getTechLayer(), grown(box.xMin(), box.yMin(), box.xMax(), box.yMax()), True))
    return rects


changed = 0
largest_before = 0
largest_after = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or not boxed(net):
        continue
    box = net.getGuides()[0].getBox()
    largest_before = max(largest_before, (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()))
    rects = wire_rects(net)
    if not rects:
        continue
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    for layer, rect, at_term in rects:
        guide = odb.dbGuide.create(net, layer, above[layer.getName()], rect, False)
        if at_term:
            guide.setIsConnectedToTerm(True)
        largest_after = max(largest_after, (rect.xMax() - rect.xMin()) * (rect.yMax() - rect.yMin()))
    changed += 1

scale = block.getDbUnitsPerMicron() ** 2
if changed == 0 and not args.allow_none:
    sys.exit("GUIDES no net with box guides found")
print(f"GUIDES {changed} boxed nets given guides along their wires; largest guide {largest_before / scale:.0f} um2 before, "
      f"{largest_after / scale:.0f} um2 after")
odb.write_db(db, args.out)
