# ============================================================================
# wire_diff.py   signal nets whose routing differs between two databases
# ============================================================================
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# Every decoded wire step, with its layer, point and via name
def signature(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            steps.append((op, tuple(decoder.getPoint()[:2])))
        elif op == odb.dbWireDecoder.POINT_EXT:
            steps.append((op, tuple(decoder.getPoint_ext()[:3])))
        elif op == odb.dbWireDecoder.VIA:
            steps.append((op, decoder.getVia().getName()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            steps.append((op, decoder.getTechVia().getName()))
        elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                    odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            steps.append((op, decoder.getLayer().getName(), decoder.getWireType()))
        else:
            steps.append((op,))
    return tuple(steps)


# The same steps without the rule markers, which carry no shape
def geometry(steps):
    return tuple(step for step in steps if step[0] != odb.dbWireDecoder.RULE)


def routing(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        nets[net.getName()] = () if wire is None else signature(wire)
    return nets


# The pins of each signal net, with each instance's master, place and
# orientation and each port's box, and the net's kind
def pins(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        terms = {(iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.getInst().getMaster().getName(),
                  tuple(iterm.getInst().getLocation()), iterm.getInst().getOrient()) for iterm in net.getITerms()}
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            terms.add(("PIN", bterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        nets[net.getName()] = (frozenset(terms), net.getSigType())
    return nets


base = load(args.base)
eco = load(args.eco)
base_nets = routing(base)
eco_nets = routing(eco)
ports = {term.getNet().getName() for term in eco.getBTerms()}

only_base = sorted(set(base_nets) - set(eco_nets))
only_eco = sorted(set(eco_nets) - set(base_nets))
common = [name for name in base_nets if name in eco_nets]
changed = sorted(name for name in common
                 if geometry(base_nets[name]) != geometry(eco_nets[name]))
markers = sorted(name for name in common
                 if name not in changed and base_nets[name] != eco_nets[name])

for name in changed:
    print("CHANGED", "port" if name in ports else "internal", name)
for name in markers:
    print("RULE MARKERS", name)
for name in only_base:
    print("REMOVED", name)
for name in only_eco:
    print("ADDED", name)

# A changed net whose pins are the same in both databases was rerouted
# although nothing on it changed.
base_pins = pins(base)
eco_pins = pins(eco)
same_pins = [name for name in changed if base_pins[name][0] == eco_pins[name][0]]
for name in same_pins:
    print("SAME PINS", eco_pins[name][1].lower(), name)
clock_changed = [name for name in changed if eco_pins[name][1] == "CLOCK"]
clock_same = [name for name in same_pins if eco_pins[name][1] == "CLOCK"]

port_count = sum(1 for name in changed if name in ports)
print(f"WIRES compared {len(base_nets)} signal nets, changed {len(changed)} "
      f"({port_count} port nets, {len(changed) - port_count} internal), "
      f"removed {len(only_base)}, added {len(only_eco)}; "
      f"same shapes with other rule markers {len(markers)}")
print(f"WIRES changed nets with the same pins {len(same_pins)}, of them clock nets {len(clock_same)}; "
      f"clock nets changed {len(clock_changed)}")
sys.exit(0)
