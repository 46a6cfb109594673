"""Cell instances of a DEF with the sizes of their LEF macros."""

import glob
import os
import re
import sys


class ReadError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise ReadError("no macro sizes in " + " ".join(paths))
    return sizes, classes


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not paths:
        raise ReadError("no cell LEF under " + platform)
    return paths


def def_components(path):
    """(instance, master) of every component; a DEF without a COMPONENTS section is an error."""
    declared = None
    body = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            body.append(line)
        else:
            if declared is not None:
                raise ReadError(path + " ends inside its COMPONENTS section")
    if declared is None:
        raise ReadError(path + " has no COMPONENTS section")
    components = []
    for statement in "".join(body).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReadError("unparsed component statement: " + " ".join(words[:6]))
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        raise ReadError("%s declares %d components and lists %d" % (path, declared, len(components)))
    return components


def standard_cells(def_path):
    """(instance, master, area) of the standard cells, without fill, taps or macros."""
    sizes, classes = lef_sizes(kit_lefs())
    cells = []
    for instance, master in def_components(def_path):
        if master not in sizes:
            if re.match(r"fake(ram|regfile)", master):
                continue
            raise ReadError("no LEF size for %s (%s)" % (master, instance))
        if not classes.get(master, "").startswith("CORE") or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        cells.append((instance, master, sizes[master]))
    if not cells:
        raise ReadError(def_path + " holds no standard cell")
    return cells


def split_spares(cells):
    """The design's own cells and the spare cells that place adds (names spare_*), apart."""
    own = [cell for cell in cells if not cell[0].startswith("spare_")]
    spares = [cell for cell in cells if cell[0].startswith("spare_")]
    return own, spares


def spare_line(spares, own):
    """One line on the spares, left out of the project's own shares."""
    area = sum(cell[2] for cell in spares)
    return "spares: %d cells, %.1f um2, %.2f%% of the other standard-cell area, left out above" % (
        len(spares), area, 100.0 * area / sum(cell[2] for cell in own))


def main_guard(function):
    try:
        return function()
    except (OSError, ValueError, IndexError, ReadError) as error:
        print("FAIL: %s" % error)
        return 2
