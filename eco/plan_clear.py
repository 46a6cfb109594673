#!/usr/bin/env python3
"""Maps the counter clear onto the spare cells of the base netlist: the decode, and each counter's reset term."""

import argparse
import collections
import math
import re
import sys

# COUNTERS
# Register prefix and address of each counter; a register write to the address clears it
COUNTERS = [
    ("corrected_flits", "u_cfg_regs.corrected_flits", 0x11),
    ("failed_flits", "u_cfg_regs.failed_flits", 0x12),
    ("nak_events", "u_cfg_regs.nak_events", 0x13),
    ("replays", "u_cfg_regs.replays", 0x14),
    ("init_discards", "u_cfg_regs.init_discards", 0x15),
    ("log_count", "u_err_monitor.log_count", 0x16),
    ("accepted_flits", "u_cfg_regs.accepted_flits", 0x17),
]

# SOURCES
# The command fields are register outputs of the ingress (valid, operation in bits 1:0 and address in bits 15:8
# of the held beat), and the lclk logic reset is the last stage of its synchronizer. Every register here has
# only an inverted output, so the decode starts from the complements.
VALID = "u_tx_ingress.in_cfg"
OPERATION = ["u_tx_ingress.in_data[0]", "u_tx_ingress.in_data[1]"]
ADDRESS = ["u_tx_ingress.in_data[%d]" % bit for bit in range(8, 16)]
RESET = "u_clock_reset.lrst_stages[1]"

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SPARE_KIND = {"INV": "inv", "BUF": "buf", "NAND2": "nand2", "NOR2": "nor2", "AND2": "and2", "OR2": "or2"}


class PlanError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        raise PlanError("no cell read from " + path)
    return cells, driver, loads


def read_places(path):
    places = {}
    units = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
            if line.startswith("END COMPONENTS"):
                break
    if not places:
        raise PlanError("no placed component in " + path)
    return places


def read_spares(path, units):
    spares = []
    for line in open(path):
        words = line.split()
        if len(words) < 7 or not words[0].startswith("spare_"):
            raise PlanError("unparsed spare line: " + line.strip())
        kind = re.sub(r"_\d+$", "", words[0].split("_", 2)[2])
        spares.append((words[0], words[1], kind, int(words[2]) / units, int(words[3]) / units))
    return spares


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def register_named(cells, prefix):
    found = [name for name in cells if name.startswith(prefix + "$") or name == prefix]
    if len(found) != 1:
        raise PlanError("register %s matched %d cells" % (prefix, len(found)))
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("--plan", required=True, help="table of the spares used and the pins moved")
    parser.add_argument("--edits", required=True, help="layout commands that make the change")
    arguments = parser.parse_args()

    cells, driver, loads = read_netlist(arguments.netlist)
    places = read_places(arguments.def_file)
    spares = read_spares(arguments.spares, 1000.0)

    # RESET TREE
    # Every net that carries the lclk reset through buffers, inverters and delay cells, with its polarity
    # (0 the reset itself, 1 its complement)
    reset_register = register_named(cells, RESET)
    reset_net = cells[reset_register][1]["QN"]
    polarity = {reset_net: 1}
    pending = [reset_net]
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            if master.startswith(("BUF", "INV", "HB")) and "Y" in pins and pins["Y"] not in polarity:
                polarity[pins["Y"]] = polarity[net] ^ (1 if master.startswith("INV") else 0)
                pending.append(pins["Y"])

    # NEW GATES
    # (signal, spare kind, inputs, place hint); an input is a signal of this list or a register's output
    gates = []
    sources = {}
    for label, prefix in [("valid", VALID)] + [("operation%d" % bit, name) for bit, name in enumerate(OPERATION)] + \
            [("address%d" % bit, name) for bit, name in enumerate(ADDRESS)]:
        register = register_named(cells, prefix)
        sources["not_" + label] = ("pin", register, "QN")

    def gate(signal, kind, inputs, hint):
        gates.append((signal, kind, inputs, hint))

    # Decode of a register write to the counter's address, beside the command registers: the write to 0x10 to 0x17
    # (group) and each counter's address bits 2:0
    for bit in range(4):
        gate("address%d" % bit, "inv", ["not_address%d" % bit], "decode")
    gate("valid_op0", "nor2", ["not_valid", "not_operation0"], "decode")
    gate("not_op1_not_a7", "and2", ["not_operation1", "not_address7"], "decode")
    gate("not_a6_not_a5", "and2", ["not_address6", "not_address5"], "decode")
    gate("a4_not_a3", "nor2", ["not_address4", "address3"], "decode")
    gate("low_00", "nor2", ["address1", "address0"], "decode")
    gate("low_01", "nor2", ["address1", "not_address0"], "decode")
    gate("low_10", "nor2", ["not_address1", "address0"], "decode")
    gate("low_11", "nor2", ["not_address1", "not_address0"], "decode")
    gate("write_high", "and2", ["valid_op0", "not_op1_not_a7"], "decode")
    gate("group_middle", "and2", ["not_a6_not_a5", "a4_not_a3"], "decode")
    gate("group", "and2", ["write_high", "group_middle"], "decode")

    moves = []
    pin_hints = {}
    for label, prefix, address in COUNTERS:
        registers = [name for name in cells if name.startswith(prefix + "[")]
        if len(registers) != 32:
            raise PlanError("%s has %d registers, expected 32" % (prefix, len(registers)))

        # Fan-in cone of the counter's registers up to registers and the reset tree
        cone = set()
        reset_pins = []
        seen = set()
        pending = [cells[name][1]["D"] for name in registers]
        while pending:
            net = pending.pop()
            if net in seen or net in polarity or net not in driver:
                continue
            seen.add(net)
            name = driver[net][0]
            master, pins = cells[name]
            if is_register(master):
                continue
            cone.add(name)
            for pin, other in pins.items():
                if pin in OUTPUTS:
                    continue
                if other in polarity:
                    reset_pins.append((name, pin, polarity[other]))
                else:
                    pending.append(other)
        if not reset_pins:
            raise PlanError(label + " has no reset pin in its cone")

        # A cone cell is the counter's own when every load of its output is a register of the counter or another
        # such cell
        own = {}

        def is_own(name, trail=()):
            if name in own:
                return own[name]
            if name in trail:
                return False
            result = True
            for pin, net in cells[name][1].items():
                if pin not in OUTPUTS:
                    continue
                for load, load_pin in loads[net]:
                    if load in registers and load_pin == "D":
                        continue
                    if load in cone and is_own(load, trail + (name,)):
                        continue
                    result = False
            own[name] = result
            return result

        # The decoded write is registered beside the counter, on the counter's own clock leaf, and the register's
        # complement output joins the counter's reset and its complement
        inverted_nets = collections.Counter(cells[name][1][pin] for name, pin, sense in reset_pins if sense == 1)
        not_reset = inverted_nets.most_common(1)[0][0] if inverted_nets else next(net for net, sense in polarity.items() if sense == 1)
        sources["not_reset_" + label] = ("net", not_reset)
        clocks = collections.Counter(cells[name][1]["CLK"] for name in registers)
        sources["clock_" + label] = ("net", clocks.most_common(1)[0][0])
        bit2, low = {0x11: ("not_address2", "low_01"), 0x12: ("not_address2", "low_10"), 0x13: ("not_address2", "low_11"),
                     0x14: ("address2", "low_00"), 0x15: ("address2", "low_01"), 0x16: ("address2", "low_10"),
                     0x17: ("address2", "low_11")}[address]
        gate("address_" + label, "and2", [bit2, low], "decode")
        gate("clear_" + label, "and2", ["group", "address_" + label], "decode")
        gate("not_clear_pending_" + label, "dffhqn", ["clock_" + label, "clear_" + label], label)
        gate("reset_or_clear_" + label, "nand2", ["not_reset_" + label, "not_clear_pending_" + label], label)
        gate("not_reset_or_clear_" + label, "and2", ["not_reset_" + label, "not_clear_pending_" + label], label)
        gate("reset_or_clear_" + label + "_fanout", "buf", ["reset_or_clear_" + label], label)
        gate("not_reset_or_clear_" + label + "_fanout", "buf", ["not_reset_or_clear_" + label], label)
        target = {0: "reset_or_clear_" + label + "_fanout", 1: "not_reset_or_clear_" + label + "_fanout"}
        for sense in (0, 1):
            pin_cells = [name for name, pin, other in reset_pins if other == sense] or registers
            pin_hints[target[sense]] = pin_cells
        pin_hints["not_reset_or_clear_" + label] = pin_hints[target[1]]
        pin_hints["reset_or_clear_" + label] = pin_hints[target[0]]
        pin_hints["not_clear_pending_" + label] = [name for name, pin, other in reset_pins]

        for name, pin, sense in reset_pins:
            if is_own(name):
                moves.append((name, pin, cells[name][1][pin], target[sense], label))
                continue

            # A cell that the counter shares: a spare copy takes the counter's reset, and the pins behind it that
            # lead only to the counter move to the copy
            master, pins = cells[name]
            kind = SPARE_KIND.get(re.sub(r"x[0-9p]+f?_ASAP7.*$", "", master))
            if kind is None:
                raise PlanError("shared cell %s (%s) of %s has no spare of its kind" % (name, master, label))
            copy = "copy_" + name
            inputs = []
            for input_pin in sorted(pin for pin in pins if pin not in OUTPUTS):
                if input_pin == pin:
                    inputs.append(target[sense])
                else:
                    sources["base_" + pins[input_pin]] = ("net", pins[input_pin])
                    inputs.append("base_" + pins[input_pin])
            gate(copy, kind, inputs, label)
            pin_hints[copy] = [name]
            out = pins["Y"]
            moved = 0
            pending = [(out, 0)]
            while pending:
                net, inverted = pending.pop()
                for load, load_pin in loads[net]:
                    load_master, load_pins = cells[load]
                    if load in registers and load_pin == "D" or load in cone and is_own(load):
                        source = copy
                        if inverted:
                            source = copy + "_inverted"
                            if not any(existing[0] == source for existing in gates):
                                gate(source, "inv", [copy], label)
                                pin_hints[source] = [name]
                        moves.append((load, load_pin, net, source, label))
                        moved += 1
                    elif load_master.startswith(("BUF", "INV")):
                        pending.append((load_pins["Y"], inverted ^ load_master.startswith("INV")))
            if not moved:
                raise PlanError("no pin of %s lies behind its shared cell %s" % (label, name))

    # SPARE CHOICE
    # Each gate takes the free spare of its kind nearest to its hint: the command registers and the counters'
    # middle for the decode, and the counter's own registers for the rest
    def middle(names):
        points = [places[name] for name in names if name in places]
        if not points:
            raise PlanError("no place for " + ", ".join(names[:3]))
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    centres = {label: middle([name for name in cells if name.startswith(prefix + "[")]) for label, prefix, _ in COUNTERS}
    command = middle([register_named(cells, name) for name in [VALID] + OPERATION + ADDRESS])
    hints = dict(centres)
    hints["decode"] = command
    # A used spare keeps its neighbours in the strip unused, since pins of abutting cells crowd the router
    neighbours = collections.defaultdict(set)
    strips = collections.defaultdict(list)
    for spare in spares:
        strips[spare[0].split("_")[1]].append(spare)
    for members in strips.values():
        members.sort(key=lambda spare: spare[3])
        for left, right in zip(members, members[1:]):
            neighbours[left[0]].add(right[0])
            neighbours[right[0]].add(left[0])
    free = list(spares)
    used = set()
    chosen = {}
    def source_place(signal):
        if signal in chosen:
            return chosen[signal][3:5]
        if sources[signal][0] == "pin":
            return places[sources[signal][1]]
        return None

    for signal, kind, inputs, hint in gates:
        candidates = [spare for spare in free if spare[2] == kind and not neighbours[spare[0]] & used]
        if not candidates:
            raise PlanError("no spare %s left for %s" % (kind, signal))
        # The decode sits among its inputs, and the rest at its counter
        if signal in pin_hints:
            target = middle(pin_hints[signal])
        elif hint == "decode":
            points = [point for point in map(source_place, inputs) if point is not None] or [hints[hint]]
            target = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        else:
            target = hints[hint]
        spare = min(candidates, key=lambda spare: (math.dist(target, spare[3:5]), spare[0]))
        free.remove(spare)
        used.add(spare[0])
        chosen[signal] = spare

    # PLAN
    with open(arguments.plan, "w") as plan:
        plan.write("# generated by eco/plan_clear.py from the base netlist, DEF and spare record\n")
        plan.write("spare\tmaster\tx_um\ty_um\tsignal\tinputs\n")
        for signal, kind, inputs, hint in gates:
            spare = chosen[signal]
            plan.write("%s\t%s\t%.2f\t%.2f\t%s\t%s\n" % (spare[0], spare[1], spare[3], spare[4], signal, " ".join(inputs)))
        plan.write("moved_pin\tfrom_net\tto_signal\tcounter\n")
        for name, pin, net, signal, label in moves:
            plan.write("%s/%s\t%s\t%s\t%s\n" % (name, pin, net, signal, label))

    # EDITS
    # Sources are named by the register pin or base net that drives them, so that the commands need no net name
    # that the netlist writer changed
    with open(arguments.edits, "w") as edits:
        edits.write("# generated by eco/plan_clear.py; sourced by eco/netlist.tcl\n")
        for signal, kind, inputs, hint in gates:
            spare = chosen[signal]
            names = []
            for signal_in in inputs:
                if signal_in in chosen:
                    names.append("{net eco_%s}" % signal_in)
                elif sources[signal_in][0] == "pin":
                    names.append("{pin {%s} %s}" % sources[signal_in][1:])
                else:
                    names.append("{base {%s}}" % sources[signal_in][1])
            edits.write("use_spare %s eco_%s {%s}\n" % (spare[0], signal, " ".join(names)))
        for name, pin, net, signal, label in moves:
            edits.write("move_pin {%s} %s eco_%s\n" % (name, pin, signal))
    kinds = collections.Counter(kind for _, kind, _, _ in gates)
    print("plan_clear: %d spares (%s), %d pins moved" % (len(gates), ", ".join("%s %d" % item for item in sorted(kinds.items())), len(moves)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, PlanError) as error:
        print("plan_clear FAIL: %s" % error)
        sys.exit(1)
