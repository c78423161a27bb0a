# ============================================================================
# spare_reach.py   spare-cell mix, ties and reach from the flops
# ============================================================================

import argparse
import os
import re
import sys

import odb

REACH_LIMIT = 150.0
PREFIX = "spare_"
LIBRARY = "sky130_fd_sc_hd__"
TIE = LIBRARY + "conb_1"
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
PHYSICAL = re.compile(r"tapvpwrvgnd|fill|decap")
SPARE_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spare_cells.tcl")


class Checker:
    def __init__(self):
        self.misses = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if not ok:
            self.misses += 1


def finish(check):
    print(f"SPARE {'PASS' if check.misses == 0 else 'FAIL'}")
    sys.exit(1 if check.misses else 0)


def read_mix(path):
    """Type and count pairs of the flow's `set mix {...}` block, or None."""
    try:
        text = open(path).read()
    except OSError:
        return None
    match = re.search(r"^\s*set\s+mix\s+\{([^}]*)\}", text, re.M)
    if match is None:
        return None
    words = match.group(1).split()
    if not words or len(words) % 2:
        return None
    mix = {}
    for name, count in zip(words[0::2], words[1::2]):
        if not re.fullmatch(r"[a-z0-9_]+", name) or not count.isdigit() or int(count) < 1:
            return None
        mix[LIBRARY + name] = int(count)
    return mix


def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def is_tie(inst):
    return inst.getName().startswith(PREFIX) and inst.getMaster().getName() == TIE


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# ----------------------------------------------------------------------------
# Ties and outputs
# ----------------------------------------------------------------------------

def check_connections(check, spares):
    ties = [inst for inst in spares if is_tie(inst)]
    driven = []
    untied = []
    for inst in spares:
        if is_tie(inst):
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = f"{inst.getName()}/{mterm.getName()}"
            net = iterm.getNet()
            if mterm.getIoType() == "OUTPUT":
                if net is not None:
                    driven.append(f"{pin} on {net.getName()}")
                continue
            if net is None:
                untied.append(f"{pin} open")
                continue
            driver = driver_of(net)
            if driver is None or not is_tie(driver.getInst()) or net.getBTerms():
                source = driver.getInst().getName() if driver else "nothing"
                untied.append(f"{pin} on {net.getName()}, driven by {source}")

    check.result("spare outputs open", not driven,
                 f"{len(driven)} connected, first {driven[0]}" if driven else "no spare output is connected")
    check.result("spare inputs tied", not untied,
                 f"{len(untied)} not tied, first {untied[0]}" if untied
                 else f"every input on a spare {TIE} net")

    strays = []
    for tie in ties:
        for iterm in tie.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            strays += [f"{net.getName()} to {load.getInst().getName()}/{load.getMTerm().getName()}"
                       for load in net.getITerms() if not load.getInst().getName().startswith(PREFIX)]
            strays += [f"{net.getName()} to port {bterm.getName()}" for bterm in net.getBTerms()]
    check.result("tie nets on spares only", not strays,
                 f"{len(strays)} design loads, first {strays[0]}" if strays else f"{len(ties)} tie cells")


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def check_reach(check, mix, spares, flops, dbu):
    places = {master: [] for master in mix}
    for inst in spares:
        master = inst.getMaster().getName()
        if master in places:
            places[master].append(centre(inst, dbu))
    points = [(centre(inst, dbu), inst.getName()) for inst in flops]

    for master, spots in places.items():
        name = f"reach {master[len(LIBRARY):]}"
        if not spots:
            check.result(name, False, "no spare of this type")
            continue
        if not points:
            check.result(name, False, f"{len(spots)} spares, no design flop to measure from")
            continue
        worst, worst_flop = -1.0, ""
        for (x, y), flop in points:
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in spots)
            if nearest > worst:
                worst, worst_flop = nearest, flop
        check.result(name, worst <= REACH_LIMIT,
                     f"{len(spots):4d} spares, farthest flop {worst:6.1f} um (limit {REACH_LIMIT:g}) at {worst_flop}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or routed database with spare cells")
    parser.add_argument("--spare-tcl", default=SPARE_TCL, help="flow stage whose mix the spares must hold")
    args = parser.parse_args()

    check = Checker()
    mix = read_mix(args.spare_tcl)
    check.result("spare mix", mix is not None,
                 f"{len(mix)} types from {os.path.basename(args.spare_tcl)}" if mix
                 else f"no readable 'set mix {{...}}' in {args.spare_tcl}")
    if mix is None:
        finish(check)

    if not os.path.exists(args.odb):
        check.result("database", False, f"{args.odb} not found")
        finish(check)
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None:
        check.result("database", False, f"{args.odb} not readable")
        finish(check)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    spares, flops = [], []
    design_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName().startswith(PREFIX):
            spares.append(inst)
        elif not PHYSICAL.search(master):
            design_cells += 1
            if FLOP.match(master):
                flops.append(inst)

    islands = sum(1 for inst in spares if is_tie(inst))
    share = 100.0 * len(spares) / design_cells if design_cells else 0.0
    check.result("spare cells", bool(spares),
                 f"{len(spares)} in {islands} islands, {share:.2f}% of {design_cells} design cells")
    check.result("design flops", bool(flops), f"{len(flops)} outside the spares")

    present = {}
    for inst in spares:
        present[inst.getMaster().getName()] = present.get(inst.getMaster().getName(), 0) + 1
    missing = [master[len(LIBRARY):] for master in mix if master not in present]
    others = sorted(master for master in present if master not in mix and master != TIE)
    faults = [f"no {name}" for name in missing] + [f"{name} outside the mix" for name in others]
    if not islands:
        faults.append("no tie cell")
    check.result("spare types", not faults,
                 ", ".join(faults) or f"{len(mix)} types of the mix and {islands} tie cells")

    check_connections(check, spares)
    check_reach(check, mix, spares, flops, dbu)
    finish(check)


main()
