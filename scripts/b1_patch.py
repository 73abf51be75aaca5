# Stepping B1 patch and spare binding

import argparse
import collections
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist_patch import Netlist, cell_type, evaluate, is_macro, is_register, read_functions  # noqa: E402

import odb  # noqa: E402

COUNTERS = 6
PATTERN_BITS = 1 << 14
BUFFERS = ("BUF", "INV", "HB")

# Counter event sources; None is found by its loads
EVENT_REGISTERS = [
    "input_stage.nt_rd_en",
    "input_stage.event_framing",
    "input_stage.event_overrun",
    "input_stage.event_pilot_overflow",
    "input_stage.event_disabled",
    None,
]

MASTERS = {
    "sdfh": "SDFHx1_ASAP7_75t_L",
    "inv": "INVx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "oa211": "OA211x2_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
}

OUTPUT_PIN = {"sdfh": "QN"}

failures = []


def fail(message):
    print(f"b1-patch: FAIL: {message}")
    sys.exit(1)


def log(message):
    print(f"b1-patch: {message}")


def register_instance(netlist, name):
    found = [inst for inst in netlist.instances if inst.split("$")[0] == name]
    if len(found) != 1:
        fail(f"register {name}: {len(found)} instances")
    return found[0]


# Simulate the layout netlist on random register, macro and port values
def simulate(netlist, seed, overrides=None):
    mask = (1 << PATTERN_BITS) - 1
    generator = random.Random(seed)
    values = {}
    overrides = overrides or {}

    def value_of(net):
        if net in overrides:
            return overrides[net]
        if net in values:
            return values[net]
        if net in netlist.alias:
            return value_of(netlist.alias[net])
        match = re.match(r"^\d+'[hb]([01])$", net)
        if match:
            return mask if match.group(1) == "1" else 0
        values[net] = generator.getrandbits(PATTERN_BITS)
        return values[net]

    for name in netlist.order:
        cell, pins, outputs = netlist.instances[name]
        function = netlist.functions[cell_type(cell)]
        inputs = {pin: value_of(nets[0]) for pin, nets in pins.items() if pin not in outputs and nets}
        for pin in outputs:
            if pin in pins and pins[pin]:
                net = pins[pin][0]
                values[net] = overrides[net] if net in overrides else evaluate(function[pin], inputs, mask)
    return values, value_of, mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of B0's final layout")
    parser.add_argument("--db", required=True, help="B0's final database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--binding", required=True, help="binding list to write")
    parser.add_argument("--tcl", required=True, help="edits to write, for the route stage")
    parser.add_argument("--nets", required=True, help="nets that the patch names, to write")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    netlist = Netlist(args.netlist, functions)
    log(f"{len(netlist.instances)} instances in {args.netlist}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def odb_inst(name):
        return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))

    def place(name):
        inst = odb_inst(name)
        if inst is None:
            fail(f"{name} is not in {args.db}")
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)

    def instance_cell(name):
        return netlist.instances[name][0]

    def output_nets(name):
        cell, pins, outputs = netlist.instances[name]
        return [pins[pin][0] for pin in outputs if pin in pins and pins[pin]]

    def is_sequential(cell):
        return is_register(cell) or is_macro(cell)

    # Registers reached from a net through logic
    reach_memo = {}

    def reach(net):
        if net in reach_memo:
            return reach_memo[net]
        result = set()
        reach_memo[net] = result
        for load, pin, _ in netlist.loads.get(net, []):
            cell = instance_cell(load)
            if is_sequential(cell):
                result.add((load.split("$")[0], pin))
            else:
                for out in output_nets(load):
                    result |= reach(out)
        return result

    def pin_reach(load, pin):
        cell = instance_cell(load)
        if is_sequential(cell):
            return {(load.split("$")[0], pin)}
        result = set()
        for out in output_nets(load):
            result |= reach(out)
        return result

    def counter_of(register):
        match = re.match(r"^core_regs\.count\[(\d+)\]$", register)
        return int(match.group(1)) // 16 if match else None

    values, value_of, mask = simulate(netlist, 1)

    def state(register):
        # SDFHx1 has only QN
        return ~value_of(netlist.instances[register_instance(netlist, register)][1]["QN"][0]) & mask

    def qn(register):
        return netlist.instances[register_instance(netlist, register)][1]["QN"][0]

    # Find the net of a function, either polarity
    nets_by_value = collections.defaultdict(list)
    for net, value in values.items():
        nets_by_value[value].append(net)

    def find(value, what, required=False):
        for polarity, bits in ((True, value), (False, ~value & mask)):
            found = sorted(nets_by_value.get(bits, []))
            if found:
                return found[0], polarity
        if required:
            fail(f"no net computes {what}")
        return None, None

    # Count events: the source net of each counter and its polarity
    events = []
    for counter, register in enumerate(EVENT_REGISTERS):
        if register:
            events.append((qn(register), False))
            continue
        # The refused event is the net nearest to the counter that reaches exactly that counter,
        # EVENTS bit 4 and LAST_REFUSED
        want_bits = {f"core_regs.count[{16 * counter + bit}]" for bit in range(16)}
        candidates = []
        for net in values:
            registers = {name for name, pin in reach(net)}
            if want_bits <= registers and "core_regs.events[4]" in registers and all(
                    name in want_bits or name == "core_regs.events[4]" or name.startswith("core_regs.last_refused[")
                    for name in registers):
                candidates.append((len(registers), net))
        if not candidates:
            fail("no net carries the refused event")
        net = sorted(candidates)[-1][1]
        # Polarity: force the net both ways and watch EVENTS bit 4, which an event sets
        events_d = netlist.instances[register_instance(netlist, "core_regs.events[4]")][1]["D"][0]
        ones, _, _ = simulate(netlist, 2, {net: mask})
        zeros, _, _ = simulate(netlist, 2, {net: 0})
        rising, falling = ones[events_d] & ~zeros[events_d], zeros[events_d] & ~ones[events_d]
        if rising and not falling:
            events.append((net, True))
        elif falling and not rising:
            events.append((net, False))
        else:
            fail(f"polarity of the refused event net {net} not settled")
    for counter, (net, positive) in enumerate(events):
        log(f"counter {counter}: event net {net}, {'event' if positive else 'inverted event'}")

    # Entry pins: the first pins from each event net, through buffers and inverters, that reach only
    # that counter
    entries = {}
    for counter, (net, positive) in enumerate(events):
        found = []
        stack = [(net, positive)]
        while stack:
            current, current_positive = stack.pop()
            for load, pin, _ in sorted(netlist.loads.get(current, [])):
                cell = instance_cell(load)
                registers = pin_reach(load, pin)
                counters = {counter_of(name) for name, reached_pin in registers if reached_pin == "D"}
                if counter not in counters:
                    continue
                if all(counter_of(name) == counter and reached_pin == "D" for name, reached_pin in registers):
                    found.append((load, pin, current_positive))
                elif cell_type(cell).startswith(BUFFERS) and not is_sequential(cell):
                    inverting = cell_type(cell).startswith("INV")
                    stack.append((output_nets(load)[0], current_positive != inverting))
                else:
                    fail(f"counter {counter}: {load}/{pin} ({cell}) serves the counter and other registers")
        if not found:
            fail(f"counter {counter}: no entry pin")
        entries[counter] = found
        log(f"counter {counter}: {len(found)} entry pins: " +
            ", ".join(f"{load}/{pin}{'' if p else ' (inverted)'}" for load, pin, p in found))

    # Bridge registers of the register access
    access = {name: state(f"bridge_core.{name}") for name in ("decode", "refuse_stale", "nmem_we")}
    target = [state(f"bridge_core.target[{bit}]") for bit in range(2)]
    address = [state(f"bridge_core.nmem_addr[{bit}]") for bit in range(8)]
    low = lambda value: ~value & mask  # noqa: E731

    # Patch gates: name, kind, {pin: net}, output net; nets are existing or b1_* nets
    gates = []
    nets = {}

    def literal(value, what):
        """A net of the value, from an existing net or an inverter of its complement"""
        net, positive = find(value, what)
        if net and positive:
            return net
        if net:
            name = f"b1_{what}"
            if name not in nets:
                gates.append((f"{what}_inv", "inv", {"A": net}, name))
                nets[name] = value
            return name
        fail(f"no net computes {what}")

    # Freeze flop: D and QN take the new logic, SI, SE and clock stay
    freeze_n = "b1_freeze_n"
    gates.append(("freeze_flop", "sdfh", {"D": "b1_freeze_d"}, freeze_n))
    freeze = "b1_freeze"
    gates.append(("freeze_inv", "inv", {"A": freeze_n}, freeze))

    # Gated events, one per counter, where each enters its counter
    moves = []
    for counter, (net, positive) in enumerate(events):
        polarities = {p for _, _, p in entries[counter]}
        gated = f"b1_count_event_{counter}"
        gated_n = f"b1_count_event_{counter}_n"
        if positive:
            # gated = event & ~freeze, gated_n = ~event | freeze
            if True in polarities:
                gates.append((f"gate_event_{counter}", "ao21", {"A1": net, "A2": freeze_n, "B": "tie"}, gated))
            if False in polarities:
                gates.append((f"gate_event_{counter}_n", "nand2", {"A": net, "B": freeze_n}, gated_n))
        else:
            # gated = ~event_n & ~freeze, gated_n its inverse
            gates.append((f"gate_event_{counter}", "nor2", {"A": net, "B": freeze}, gated))
            if False in polarities:
                gates.append((f"gate_event_{counter}_inv", "inv", {"A": gated}, gated_n))
        for load, pin, p in entries[counter]:
            moves.append((load, pin, gated if p else gated_n))

    # Address decode of 0x18 and the register access, from the registers' QN and two existing terms
    def existing_net(value, what):
        net, positive = find(value, what, required=True)
        if not positive:
            fail(f"{what} exists only inverted")
        return net

    decoded = existing_net(access["decode"] & low(access["refuse_stale"]), "decode_not_stale")
    low_pair = existing_net(low(address[1]) & low(address[0]), "address_1_0_zero")
    address_qn = [qn(f"bridge_core.nmem_addr[{bit}]") for bit in range(8)]
    gates.append(("decode_4_3", "nor2", {"A": address_qn[4], "B": address_qn[3]}, "b1_address_4_3"))
    gates.append(("decode_access", "oa211", {"A1": decoded, "A2": decoded, "B": qn("bridge_core.target[0]"),
                                             "C": qn("bridge_core.target[1]")}, "b1_register_access"))
    gates.append(("decode_low", "oa211", {"A1": low_pair, "A2": low_pair, "B": address_qn[2],
                                          "C": "b1_address_4_3"}, "b1_address_low"))
    gates.append(("decode_high", "oa211", {"A1": address_qn[7], "A2": address_qn[7], "B": address_qn[6],
                                           "C": address_qn[5]}, "b1_address_high"))
    hit = "b1_freeze_access"
    gates.append(("decode_freeze", "oa211", {"A1": "b1_register_access", "A2": "b1_register_access",
                                             "B": "b1_address_low", "C": "b1_address_high"}, hit))

    # Write of FREEZE, and the value it keeps otherwise
    hit_n = "b1_freeze_access_n"
    gates.append(("freeze_access_inv", "inv", {"A": hit}, hit_n))
    write_hit_n = "b1_freeze_write_n"
    gates.append(("freeze_write", "nand2", {"A": hit, "B": literal(access["nmem_we"], "write")}, write_hit_n))
    write_hit = "b1_freeze_write"
    gates.append(("freeze_write_inv", "inv", {"A": write_hit_n}, write_hit))
    gates.append(("freeze_keep", "nor2", {"A": write_hit, "B": freeze_n}, "b1_freeze_keep"))
    wdata = literal(state("bridge_core.wmem_wdata[0]"), "wdata_0")
    gates.append(("freeze_next", "ao21", {"A1": write_hit, "A2": wdata, "B": "b1_freeze_keep"}, "b1_freeze_next"))

    # Reset: the leaf of the core reset buffer tree nearest to the counters
    wset_d = netlist.instances[register_instance(netlist, "core_regs.wset_enable[0]")][1]["D"][0]

    # Reset root: the gate driven by the synchronizer's second stage
    second = qn("core_reset_sync.second_stage")
    roots = [load for load, pin, _ in netlist.loads.get(second, [])
             if not is_sequential(instance_cell(load))]
    tree = []
    for root in roots:
        out = output_nets(root)[0]
        registers = reach(out)
        if sum(1 for name, pin in registers if name.startswith("core_regs.count[")) == 96:
            tree.append(out)
    if len(tree) != 1:
        fail(f"reset root not found ({len(tree)} candidates)")
    root_net = tree[0]
    leaves = []
    stack = [(root_net, True)]
    while stack:
        current, positive = stack.pop()
        buffered = [load for load, pin, _ in netlist.loads.get(current, [])
                    if cell_type(instance_cell(load)).startswith("BUF")]
        plain = [load for load, pin, _ in netlist.loads.get(current, [])
                 if not cell_type(instance_cell(load)).startswith("BUF")]
        if plain and current != root_net:
            leaves.append(current)
        for load in buffered:
            stack.append((output_nets(load)[0], positive))
    if not leaves:
        fail("the reset tree has no leaf")

    # Polarity of the reset net: a reset clears WSET_ENABLE
    reset_on, _, _ = simulate(netlist, 4, {root_net: mask})
    reset_off, _, _ = simulate(netlist, 4, {root_net: 0})
    if reset_on[wset_d] == 0:
        reset_high = True
    elif reset_off[wset_d] == 0:
        reset_high = False
    else:
        fail("polarity of the reset tree not settled")
    log(f"reset root {root_net}, {'active high' if reset_high else 'active low'}, {len(leaves)} leaves")

    # The freeze flop sits near the counters, and its reset comes from the leaf nearest to them
    counters_place = [place(register_instance(netlist, f"core_regs.count[{bit}]")) for bit in range(96)]
    core_home = (sum(x for x, y in counters_place) / 96, sum(y for x, y in counters_place) / 96)

    def leaf_distance(net):
        loads = [place(load) for load, pin, _ in netlist.loads.get(net, [])]
        return min(math.hypot(px - core_home[0], py - core_home[1]) for px, py in loads)

    leaf = min(sorted(leaves), key=leaf_distance)
    log(f"reset leaf {leaf}, a load {leaf_distance(leaf):.1f} um from the counters' centre")
    if reset_high:
        fail("the reset tree is active high; the freeze reset gate is written for an active-low leaf")
    gates.append(("freeze_reset", "ao21", {"A1": leaf, "A2": "b1_freeze_next", "B": "tie"}, "b1_freeze_d"))

    # Read back, status and write accept at the response registers
    def d_net(register):
        return netlist.instances[register_instance(netlist, register)][1]["D"][0]

    status_0 = d_net("bridge_core.bridge_status[0]")
    status_2 = d_net("bridge_core.bridge_status[2]")
    rdata_0 = d_net("bridge_core.bridge_rdata[0]")
    gates.append(("status_done", "ao21", {"A1": hit, "A2": hit, "B": status_0}, "b1_status_0"))
    gates.append(("status_bad", "ao21", {"A1": status_2, "A2": hit_n, "B": "tie"}, "b1_status_2"))
    # The read data's D logic is on B0's critical path: where it ends in an inverter, a NAND2 takes that
    # inverter's place rather than adding a gate behind it.
    rdata_driver = netlist.driver.get(rdata_0)
    rdata_cell = instance_cell(rdata_driver[0]) if rdata_driver else ""
    if cell_type(rdata_cell).startswith("INV"):
        inverted = netlist.instances[rdata_driver[0]][1]["A"][0]
        gates.append(("read_term", "nand2", {"A": hit, "B": freeze}, "b1_read_term_n"))
        gates.append(("read_freeze", "nand2", {"A": inverted, "B": "b1_read_term_n"}, "b1_rdata_0"))
    else:
        gates.append(("read_freeze", "ao21", {"A1": hit, "A2": freeze, "B": rdata_0}, "b1_rdata_0"))
    moves.append((register_instance(netlist, "bridge_core.bridge_status[0]"), "D", "b1_status_0"))
    moves.append((register_instance(netlist, "bridge_core.bridge_status[2]"), "D", "b1_status_2"))
    moves.append((register_instance(netlist, "bridge_core.bridge_rdata[0]"), "D", "b1_rdata_0"))

    # Bind each gate to the nearest free spare of its master, loads first
    spares = collections.defaultdict(list)
    for inst in block.getInsts():
        match = re.match(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$", inst.getName())
        if match and match.group(2) in MASTERS:
            spares[match.group(2)].append((inst.getName(), int(match.group(1))))
    used = {}
    located = {}

    def loads_of(net):
        found = [place(load) for load, pin, new in moves if new == net]
        for gate, kind, pins, out in gates:
            if net in pins.values() and gate in used:
                found.append(place(used[gate]))
        return found

    # Gates that feed a register's D directly choose first, the response registers' before the counters'
    def priority(gate):
        feeds = [load for load, pin, net in moves if net == gate[3]]
        if any(pin == "D" for load, pin, net in moves if net == gate[3]):
            return 0
        return 1 if feeds else 2

    pending = sorted(gates, key=lambda gate: (priority(gate), gates.index(gate)))
    for _ in range(len(gates) + 1):
        progress = False
        for gate in list(pending):
            name, kind, pins, out = gate
            if name == "freeze_flop":
                home = [core_home]
            else:
                home = loads_of(out)
                consumers = [g for g in gates if out in g[2].values() and g[0] not in used]
                if consumers or not home:
                    continue
            x = sum(p[0] for p in home) / len(home)
            y = sum(p[1] for p in home) / len(home)
            free = [(math.hypot(place(spare)[0] - x, place(spare)[1] - y), spare, group)
                    for spare, group in spares[kind] if spare not in used.values()]
            if not free:
                fail(f"no free {kind} spare for {name}")
            distance, spare, group = min(free)
            used[name] = spare
            located[name] = (group, distance)
            pending.remove(gate)
            progress = True
        if not pending:
            break
        if not progress:
            fail(f"gates left unbound: {[g[0] for g in pending]}")

    # Net names: the freeze flop's QN keeps its scan link net
    flop_inst = block.findInst(used["freeze_flop"])
    scan_net = flop_inst.findITerm("QN").getNet().getName()
    rename = {freeze_n: scan_net}

    def net_name(net, spare):
        if net == "tie":
            group = int(spare.split("_")[1])
            return f"spare_{group:03d}_low"
        return rename.get(net, net)

    # Revision bit 8: the bit-0 net moves to the opposite tie cell beside it
    revision_cell = odb_inst("revision_cells.bits[0].tie.tie_cell")
    opposite = block.findInst("revision_opposite_0")
    if revision_cell is None or opposite is None:
        fail("revision cells of bit 0 not found")
    revision_net = [iterm.getNet() for iterm in revision_cell.getITerms() if iterm.isOutputSignal()][0]
    opposite_pin = [iterm for iterm in opposite.getITerms() if iterm.isOutputSignal()][0]

    # Write the binding list
    named_nets = set()
    with open(args.binding, "w") as out:
        out.write("# Stepping B1 patch bound to B0's spare cells, written by scripts/b1_patch.py\n")
        out.write("kind,gate,master,instance,group,connections\n")
        for name, kind, pins, net in gates:
            spare = used[name]
            connections = {pin: net_name(value, spare) for pin, value in pins.items()}
            connections[OUTPUT_PIN.get(kind, "Y")] = net_name(net, spare)
            named_nets.update(connections.values())
            text = " ".join(f"{pin}={value}" for pin, value in sorted(connections.items()))
            out.write(f"spare,{name},{MASTERS[kind]},{spare},{int(spare.split('_')[1])},{text}\n")
        for load, pin, net in sorted(moves):
            inst = odb_inst(load)
            old = inst.findITerm(pin).getNet().getName()
            named_nets.update((net, old))
            out.write(f"move,{load.split('$')[0]},{inst.getMaster().getName()},{inst.getName()},,{pin}={net}\n")
        out.write(f"revision,revision_bit_8,{opposite.getMaster().getName()},{opposite.getName()},,"
                  f"{opposite_pin.getMTerm().getName()}={revision_net.getName()}\n")
        named_nets.add(revision_net.getName())

    # Write the edits for the route stage
    with open(args.tcl, "w") as out:
        out.write("# Stepping B1 edits, written by scripts/b1_patch.py\n")
        created = sorted({net_name(n, used[g]) for g, k, p, n in gates} - {scan_net})
        out.write(f"set b1_new_nets {{{' '.join(created)}}}\n")
        out.write("set b1_connections {\n")
        for name, kind, pins, net in gates:
            spare = used[name]
            connections = {pin: net_name(value, spare) for pin, value in pins.items()}
            connections[OUTPUT_PIN.get(kind, "Y")] = net_name(net, spare)
            for pin, value in sorted(connections.items()):
                out.write(f"  {{{spare}}} {pin} {{{value}}}\n")
        for load, pin, net in sorted(moves):
            out.write(f"  {{{odb_inst(load).getName()}}} {pin} {{{net}}}\n")
        out.write(f"  {{{opposite.getName()}}} {opposite_pin.getMTerm().getName()} {{{revision_net.getName()}}}\n")
        out.write("}\n")
        out.write(f"set b1_released {{{{{revision_cell.getName()}}} "
                  f"{[i for i in revision_cell.getITerms() if i.isOutputSignal()][0].getMTerm().getName()}}}\n")

    with open(args.nets, "w") as out:
        out.write("# Nets that the stepping B1 patch names, written by scripts/b1_patch.py\n")
        for net in sorted(named_nets):
            out.write(net + "\n")

    for name, kind, pins, net in gates:
        group, distance = located[name]
        log(f"{name:18s} {kind:6s} -> {used[name]} ({distance:.1f} um from its loads)")
    log(f"{len(gates)} gates in {len({used[g] .split('_')[1] for g in used})} groups, {len(moves)} pins moved, "
        f"{len(named_nets)} nets named")


main()
