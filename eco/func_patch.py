# ============================================================================
# func_patch.py   functional ECO patch on the routed database
# ============================================================================
import argparse
import random
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="routed database of the earlier logic revision")
parser.add_argument("--netlist", required=True, help="flat JSON of the new synthesized netlist")
parser.add_argument("--liberty", required=True, help="cell Liberty, for the cell functions")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--touched", required=True, help="list of nets whose pins changed, written")
parser.add_argument("--prefix", default="eco11")
parser.add_argument("--patterns", type=int, default=65536)
args = parser.parse_args()

report = open(args.report, "w")


def note(text):
    report.write(text + "\n")
    report.flush()
    print("PATCH " + text)


def stop(text):
    note("FAIL " + text)
    report.close()
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def liberty_cells(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
        if match and cell is None:
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
            if match and depth == cell_depth + 1:
                pin = {"name": match.group(1), "direction": None, "function": None}
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) and depth == cell_depth + 1:
                cell["sequential"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    pin["function"] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "input":
                cell["inputs"].append(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(text):
    text = text.strip()
    if text in ("0", "1"):
        value = text
        return (lambda values, mask: mask) if value == "1" else (lambda values, mask: 0), []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: 'values["%s"]' % m.group(0), text)
    expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
    if "'" in expression:
        raise ValueError("postfix complement in " + text)
    return eval("lambda values, mask: (%s) & mask" % expression), names


library = liberty_cells(args.liberty)
functions = {}
for name, cell in library.items():
    if cell["sequential"]:
        continue
    for pin, text in cell["outputs"].items():
        if text is None:
            continue
        functions[(name, pin)] = compile_function(text)
note("%d cells read from %s, %d combinational outputs" % (len(library), args.liberty, len(functions)))


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, args.base)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

base_insts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    base_insts[inst.getName()] = (inst.getLocation(), master.getName())

# Graph of the base: each net's driver and, for a combinational driver, its
# function and input nets. Sequential and macro outputs and input ports are
# leaves, named by instance and pin or by port.
base_driver = {}
base_leaf = {}
base_leaf_net = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    cell = library.get(name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if not iterm.isOutputSignal():
            continue
        pin = iterm.getMTerm().getName()
        key = (plain(inst.getName()), pin)
        if master.isBlock() or cell is None or cell["sequential"] or (name, pin) not in functions:
            base_leaf[net.getName()] = key
            base_leaf_net[key] = net
            continue
        function, names = functions[(name, pin)]
        inputs = {}
        for input_name in names:
            input_net = inst.findITerm(input_name).getNet()
            inputs[input_name] = None if input_net is None else input_net.getName()
        base_driver[net.getName()] = (inst, function, inputs)
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is not None and bterm.getIoType() == "INPUT":
        base_leaf[net.getName()] = ("port", bterm.getName())
        base_leaf_net[("port", bterm.getName())] = net

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------

import json

netlist = json.load(open(args.netlist))
modules = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
if len(modules) != 1:
    stop("%d top modules in %s" % (len(modules), args.netlist))
top = modules[0]

new_driver = {}
new_leaf = {}
new_cells = {}
new_bit_names = {}
for name, data in top["netnames"].items():
    for bit in data["bits"]:
        if isinstance(bit, int):
            new_bit_names.setdefault(bit, name if len(data["bits"]) == 1 else "%s[%d]" % (name, data["bits"].index(bit)))
for port, data in top["ports"].items():
    if data["direction"] == "input":
        for index, bit in enumerate(data["bits"]):
            label = port if len(data["bits"]) == 1 else "%s[%d]" % (port, index)
            new_leaf[bit] = ("port", label)
for name, data in top["cells"].items():
    kind = data["type"]
    if kind.startswith("$"):
        stop("unmapped cell %s of type %s in the new netlist" % (name, kind))
    new_cells[name] = data
    cell = library.get(kind)
    for pin, bits in data["connections"].items():
        if data["port_directions"].get(pin) != "output":
            continue
        if cell is None or cell["sequential"] or (kind, pin) not in functions:
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    new_leaf[bit] = (plain(name), pin if len(bits) == 1 else "%s[%d]" % (pin, index))
            continue
        bit = bits[0]
        if not isinstance(bit, int):
            continue
        else:
            function, names = functions[(kind, pin)]
            inputs = {n: data["connections"][n][0] for n in names}
            new_driver[bit] = (name, function, inputs)

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

# Leaves get random words of mixed density, so that wide decodes of rare
# values and long enable chains are also reached.
width = args.patterns
mask = (1 << width) - 1
generator = random.Random(20261224)
leaf_words = {}
densities = [(1, 0), (1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (1, 0)]


def leaf_word(key):
    if key not in leaf_words:
        word = 0
        share = width // len(densities)
        for group, (draws, complement) in enumerate(densities):
            bits = generator.getrandbits(share)
            for _ in range(draws - 1):
                bits &= generator.getrandbits(share)
            if complement:
                bits ^= (1 << share) - 1
            word |= bits << (group * share)
        leaf_words[key] = word
    return leaf_words[key]


def evaluate(driver, leaf, constant):
    values = {}

    def value_of(start):
        stack = [start]
        while stack:
            node = stack[-1]
            if node in values:
                stack.pop()
                continue
            if node is None:
                values[node] = 0
                stack.pop()
                continue
            if node in constant:
                values[node] = constant[node]
                stack.pop()
                continue
            if node in leaf:
                values[node] = leaf_word(leaf[node])
                stack.pop()
                continue
            if node not in driver:
                values[node] = 0
                stack.pop()
                continue
            _, function, inputs = driver[node]
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[node] = function({k: values[n] for k, n in inputs.items()}, mask)
            stack.pop()
        return values[start]

    return value_of, values


base_value, base_values = evaluate(base_driver, base_leaf, {})
new_value, new_values = evaluate(new_driver, new_leaf, {"0": 0, "1": mask, "x": 0, "z": 0})

# ----------------------------------------------------------------------------
# Changed register inputs and outputs
# ----------------------------------------------------------------------------

base_by_plain = {plain(inst.getName()): inst for inst in block.getInsts()}
changed = []
added_registers = []
for name, data in new_cells.items():
    cell = library.get(data["type"])
    if not (cell is not None and cell["sequential"]) and data["type"] not in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        continue
    inst = base_by_plain.get(plain(name))
    if inst is None:
        added_registers.append(name)
        continue
    for pin, bits in data["connections"].items():
        if data["port_directions"].get(pin) != "input" or pin in ("CLK", "clk0", "clk1", "GATE"):
            continue
        for index, bit in enumerate(bits):
            pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
            iterm = inst.findITerm(pin_name)
            if iterm is None:
                stop("%s has no pin %s in the base" % (inst.getName(), pin_name))
            net = iterm.getNet()
            base_word = 0 if net is None else base_value(net.getName())
            new_word = new_value(bit)
            if base_word != new_word:
                changed.append((inst, pin_name, bit))
note("%d register and macro inputs differ, %d registers are new" % (len(changed), len(added_registers)))
for inst, pin, bit in changed:
    note("  changed %s/%s" % (plain(inst.getName()), pin))
for name in added_registers:
    note("  new register %s (%s)" % (name, new_cells[name]["type"]))

for port, data in top["ports"].items():
    if data["direction"] != "output":
        continue
    for index, bit in enumerate(data["bits"]):
        label = port if len(data["bits"]) == 1 else "%s[%d]" % (port, index)
        bterm = block.findBTerm(label)
        if bterm is None:
            stop("output %s missing in the base" % label)
        if label.startswith("scan_out"):
            continue
        if base_value(bterm.getNet().getName()) != new_value(bit):
            stop("output %s differs, which this patch does not handle" % label)

# Every base net, by signature, for reuse as a cut point
by_word = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    name = net.getName()
    if name not in base_driver and name not in base_leaf:
        continue
    word = base_value(name)
    if word in (0, mask):
        continue
    by_word.setdefault(word, []).append(net)

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Every edit is also written as a Tcl command, so that the routing stage can
# make the same edits on the base inside its incremental routing session.
edits = []


def tcl_name(name):
    return "{%s}" % name


def create_net(name):
    edits.append("odb::dbNet_create $block %s" % tcl_name(name))
    return odb.dbNet.create(block, name)


def create_inst(master, name):
    edits.append("odb::dbInst_create $block [$db findMaster %s] %s" % (master.getName(), tcl_name(name)))
    return odb.dbInst.create(block, master, name)


def connect(iterm, net):
    edits.append("[[$block findInst %s] findITerm %s] connect [$block findNet %s]"
                 % (tcl_name(iterm.getInst().getName()), iterm.getMTerm().getName(), tcl_name(net.getName())))
    iterm.connect(net)


def disconnect(iterm):
    edits.append("[[$block findInst %s] findITerm %s] disconnect"
                 % (tcl_name(iterm.getInst().getName()), iterm.getMTerm().getName()))
    iterm.disconnect()


def destroy_inst(inst):
    edits.append("odb::dbInst_destroy [$block findInst %s]" % tcl_name(inst.getName()))
    odb.dbInst.destroy(inst)


# Nets left without pins are destroyed only after the incremental route,
# which would otherwise keep them among its changed nets.
late_edits = []


def destroy_net(net):
    late_edits.append("odb::dbNet_destroy [$block findNet %s]" % tcl_name(net.getName()))
    odb.dbNet.destroy(net)


def place(inst, x, y):
    edits.append("[$block findInst %s] setLocation %d %d" % (tcl_name(inst.getName()), x, y))
    edits.append("[$block findInst %s] setPlacementStatus PLACED" % tcl_name(inst.getName()))
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# A new net reuses a base net of equal signature, or its complement through
# an inverter, and otherwise copies the new netlist's gate.
created_insts = []
created_nets = []
made = {}
serial = [0]


def fresh(kind):
    serial[0] += 1
    return "%s_%s_%d" % (args.prefix, kind, serial[0])


def location_of(net):
    iterm = None
    for candidate in net.getITerms():
        if candidate.isOutputSignal():
            iterm = candidate
    if iterm is None:
        return None
    return iterm.getInst().getLocation()


def nearest(nets, target):
    if target is None or len(nets) == 1:
        return nets[0]

    def distance(net):
        place = location_of(net)
        if place is None:
            return 1 << 60
        return abs(place[0] - target[0]) + abs(place[1] - target[1])

    return min(nets, key=distance)


new_register_insts = {}


def build(bit, target):
    if bit in made:
        return made[bit]
    if bit in ("0", "1"):
        stop("constant %s in a changed cone; no tie cell is taken" % bit)
    if bit in new_leaf:
        key = new_leaf[bit]
        if key[0] in new_register_insts:
            inst = new_register_insts[key[0]]
            net = inst.findITerm(key[1]).getNet()
        elif key in base_leaf_net:
            net = base_leaf_net[key]
        else:
            stop("leaf %s/%s of the new netlist is not in the base" % key)
        made[bit] = net
        return net
    word = new_value(bit)
    if word in by_word:
        net = nearest(by_word[word], target)
        made[bit] = net
        return net
    complement = mask & ~word
    if complement in by_word:
        source = nearest(by_word[complement], target)
        net = create_net(fresh("net"))
        inst = create_inst(db.findMaster("sky130_fd_sc_hd__inv_1"), fresh("inv"))
        connect(inst.findITerm("A"), source)
        connect(inst.findITerm("Y"), net)
        created_insts.append(inst)
        created_nets.append(net)
        made[bit] = net
        return net
    if bit not in new_driver:
        stop("net %s of the new netlist has no driver" % new_bit_names.get(bit, bit))
    name, _, inputs = new_driver[bit]
    data = new_cells[name]
    master = db.findMaster(data["type"])
    inst = create_inst(master, fresh("cell"))
    created_insts.append(inst)
    net = create_net(fresh("net"))
    created_nets.append(net)
    made[bit] = net
    for pin, bits in data["connections"].items():
        if data["port_directions"].get(pin) == "output":
            if bits[0] == bit:
                connect(inst.findITerm(pin), net)
            continue
        connect(inst.findITerm(pin), build(bits[0], target))
    return net


# New registers take the scan twin of their cell, as the flow's scan
# replacement does, and are placed beside their first changed neighbour.
anchor = None
for inst, pin, bit in changed:
    anchor = inst.getLocation()
    break
for name in added_registers:
    data = new_cells[name]
    kind = data["type"]
    match = re.match(r"^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$", kind)
    if match is None:
        stop("new register %s of type %s has no scan twin" % (name, kind))
    master = db.findMaster("sky130_fd_sc_hd__s" + match.group(1))
    inst = create_inst(master, escaped(name))
    new_register_insts[plain(name)] = inst
    for pin, bits in data["connections"].items():
        if data["port_directions"].get(pin) == "output":
            net = create_net(fresh("net"))
            created_nets.append(net)
            connect(inst.findITerm(pin), net)

for name in added_registers:
    data = new_cells[name]
    inst = new_register_insts[plain(name)]
    for pin, bits in data["connections"].items():
        if data["port_directions"].get(pin) == "output" or pin == "CLK":
            continue
        connect(inst.findITerm(pin), build(bits[0], anchor))

# Changed inputs move to their new cones, and the old drivers that are left
# without loads are swept.
# Where the new function is the old one combined with a single node of the
# new cone, only that node's logic is taken, and one gate joins it to the old
# net. The node whose cone needs the fewest new gates is taken. This keeps the
# old cone and its routes, in a region of the base that has little routing
# to spare. Otherwise the whole changed part of the cone is taken.
combiners = [
    ("sky130_fd_sc_hd__or2_1", lambda old, node: old | node, {"A": "old", "B": "node"}),
    ("sky130_fd_sc_hd__and2_1", lambda old, node: old & node, {"A": "old", "B": "node"}),
    ("sky130_fd_sc_hd__or2b_1", lambda old, node: old | (mask & ~node), {"A": "old", "B_N": "node"}),
    ("sky130_fd_sc_hd__and2b_1", lambda old, node: old & (mask & ~node), {"B": "old", "A_N": "node"}),
    ("sky130_fd_sc_hd__xor2_1", lambda old, node: old ^ node, {"A": "old", "B": "node"}),
]


def new_gates(bit, seen):
    if bit in seen or bit in ("0", "1") or bit in new_leaf:
        return 0
    seen.add(bit)
    word = new_value(bit)
    if word in by_word or (mask & ~word) in by_word:
        return 0
    if bit not in new_driver:
        return 1 << 20
    return 1 + sum(new_gates(b, seen) for b in new_driver[bit][2].values())


def cone(bit):
    found = []
    stack = [bit]
    seen = set()
    while stack:
        node = stack.pop()
        if node in seen or node in ("0", "1") or node in new_leaf or node not in new_driver:
            continue
        seen.add(node)
        found.append(node)
        stack.extend(new_driver[node][2].values())
    return found


def rectification(old_net, bit):
    if old_net is None:
        return None
    old_word = base_value(old_net.getName())
    new_word = new_value(bit)
    best = None
    nodes = cone(bit)
    for node in nodes:
        word = new_value(node)
        for master, function, pins in combiners:
            if function(old_word, word) == new_word:
                cost = new_gates(node, set())
                if best is None or cost < best[0]:
                    best = (cost, [(node, 0)], master, pins)
    # The added part as the AND of two nodes of either polarity, joined to the
    # old net by an a21o
    added = new_word & (mask & ~old_word)
    if added and (old_word & ~new_word) == 0:
        covering = []
        for node in nodes + list(set(b for b in new_leaf)):
            word = new_value(node)
            for inverted in (0, 1):
                value = (mask & ~word) if inverted else word
                if value & added == added:
                    covering.append((node, inverted, value))
        for first in range(len(covering)):
            for second in range(first + 1, len(covering)):
                a, b = covering[first], covering[second]
                if (a[2] & b[2]) & ~new_word:
                    continue
                cost = new_gates(a[0], set()) + new_gates(b[0], set()) + a[1] + b[1]
                if best is None or cost < best[0]:
                    best = (cost, [(a[0], a[1]), (b[0], b[1])], "sky130_fd_sc_hd__a21o_1",
                            {"B1": "old", "A1": "node0", "A2": "node1"})
    return best


old_nets = []
rectified = 0
for inst, pin, bit in changed:
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    choice = rectification(old, bit)
    full = new_gates(bit, set())
    if choice is not None and choice[0] + 1 < full:
        cost, chosen, master_name, pins = choice
        node_nets = []
        for node, inverted in chosen:
            node_net = build(node, inst.getLocation())
            if inverted:
                inverter = create_inst(db.findMaster("sky130_fd_sc_hd__inv_1"), fresh("inv"))
                created_insts.append(inverter)
                inverted_net = create_net(fresh("net"))
                created_nets.append(inverted_net)
                connect(inverter.findITerm("A"), node_net)
                connect(inverter.findITerm("Y"), inverted_net)
                node_net = inverted_net
            node_nets.append(node_net)
        gate = create_inst(db.findMaster(master_name), fresh("join"))
        created_insts.append(gate)
        net = create_net(fresh("net"))
        created_nets.append(net)
        connect(gate.findITerm("X"), net)
        for gate_pin, role in pins.items():
            if role == "old":
                connect(gate.findITerm(gate_pin), old)
            elif role == "node":
                connect(gate.findITerm(gate_pin), node_nets[0])
            else:
                connect(gate.findITerm(gate_pin), node_nets[int(role[-1])])
        disconnect(iterm)
        connect(iterm, net)
        rectified += 1
        note("  %s/%s: old net joined to a new node by %s (%d new gates, %d for the whole cone)"
             % (plain(inst.getName()), pin, master_name, cost, full))
        continue
    net = build(bit, inst.getLocation())
    disconnect(iterm)
    connect(iterm, net)
    if old is not None:
        old_nets.append(old)
note("%d of %d changed inputs kept their old cone with one joining gate" % (rectified, len(changed)))

# Antenna diodes are not loads, and go with a swept net.
def is_diode(iterm):
    return iterm.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__diode")


removed = []
swept_inputs = set()
queue = [net.getName() for net in old_nets]
while queue:
    net = block.findNet(queue.pop())
    if net is None:
        continue
    loads = [i for i in net.getITerms() if not i.isOutputSignal() and not is_diode(i)]
    if loads or net.getBTerms():
        continue
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    swept = False
    for iterm in drivers:
        inst = iterm.getInst()
        if inst.getMaster().isBlock() or library.get(inst.getMaster().getName(), {}).get("sequential", True):
            continue
        inputs = [i.getNet().getName() for i in inst.getITerms()
                  if i.isInputSignal() and i.getNet() is not None and i.getNet().getSigType() not in ("POWER", "GROUND")]
        removed.append((inst.getName(), inst.getMaster().getName()))
        destroy_inst(inst)
        queue.extend(inputs)
        swept_inputs.update(inputs)
        swept = True
    if swept:
        for iterm in list(net.getITerms()):
            if is_diode(iterm):
                removed.append((iterm.getInst().getName(), iterm.getInst().getMaster().getName()))
                destroy_inst(iterm.getInst())
        destroy_net(net)

# ----------------------------------------------------------------------------
# Places, clock and scan of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the base cells that it connects
# to, found over a few rounds so that chains of new cells settle between
# their ends. The detailed placer then moves only these.
new_insts = created_insts + [new_register_insts[plain(n)] for n in added_registers]
new_set = set(inst.getName() for inst in new_insts)
places = {}
for _ in range(8):
    for inst in new_insts:
        xs = []
        ys = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() == inst.getName():
                    continue
                if neighbour.getName() in new_set:
                    if neighbour.getName() in places:
                        xs.append(places[neighbour.getName()][0])
                        ys.append(places[neighbour.getName()][1])
                else:
                    xs.append(neighbour.getLocation()[0])
                    ys.append(neighbour.getLocation()[1])
        if xs:
            places[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))
for inst in new_insts:
    if inst.getName() not in places:
        stop("new cell %s connects to no placed cell" % inst.getName())
    x, y = places[inst.getName()]
    place(inst, int(x), int(y))

# Clock and scan neighbours: registers on a leaf net of the main sample
# clock tree, whose output feeds the scan input of the next register in its
# chain directly.
neighbours = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if inst.getName() in new_set or not re.match(r"^sky130_fd_sc_hd__s[e]?df", master):
        continue
    clock = inst.findITerm("CLK").getNet()
    if clock is None or not re.search(r"__leaf_smp_clk_main_", clock.getName()):
        continue
    neighbours.append(inst)


def scan_successor(inst):
    net = inst.findITerm("Q").getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() not in new_set:
            return iterm
    return None


clock_nets = []
touched = set()
chain_steps = []
for name in added_registers:
    inst = new_register_insts[plain(name)]
    here = inst.getLocation()
    ranked = sorted(neighbours, key=lambda other: abs(other.getLocation()[0] - here[0]) + abs(other.getLocation()[1] - here[1]))
    clock = ranked[0].findITerm("CLK").getNet()
    connect(inst.findITerm("CLK"), clock)
    clock_nets.append(clock.getName())
    for before in ranked:
        successor = scan_successor(before)
        if successor is not None:
            break
    else:
        stop("no scan neighbour for %s" % inst.getName())
    shift_net = before.findITerm("Q").getNet()
    after = successor.getInst()
    disconnect(successor)
    connect(successor, inst.findITerm("Q").getNet())
    connect(inst.findITerm("SCD"), shift_net)
    connect(inst.findITerm("SCE"), before.findITerm("SCE").getNet())
    touched.update([shift_net.getName(), inst.findITerm("Q").getNet().getName(), before.findITerm("SCE").getNet().getName()])
    chain_steps.append((before.getName(), inst.getName(), after.getName()))
    note("  scan: %s -> %s -> %s, clock %s" % (before.getName(), inst.getName(), after.getName(), clock.getName()))

# Every net whose pins changed loses its wire and is rerouted by the next
# stage.
for inst in new_insts:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            touched.add(net.getName())
for inst, pin, bit in changed:
    touched.add(inst.findITerm(pin).getNet().getName())
for name in swept_inputs:
    if block.findNet(name) is not None:
        touched.add(name)
# Each new cell is placed as soon as it is made, ahead of its connections,
# because the router takes a pin's place when it is connected.
placed = {}
for line in edits:
    match = re.match(r"^\[\$block findInst (\{[^}]*\})\] setLocation", line)
    if match:
        placed.setdefault(match.group(1), []).append(line)
ordered = []
for line in edits:
    if re.match(r"^\[\$block findInst \{[^}]*\}\] set(Location|PlacementStatus)", line):
        continue
    ordered.append(line)
    match = re.match(r"^odb::dbInst_create \$block \[[^]]*\] (\{[^}]*\})$", line)
    if match:
        name = match.group(1)
        for place_line in placed.get(name, []):
            ordered.append(place_line)
            ordered.append(place_line.replace("setLocation", "setPlacementStatus").split(" setPlacementStatus")[0]
                           + " setPlacementStatus PLACED")
with open(args.touched.replace(".txt", "_edits.tcl"), "w") as listing:
    listing.write("\n".join(ordered) + "\n")
with open(args.touched.replace(".txt", "_late_edits.tcl"), "w") as listing:
    listing.write("\n".join(late_edits) + "\n")
with open(args.touched, "w") as listing:
    for name in sorted(touched):
        listing.write(name + "\n")
with open(args.touched.replace(".txt", "_cells.txt"), "w") as listing:
    for inst in new_insts:
        listing.write(inst.getName() + "\n")
with open(args.touched.replace(".txt", "_endpoints.txt"), "w") as listing:
    for inst, pin, bit in changed:
        listing.write("%s/%s\n" % (inst.getName(), pin))
note("%d nets touched, %d of them clock nets" % (len(touched), len(set(clock_nets))))

# ----------------------------------------------------------------------------
# Check by fresh signatures
# ----------------------------------------------------------------------------

# The patched base is simulated again with other random words, and every
# register and macro input must now equal the new netlist's.
leaf_words.clear()
generator.seed(19283746)
base_driver.clear()
base_leaf.clear()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    cell = library.get(name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or not iterm.isOutputSignal():
            continue
        pin = iterm.getMTerm().getName()
        if master.isBlock() or cell is None or cell["sequential"] or (name, pin) not in functions:
            base_leaf[net.getName()] = (plain(inst.getName()), pin)
            continue
        function, names = functions[(name, pin)]
        inputs = {n: (None if inst.findITerm(n).getNet() is None else inst.findITerm(n).getNet().getName()) for n in names}
        base_driver[net.getName()] = (inst, function, inputs)
for bterm in block.getBTerms():
    if bterm.getNet() is not None and bterm.getIoType() == "INPUT":
        base_leaf[bterm.getNet().getName()] = ("port", bterm.getName())
base_value, base_values = evaluate(base_driver, base_leaf, {})
new_value, new_values = evaluate(new_driver, new_leaf, {"0": 0, "1": mask, "x": 0, "z": 0})
base_by_plain = {plain(inst.getName()): inst for inst in block.getInsts()}
misses = 0
checked = 0
for name, data in new_cells.items():
    cell = library.get(data["type"])
    if not (cell is not None and cell["sequential"]):
        continue
    inst = base_by_plain.get(plain(name))
    if inst is None:
        stop("register %s missing after the patch" % name)
    for pin, bits in data["connections"].items():
        if data["port_directions"].get(pin) != "input" or pin == "CLK" or pin == "GATE":
            continue
        net = inst.findITerm(pin).getNet()
        checked += 1
        if base_value(None if net is None else net.getName()) != new_value(bits[0]):
            misses += 1
            note("  still differs: %s/%s" % (name, pin))
note("fresh simulation: %d register inputs compared, %d differ" % (checked, misses))
if misses:
    stop("%d register inputs differ after the patch" % misses)

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

for inst in created_insts:
    note("  added %s %s" % (inst.getName(), inst.getMaster().getName()))
for name in added_registers:
    inst = new_register_insts[plain(name)]
    note("  added %s %s" % (inst.getName(), inst.getMaster().getName()))
for name, master in removed:
    note("  removed %s %s" % (name, master))
note("cells: %d gates and %d registers added, %d gates removed" % (len(created_insts), len(added_registers), len(removed)))

odb.write_db(db, args.out)
note("written " + args.out)
report.close()
