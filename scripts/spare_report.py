#!/usr/bin/env python3
"""Spare cells of a DEF by kind, their area and share, and how far the named logic lies from the nearest of each kind."""

import argparse
import math
import re
import sys

from def_cells import ReadError, kit_lefs, lef_sizes, main_guard, split_spares, standard_cells

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def centres(path, widths):
    """Centre in um of every placed component."""
    units = None
    found = {}
    statement = ""
    inside = False
    with open(path) as design:
        for line in design:
            match = UNITS.match(line)
            if match:
                units = float(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = PLACED.search(statement)
            if match:
                name, master, x, y = match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4))
                width = widths.get(master, 0.0)
                found[name] = (x / units + width / 2, y / units + 0.135)
            statement = ""
    if units is None:
        raise ReadError(path + " has no UNITS")
    return found


def kind_of(name):
    return re.sub(r"_\d+$", "", name.split("_", 2)[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--used", help="a change's plan: its spares are counted as used and the rest as left")
    parser.add_argument("--logic", nargs="+", default=["u_cfg_regs", "u_err_monitor", "u_link_rx"],
                        help="instance prefixes whose distance to the spares is reported")
    arguments = parser.parse_args()

    own, spares = split_spares(standard_cells(arguments.def_file))
    if not spares:
        raise ReadError(arguments.def_file + " holds no spare cell")
    own_area = sum(area for _, _, area in own)
    spare_area = sum(area for _, _, area in spares)

    # KINDS
    used = set()
    if arguments.used:
        used = {line.split("\t")[0] for line in open(arguments.used) if line.startswith("spare_")}
        unknown = used - {name for name, _, _ in spares}
        if not used or unknown:
            raise ReadError("%s names %d spares, %d of them not in the layout" % (arguments.used, len(used), len(unknown)))
    kinds = sorted({kind_of(name) for name, _, _ in spares})
    print("%-8s %6s %8s %8s %10s %6s %6s" % ("kind", "grid", "cluster", "all", "area um2", "used", "left"))
    for kind in kinds:
        members = [(name, area) for name, _, area in spares if kind_of(name) == kind]
        cluster = sum(1 for name, _ in members if name.startswith("spare_c"))
        taken = sum(1 for name, _ in members if name in used)
        print("%-8s %6d %8d %8d %10.1f %6d %6d" % (kind, len(members) - cluster, cluster, len(members),
                                                   sum(area for _, area in members), taken, len(members) - taken))
    grid_area = sum(area for name, _, area in spares if name.startswith("spare_g"))
    print("spares: %d cells, %.1f um2 (grid %.1f, cluster %.1f), %.2f%% of the other %.1f um2 of standard cells"
          % (len(spares), spare_area, grid_area, spare_area - grid_area, 100.0 * spare_area / own_area, own_area))

    # DISTANCES
    widths = {master: size / 0.27 for master, size in lef_sizes(kit_lefs())[0].items()}
    places = centres(arguments.def_file, widths)
    spare_places = {kind: [places[name] for name, _, _ in spares if kind_of(name) == kind] for kind in kinds}
    print("largest distance in um from a cell of each prefix to the nearest spare of each kind")
    print("%-8s" % "kind" + "".join(" %14s" % prefix for prefix in arguments.logic))
    rows = {kind: [] for kind in kinds}
    for prefix in arguments.logic:
        logic = [place for name, place in places.items() if name.startswith(prefix + ".")]
        if not logic:
            raise ReadError("no placed cell named %s.* in %s" % (prefix, arguments.def_file))
        for kind in kinds:
            rows[kind].append(max(min(math.dist(cell, spare) for spare in spare_places[kind]) for cell in logic))
    for kind in kinds:
        print("%-8s" % kind + "".join(" %14.1f" % value for value in rows[kind]))
    return 0


if __name__ == "__main__":
    sys.exit(main_guard(main))
