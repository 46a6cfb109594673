import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+|[^(){}\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire"}
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


# CHAIN LIST
def tcl_words(text):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text)]


def read_chains(path):
    chains = []
    with open(path) as chain_list:
        for line in chain_list:
            words = tcl_words(line)
            if not words:
                continue
            if words[0] != "chain" or len(words) < 4:
                sys.exit(f"scan_chains: cannot read line {line[:60]!r}")
            number, clock, count = int(words[1]), words[2], int(words[3])
            flops = [re.sub(r"\\(.)", r"\1", word) for word in words[4:]]
            if number != len(chains) or count != len(flops):
                sys.exit(f"scan_chains: chain {number} lists {len(flops)} flops against a count of {count}")
            chains.append((clock, flops))
    return chains


# NETLIST
def clean(name):
    return name.strip()[1:].strip() if name.strip().startswith("\\") else name.strip()


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), clean(match.group(2))
        if master in KEYWORDS:
            continue
        instances[name] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3))})
    width = {}
    for direction, name in [("scan_in", "input"), ("scan_out", "output")]:
        found = re.search(r"\b" + name + r"\s*\[(\d+):0\]\s*" + direction + r"\s*;", text)
        width[direction] = int(found.group(1)) + 1 if found else 0
    return instances, width


def loads_by_net(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))
    return loads


def follow(net, instances, loads):
    """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            reached.append((net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SI":
                reached.append((name, inversions))
            elif BUFFER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chain lengths")
    options = parser.parse_args()

    chains = read_chains(options.chains)
    instances, width = read_netlist(options.netlist)
    findings = []

    # PORTS AND MEMBERS
    if not chains:
        sys.exit("scan_chains: the chain list is empty")
    if width["scan_in"] != len(chains) or width["scan_out"] != len(chains):
        findings.append(f"{len(chains)} chains against {width['scan_in']} scan_in and {width['scan_out']} scan_out ports")
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    listed = {}
    for number, (clock, flops) in enumerate(chains):
        for flop in flops:
            if flop not in instances:
                sys.exit(f"scan_chains: chain {number} lists {flop}, which the netlist does not hold")
            if flop not in scan_flops:
                findings.append(f"chain {number}: {flop} is a {instances[flop][0]}, not a scan flop")
            if flop in listed:
                findings.append(f"{flop} is listed in chains {listed[flop]} and {number}")
            listed[flop] = number
    unlisted = sorted(scan_flops - set(listed))
    if unlisted:
        findings.append(f"{len(unlisted)} scan flops are on no chain, such as {unlisted[0]}")

    # STRUCTURE
    # Each link must reach exactly the next flop of the list, with no inversion beside the flops' own
    loads = loads_by_net(instances)
    for number, (clock, flops) in enumerate(chains):
        net = f"scan_in[{number}]"
        stops = flops + [f"scan_out[{number}]"]
        for position, stop in enumerate(stops):
            reached = follow(net, instances, loads)
            targets = [target for target, _ in reached]
            source = flops[position - 1] if position else net
            if targets != [stop]:
                findings.append(f"chain {number}: link {position} from {source} reaches {targets[:3]} instead of {stop}")
                break
            if reached[0][1] % 2:
                findings.append(f"chain {number}: link {position} from {source} has an extra inversion")
                break
            if position < len(flops):
                net = instances[stop][1].get("QN", "")

    # TESTBENCH INCLUDE
    with open(options.include, "w") as include:
        include.write("// Generated by scripts/scan_chains.py from the chain list.\n")
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LENGTHS [CHAINS] = '{{{', '.join(str(len(flops)) for _, flops in chains)}}};\n")
        include.write(f"localparam string CLOCKS [CHAINS] = '{{{', '.join(chr(34) + clock + chr(34) for clock, _ in chains)}}};\n")

    for number, (clock, flops) in enumerate(chains):
        print(f"scan_chains: chain {number} on {clock} lists {len(flops)} flops")
    for finding in findings:
        print(f"scan_chains: FAIL {finding}")
    if findings:
        sys.exit(1)
    print(f"scan_chains: PASS {len(chains)} chains, {len(listed)} flops, every link traced")


if __name__ == "__main__":
    main()
