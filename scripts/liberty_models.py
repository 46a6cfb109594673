import argparse
import gzip
import itertools
import re
import sys

# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.?)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_cells(path):
    used = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        empty = match.group(3) == ")"
        used[master] = used.get(master, True) and empty
    return used


# LIBERTY TEXT
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        return library.read()


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for brace in re.compile(r"[{}]").finditer(text, opening):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[opening + 1:brace.start()]
    raise ValueError("unbalanced group")


def subgroups(body, kind):
    """Yields (arguments, body) of each direct subgroup of the given kind."""
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    blanked = top_level(body)
    position = 0
    while True:
        match = pattern.search(blanked, position)
        if not match:
            return
        inner = group_body(body, match.start())
        position = match.end() + len(inner)
        yield match.group(1).strip(), inner


def top_level(body):
    """The body with the contents of its subgroups blanked out, so that offsets are kept."""
    out = []
    depth = 0
    start = 0
    for brace in re.finditer(r"[{}]", body):
        if brace.group() == "{":
            if depth == 0:
                out.append(body[start:brace.end()])
                start = brace.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                out.append(" " * (brace.start() - start))
                start = brace.start()
    out.append(body[start:])
    return "".join(out)


def attribute(body, name):
    top = strip_groups(body)
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", top)
    if not match:
        return None
    return match.group(1).strip('"')


def strip_groups(body):
    out = []
    depth = 0
    start = 0
    for brace in re.finditer(r"[{}]", body):
        if depth == 0:
            out.append(body[start:brace.start()])
        depth += 1 if brace.group() == "{" else -1
        start = brace.end()
    if depth == 0:
        out.append(body[start:])
    return "".join(out)


# BOOLEAN FUNCTIONS
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Parses a Liberty function into a nested tuple tree."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"cannot read function {text!r}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var" and tree[1] not in found:
        found.append(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def prime_implicants(names, on_set):
    """All prime implicants of the minterms in on_set, as strings over 0, 1 and -."""
    width = len(names)
    current = {format(minterm, f"0{width}b") for minterm in on_set}
    primes = set()
    while current:
        merged = set()
        used = set()
        ordered = sorted(current)
        for first, second in itertools.combinations(ordered, 2):
            differences = [index for index in range(width) if first[index] != second[index]]
            if len(differences) == 1 and "-" not in (first[differences[0]], second[differences[0]]):
                index = differences[0]
                merged.add(first[:index] + "-" + first[index + 1:])
                used.update((first, second))
        primes.update(current - used)
        current = merged
    return sorted(primes)


# Every function is written as the sum of all its prime implicants, so that a four-state simulator
# gives X only where the known inputs really leave the output open.
def sum_of_primes(names, truth):
    on_set = []
    for minterm in range(2 ** len(names)):
        values = {name: (minterm >> (len(names) - 1 - index)) & 1 for index, name in enumerate(names)}
        if truth(values):
            on_set.append(minterm)
    if not on_set:
        return "1'b0"
    if len(on_set) == 2 ** len(names):
        return "1'b1"
    terms = []
    for cube in prime_implicants(names, on_set):
        literals = [name if bit == "1" else "~" + name for name, bit in zip(names, cube) if bit != "-"]
        terms.append(" & ".join(literals))
    if len(terms) == 1:
        return terms[0]
    return " | ".join(f"({term})" if "&" in term else term for term in terms)


def expression(text):
    tree = parse_function(text)
    names = variables(tree)
    return sum_of_primes(names, lambda values: evaluate(tree, values))


# STATE TABLES
def table_expression(inputs, node, rows):
    """Next value of an internal node from its state table, as a function of the inputs and the node."""
    names = inputs + [node]

    def truth(values):
        for row in rows:
            match = all(level == "-" or (level in "HL" and values[name] == (level == "H"))
                        for name, level in zip(inputs, row[0]))
            current = row[1][0]
            match = match and (current == "-" or values[node] == (current == "H"))
            if match:
                result = row[2][0]
                if result == "N":
                    return values[node]
                if result in "HL":
                    return result == "H"
                raise ValueError(f"state table result {result} is not modelled")
        raise ValueError("state table leaves a case open")

    return sum_of_primes(names, truth)


def read_statetable(arguments, body):
    inputs, nodes = [part.strip().strip('"').split() for part in arguments.split(",")]
    table = re.search(r"table\s*:\s*\"(.*?)\"\s*;", body, re.S).group(1)
    rows = []
    for line in table.replace("\\", "").split(","):
        if line.strip():
            fields = [field.split() for field in line.split(":")]
            rows.append(fields)
    return inputs, nodes, rows


# CELL MODELS
def cell_model(name, body):
    pins = []
    for pin_name, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if attribute(pin_body, "three_state"):
            raise ValueError(f"{name}: three-state pin {pin_name} is not modelled")
        pins.append((pin_name, direction, function))

    lines = [f"module {name} ("]
    ports = [f"  {'output' if direction == 'output' else 'input'} wire {pin_name}"
             for pin_name, direction, _ in pins if direction in ("input", "output")]
    lines.append(",\n".join(ports))
    lines.append(");")

    # Sequential part
    for arguments, ff_body in subgroups(body, "ff"):
        state, complement = [part.strip() for part in arguments.split(",")]
        clock = expression(attribute(ff_body, "clocked_on"))
        next_state = expression(attribute(ff_body, "next_state"))
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire clock_edge = {clock};")
        lines.append(f"  wire next_value = {next_state};")
        events = ["posedge clock_edge"]
        if clear:
            lines.append(f"  wire clear_level = {expression(clear)};")
            events.append("posedge clear_level")
        if preset:
            lines.append(f"  wire preset_level = {expression(preset)};")
            events.append("posedge preset_level")
        lines.append(f"  always @({' or '.join(events)}) begin")
        branches = []
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}[
                attribute(ff_body, "clear_preset_var1") or "X"]
            branches.append(("clear_level && preset_level", both))
        if clear:
            branches.append(("clear_level", "1'b0"))
        if preset:
            branches.append(("preset_level", "1'b1"))
        for index, (condition, value) in enumerate(branches):
            keyword = "if" if index == 0 else "else if"
            lines.append(f"    {keyword} ({condition})")
            lines.append(f"      {state} <= {value};")
        if branches:
            lines.append("    else")
        lines.append(f"      {state} <= next_value;")
        lines.append("  end")
        lines.append(f"  wire {complement} = ~{state};")

    for arguments, latch_body in subgroups(body, "latch"):
        state, complement = [part.strip() for part in arguments.split(",")]
        enable = parse_function(attribute(latch_body, "enable"))
        data = parse_function(attribute(latch_body, "data_in"))
        if attribute(latch_body, "clear") or attribute(latch_body, "preset"):
            raise ValueError(f"{name}: latch with clear or preset is not modelled")
        names = list(dict.fromkeys(variables(enable) + variables(data) + [state]))
        next_value = sum_of_primes(names, lambda values: evaluate(data, values)
                                   if evaluate(enable, values) else values[state])
        lines.append(f"  reg {state};")
        lines.append(f"  always @* {state} = {next_value};")
        lines.append(f"  wire {complement} = ~{state};")

    for arguments, table_body in subgroups(body, "statetable"):
        inputs, nodes, rows = read_statetable(arguments, table_body)
        for node_index, node in enumerate(nodes):
            node_rows = [(row[0], [row[1][node_index]], [row[2][node_index]]) for row in rows]
            lines.append(f"  reg {node};")
            lines.append(f"  always @* {node} = {table_expression(inputs, node, node_rows)};")

    # Outputs
    for pin_name, direction, function in pins:
        if direction != "output":
            continue
        if function is None:
            raise ValueError(f"{name}: output {pin_name} has no function")
        lines.append(f"  assign {pin_name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere, such as macros")
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    used = netlist_cells(options.netlist)
    wanted = {cell for cell in used if cell not in options.skip}
    models = {}
    for path in options.libraries:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell in wanted and cell not in models:
                models[cell] = cell_model(cell, group_body(text, match.start()))

    # Cells with no Liberty entry are accepted only where every instance has no pins (tap cells)
    missing = []
    for cell in sorted(wanted - set(models)):
        if used[cell]:
            models[cell] = f"module {cell} ();\nendmodule"
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"liberty_models: no Liberty model for {', '.join(missing)}")

    with open(options.output, "w") as out:
        out.write(f"// Generated by scripts/liberty_models.py from the Liberty files of {options.netlist}.\n")
        out.write("`timescale 1ns/1ps\n\n")
        for cell in sorted(models):
            out.write(models[cell] + "\n\n")
    print(f"liberty_models: {len(models)} cells written to {options.output}")


if __name__ == "__main__":
    main()
