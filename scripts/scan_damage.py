import argparse
import re
import sys

from scan_chains import tcl_words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-chains", required=True)
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        text = netlist.read()
    with open(options.chains) as chain_list:
        lines = [line for line in chain_list if line.strip()]

    with open(options.case) as case:
        edits = [line.split("#")[0].split() for line in case]
    for edit in filter(None, edits):
        action, chain, position = edit[0], int(edit[1]), int(edit[2])
        words = tcl_words(lines[chain])
        flops = words[4:]
        name = re.sub(r"\\(.)", r"\1", flops[position])

        # CUT
        # The flop's scan input is tied low in the netlist, and the list is left as it was
        if action == "cut":
            pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
            text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
            if count != 1:
                sys.exit(f"scan_damage: cannot find the scan input of {name}")

        # DROP
        # The flop stays in the netlist and leaves the list
        elif action == "drop":
            kept = flops[:position] + flops[position + 1:]
            lines[chain] = " ".join(words[:3] + [str(len(kept))] + ["{" + flop + "}" for flop in kept]) + "\n"
        else:
            sys.exit(f"scan_damage: unknown edit {action}")
        print(f"scan_damage: {action} chain {chain} at flop {position} ({name})")

    with open(options.out_netlist, "w") as netlist:
        netlist.write(text)
    with open(options.out_chains, "w") as chain_list:
        chain_list.writelines(lines)


if __name__ == "__main__":
    main()
