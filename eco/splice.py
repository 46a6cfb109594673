#!/usr/bin/env python3
"""Splices the wiring of the changed nets from the scratch routing into the patched DEF."""

import argparse
import sys


def net_statements(path):
    """Statements of the NETS section by net name, and the lines before and after the section."""
    before, after, statements, order = [], [], {}, []
    section = "before"
    current = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if section == "before":
                before.append(line)
                if words[:1] == ["NETS"]:
                    section = "nets"
                continue
            if section == "nets":
                if words[:2] == ["END", "NETS"]:
                    section = "after"
                    after.append(line)
                    continue
                current.append(line)
                if line.rstrip().endswith(";"):
                    name = current[0].split()[1]
                    statements[name] = current
                    order.append(name)
                    current = []
                continue
            after.append(line)
    if section != "after" or current:
        raise ValueError(path + " has no complete NETS section")
    return before, after, statements, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched_def")
    parser.add_argument("scratch_def")
    parser.add_argument("changed_nets")
    parser.add_argument("output_def")
    arguments = parser.parse_args()

    changed = [line.strip() for line in open(arguments.changed_nets) if line.strip()]
    before, after, statements, order = net_statements(arguments.patched_def)
    _, _, routed, _ = net_statements(arguments.scratch_def)
    escaped = {name.replace("\\", ""): name for name in statements}
    missing = []
    for name in changed:
        key = escaped.get(name.replace("\\", ""))
        scratch = {other.replace("\\", ""): other for other in routed}.get(name.replace("\\", ""))
        if key is None or scratch is None:
            missing.append(name)
            continue
        pins = "".join(routed[scratch]).count("(") - "".join(routed[scratch]).count("ROUTED")
        if not any("ROUTED" in line for line in routed[scratch]) and pins > 1:
            missing.append(name + " (not routed)")
            continue
        statements[key] = routed[scratch]
    if missing:
        raise ValueError("%d changed nets could not be spliced, such as %s" % (len(missing), missing[0]))
    with open(arguments.output_def, "w") as output:
        output.writelines(before)
        for name in order:
            output.writelines(statements[name])
        output.writelines(after)
    print("splice: %d nets spliced into %s" % (len(changed), arguments.output_def))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("splice FAIL: %s" % error)
        sys.exit(1)
