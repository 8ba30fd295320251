#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_eco.py            Offset bound patch mapped onto spare cells
# ----------------------------------------------------------------------

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_logic import Library, Netlist, Simulator  # noqa: E402

PATTERNS = 8192
OLD_HIGH = 2000
NEW_HIGH = 1936

# Spare masters that can stand in for each patch function. The pins are
# listed in the function's input order; a repeated name ties two pins of
# the spare to one signal, and a pin left out stays on its tie cell.
STAND_INS = {
    "INV":   [("INVx1", ["A"]), ("NAND2x1", ["A+B"]), ("NOR2x1", ["A+B"]),
              ("NAND3x1", ["A+B+C"]), ("NOR3x1", ["A+B+C"])],
    "NAND2": [("NAND2x1", ["A", "B"]), ("NAND3x1", ["A", "B+C"]), ("OAI22x1", ["A1+A2", "B1+B2"]),
              ("AOI22x1", ["A1", "A2"]), ("OAI21x1", ["A1+A2", "B"]), ("AOI21x1", ["A1", "A2"])],
    "NOR2":  [("NOR2x1", ["A", "B"]), ("NOR3x1", ["A", "B"]), ("AOI22x1", ["A1+A2", "B1+B2"]),
              ("AOI21x1", ["A1+A2", "B"])],
    "NAND3": [("NAND3x1", ["A", "B", "C"])],
    "NOR3":  [("NOR3x1", ["A", "B", "C"])],
    "AOI21": [("AOI21x1", ["A1", "A2", "B"]), ("AOI22x1", ["A1", "A2", "B1+B2"])],
    "OAI21": [("OAI21x1", ["A1", "A2", "B"]), ("OAI22x1", ["A1", "A2", "B1+B2"])],
    "XOR2":  [("XOR2x1", ["A", "B"])],
    "XNOR2": [("XNOR2x1", ["A", "B"])],
    "BUF":   [("BUFx4", ["A"]), ("BUFx2", ["A"])],
    "OR2":   [("AO22x1", ["A1+A2", "B1+B2"])],
}

# Two-gate forms for when no single spare lies near:
# a ^ b = AOI21(a, b, NOR2(a, b)), !(a ^ b) = OAI21(a, b, NAND2(a, b))
EXPANSIONS = {
    "XOR2":  ("NOR2", "AOI21"),
    "XNOR2": ("NAND2", "OAI21"),
}
EXPANSION_PENALTY_UM = 5.0
RANK_PENALTY_UM = 10.0
CELL_SUFFIX = "_ASAP7_75t_L"

# Delay model of the critical gates' placement: x1 gates and a buffer in
# ps, their growth per fF of load, the load an adder output drove before
# the patch, input pin loads in fF and wire load per um of half perimeter,
# from the SS Liberty and setRC tables. The growth of an x1 gate is
# 5.5 ps/fF in the tables, and the slower edge it gives the next gate adds
# about 2 more.
GATE_PS, GATE_PS_PER_FF = 20.0, 7.5
BUFFER_PS, BUFFER_PS_PER_FF = 38.0, 1.4
ADDER_LOAD_FF = 1.5
WIRE_FF_PER_UM = 0.17
PIN_FF = {"INVx1": 0.6, "BUFx2": 0.52, "BUFx4": 0.53, "NAND2x1": 0.96, "NOR2x1": 0.98, "NAND3x1": 1.21,
          "NOR3x1": 1.24, "AOI21x1": 1.03, "OAI21x1": 1.07, "AOI22x1": 1.05, "OAI22x1": 1.05,
          "XOR2x1": 1.47, "XNOR2x1": 1.47, "register": 0.6}

# Annealing of that placement: moves a run, runs, and the first and last
# temperature in ps
ANNEAL_STEPS = 30000
ANNEAL_RUNS = 8
ANNEAL_START_PS, ANNEAL_END_PS = 30.0, 0.5

# Late high_limit bits and the reach of their gates from the late registers
LATE_BIT = 11
LATE_REACH_UM = 30.0

# Late bits whose last gate takes the two-gate form, and those that read
# d_k through an inverter
PAIRED_BITS = (11, 12, 14)
INVERTED_BITS = (11, 12, 14, 18)

# Bits of lowest whose register output gets a spare buffer
BUFFERED_LOWEST = (6, 4)

# Arrival at each high_limit D pin in the spare database (SP9, slow corner)
# against the latest, bit 14. The placement starts each adder output at
# this time, and its extra load costs the model's x1 rate over the drive
# of the adder's cell.
ARRIVAL_PS = {6: -209, 7: -188, 8: -149, 9: -122, 10: -92, 11: -21, 12: -38, 13: -46, 14: 0,
              15: -11, 16: -21, 17: -27, 18: -11, 19: -24}


# Python 3.12 made sum() of floats compensated, and the annealing accepts
# or refuses moves on sums of delays, so sum() chose other spares under
# other interpreters. Float sums are added one by one instead.
def float_sum(values):
    total = 0.0
    for value in values:
        total += value
    return total


# ======================================================================
# Netlists
# ======================================================================
def flatten(netlist, top, output):
    """Flatten a hierarchical synthesized netlist with Yosys."""
    flow_home = os.environ["FLOW_HOME"]
    libraries = sorted(
        path for path in
        __import__("glob").glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
        if "FAKE" not in path and "SRAM" not in path)
    libraries.append(os.path.join(flow_home, "platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"))
    commands = [f"read_liberty -lib {path}" for path in libraries]
    commands += [f"read_verilog {netlist}", f"hierarchy -top {top}", "setattr -mod -unset keep_hierarchy *",
                 "flatten", f"hierarchy -top {top}", "opt_clean -purge",
                 f"write_verilog -noattr -noexpr {output}"]
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)


def register_bits(netlist, pattern):
    """Registers whose names match pattern, by the integer of its first group."""
    bits = {}
    expression = re.compile(pattern)
    for name in netlist.instances:
        match = expression.fullmatch(name)
        if match:
            bits[int(match.group(1))] = name
    return bits


def vector_values(width, patterns):
    """Per-bit pattern integers for a list of integers, one per pattern."""
    result = [0] * width
    for index, value in enumerate(patterns):
        for bit in range(width):
            if (value >> bit) & 1:
                result[bit] |= 1 << index
    return result


def words(bit_values, count):
    """Integers per pattern from per-bit pattern integers."""
    result = []
    for index in range(count):
        value = 0
        for bit, bits in enumerate(bit_values):
            value |= ((bits >> index) & 1) << bit
        result.append(value)
    return result


# ======================================================================
# Patch gates
# ======================================================================
class Patch:
    """Gates of the patch, their anchor points and the rewiring they need."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []
        self.moves = []
        self.lead = {}
        self.count = 0

    def gate(self, function, inputs, anchor, alternatives=(), critical=False, late=False):
        self.count += 1
        net = f"{self.prefix}_{self.count}"
        self.gates.append({"function": function, "inputs": list(inputs), "output": net, "anchor": anchor,
                           "alternatives": [(name, list(nets)) for name, nets in alternatives]})
        if critical:
            self.gates[-1]["critical"] = True
        if late:
            self.gates[-1]["late"] = True
        return net

    def move_loads(self, old_net, new_net, keep=(), stay=()):
        self.moves.append({"kind": "loads", "old": old_net, "new": new_net, "keep": list(keep),
                           "stay": [list(item) for item in stay]})

    def move_pin(self, instance, pin, new_net):
        self.moves.append({"kind": "pin", "instance": instance, "pin": pin, "new": new_net})


def evaluate(function, inputs, mask):
    if function == "BUF":
        return inputs[0]
    if function == "OR2":
        return inputs[0] | inputs[1]
    if function == "INV":
        return ~inputs[0] & mask
    if function == "NAND2":
        return ~(inputs[0] & inputs[1]) & mask
    if function == "NOR2":
        return ~(inputs[0] | inputs[1]) & mask
    if function == "NAND3":
        return ~(inputs[0] & inputs[1] & inputs[2]) & mask
    if function == "NOR3":
        return ~(inputs[0] | inputs[1] | inputs[2]) & mask
    if function == "AOI21":
        return ~((inputs[0] & inputs[1]) | inputs[2]) & mask
    if function == "OAI21":
        return ~((inputs[0] | inputs[1]) & inputs[2]) & mask
    if function == "XOR2":
        return inputs[0] ^ inputs[1]
    if function == "XNOR2":
        return ~(inputs[0] ^ inputs[1]) & mask
    raise ValueError(function)


def above_new_high(patch, offset_low, anchor):
    """Gates for offset > NEW_HIGH from the registers' inverted outputs.

    offset_low[b] is the net of bit b inverted (a register's QN). 1,936 is
    0b111_1001_0000, so the offset lies above it when bits 10 to 7 are set
    and bit 6 or 5 is set, or bit 4 and any of bits 3 to 0.
    Returns the nets of NOT(bits 10 to 7 all set) and NOT(the lower part).
    """
    top_a = patch.gate("NOR2", [offset_low[10], offset_low[9]], anchor)
    top_b = patch.gate("NOR2", [offset_low[8], offset_low[7]], anchor)
    top_low = patch.gate("NAND2", [top_a, top_b], anchor)
    low_a = patch.gate("NAND2", [offset_low[3], offset_low[2]], anchor)
    low_b = patch.gate("NAND2", [offset_low[1], offset_low[0]], anchor)
    low_zero = patch.gate("NOR2", [low_a, low_b], anchor)
    bit4_and_low = patch.gate("NOR2", [offset_low[4], low_zero], anchor)
    bit6_or_bit5 = patch.gate("NAND2", [offset_low[6], offset_low[5]], anchor)
    rest_low = patch.gate("NOR2", [bit6_or_bit5, bit4_and_low], anchor)
    return top_low, rest_low


# ======================================================================
# Recipes
# ======================================================================
class Study:
    """The database netlist against the resynthesized one, on shared patterns."""

    def __init__(self, database, new, library, assigned):
        self.database = database
        self.new = new
        self.library = library
        self.old_sim = Simulator(database, library, PATTERNS)
        self.new_sim = Simulator(new, library, PATTERNS)
        self.mask = self.old_sim.mask
        self.assigned = assigned
        self.old_values = self.old_sim.run(assigned)
        self.new_values = self.new_sim.run(assigned)
        self.old_inputs = self.old_sim.sequential_inputs(self.old_values)
        self.new_inputs = self.new_sim.sequential_inputs(self.new_values)
        self.position = {name: index for index, name in enumerate(self.old_sim.order)}

    def changed(self, inputs=None):
        inputs = inputs or self.old_inputs
        return sorted(key for key in inputs if key in self.new_inputs and inputs[key] != self.new_inputs[key])

    def cone_after(self, net):
        instances, stack = set(), [net]
        while stack:
            for instance, _ in self.old_sim.loads.get(stack.pop(), []):
                if instance in self.position and instance not in instances:
                    instances.add(instance)
                    master, pins = self.database.instances[instance]
                    stack += [pins[pin] for pin in self.library.outputs(master) if pins.get(pin)]
        return sorted(instances, key=self.position.get)

    def with_net(self, net, value, values=None):
        values = dict(values or self.old_values)
        values[net] = value
        for instance in self.cone_after(net):
            master, pins = self.database.instances[instance]
            cell = self.library.cells[master]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in self.library.inputs(master)}
            for pin, code in cell["functions"].items():
                if pins.get(pin):
                    values[pins[pin]] = eval(code, {}, {"pins": inputs, "mask": self.mask}) & self.mask
        return values

    def fanout_nets(self, start, depth):
        nets, frontier = set(), set(start)
        for _ in range(depth):
            reached = set()
            for net in frontier:
                for instance, _ in self.old_sim.loads.get(net, []):
                    if instance in self.position:
                        master, pins = self.database.instances[instance]
                        reached |= {pins[pin] for pin in self.library.outputs(master) if pins.get(pin)}
            nets |= reached
            frontier = reached
        return nets

    def fanin_nets(self, net, depth):
        nets, frontier = set(), {net}
        for _ in range(depth):
            reached = set()
            for item in frontier:
                driver = self.old_sim.drivers.get(item)
                if driver and driver[0] in self.position:
                    master, pins = self.database.instances[driver[0]]
                    reached |= {pins[pin] for pin in self.library.inputs(master) if pins.get(pin)}
            nets |= reached
            frontier = reached
        return nets


def simulate_patch(study, patch, values=None):
    """Database values with the patch gates evaluated and the moves made."""
    values = dict(values or study.old_values)
    for gate in patch.gates:
        values[gate["output"]] = evaluate(gate["function"], [values[net] for net in gate["inputs"]], study.mask)
    inputs = dict(study.old_inputs)
    for move in patch.moves:
        if move["kind"] == "loads":
            values = study.with_net(move["old"], values[move["new"]], values)
            inputs = study.old_sim.sequential_inputs(values)
    for move in patch.moves:
        if move["kind"] == "pin":
            inputs[(move["instance"], move["pin"])] = values[move["new"]]
    return inputs


def offset_assignment(database, pattern, generator):
    """Offsets for half the patterns near the high end, the rest uniform."""
    registers = register_bits(database, pattern)
    if sorted(registers) != list(range(11)):
        raise RuntimeError(f"offset registers {pattern}: found bits {sorted(registers)}")
    offsets = [generator.randint(OLD_HIGH - 100, 2047) if index % 2 == 0 else generator.randint(0, 2047)
               for index in range(PATTERNS)]
    bits = vector_values(11, offsets)
    return {registers[bit]: bits[bit] for bit in range(11)}, registers, offsets


def recipe_trk(database, new, library, log):
    """A net whose loads see offset > NEW_HIGH as out of range."""
    generator = random.Random(11)
    assigned, registers, offsets = offset_assignment(database, r"u_buffer\.offset\[(\d+)\]\S*", generator)
    assigned.update({"scan_en": 0, "scan_mode": 0})
    study = Study(database, new, library, assigned)
    changed = study.changed()
    log["changed"] = [f"{instance}/{pin}" for instance, pin in changed]
    above = 0
    for index, offset in enumerate(offsets):
        if offset > NEW_HIGH:
            above |= 1 << index

    offset_low = {bit: database.instances[name][1]["QN"] for bit, name in registers.items()}
    candidates = []
    for net in sorted(study.fanout_nets(list(offset_low.values()), 10)):
        for form, value in (("or", study.old_values[net] | above),
                            ("and_not", study.old_values[net] & ~above & study.mask)):
            if value == study.old_values[net]:
                continue
            trial = study.old_sim.sequential_inputs(study.with_net(net, value))
            if not study.changed(trial):
                candidates.append((len(study.old_sim.loads.get(net, [])), form, net))
    log["rectification_candidates"] = [f"{net} ({form}, {loads} loads)" for loads, form, net in candidates]
    if not candidates:
        raise RuntimeError("trk: no single net rectifies the offset range check")
    loads, form, net = min(candidates, key=lambda item: (item[0], item[1] != "or", item[2]))
    anchor = {"net": net}

    patch = Patch("eco_offset_bound")
    top_low, rest_low = above_new_high(patch, offset_low, anchor)
    inverted = patch.gate("INV", [net], anchor)
    if form == "or":
        fixed = patch.gate("OAI21", [top_low, rest_low, inverted], anchor)
    else:
        above_net = patch.gate("NOR2", [top_low, rest_low], anchor)
        fixed = patch.gate("NOR2", [inverted, above_net], anchor)
    patch.move_loads(net, fixed, keep=[inverted])
    log["rectified"] = {"net": net, "form": form, "loads": loads}
    return study, patch


def clamp_assignment(database, generator):
    """Limits and lane offsets near one another for most patterns.

    On uniform patterns two nets of lanes 2 and 5 passed for the clamp's
    high-end select and sign-off's equiv found the one taken wrong, so the
    comparisons are driven to their edges: the lane offsets within 3 of
    either limit and the low limit within 40 of the high one.
    """
    high = register_bits(database, r"u_offset_control\.high_limit\[(\d+)\]\S*")
    low = register_bits(database, r"u_offset_control\.low_limit\[(\d+)\]\S*")
    lanes = []
    for pair in range(4):
        for side in ("first", "second"):
            bits = register_bits(database, rf"u_offset_control\.g_pair\[{pair}\]\.{side}\[(\d+)\]\S*")
            if sorted(bits) != list(range(18)):
                raise RuntimeError(f"lane offset registers g_pair[{pair}].{side}: found bits {sorted(bits)}")
            lanes.append(bits)
    if sorted(high) != list(range(20)) or not low:
        raise RuntimeError("tdmr: clamp limit registers not found")

    # Low-limit bits that synthesis merged into the high limit follow it
    high_values = [generator.randint(-2 ** 19, 2 ** 19 - 1) if index % 4 == 0 else generator.randint(-100, 4000)
                   for index in range(PATTERNS)]
    merged = sum(1 << bit for bit in range(20) if bit not in low)
    low_values = []
    for index, value in enumerate(high_values):
        other = generator.randint(-2 ** 19, 2 ** 19 - 1) if index % 3 == 0 else value + generator.randint(-40, 40)
        low_values.append((other & ~merged) | (value & merged))

    assigned = {}
    for registers, width, values in ((high, 20, high_values), (low, 20, low_values)):
        bits = vector_values(width, [value & ((1 << width) - 1) for value in values])
        for bit, name in registers.items():
            assigned[name] = bits[bit]
    for registers in lanes:
        offsets = []
        for index in range(PATTERNS):
            if generator.random() < 0.8:
                edge = high_values[index] if generator.random() < 0.5 else low_values[index]
                offsets.append(max(0, min(2 ** 18 - 1, edge + generator.randint(-3, 3))))
            else:
                offsets.append(generator.randint(0, 2 ** 18 - 1))
        bits = vector_values(18, offsets)
        for bit, name in registers.items():
            assigned[name] = bits[bit]
    return assigned


def recipe_tdmr(database, new, library, log):
    """high_limit lowered by 64 at its D pins, and bit 6 of each lane's clamp."""
    assigned = {"scan_en": 0, "scan_mode": 0}
    assigned.update(clamp_assignment(database, random.Random(13)))
    study = Study(database, new, library, assigned)
    changed = study.changed()
    log["changed"] = [f"{instance}/{pin}" for instance, pin in changed]
    patch = Patch("eco_offset_bound")
    if not changed:
        return study, patch

    # high_limit D - 64: bit 6 inverts and bit k flips when bits 6 to k-1 are
    # all 0, so new_k = d_k XOR clear(6, k-1) = d_k XNOR any_set(k-1).
    limit = register_bits(database, r"u_offset_control\.high_limit\[(\d+)\]\S*")
    if sorted(limit) != list(range(20)):
        raise RuntimeError(f"high_limit registers: found bits {sorted(limit)}")
    data = {bit: database.instances[limit[bit]][1]["D"] for bit in range(6, 20)}
    for bit, arrival in ARRIVAL_PS.items():
        master = database.instances[study.old_sim.drivers[data[bit]][0]][0]
        drive = int(re.search(r"x(\d+)", master).group(1))
        patch.lead[data[bit]] = (arrival, GATE_PS_PER_FF / drive)

    def limit_gate(function, inputs, bit, late=False):
        return patch.gate(function, inputs, {"pin": (limit[bit], "D")}, critical=True, late=late or bit >= LATE_BIT)

    # Bits 6 to 10 settle 70 to 200 ps before the rest (SP9) and are folded
    # into any_set(10) near the registers, which then joins the late bits as
    # one more input. Their own last gates go to farther groups, where they
    # read the adder's outputs through inverters: the far wires then load
    # neither the adder nor any_set(10). The inverters of bits 9 and 10 are
    # placed near the registers, and those of bits 6 to 8, which have 60 ps
    # more, wherever an inverter is left.
    inverted = {bit: limit_gate("INV", [data[bit]], bit, late=bit >= 9) for bit in range(6, LATE_BIT)}
    set_6_7 = limit_gate("OR2", [data[6], data[7]], 8, late=True)
    clear = {(6, 8): limit_gate("NOR2", [set_6_7, data[8]], 9, late=True)}
    clear[9, 10] = limit_gate("NOR2", [data[9], data[10]], 11)
    any_set = {10: limit_gate("NAND2", [clear[6, 8], clear[9, 10]], 11)}

    far = {6: inverted[6]}
    far[7] = limit_gate("XNOR2", [inverted[7], inverted[6]], 7)
    set_far = {7: limit_gate("NAND2", [inverted[6], inverted[7]], 8)}
    far[8] = limit_gate("XOR2", [inverted[8], set_far[7]], 8)
    set_far[8] = limit_gate("NAND3", [inverted[6], inverted[7], inverted[8]], 9)
    far[9] = limit_gate("XOR2", [inverted[9], set_far[8]], 9)
    set_8_9 = limit_gate("NAND2", [inverted[8], inverted[9]], 10)
    clear[6, 9] = limit_gate("NOR2", [set_far[7], set_8_9], 10)
    far[10] = limit_gate("XNOR2", [inverted[10], clear[6, 9]], 10)

    # Late bits
    # Every late input of bits 16 to 19 but d16 and d17 meets one NOR and
    # one NAND before the last gate. The groups near the registers hold three
    # NOR3s, one of them 25 um away, so bits 16 to 19 share two through a
    # buffer each, and d16 and d17, which settle 20 ps earlier, reach bit 19
    # through a NOR2, an inverter and a NOR2. Bits 11 to 15, whose prefix
    # starts early or is short, take one more level instead.
    clear[6, 11] = limit_gate("NOR2", [any_set[10], data[11]], 12)
    clear[6, 12] = limit_gate("NOR3", [any_set[10], data[11], data[12]], 13)
    clear[12, 13] = limit_gate("NOR2", [data[12], data[13]], 14)
    clear[13, 15] = limit_gate("NOR3", [data[13], data[14], data[15]], 16)
    clear[16, 17] = limit_gate("NOR2", [data[16], data[17]], 18)
    set_16 = limit_gate("INV", [data[16]], 17)
    set_16_17 = limit_gate("INV", [clear[16, 17]], 19)
    clear[16, 18] = limit_gate("NOR2", [set_16_17, data[18]], 19)
    shared = [limit_gate("BUF", [clear[6, 12]], 16), limit_gate("BUF", [clear[13, 15]], 16)]

    any_set[13] = limit_gate("NAND2", [clear[6, 11], clear[12, 13]], 14)
    any_set[15] = limit_gate("NAND2", shared, 16)
    any_set[16] = limit_gate("NAND3", shared + [set_16], 17)
    any_set[17] = limit_gate("NAND3", shared + [clear[16, 17]], 18)
    any_set[18] = limit_gate("NAND3", shared + [clear[16, 18]], 19)
    clear[6, 14] = limit_gate("NOR2", [any_set[13], data[14]], 15)

    # One XOR or XNOR a bit, by the polarity at hand
    # The three groups near the registers hold three XOR2 and three XNOR2
    # cells, for bits 13 and 15 to 19. Bits 11, 12 and 14 take the two-gate
    # form. Bit 18 takes an XOR2, and the two-gate bits read d_k, through an
    # inverter, which flips the gate and keeps all but one pin load off the
    # adder's output.
    new_bit = {bit: far[bit] for bit in range(6, LATE_BIT)}
    for bit in range(LATE_BIT, 20):
        if bit - 1 in any_set:
            function, inputs = "XNOR2", [data[bit], any_set[bit - 1]]
        else:
            function, inputs = "XOR2", [data[bit], clear[6, bit - 1]]
        if bit in INVERTED_BITS:
            function = "XOR2" if function == "XNOR2" else "XNOR2"
            inputs = [limit_gate("INV", [data[bit]], bit)] + inputs[1:]
        if bit in PAIRED_BITS:
            first, second = EXPANSIONS[function]
            part = limit_gate(first, inputs, bit)
            new_bit[bit] = limit_gate(second, inputs + [part], bit)
        else:
            new_bit[bit] = limit_gate(function, inputs, bit)
    for bit in range(6, 20):
        patch.move_pin(limit[bit], "D", new_bit[bit])

    # Start registers of the adder
    # The outputs of lowest[6] and lowest[4] drive 16 and 14 loads at up to
    # 170 ps slew and start the worst high_limit paths. A spare buffer near
    # the register takes the loads outside the cone of the late high_limit
    # bits, which then see a faster edge on their own output.
    lowest = register_bits(database, r"u_offset_control\.lowest\[(\d+)\]\S*")
    late_pins = {data[bit] for bit in range(LATE_BIT, 20)}

    def outputs(instance):
        master, pins = database.instances[instance]
        return {pins[name] for name in library.outputs(master) if pins.get(name)}

    buffered = {}
    for bit in BUFFERED_LOWEST:
        net = database.instances[lowest[bit]][1]["QN"]
        stay, moved = [], []
        for instance, pin in study.old_sim.loads.get(net, []):
            cone = [instance]
            if instance in study.position:
                cone += [item for output in outputs(instance) for item in study.cone_after(output)]
            if instance in study.position and set().union(*map(outputs, cone)) & late_pins:
                stay.append((instance, pin))
            else:
                moved.append((instance, pin))
        buffer = patch.gate("BUF", [net], {"pin": (lowest[bit], "QN")}, critical=True, late=True)
        patch.gates[-1]["first"] = True
        patch.move_loads(net, buffer, stay=stay)
        buffered[lowest[bit]] = {"net": net, "stay": [f"{instance}/{pin}" for instance, pin in stay],
                                 "moved": [f"{instance}/{pin}" for instance, pin in moved]}
    log["buffered_starts"] = buffered

    # Bit 6 of each lane: cleared where the clamp chose the high end
    lanes = register_bits(database, r"u_offset_control\.align_offset\[(\d+)\]\S*")
    clamps = {}
    for lane in range(8):
        name = lanes[lane * 11 + 6]
        pin_net = database.instances[name][1]["D"]
        target = study.new_inputs[(name, "D")]
        old = study.old_values[pin_net]
        if old == target:
            raise RuntimeError(f"tdmr: bit 6 of lane {lane} is the same in both netlists")
        found = []
        for net in sorted(study.fanin_nets(pin_net, 8)):
            value = study.old_values[net]
            if old & ~value & study.mask == target:
                found.append(("true", net))
            elif old & value == target:
                found.append(("inverted", net))
        if not found:
            raise RuntimeError(f"tdmr: no high-end select found for lane {lane}")
        sense, select = min(found, key=lambda item: (len(study.old_sim.loads.get(item[1], [])) < 2, item[1]))
        anchor = {"pin": (name, "D")}
        if sense == "true":
            inverted = patch.gate("INV", [pin_net], anchor)
            fixed = patch.gate("NOR2", [inverted, select], anchor)
        else:
            nand = patch.gate("NAND2", [pin_net, select], anchor)
            fixed = patch.gate("INV", [nand], anchor)
        patch.move_pin(name, "D", fixed)
        clamps[lane] = {"register": name, "select": select, "sense": sense, "candidates": len(found)}
    log["clamp_selects"] = clamps
    return study, patch


# ======================================================================
# Spares
# ======================================================================
def placements(def_path):
    """Instance origins in microns from a DEF's COMPONENTS section."""
    result = {}
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "").replace("/", ".")
        result[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return result


def anchor_point(gate, study, where, placed):
    """The gate's target: its anchor and the drivers of its inputs."""
    anchor = gate["anchor"]
    if "pin" in anchor:
        points = [where[anchor["pin"][0]]]
    else:
        points = [where[instance] for instance, _ in study.old_sim.loads.get(anchor["net"], []) if instance in where]
    for net in gate["inputs"]:
        if net in placed:
            points.append(placed[net])
        else:
            driver = study.old_sim.drivers.get(net)
            if driver and driver[0] in where:
                points.append(where[driver[0]])
    return (float_sum(x for x, _ in points) / len(points), float_sum(y for _, y in points) / len(points))


def shorten_paths(gates, ends, spares, used, where, source, near, lead):
    """Move or swap the spares of gates while their slowest paths get faster.

    A path runs from an outside driver through the gates to one of ends, a
    list of (net, register point). Each net costs a delay that grows with
    its pin load and the half perimeter of its pins, and an outside net
    starts at the time given in lead (0 when missing). The sorted list of
    path delays, longest first, must get smaller. A late gate only takes
    spares for which near is true.
    """
    outputs = {gate["output"]: gate for gate in gates}

    def point(net):
        return where[outputs[net]["spare"]] if net in outputs else source(net)

    def net_delay(net, loads):
        points = [point(net) or loads[0][0]] + [item for item, _ in loads]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        load = float_sum(cap for _, cap in loads) + WIRE_FF_PER_UM * (max(xs) - min(xs) + max(ys) - min(ys))
        if net not in outputs:
            start, slope = lead.get(net, (0.0, GATE_PS_PER_FF))
            return start + slope * max(load - ADDER_LOAD_FF, 0.0)
        if outputs[net]["master"].startswith(("BUF", "AO22")):
            return BUFFER_PS + BUFFER_PS_PER_FF * load
        return GATE_PS + GATE_PS_PER_FF * load

    def path_delays():
        loads = {}
        for gate in gates:
            master = master_of(gate)
            for net, pins in zip(gate["inputs"], gate["pins"]):
                loads.setdefault(net, []).append((where[gate["spare"]], PIN_FF.get(master, 1.0) * len(pins.split("+"))))
        for net, register in ends:
            loads.setdefault(net, []).append((register, PIN_FF["register"]))
        delay = {net: net_delay(net, items) for net, items in loads.items()}
        arrival = {}

        def time(net):
            if net not in outputs:
                return delay.get(net, 0.0)
            if net not in arrival:
                arrival[net] = max(time(item) for item in outputs[net]["inputs"]) + delay[net]
            return arrival[net]
        return sorted((time(net) for net in {net for net, _ in ends}), reverse=True)

    def master_of(gate):
        return gate["master"][:-len(CELL_SUFFIX)]

    def put(gate, spare, master):
        gate.update(spare=spare, master=master + CELL_SUFFIX, pins=dict(STAND_INS[gate["function"]])[master])

    def assign(gate, spare, master, other):
        if other:
            put(other, gate["spare"], master_of(gate))
        put(gate, spare, master)

    def trials_of(gate):
        stand_ins = dict(STAND_INS[gate["function"]])
        if gate.get("late"):
            stand_ins = {master: pins for master, pins in stand_ins.items()
                         if master not in ("NAND3x1", "NOR3x1") or master == gate["function"] + "x1"}
        before = (gate["spare"], master_of(gate))
        trials = [(name, master, None) for master in stand_ins
                  for name in spares.get(master, []) if name not in used]
        trials += [(other["spare"], master_of(other), other) for other in gates
                   if other is not gate and master_of(other) in stand_ins
                   and before[1] in dict(STAND_INS[other["function"]])
                   and (not other.get("late") or near(before[0]))]
        if gate.get("late"):
            trials = [trial for trial in trials if near(trial[0])]
        return trials

    def take(gate, choice, before):
        assign(gate, *choice)
        if not choice[2]:
            used.discard(before[0])
            used.add(choice[0])

    def descend(best):
        improved = True
        while improved:
            improved = False
            for gate in gates:
                before = (gate["spare"], master_of(gate))
                choice = None
                for spare, master, other in trials_of(gate):
                    assign(gate, spare, master, other)
                    trial = path_delays()
                    if trial < best:
                        best, choice = trial, (spare, master, other)
                    if other:
                        put(other, spare, master)
                    put(gate, *before)
                if choice:
                    take(gate, choice, before)
                    improved = True
        return best

    # A descent stops at the first arrangement that no single move or swap
    # improves, and clusters of gates often need several, so annealing runs
    # of random moves and swaps follow from there. Single runs end up to
    # 60 ps apart in STA, so the best of several by the model is kept.
    def cost(times):
        return times[0] + 0.1 * float_sum(times)

    def arrangement():
        return [(gate["spare"], master_of(gate)) for gate in gates]

    def arrange(chosen):
        for gate in gates:
            used.discard(gate["spare"])
        for gate, (spare, master) in zip(gates, chosen):
            put(gate, spare, master)
            used.add(spare)

    def anneal(seed):
        generator = random.Random(seed)
        current = cost(path_delays())
        kept, kept_cost = arrangement(), current
        for step in range(ANNEAL_STEPS):
            temperature = ANNEAL_START_PS * (ANNEAL_END_PS / ANNEAL_START_PS) ** (step / ANNEAL_STEPS)
            gate = generator.choice(movable)
            trials = [trial for trial in trials_of(gate) if not trial[2] or trial[2]["output"] in on_path]
            if not trials:
                continue
            before = (gate["spare"], master_of(gate))
            spare, master, other = generator.choice(trials)
            assign(gate, spare, master, other)
            trial = cost(path_delays())
            if trial <= current or generator.random() < math.exp((current - trial) / temperature):
                current = trial
                if not other:
                    used.discard(before[0])
                    used.add(spare)
                if current < kept_cost:
                    kept, kept_cost = arrangement(), current
            else:
                if other:
                    put(other, spare, master)
                put(gate, *before)
        arrange(kept)
        return descend(path_delays())

    best = descend(path_delays())
    on_path, stack = set(), [net for net, _ in ends]
    while stack:
        net = stack.pop()
        if net in outputs and net not in on_path:
            on_path.add(net)
            stack += outputs[net]["inputs"]
    movable = [gate for gate in gates if gate["output"] in on_path]
    start, chosen = arrangement(), arrangement()
    for seed in range(ANNEAL_RUNS if movable else 0):
        arrange(start)
        result = anneal(seed)
        if result < best:
            best, chosen = result, arrangement()
    arrange(chosen)
    return best


def map_spares(patch, database, study, where, log):
    """Each patch gate on the nearest free spare that can serve it.

    A gate may name other forms of itself (alternatives); an XOR or XNOR may
    also become two gates. The cheapest choice by distance wins.
    """
    spares = {}
    for name, (master, _) in database.instances.items():
        if name.startswith("spare_") and master.endswith(CELL_SUFFIX):
            spares.setdefault(master[:-len(CELL_SUFFIX)], []).append(name)
    used = set()
    placed = {}

    def within(name, reach):
        x, y, limit = reach
        return abs(where[name][0] - x) + abs(where[name][1] - y) <= limit

    def nearest(function, x, y, home=None, reach=None):
        best = None
        for rank, (master, pins) in enumerate(STAND_INS[function]):
            # Near the late registers the three-input cells serve only their own function
            if reach and master in ("NAND3x1", "NOR3x1") and master != function + "x1":
                continue
            for name in spares.get(master, []):
                if name in used or (reach and not within(name, reach)):
                    continue
                sx, sy = where[name]
                distance = abs(sx - x) + abs(sy - y)
                cost = distance + RANK_PENALTY_UM * rank
                if home:
                    cost += abs(sx - home[0]) + abs(sy - home[1])
                if best is None or cost < best[0]:
                    best = (cost, name, master, pins, distance)
        return best

    def take(gate, choice):
        _, name, master, pins, distance = choice
        used.add(name)
        placed[gate["output"]] = where[name]
        gate.update({"spare": name, "master": master + CELL_SUFFIX, "pins": pins, "distance_um": round(distance, 1)})

    def place(gate, home, reach=None):
        options = [(gate["function"], gate["inputs"])] + gate.get("alternatives", [])
        best = None
        for function, inputs in options:
            trial = dict(gate, function=function, inputs=inputs)
            x, y = anchor_point(trial, study, where, placed)
            single = nearest(function, x, y, home, reach)
            if single and (best is None or single[0] < best[0]):
                best = (single[0], "single", function, inputs, single)
            if function in EXPANSIONS:
                first_function, second_function = EXPANSIONS[function]
                first = nearest(first_function, x, y, home, reach)
                if first:
                    used.add(first[1])
                    second = nearest(second_function, where[first[1]][0], where[first[1]][1], home, reach)
                    used.discard(first[1])
                    if second:
                        cost = first[0] + second[0] + EXPANSION_PENALTY_UM
                        if best is None or cost < best[0]:
                            best = (cost, "pair", function, inputs, (first, second))
        if best is None:
            raise RuntimeError(f"no spare left for a {gate['function']}")
        _, kind, function, inputs, choice = best
        gate.pop("alternatives", None)
        if kind == "single":
            gate.update(function=function, inputs=inputs)
            take(gate, choice)
            return [gate]
        first_function, second_function = EXPANSIONS[function]
        inner = {"function": first_function, "inputs": list(inputs), "output": gate["output"] + "_part",
                 "anchor": gate["anchor"]}
        for flag in ("critical", "late"):
            if gate.get(flag):
                inner[flag] = True
        take(inner, choice[0])
        gate.update(function=second_function, inputs=list(inputs) + [inner["output"]])
        take(gate, choice[1])
        return [inner, gate]

    # Register pins each gate reaches
    reached = {}
    for move in patch.moves:
        if move["kind"] == "pin":
            reached.setdefault(move["new"], set()).add((move["instance"], move["pin"]))
    for gate in reversed(patch.gates):
        for _, inputs in [(gate["function"], gate["inputs"])] + gate.get("alternatives", []):
            for net in inputs:
                reached.setdefault(net, set()).update(reached.get(gate["output"], ()))

    # Critical gates first, then faster paths for them
    # Gates that reach the most register pins go first, and each spare also
    # pays its distance from the centroid of the critical registers, so shared
    # prefix gates take the nearest spares and the critical gates keep to the
    # groups around their registers. Moves and swaps then trim the slowest
    # driver-to-pin paths by the delay model, which the one-gate-at-a-time
    # choice leaves zigzagging between groups.
    # Late gates go before the rest, the start buffers and then higher bits
    # first, and only onto spares within LATE_REACH_UM of their own
    # registers, so that the scarce NOR3, NAND3, XOR2 and XNOR2 cells near
    # the registers serve the latest paths.
    critical = [index for index, gate in enumerate(patch.gates) if gate.get("critical")]
    critical.sort(key=lambda index: (not patch.gates[index].get("late"), not patch.gates[index].get("first"),
                                     -len(reached.get(patch.gates[index]["output"], ())), -index))
    mapped = {}
    if critical:
        def centroid(indices):
            points = [where[patch.gates[index]["anchor"]["pin"][0]] for index in indices]
            return (float_sum(x for x, _ in points) / len(points), float_sum(y for _, y in points) / len(points))
        home = centroid(critical)
        late = [index for index in critical if patch.gates[index].get("late")]
        reach = (*centroid(late), LATE_REACH_UM) if late else None
        for index in critical:
            if patch.gates[index].get("late"):
                # asym's groups stand a little farther off, and its late
                # gates ran out of spares inside the reach
                try:
                    mapped[index] = place(patch.gates[index], reach[:2], reach)
                except RuntimeError:
                    log.setdefault("late_outside_reach", []).append(patch.gates[index]["output"])
                    mapped[index] = place(patch.gates[index], reach[:2])
            else:
                mapped[index] = place(patch.gates[index], home)
        gates = [gate for index in critical for gate in mapped[index] if not gate.get("first")]
        outputs = {gate["output"] for gate in gates}
        ends = [(move["new"], where[move["instance"]]) for move in patch.moves
                if move["kind"] == "pin" and move["new"] in outputs]

        def source(net):
            driver = study.old_sim.drivers.get(net)
            return where.get(driver[0]) if driver else None
        wires = shorten_paths(gates, ends, spares, used, where, source, lambda name: within(name, reach),
                              patch.lead)
        log["critical_home_um"] = [round(home[0], 1), round(home[1], 1)]
        if reach:
            log["late_home_um"] = [round(reach[0], 1), round(reach[1], 1)]
        log["critical_path_ps"] = [round(wire, 1) for wire in wires]
        for gate in gates:
            placed[gate["output"]] = where[gate["spare"]]
        for gate in gates:
            x, y = anchor_point(gate, study, where, placed)
            sx, sy = where[gate["spare"]]
            gate["distance_um"] = round(abs(sx - x) + abs(sy - y), 1)

    for index, gate in enumerate(patch.gates):
        if index not in mapped:
            mapped[index] = place(gate, None)

    # Back in build order, which the simulation needs
    patch.gates = [gate for index in range(len(patch.gates)) for gate in mapped[index]]
    log["spares_used"] = {}
    for gate in patch.gates:
        log["spares_used"][gate["master"]] = log["spares_used"].get(gate["master"], 0) + 1


# ======================================================================
# Database edits
# ======================================================================
def tcl_name(name):
    return "{" + name + "}"


def write_edits(patch, database, study, path):
    names = database.database_names
    lines = ["set block [ord::get_db_block]", "set eco_touched {}", ""]

    # Loads to move, read before any edit
    for index, move in enumerate(patch.moves):
        if move["kind"] != "loads":
            continue
        lines.append(f"set loads_{index} {{}}")
        if move.get("stay"):
            stay = " ".join(tcl_name(f"{names[instance]}/{pin}") for instance, pin in move["stay"])
            lines.append(f"set stay_{index} [list {stay}]")
            lines.append(f"foreach iterm [[$block findNet {tcl_name(move['old'])}] getITerms] {{")
            lines.append("    set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]")
            lines.append(f"    if {{[$iterm isInputSignal] && [join $load /] ni $stay_{index}}} {{")
            lines.append(f"        lappend loads_{index} $load")
        else:
            lines.append(f"foreach iterm [[$block findNet {tcl_name(move['old'])}] getITerms] {{")
            lines.append("    if {[$iterm isInputSignal]} {")
            lines.append(f"        lappend loads_{index} [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]")
        lines.append("    }")
        lines.append("}")
    lines.append("")

    # New nets
    for gate in patch.gates:
        lines.append(f"odb::dbNet_create $block {gate['output']}")
    lines.append("")

    # Spare pins
    for gate in patch.gates:
        inst = f"[$block findInst {tcl_name(names[gate['spare']])}]"
        for net, pins in zip(gate["inputs"], gate["pins"]):
            for pin in pins.split("+"):
                lines.append(f"set iterm [{inst} findITerm {pin}]")
                lines.append("lappend eco_touched [[$iterm getNet] getName]")
                lines.append("$iterm disconnect")
                lines.append(f"$iterm connect [$block findNet {tcl_name(net)}]")
        output = "QN" if gate["master"].startswith("DFF") else "Y"
        lines.append(f"[{inst} findITerm {output}] connect [$block findNet {gate['output']}]")
        lines.append(f"lappend eco_touched {tcl_name(gate['output'])}")
        for net in gate["inputs"]:
            lines.append(f"lappend eco_touched {tcl_name(net)}")
    lines.append("")

    # Loads and pins moved to the patch
    for index, move in enumerate(patch.moves):
        if move["kind"] == "loads":
            lines.append(f"foreach load $loads_{index} {{")
            lines.append("    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]")
            lines.append("    $iterm disconnect")
            lines.append(f"    $iterm connect [$block findNet {move['new']}]")
            lines.append("}")
            lines.append(f"lappend eco_touched {tcl_name(move['old'])}")
        else:
            lines.append(f"set iterm [[$block findInst {tcl_name(names[move['instance']])}] findITerm {move['pin']}]")
            lines.append("lappend eco_touched [[$iterm getNet] getName]")
            lines.append("$iterm disconnect")
            lines.append(f"$iterm connect [$block findNet {move['new']}]")
    lines.append("set eco_touched [lsort -unique $eco_touched]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ======================================================================
# Main
# ======================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["trk", "tdmr"])
    parser.add_argument("--database", required=True, help="netlist written from the spare-stage database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same database")
    parser.add_argument("--synthesized", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True, help="Tcl file of database edits to write")
    parser.add_argument("--report", required=True, help="JSON record of the patch")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    flat = os.path.join(arguments.work, f"{arguments.level}_synthesized_flat.v")
    flatten(arguments.synthesized, arguments.level, flat)
    flow_home = os.environ["FLOW_HOME"]
    library = Library(flow_home, extra=[os.path.join(flow_home, "platforms/asap7/lib/NLDM/fakeregfile_128x64.lib")],
                      cache=os.path.join(arguments.work, "liberty.pickle"))
    database = Netlist(arguments.database)
    new = Netlist(flat)
    log = {"level": arguments.level, "patterns": PATTERNS, "database": arguments.database,
           "synthesized": arguments.synthesized}

    recipe = recipe_trk if arguments.level == "trk" else recipe_tdmr
    study, patch = recipe(database, new, library, log)
    print(f"metal_eco: {len(log['changed'])} register inputs differ between the database and the new netlist")
    if not log["changed"]:
        print("metal_eco: FAIL the new netlist does not differ from the database")
        return 1

    # The patch must leave no register input different from the new netlist
    inputs = simulate_patch(study, patch)
    left = study.changed(inputs)
    log["left_after_patch"] = [f"{instance}/{pin}" for instance, pin in left]
    if left:
        print(f"metal_eco: FAIL {len(left)} register inputs still differ after the patch, first {left[:5]}")
        with open(arguments.report, "w") as handle:
            json.dump(log, handle, indent=1)
        return 1
    print(f"metal_eco: patch of {len(patch.gates)} gates matches the new netlist on {PATTERNS} patterns")

    where = placements(arguments.def_path)
    map_spares(patch, database, study, where, log)
    left = study.changed(simulate_patch(study, patch))
    if left:
        print(f"metal_eco: FAIL {len(left)} register inputs differ once the patch is on spares, first {left[:5]}")
        return 1
    print(f"metal_eco: mapped patch of {len(patch.gates)} spares matches the new netlist")
    log["gates"] = patch.gates
    log["moves"] = patch.moves
    write_edits(patch, database, study, arguments.edits)
    with open(arguments.report, "w") as handle:
        json.dump(log, handle, indent=1)
    for master, count in sorted(log["spares_used"].items()):
        print(f"metal_eco: {count:3d} x {master}")
    print(f"metal_eco: farthest spare {max(gate['distance_um'] for gate in patch.gates)} um from its anchor")
    return 0


if __name__ == "__main__":
    sys.exit(main())
