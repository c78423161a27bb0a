# ============================================================================
# check_floorplan.py   placed design against floorplan and scan targets
# ============================================================================
#
# Run inside OpenROAD: openroad -exit -no_init -python check_floorplan.py
#   --odb build/flow/results/.../3_place.odb --config flow/config.mk

import argparse
import os
import re
import sys

import odb

TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 0.5
DIE_ASPECT = 2.0 / 3.0
CHANNEL = 60.0
NORTH_STRIP = 25.0
SOUTH_STRIP = 40.0
FREE_CORNER = 160.0
EDGE_PITCH = 6.9
EDGE_OFFSET = 0.8
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SCAN_CHAINS = 8
CTL_CHAIN = 7

MACRO_NAMES = {
    "A": re.compile(r"^u_averager[./]u_mem([0-3])[./]u_macro$"),
    "T": re.compile(r"^u_template[./]u_mem([0-3])[./]u_macro$"),
    "H": re.compile(r"^u_estimator[./]u_history[./]u_macro$"),
}
SPARE = "spare_"
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")


class Checker:
    def __init__(self):
        self.misses = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if not ok:
            self.misses += 1


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(value, dbu):
    return value / dbu


def box(rect, dbu):
    return tuple(value / dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def covered(inner, boxes, tolerance=0.01):
    x0, y0, x1, y1 = inner
    return any(b[0] <= x0 + tolerance and b[1] <= y0 + tolerance and
               b[2] >= x1 - tolerance and b[3] >= y1 - tolerance for b in boxes)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2])
    dy = max(second[1] - first[3], first[1] - second[3])
    return max(dx, dy)


def on_edge_grid(top):
    steps = (top - EDGE_OFFSET) / EDGE_PITCH
    return abs(steps - round(steps)) * EDGE_PITCH < 0.006


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def check_settings(check, settings):
    utilization = settings.get("CORE_UTILIZATION", "")
    check.result("setting utilization", utilization == f"{TARGET_UTILIZATION:g}",
                 f"CORE_UTILIZATION = {utilization or 'unset'} (target {TARGET_UTILIZATION:g})")
    top = settings.get("MAX_ROUTING_LAYER", "")
    check.result("setting top signal layer", top == SIGNAL_LAYERS[-1],
                 f"MAX_ROUTING_LAYER = {top or 'unset'} (target {SIGNAL_LAYERS[-1]})")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    check.result("setting bottom signal layer", bottom == SIGNAL_LAYERS[0],
                 f"MIN_ROUTING_LAYER = {bottom or 'unset'}")


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(check, block, synth_block, dbu):
    die = box(block.getDieArea(), dbu)
    core = box(block.getCoreArea(), dbu)
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    check.result("die aspect", abs(aspect / DIE_ASPECT - 1) < 0.005,
                 f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, height/width {aspect:.4f}")

    if synth_block is None:
        check.result("floorplan utilization", False, "synthesized netlist not found")
        return
    area = 0.0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight() / dbu / dbu
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    check.result("floorplan utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of {core_area / 1e6:.3f} mm2 (target {TARGET_UTILIZATION:g}%)")


# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

def find_macros(block):
    macros = {}
    strays = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for kind, pattern in MACRO_NAMES.items():
            match = pattern.match(inst.getName())
            if match:
                index = int(match.group(1)) if match.groups() else 0
                macros[f"{kind}{index}"] = inst
                break
        else:
            strays.append(inst.getName())
    return macros, strays


def check_macros(check, block, dbu):
    core = box(block.getCoreArea(), dbu)
    macros, strays = find_macros(block)
    expected = [f"A{i}" for i in range(4)] + [f"T{i}" for i in range(4)] + ["H0"]
    missing = [name for name in expected if name not in macros]
    check.result("macros found", not missing and not strays,
                 f"missing {missing}, unplanned {strays}" if missing or strays else "A0-A3, T0-T3, H")
    if missing:
        return None

    boxes = {name: box(inst.getBBox(), dbu) for name, inst in macros.items()}
    wrong = [f"{name} {inst.getOrient()}" for name, inst in macros.items()
             if inst.getOrient() != ("MX" if name[0] == "A" else "R0")]
    check.result("macro orientation", not wrong, ", ".join(wrong) or "A row MX, T row and H R0")

    loose = [name for name, inst in macros.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    outside = [name for name, b in boxes.items()
               if b[0] < core[0] - 0.001 or b[1] < core[1] - 0.001 or b[2] > core[2] + 0.001 or b[3] > core[3] + 0.001]
    check.result("macro fixed in core", not loose and not outside,
                 f"not fixed {loose}, outside core {outside}" if loose or outside else "all fixed inside the core")

    off_grid = [f"{name} top {b[3]:.2f}" for name, b in boxes.items() if not on_edge_grid(b[3])]
    check.result("macro top edge grid", not off_grid,
                 ", ".join(off_grid) or f"every top edge {EDGE_OFFSET} um above a multiple of {EDGE_PITCH} um")

    names = sorted(boxes)
    narrow = []
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            distance = gap(boxes[names[first]], boxes[names[second]])
            if distance < CHANNEL - 0.001:
                narrow.append(f"{names[first]}-{names[second]} {distance:.1f}")
    check.result("macro channels", not narrow, ", ".join(narrow) or f"every pair at least {CHANNEL:g} um apart")

    north = min(core[3] - boxes[f"A{i}"][3] for i in range(4))
    south = min(boxes[f"T{i}"][1] - core[1] for i in range(4))
    check.result("north strip", north >= NORTH_STRIP, f"{north:.1f} um (at least {NORTH_STRIP:g})")
    check.result("south strip", south >= SOUTH_STRIP, f"{south:.1f} um (at least {SOUTH_STRIP:g})")

    edge_top = max(boxes[f"A{i}"][3] for i in range(4))
    corner = core[2] - max(boxes[f"A{i}"][2] for i in range(4) if boxes[f"A{i}"][3] > edge_top - 0.01)
    check.result("free north-east corner", corner >= FREE_CORNER, f"{corner:.1f} um (at least {FREE_CORNER:g})")

    band = (max(boxes[f"T{i}"][3] for i in range(4)), min(boxes[f"A{i}"][1] for i in range(4)))
    history = boxes["H0"]
    check.result("history in logic band", history[1] >= band[0] and history[3] <= band[1],
                 f"H at y {history[1]:.1f} to {history[3]:.1f}, band {band[0]:.1f} to {band[1]:.1f}")
    return boxes


def check_keep_outs(check, block, boxes, dbu):
    core = box(block.getCoreArea(), dbu)
    hard = [box(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    soft = [box(b.getBBox(), dbu) for b in block.getBlockages() if b.isSoft()]

    edge_top = max(boxes[f"A{i}"][3] for i in range(4))
    strips = [(f"strip over A{i}", (boxes[f"A{i}"][0], boxes[f"A{i}"][3], boxes[f"A{i}"][2],
                                    min(core[3], boxes[f"A{i}"][3] + NORTH_STRIP))) for i in range(4)]
    strips += [("north strip", (boxes["A0"][0], edge_top, max(b[2] for b in boxes.values() if b[3] > edge_top - 0.01), core[3])),
              ("south strip west", (boxes["T0"][0], core[1], boxes["T1"][2], min(boxes[f"T{i}"][1] for i in range(4)))),
              ("south strip east", (boxes["T2"][0], core[1], boxes["T3"][2], min(boxes[f"T{i}"][1] for i in range(4))))]
    open_strips = [name for name, area in strips if not covered(area, soft + hard)]
    check.result("strip keep-outs", not open_strips,
                 f"no placement blockage over {open_strips}" if open_strips else "both strips under placement blockages")

    channels = []
    for row in ("A", "T"):
        for index in range(3):
            if row == "T" and index == 1:
                continue
            west, east = boxes[f"{row}{index}"], boxes[f"{row}{index + 1}"]
            channels.append((f"{row}{index}-{row}{index + 1}",
                             (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))))
    open_channels = [name for name, area in channels if not covered(area, soft + hard)]
    check.result("channel keep-outs", not open_channels,
                 f"no blockage over {open_channels}" if open_channels else f"{len(channels)} channels under soft blockages")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(check, block, boxes, dbu, cor_side):
    die = box(block.getDieArea(), dbu)
    sides = {}
    unplaced = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        if not pins:
            unplaced.append(bterm.getName())
            continue
        shape = pins[0].getBoxes()[0]
        layers.add(shape.getTechLayer().getName())
        x0, y0, x1, y1 = box(shape, dbu)
        if x0 <= die[0] + 0.01:
            side = "west"
        elif x1 >= die[2] - 0.01:
            side = "east"
        elif y0 <= die[1] + 0.01:
            side = "south"
        elif y1 >= die[3] - 0.01:
            side = "north"
        else:
            side = "inside"
        sides[bterm.getName()] = (side, (x0 + x1) / 2, (y0 + y1) / 2)

    check.result("pins placed", not unplaced, f"unplaced {unplaced[:8]}" if unplaced else f"{len(sides)} pins")

    def wanted(name):
        if name.startswith("adc_"):
            return "west"
        if name.startswith("cor_"):
            return cor_side
        return "south"

    wrong = [f"{name} {place[0]}" for name, place in sides.items() if place[0] != wanted(name)]
    check.result("pin sides", not wrong, ", ".join(wrong[:8]) or f"adc_* west, cor_* {cor_side}, the rest south")

    if boxes:
        west, east = boxes["T1"][2], boxes["T2"][0]
        outside = [name for name, place in sides.items()
                   if place[0] == "south" and not west <= place[1] <= east]
        check.result("south pins in T1-T2 gap", not outside,
                     f"outside {outside[:8]}" if outside else f"x {west:.1f} to {east:.1f} um")

    middle = (die[0] + die[2]) / 2
    clock = sides.get("smp_clk")
    check.result("smp_clk at south middle", clock is not None and clock[0] == "south" and abs(clock[1] - middle) < 5,
                 f"x {clock[1]:.1f} um, middle {middle:.1f}" if clock else "smp_clk not placed")

    high = sorted(layers - set(SIGNAL_LAYERS))
    check.result("pin layers", not high, f"pins on {high}" if high else f"pins on {sorted(layers)}")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """Net and driving instance, past buffers and delay cells."""
    for _ in range(64):
        if net is None:
            return None, None
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net, None
        driver = driver_of(net)
        if driver is None:
            return net, None
        inst = driver.getInst()
        if PASS_THROUGH.match(inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
            continue
        return net, inst
    return None, None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return ""
        cell = driver.getInst()
        source = cell.findITerm("CLK") or cell.findITerm("A")
        net = source.getNet() if source else None
    return ""


def check_scan(check, block, spread=1):
    # Spare flops are on no chain by design and stay out of every count.
    flops = []
    spares = 0
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        if inst.getName().startswith(SPARE):
            spares += 1
        else:
            flops.append(inst)
    print(f"      {spares} spare flops ({SPARE}*) left out of the scan counts")

    first_stages = [inst for inst in flops if "meta_q" in inst.getName()]
    plain = [inst.getName() for inst in flops
             if "meta_q" not in inst.getName() and not SCAN_FLOP.match(inst.getMaster().getName())]
    scanned_first = [inst.getName() for inst in first_stages if SCAN_FLOP.match(inst.getMaster().getName())]
    check.result("scan replacement", not plain and not scanned_first,
                 f"plain {plain[:4]}, scanned first stages {scanned_first[:4]}" if plain or scanned_first
                 else f"{len(flops) - len(first_stages)} scan flops, {len(first_stages)} synchronizer first stages plain")

    scan_flops = {inst.getName(): inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())}
    open_inputs = [name for name, inst in scan_flops.items() if inst.findITerm("SCD").getNet() is None]
    if open_inputs:
        check.result("scan chains", False, f"not stitched yet: {len(open_inputs)} scan inputs open")
        return

    seen = set()
    lengths = {}
    faults = []
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_out[{chain}]")
        net, inst = through_buffers(bterm.getNet() if bterm else None)
        order = []
        while inst is not None and inst.getName() in scan_flops and inst.getName() not in seen:
            seen.add(inst.getName())
            order.append(inst)
            net, inst = through_buffers(inst.findITerm("SCD").getNet())
        head = net.getBTerms() if net is not None else []
        if inst is not None or f"scan_in[{chain}]" not in [b.getName() for b in head]:
            faults.append(f"chain {chain} broken after {len(order)} flops")
        clocks = {clock_port(flop) for flop in order}
        wanted = "ctl_clk" if chain == CTL_CHAIN else "smp_clk"
        if clocks - {wanted}:
            faults.append(f"chain {chain} clocked by {sorted(clocks)}")
        lengths[chain] = len(order)
    missing = len(scan_flops) - len(seen)
    if missing:
        faults.append(f"{missing} scan flops on no chain")
    smp_lengths = [lengths[chain] for chain in range(SCAN_CHAINS) if chain != CTL_CHAIN]
    if smp_lengths and max(smp_lengths) - min(smp_lengths) > spread:
        faults.append(f"smp_clk chains unbalanced {smp_lengths}")
    check.result("scan chains", not faults, ", ".join(faults) or f"lengths {[lengths[c] for c in range(SCAN_CHAINS)]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        return None
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth", help="synthesized database (default: 1_synth.odb beside --odb)")
    parser.add_argument("--config", required=True, help="flow configuration")
    parser.add_argument("--cor-side", default="east", choices=["east", "north"],
                        help="edge of the corrected-sample pins: east in the base, north in the ECO revision")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference between smp_clk chain lengths: 1 as stitched by the flow; "
                             "a functional ECO that inserts flops beside their neighbours states its own")
    args = parser.parse_args()

    check = Checker()
    check_settings(check, read_settings(args.config))

    if not os.path.exists(args.odb):
        check.result("placed database", False, f"{args.odb} not found")
        sys.exit(1)
    block = read_block(args.odb)
    synth_path = args.synth or os.path.join(os.path.dirname(args.odb), "1_synth.odb")
    synth_block = read_block(synth_path) if os.path.exists(synth_path) else None
    dbu = block.getDbUnitsPerMicron()

    check_outline(check, block, synth_block, dbu)
    boxes = check_macros(check, block, dbu)
    if boxes:
        check_keep_outs(check, block, boxes, dbu)
    check_pins(check, block, boxes, dbu, args.cor_side)
    check_scan(check, block, args.chain_spread)

    print(f"check_floorplan: {check.misses} misses")
    sys.exit(1 if check.misses else 0)


main()
