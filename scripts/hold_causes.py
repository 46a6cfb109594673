#!/usr/bin/env python3
"""Hold cells of a routed DEF, split by what each chain of them protects."""

import argparse
import re
import sys

from def_cells import ReadError, kit_lefs, main_guard, spare_line, split_spares, standard_cells
from hold_share import HOLD_NAME

SRAM_MASTER = re.compile(r"^fake(ram|regfile)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CAUSES = ["SRAM inputs", "input ports", "output ports", "scan links", "other"]


def def_nets(path):
    """{net: [(instance or 'PIN', pin)]} from the NETS section, wiring left out."""
    nets = {}
    inside = False
    statement = []
    with open(path) as design:
        for line in design:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            head = text.split(" + ")[0].split("\n+")[0]
            words = head.split()
            if words[:1] != ["-"]:
                raise ReadError("unparsed net statement: " + " ".join(words[:6]))
            name = words[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in connections]
    if not inside:
        raise ReadError(path + " has no NETS section")
    if not nets:
        raise ReadError(path + " lists no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--detail", type=int, default=0, metavar="N",
                        help="also list the N largest groups of each cause, by port or by the register pin fed")
    arguments = parser.parse_args()

    cells, spares = split_spares(standard_cells(arguments.def_file))
    masters = {name: master for name, master, _ in cells}
    areas = {name: area for name, _, area in cells}
    hold = {name for name in masters if HOLD_NAME.match(name)}
    if not hold:
        raise ReadError("no hold cell in " + arguments.def_file)
    kit_lefs()

    # CONNECTIVITY
    drivers = {}
    loads = {}
    pins_of = {}
    for net, connections in def_nets(arguments.def_file).items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
        port_names = [pin for instance, pin in connections if instance == "PIN"]
        if port_names and net not in drivers:
            drivers[net] = ("PIN", port_names[0])
        elif port_names:
            loads.setdefault(net, []).append(("PIN", port_names[0]))

    def is_port_buffer(instance, toward):
        """A buffer whose other side is a port net."""
        if instance not in masters or not masters[instance].startswith("BUF"):
            return False
        net = pins_of[instance].get("A" if toward == "input" else "Y")
        connections = (drivers.get(net, ()),) if toward == "input" else loads.get(net, [])
        return any(item and item[0] == "PIN" for item in connections)

    # CHAINS
    counts = {cause: 0 for cause in CAUSES}
    groups = {}
    area = {cause: 0.0 for cause in CAUSES}
    for name in sorted(hold):
        source = name
        seen = {source}
        while source in hold:
            net = pins_of[source].get("A")
            if net not in drivers:
                raise ReadError("hold cell %s has an undriven input" % source)
            source = drivers[net][0]
            if source in seen:
                raise ReadError("hold cells in a loop at " + source)
            seen.add(source)
        sinks = []
        pending = [pins_of[name].get("Y")]
        while pending:
            for instance, pin in loads.get(pending.pop(), []):
                if instance in hold:
                    pending.append(pins_of[instance].get("Y"))
                else:
                    sinks.append((instance, pin))
        if not sinks:
            raise ReadError("hold cell %s drives nothing" % name)
        sink_masters = [masters.get(instance, "") for instance, _ in sinks]
        if any(SRAM_MASTER.match(master) for master in sink_masters if master) or \
                any(instance not in masters and instance != "PIN" for instance, _ in sinks):
            cause = "SRAM inputs"
        elif source == "PIN" or is_port_buffer(source, "input"):
            cause = "input ports"
        elif any(instance == "PIN" or is_port_buffer(instance, "output") for instance, _ in sinks):
            cause = "output ports"
        elif all(pin == "SI" for _, pin in sinks):
            cause = "scan links"
        else:
            cause = "other"
        counts[cause] += 1
        area[cause] += areas[name]
        if cause == "input ports":
            port = source if source != "PIN" else None
            group = drivers[pins_of[port]["A"]][1] if port else drivers[pins_of[name]["A"]][1]
        elif cause == "output ports":
            ports = set()
            for instance, pin in sinks:
                if instance == "PIN":
                    ports.add(pin)
                elif is_port_buffer(instance, "output"):
                    ports.update(port for load, port in loads.get(pins_of[instance]["Y"], []) if load == "PIN")
            group = ",".join(sorted(ports))
        else:
            group = ",".join(sorted({instance + "/" + pin for instance, pin in sinks}))
        group = re.sub(r"\[\d+\]", "[*]", group)
        key = (cause, group)
        groups[key] = groups.get(key, 0) + 1

    total_area = sum(areas.values())
    print("%-14s %8s %10s %8s" % ("cause", "cells", "area um2", "share %"))
    for cause in CAUSES:
        print("%-14s %8d %10.1f %8.2f" % (cause, counts[cause], area[cause], 100.0 * area[cause] / total_area))
    print("%-14s %8d %10.1f %8.2f" % ("all", len(hold), sum(area.values()), 100.0 * sum(area.values()) / total_area))
    print(spare_line(spares, cells))
    if arguments.detail:
        for cause in CAUSES:
            ranked = sorted(((count, group) for (kind, group), count in groups.items() if kind == cause), reverse=True)
            for count, group in ranked[:arguments.detail]:
                print("  %-14s %8d  %s" % (cause, count, group[:100]))
    return 0


if __name__ == "__main__":
    sys.exit(main_guard(main))
