#!/usr/bin/env python3
# ============================================================================
# eco_patch.py: release 1.2 netlist patch onto spare cells
# ============================================================================
"""Writes the netlist patch of release 1.2 for the base layout.

Usage: eco_patch.py LIBERTY BASE_DEF PATCH_OUT --macro-lef LEF ... --select-report REPORT ...

The base DEF gives the cells, their places and their nets. Nets that the
patch needs are found by simulating the base netlist on random vectors and
comparing each net with the wanted function. What the base lacks is built
from the nearest unused spare gates.

The base's reports of the memories' test-port select (hold, at each corner)
give the ports whose BIST_EN changes inside the window of the pins it
selects; each gets a chain of spare delay cells in front of its pin.
"""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SPARE_PREFIX = "spare_"
SEED = 12

# Spare masters that can take each function, smallest first. A NAND with
# inputs to spare has them tied high; a NOR keeps them on their tie-low net.
GATE_MASTERS = {
    "NAND2": ["sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_nand4_1"],
    "NAND3": ["sg13g2_nand3_1", "sg13g2_nand4_1"],
    "NAND4": ["sg13g2_nand4_1"],
    "NOR2": ["sg13g2_nor2_1", "sg13g2_nor3_1", "sg13g2_nor4_1"],
    "NOR3": ["sg13g2_nor3_1", "sg13g2_nor4_1"],
    "NOR4": ["sg13g2_nor4_1"],
    "INV": ["sg13g2_inv_2"],
}
MASTER_INPUTS = {"sg13g2_nand2_1": 2, "sg13g2_nand3_1": 3, "sg13g2_nand4_1": 4,
                 "sg13g2_nor2_1": 2, "sg13g2_nor3_1": 3, "sg13g2_nor4_1": 4, "sg13g2_inv_2": 1}
INPUT_PINS = ["A", "B", "C", "D"]

# Output pins that are not named Y
OUTPUT_PINS = {"sg13g2_dlygate4sd3_1": "X"}

# Hold repair of the memories' test-port selects. The delay cell's smallest
# delay in the kit's Liberty (first entry of its cell_rise table: smallest
# input slew and load), by corner, in ns; a chain is as long as the worst
# corner needs to reach the target margin with that delay alone.
DELAY_MASTER = "sg13g2_dlygate4sd3_1"
DELAY_FLOOR = {"slow": 0.538, "typical": 0.345, "fast": 0.240}
SELECT_TARGET = 0.1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    """Cell name -> {pin: direction}, {output pin: function}, sequential flag."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = {"pins": {}, "functions": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', text):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    cell["functions"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(expression, pins):
    """A Liberty function as a Python function of its input pin vectors."""
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b0\b", "0", code)
    code = re.sub(r"\b1\b", "MASK", code)
    arguments = ", ".join(pins)
    return eval(f"lambda {arguments}: ({code}) & MASK", {"MASK": MASK})


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Components (name -> master, x, y) and nets (name -> [(inst, pin)])."""
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                else:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                    components[match.group(1)] = (match.group(2), None, None)
            else:
                head = text.split("+")[0]
                match = re.match(r"\s*-\s+(\S+)", head)
                if not match:
                    raise ValueError(f"unparsed net statement: {text[:80]}")
                name = match.group(1)
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = pins
    return components, nets


def read_orients(path):
    """Instance -> orientation of its placement."""
    orients = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*-?\d+\s+-?\d+\s*\)\s+(\w+)", line)
                if match:
                    orients[match.group(1)] = match.group(2)
    return orients


# ----------------------------------------------------------------------------
# Netlist model
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, cells, components, nets):
        self.components = components
        self.nets = nets
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                self.pin_net[(inst, pin)] = net
                master = components[inst][0]
                direction = cells.get(master, {}).get("pins", {}).get(pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction is not None:
                    self.loads[net].append((inst, pin))
        self.gates = {}
        for inst, (master, _, _) in components.items():
            cell = cells.get(master)
            if cell is None or cell["sequential"] or not cell["functions"]:
                continue
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            for pin, function in cell["functions"].items():
                out = self.pin_net.get((inst, pin))
                if out is None:
                    continue
                names = [name for name in inputs if re.search(rf"\b{name}\b", function)]
                nets_in = [self.pin_net.get((inst, name)) for name in names]
                self.gates[out] = (compile_function(function, names) if names else
                                   compile_function(function, ["_"]), nets_in, inst)
        self.order = self._topological()

    def _topological(self):
        state = {}
        order = []
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                for source in self.gates[net][1]:
                    if source in self.gates and not state.get(source):
                        stack.append((source, False))
        return order

    def cone(self, net, limit=100000):
        """Nets in the combinational fan-in of a net, the net included."""
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current in self.gates:
                stack.extend(self.gates[current][1])
        return seen

    def leaves(self, net):
        return {item for item in self.cone(net) if item not in self.gates}

    def simulate(self, fixed, rng):
        values = {}
        for net, value in fixed.items():
            values[net] = value & MASK
        for net in self.order:
            function, inputs, _ = self.gates[net]
            arguments = []
            for source in inputs:
                if source not in values:
                    values[source] = rng.getrandbits(WIDTH) if source is not None else 0
                arguments.append(values[source])
            if not arguments:
                arguments = [0]
            if net not in fixed:
                values[net] = function(*arguments)
        return values

    def location(self, inst):
        _, x, y = self.components[inst]
        return x, y

    def driver_location(self, net):
        if net in self.driver:
            return self.location(self.driver[net][0])
        return None


def biased(rng, probability):
    """A vector whose bits are 1 with the given probability."""
    value = 0
    for bit in range(WIDTH):
        if rng.random() < probability:
            value |= 1 << bit
    return value


# ----------------------------------------------------------------------------
# Existing nets for an AND of literals
# ----------------------------------------------------------------------------
def literal_value(values, literal):
    net, positive = literal
    return values[net] if positive else ~values[net] & MASK


def and_cover(netlist, literals, candidates, stimulus_list):
    """Existing nets that equal the AND of a subset of the literals, in
    either polarity, as (net, positive, subset), largest subsets first."""
    found = []
    runs = [netlist_values for netlist_values in stimulus_list]
    for net in candidates:
        for positive in (True, False):
            subset = None
            for values in runs:
                if net not in values:
                    subset = set()
                    break
                value = values[net] if positive else ~values[net] & MASK
                if value == 0:
                    continue
                implied = {index for index, literal in enumerate(literals)
                           if value & ~literal_value(values, literal) & MASK == 0}
                subset = implied if subset is None else subset & implied
            if not subset or len(subset) < 2:
                continue
            exact = True
            for values in runs:
                value = values[net] if positive else ~values[net] & MASK
                product = MASK
                for index in subset:
                    product &= literal_value(values, literals[index])
                if product != value:
                    exact = False
                    break
            if exact:
                found.append((net, positive, frozenset(subset)))
    found.sort(key=lambda item: (-len(item[2]), not item[1], item[0]))
    cover = []
    covered = set()
    for net, positive, subset in found:
        if subset <= covered:
            continue
        cover.append((net, positive, subset))
        covered |= subset
        if len(covered) == len(literals):
            break
    return cover


# ----------------------------------------------------------------------------
# Patch builder
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.spares = defaultdict(list)
        for inst, (master, x, y) in netlist.components.items():
            if inst.startswith(SPARE_PREFIX):
                self.spares[master].append((inst, x, y))
        self.total = {master: len(items) for master, items in self.spares.items()}
        self.used = set()
        self.gates = []
        self.cuts = []
        self.reused = []
        self.net_count = 0
        self.pending = []
        self.net_place = {}

    def new_net(self, label):
        self.net_count += 1
        return f"eco_{label}_{self.net_count}"

    def place_of(self, net):
        if net in self.net_place:
            return self.net_place[net]
        return self.netlist.driver_location(net)

    def gate(self, function, inputs, label, note):
        """A gate of the current group; its spare is chosen with the group's."""
        output = self.new_net(label)
        pins = ["A"] if function == "INV" else INPUT_PINS[:len(inputs)]
        self.pending.append([None, None, function, list(zip(pins, inputs)), output, note])
        return output

    def start_group(self):
        self.pending = []

    @staticmethod
    def fit(free, functions, has_high):
        """Masters for the functions from the free spares of one cluster, the
        scarcest function first, or None. A NAND with inputs to spare needs
        the cluster's tie-high net."""
        order = sorted(range(len(functions)), key=lambda index: len(GATE_MASTERS[functions[index]]))
        taken = defaultdict(int)
        choice = [None] * len(functions)
        for index in order:
            function = functions[index]
            for master in GATE_MASTERS[function]:
                arity = 1 if function == "INV" else int(function[-1])
                if function.startswith("NAND") and MASTER_INPUTS[master] > arity and not has_high:
                    continue
                if len(free[master]) > taken[master]:
                    taken[master] += 1
                    choice[index] = master
                    break
            else:
                return None
        return choice

    def place_group(self, sinks):
        """All gates of a group go to the one cluster nearest to the pins
        that they join, so that the wires between them stay inside it."""
        outputs = {gate[4] for gate in self.pending}
        points = [self.netlist.location(inst) for inst in sinks]
        for gate in self.pending:
            for _, net in gate[3]:
                if net not in outputs and self.place_of(net) is not None:
                    points.append(self.place_of(net))
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        functions = [gate[2] for gate in self.pending]
        clusters = defaultdict(lambda: defaultdict(list))
        for master, items in self.spares.items():
            for inst, x, y in items:
                if inst not in self.used:
                    clusters[cluster_of(inst)][master].append((inst, x, y))
        best = None
        for tag in sorted(clusters):
            free = clusters[tag]
            choice = self.fit(free, functions, f"{tag}_high" in self.netlist.nets)
            if choice is None:
                continue
            places = [item for items in free.values() for item in items]
            x = sum(item[1] for item in places) / len(places)
            y = sum(item[2] for item in places) / len(places)
            distance = abs(x - cx) + abs(y - cy)
            if best is None or distance < best[0]:
                best = (distance, tag, free, choice)
        if best is None:
            raise RuntimeError("no cluster holds the spares of a group")
        _, tag, free, choice = best
        for gate, master in zip(self.pending, choice):
            inst, x, y = sorted(free[master])[0]
            free[master].remove((inst, x, y))
            self.used.add(inst)
            gate[0] = inst
            gate[1] = master
            spare_pins = INPUT_PINS[len(gate[3]):MASTER_INPUTS[master]]
            if gate[2].startswith("NAND"):
                gate[3] = gate[3] + [(pin, f"{tag}_high") for pin in spare_pins]
            self.net_place[gate[4]] = (x, y)
            self.gates.append(tuple(gate))
        self.pending = []

    def build_and(self, literals, label, note):
        """Net and polarity of the AND of literals (net, positive)."""
        literals = list(literals)
        while len(literals) > 1:
            positive = [net for net, sign in literals if sign]
            negative = [net for net, sign in literals if not sign]
            if len(positive) == 1 and negative:
                negative.append(self.gate("INV", positive, label, "inverse of " + positive[0]))
                positive = []
            elif len(negative) == 1 and positive:
                positive.append(self.gate("INV", negative, label, "inverse of " + negative[0]))
                negative = []
            merged = []
            for group in chunks(positive):
                if len(group) == 1:
                    merged.append((group[0], True))
                else:
                    merged.append((self.gate(f"NAND{len(group)}", group, label, note), False))
            for group in chunks(negative):
                if len(group) == 1:
                    merged.append((group[0], False))
                else:
                    merged.append((self.gate(f"NOR{len(group)}", group, label, note), True))
            literals = merged
        return literals[0]

    def positive(self, result, label, note):
        net, sign = result
        return net if sign else self.gate("INV", [net], label, note)

    def cut(self, inst, pin, old_net, new_net, note):
        self.cuts.append((inst, pin, old_net, new_net, note))


def cluster_of(inst):
    return inst[:len(SPARE_PREFIX) + 2]


def chunks(items, size=4):
    """Groups of at most four, as even as possible."""
    if not items:
        return []
    count = (len(items) + size - 1) // size
    base, extra = divmod(len(items), count)
    groups = []
    start = 0
    for index in range(count):
        length = base + (1 if index < extra else 0)
        groups.append(items[start:start + length])
        start += length
    return groups


# ----------------------------------------------------------------------------
# The change of release 1.2
# ----------------------------------------------------------------------------
def find_flops(netlist, pattern):
    flops = {}
    for inst in netlist.components:
        match = re.match(pattern, inst)
        if match:
            flops[int(match.group(1))] = inst
    return flops


def reduce_literals(netlist, literals, candidates, stimulus, patch, label):
    """Literals with every subset that an existing net already ANDs replaced
    by that net."""
    cover = and_cover(netlist, literals, candidates, stimulus)
    covered = set()
    result = []
    for net, positive, subset in cover:
        covered |= subset
        result.append((net, positive))
        names = ", ".join(describe(literals[index]) for index in sorted(subset))
        patch.reused.append((label, net, positive, len(subset), names))
    result.extend(literal for index, literal in enumerate(literals) if index not in covered)
    return result


def describe(literal):
    net, positive = literal
    return net if positive else "~" + net


def counter_patch(netlist, patch, index, rng):
    flops = find_flops(netlist, rf"^u_counters\.g_counter\\\[{index}\\\]\.count\\\[(\d+)\\\]")
    if sorted(flops) != list(range(32)):
        raise RuntimeError(f"counter {index}: found bits {sorted(flops)}")
    gate = f"u_counters.g_counter\\[{index}\\].u_gate_counter.u_cell"
    enable = netlist.pin_net[(gate, "GATE")]
    counts = [netlist.pin_net[(flops[bit], "Q")] for bit in range(32)]
    data = [netlist.pin_net[(flops[bit], "D")] for bit in range(32)]

    # Vectors with the count near all ones
    stimulus = []
    for _ in range(3):
        fixed = {net: biased(rng, 0.97) for net in counts}
        stimulus.append(netlist.simulate(fixed, rng))
    stimulus.append(netlist.simulate({net: rng.getrandbits(WIDTH) for net in counts}, rng))

    # Clear term of the register: D[0] = ~clear & ~count[0]
    clear = None
    candidates = netlist.cone(data[0]) - {counts[0], data[0]}
    for net in sorted(candidates):
        ok_clear = ok_keep = True
        for values in stimulus:
            if net not in values:
                ok_clear = ok_keep = False
                break
            keep = ~values[counts[0]] & MASK
            if values[data[0]] != (~values[net] & keep & MASK):
                ok_clear = False
            if values[data[0]] != (values[net] & keep):
                ok_keep = False
        if ok_keep:
            clear = (net, True)
            break
        if ok_clear and clear is None:
            clear = (net, False)
    if clear is None:
        raise RuntimeError(f"counter {index}: no clear term found")

    # Literals of 'count at all ones and no clear'
    literals = [(net, True) for net in counts] + [clear]
    candidates = set()
    for net in data + [enable]:
        candidates |= netlist.cone(net)
    label = f"count{index}"
    reduced = reduce_literals(netlist, literals, sorted(candidates), stimulus, patch, label)
    patch.start_group()
    stop = patch.build_and(reduced, label, f"counter {index} at all ones, no clear")

    # enable' = enable & ~stop
    new_enable = patch.positive(
        patch.build_and([(enable, True), (stop[0], not stop[1])], label, f"counter {index} enable"),
        label, f"counter {index} enable")
    patch.place_group([gate])
    patch.cut(gate, "GATE", enable, new_enable, f"counter {index}: clock gate enable")


def id_patch(netlist, patch, rng):
    address = find_flops(netlist, r"^u_regs\.araddr_port\\\[(\d+)\\\]")
    if sorted(address) != list(range(10)):
        raise RuntimeError(f"read address: found bits {sorted(address)}")
    rdata = find_flops(netlist, r"^u_regs\.s_axil_rdata\\\[(\d+)\\\]")
    if sorted(rdata) != list(range(32)):
        raise RuntimeError(f"read data: found bits {sorted(rdata)}")
    address_nets = [netlist.pin_net[(address[bit], "Q")] for bit in range(10)]
    data = [netlist.pin_net[(rdata[bit], "D")] for bit in range(32)]

    stimulus = []
    for _ in range(3):
        fixed = {net: biased(rng, 0.05) for net in address_nets}
        stimulus.append(netlist.simulate(fixed, rng))

    # The register reset: a net that every read data bit implies, formed
    # from the reset port, the test mode port and the synchronizer alone
    candidates = set()
    for net in data:
        candidates |= netlist.cone(net)
    reset_leaves = {netlist.port_net.get("cfg_rst_n"), netlist.port_net.get("scan_mode")}
    for inst, (master, _, _) in netlist.components.items():
        if inst.startswith("u_cfg_reset."):
            reset_leaves.add(netlist.pin_net.get((inst, "Q")))
    active = None
    for net in sorted(candidates, key=lambda item: (-len(netlist.loads.get(item, [])), item)):
        if not all(values[bit] & ~values[net] & MASK == 0 for values in stimulus for bit in data):
            continue
        if all(values[net] == MASK for values in stimulus):
            continue
        if netlist.leaves(net) <= reset_leaves:
            active = net
            break
    if active is None:
        raise RuntimeError("no register reset net found")

    # Word 0 read, out of reset
    literals = [(net, False) for net in address_nets] + [(active, True)]
    reduced = reduce_literals(netlist, literals, sorted(candidates), stimulus, patch, "id")
    patch.start_group()
    select = patch.build_and(reduced, "id", "read of word 0x000 out of reset")

    # Bit 0 loses the ID's 1: D0' = D0 & ~select
    bit0 = patch.positive(
        patch.build_and([(data[0], True), (select[0], not select[1])], "id", "read data bit 0"),
        "id", "read data bit 0")
    patch.cut(rdata[0], "D", data[0], bit0, "read data bit 0: ID bit 0 cleared")

    # Bit 1 gains it: D1' = D1 | select = ~(~D1 & ~select)
    net, sign = patch.build_and([(data[1], False), (select[0], not select[1])], "id", "read data bit 1")
    bit1 = net if not sign else patch.gate("INV", [net], "id", "read data bit 1")
    patch.place_group([rdata[0], rdata[1]])
    patch.cut(rdata[1], "D", data[1], bit1, "read data bit 1: ID bit 1 set")


# ----------------------------------------------------------------------------
# Hold repair of the memories' test-port selects
# ----------------------------------------------------------------------------
def read_macro_pins(paths):
    """Macro name -> {pin: (x, y)}, the centre of the pin's first shape, in
    database units (1000 a micron)."""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pins[macro][pin] = (round((x1 + x2) * 500), round((y1 + y2) * 500))
    return pins


def read_select_margins(paths):
    """(instance, pin) -> {corner: worst hold margin} from the reports of the
    select check. A report that cannot be read stops the patch."""
    margins = defaultdict(dict)
    for path in paths:
        corner = None
        rows = 0
        with open(path) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            match = re.match(r"# mode \w+, corner (\w+) .*, (hold|setup), parasitics", line)
            if match:
                if match.group(2) != "hold":
                    sys.exit(f"{path} is a setup report")
                corner = match.group(1)
                continue
            match = re.match(r"(\S+)\s+(\w+_BIST_EN)\s+arrival\s+\S+\s+window hold\s+\S+\s+\(\S+\)\s+margin\s+(\S+)", line)
            if match:
                if corner not in DELAY_FLOOR:
                    sys.exit(f"{path}: no corner before the first row")
                key = (match.group(1), match.group(2))
                margin = float(match.group(3))
                margins[key][corner] = min(margin, margins[key].get(corner, margin))
                rows += 1
        if not lines or lines[-1] not in ("PASS", "FAIL") or rows == 0:
            sys.exit(f"{path}: not a complete report of the select check")
    for key, by_corner in margins.items():
        if set(by_corner) != set(DELAY_FLOOR):
            sys.exit(f"{key[0]}/{key[1]}: margins at {sorted(by_corner)} only")
    return margins


def select_patch(netlist, patch, margins, macro_pins):
    """A chain of spare delay cells in front of each select whose margin is
    under the target at some corner: the nearest free delay cells to the
    pin, the farthest first, so that the chain ends beside the memory."""
    for (inst, pin), by_corner in sorted(margins.items()):
        length = max(math.ceil((SELECT_TARGET - margin) / DELAY_FLOOR[corner])
                     for corner, margin in by_corner.items())
        if length <= 0:
            continue
        master, x, y = netlist.components[inst]
        if netlist.components_orient.get(inst, "N") != "N":
            sys.exit(f"{inst} is not placed north, which this script does not handle")
        px, py = macro_pins[master][pin]
        target = (x + px, y + py)
        free = [(abs(sx - target[0]) + abs(sy - target[1]), spare)
                for spare, sx, sy in patch.spares.get(DELAY_MASTER, []) if spare not in patch.used]
        if len(free) < length:
            raise RuntimeError(f"{inst}/{pin}: {length} delay cells wanted, {len(free)} free")
        chain = [spare for _, spare in sorted(free)[:length]][::-1]
        worst = ", ".join(f"{corner} {by_corner[corner]:+.3f}" for corner in DELAY_FLOOR)
        net = netlist.pin_net[(inst, pin)]
        for step, spare in enumerate(chain, 1):
            output = patch.new_net("select")
            patch.used.add(spare)
            note = f"{inst}/{pin} select delay {step} of {length} (base hold margin {worst} ns)"
            patch.gates.append((spare, DELAY_MASTER, "DLY", [("A", net)], output, note))
            net = output
        patch.cut(inst, pin, netlist.pin_net[(inst, pin)], net,
                  f"{inst}/{pin}: the select through its delay chain")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_patch(patch, path, sources):
    with open(path, "w") as out:
        out.write("# Netlist patch of release 1.2 on the spare cells of the base layout.\n")
        out.write("# Generated by scripts/eco_patch.py; do not edit.\n")
        for source in sources:
            out.write(f"# input: {source}\n")
        out.write("#\n# Nets of the base reused (wanted AND of literals it already forms)\n")
        for label, net, positive, size, names in patch.reused:
            form = "AND" if positive else "NAND"
            out.write(f"#   {label:8s} {net} = {form} of {size} literals\n")
        out.write("#\n# gate    SPARE MASTER FUNCTION PIN=NET ... OUT=NET   (each input leaves its tie net)\n")
        out.write("# cut     INSTANCE PIN OLD_NET\n# join    INSTANCE PIN NEW_NET\n#\n")
        for inst, master, function, pins, output, note in patch.gates:
            connections = " ".join(f"{pin}={net}" for pin, net in pins)
            out.write(f"# {note}\n")
            out.write(f"gate {inst} {master} {function} {connections} {OUTPUT_PINS.get(master, 'Y')}={output}\n")
        for inst, pin, old_net, new_net, note in patch.cuts:
            out.write(f"# {note}\n")
            out.write(f"cut {inst} {pin} {old_net}\n")
            out.write(f"join {inst} {pin} {new_net}\n")
        out.write("#\n# Spares by master: used of placed\n")
        used = defaultdict(int)
        for _, master, *_ in patch.gates:
            used[master] += 1
        for master in sorted(patch.total):
            out.write(f"#   {master:24s} {used[master]:4d} of {patch.total[master]:4d}\n")
        out.write(f"# gates {len(patch.gates)}, joins {len(patch.cuts)}\n")


def main():
    parser = argparse.ArgumentParser(description="Netlist patch of release 1.2 on the base's spares")
    parser.add_argument("liberty")
    parser.add_argument("base_def")
    parser.add_argument("patch_out")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--select-report", nargs="+", required=True)
    options = parser.parse_args()
    rng = random.Random(SEED)
    cells = read_liberty(options.liberty)
    components, nets = read_def(options.base_def)
    netlist = Netlist(cells, components, nets)
    netlist.components_orient = read_orients(options.base_def)
    patch = Patch(netlist)
    if not patch.spares:
        sys.exit("the base layout has no spare cells")
    for index in range(5):
        counter_patch(netlist, patch, index, rng)
    id_patch(netlist, patch, rng)
    select_patch(netlist, patch, read_select_margins(options.select_report),
                 read_macro_pins(options.macro_lef))
    write_patch(patch, options.patch_out,
                [options.base_def, options.liberty] + options.macro_lef + options.select_report)
    print(f"eco patch: {len(patch.gates)} gates on spares, {len(patch.cuts)} pins joined, "
          f"{len(patch.reused)} base nets reused")


if __name__ == "__main__":
    main()
