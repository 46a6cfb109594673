#!/usr/bin/env python3
"""Port timing of the flow beside the sign-off timing output, by mode, corner and port group.

Reads the lines of scripts/port_correlation.tcl (a log per mode) and the sign-off run's timing folder
(OUT/timing/MODE/CORNER/sta.tsv), and prints one table of reference registers and one of worst slack.
"""
import argparse
import re
import sys
from collections import defaultdict

CORNERS = {"slow": "SS", "fast": "FF"}

GROUPS = [
    ("phy_rx", "in", ["phy_rx_valid", "phy_rx_sof", "phy_rx_data[*]"]),
    ("phy_tx", "out", ["phy_tx_valid", "phy_tx_sof", "phy_tx_data[*]"]),
    ("pl_tx", "in", ["pl_tx_valid", "pl_tx_sof", "pl_tx_cfg", "pl_tx_data[*]"]),
    ("pl_cfg", "out", ["pl_tx_ready", "pl_cfg_ready", "pl_cfg_rsp_valid", "pl_cfg_rsp_data[*]"]),
    ("fab_rx", "in", ["fab_rx_credit"]),
    ("fab_rx", "out", ["fab_rx_valid", "fab_rx_sof", "fab_rx_data[*]"]),
    ("ha_in", "in", ["ha_in_data[*]"]),
    ("ha_out", "out", ["ha_out_data[*]"]),
    ("scan_in", "in", ["scan_in[*]"]),
    ("scan_out", "out", ["scan_out[*]"]),
]


def pattern(names):
    parts = [re.escape(name).replace(r"\[\*\]", r"\[\d+\]") for name in names]
    return re.compile("^(" + "|".join(parts) + ")$")


def read_flow(path):
    flow = {"mean": {}, "reference": defaultdict(dict), "nearest": {}, "slack": {}}
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words or words[0] != "port_correlation":
                continue
            kind = words[1]
            if kind == "mean":
                _, _, mode, clock, scene, mean, count = words
                flow["mean"][(clock, scene)] = (float(mean), int(count))
            elif kind == "nearest":
                _, _, mode, clock, scene, pin, time = words
                flow["nearest"][(clock, scene)] = (pin, float(time))
            elif kind == "reference":
                _, _, mode, clock, delay, scene, pin, time = words
                flow["reference"][(clock, scene)][delay] = (pin, float(time))
            elif kind == "slack":
                _, _, mode, scene, group, direction, setup, hold = words
                flow["slack"][(scene, group, direction)] = (setup, hold)
            else:
                sys.exit(f"port_correlation: unparsed line in {path}: {line.strip()}")
    if not flow["slack"] or not flow["reference"]:
        sys.exit(f"port_correlation: no slack or reference lines in {path}")
    return flow


def read_signoff(path):
    found = {"reference": {}, "sinks": defaultdict(list), "slack": []}
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if words[0] == "reference":
                found["reference"][words[1]] = (words[2], float(words[3]) * 1000)
            elif words[0] == "sink":
                found["sinks"][words[1]].append(float(words[3]) * 1000)
            elif words[0] == "slack":
                side, role, is_port, slack, end, start = words[1:7]
                found["slack"].append((side, is_port == "1", float(slack) * 1000, end, start))
    if not found["reference"] or not found["slack"]:
        sys.exit(f"port_correlation: no reference or slack lines in {path}")
    return found


def group_worst(slacks, side, direction, match):
    values = [slack for s, is_port, slack, end, start in slacks
              if s == side and match.match(end if direction == "out" else start)]
    return min(values) if values else None


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--flow", required=True, help="log of scripts/port_correlation.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    signoff = {scene: read_signoff(f"{arguments.signoff}/timing/{arguments.mode}/{corner}/sta.tsv")
               for scene, corner in CORNERS.items()}

    print(f"references, mode {arguments.mode} (ps, arrival on each side's own wires)")
    print("clock corner | flow mean (sinks) | flow setup ref | flow hold ref | sign-off mean (sinks) | sign-off ref")
    for (clock, scene), delays in sorted(flow["reference"].items()):
        mean, count = flow["mean"][(clock, scene)]
        side = signoff[scene]
        if clock not in side["reference"]:
            sys.exit(f"port_correlation: sign-off names no reference of {clock} at {CORNERS[scene]}")
        pin, time = side["reference"][clock]
        sinks = side["sinks"][clock]
        setup = delays.get("max", ("none", float("nan")))
        hold = delays.get("min", ("none", float("nan")))
        print(f"{clock} {CORNERS[scene]} | {mean:.2f} ({count}) | {setup[0]} {setup[1]:.2f} | {hold[0]} {hold[1]:.2f}"
              f" | {sum(sinks) / len(sinks):.2f} ({len(sinks)}) | {pin} {time:.2f}")

    print(f"worst slack by port group, mode {arguments.mode} (ps, flow / sign-off / flow minus sign-off)")
    print("group dir corner | setup | hold")
    for group, direction, names in GROUPS:
        match = pattern(names)
        for scene, corner in CORNERS.items():
            setup_flow, hold_flow = flow["slack"][(scene, group, direction)]
            cells = []
            for side, flow_value in (("max", setup_flow), ("min", hold_flow)):
                theirs = group_worst(signoff[scene]["slack"], side, direction, match)
                ours = None if flow_value == "none" else float(flow_value)
                apart = "" if ours is None or theirs is None else f" / {ours - theirs:+.1f}"
                cells.append(f"{text(ours)} / {text(theirs)}{apart}")
            print(f"{group} {direction} {corner} | {cells[0]} | {cells[1]}")


if __name__ == "__main__":
    main()
