import argparse
import bisect
import re
import sys

TOLERANCE_PS = 2.0
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
          ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall"}


# LIBERTY
def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_model(path):
    """Returns the templates and, for each pin, its attributes and timing groups."""
    templates = {}
    pins = {}
    stack = []
    template = pin = group = table = None
    with open(path) as library:
        text = library.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{$", line)
        if opening:
            kind, argument = opening.group(1), opening.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "lu_table_template":
                template = templates.setdefault(argument, {})
            elif kind == "pin":
                pin = pins.setdefault(argument, {"groups": []})
            elif kind == "timing" and pin is not None:
                group = {"tables": {}}
                pin["groups"].append(group)
            elif group is not None and kind in set(TABLES.values()):
                table = group["tables"].setdefault(kind, {"template": argument})
            continue
        if line == "}":
            if not stack:
                raise ValueError(f"{path}:{number}: unbalanced brace")
            kind = stack.pop()
            if kind == "lu_table_template":
                template = None
            elif kind == "pin":
                pin = None
            elif kind == "timing":
                group = None
            elif kind in set(TABLES.values()):
                table = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;$", line)
        complex_attribute = re.match(r"(\w+)\s*\((.*)\)\s*;$", line)
        if attribute:
            name, value = attribute.group(1), attribute.group(2).strip('"')
            if group is not None:
                group[name] = value
            elif pin is not None:
                pin[name] = value
            elif template is not None:
                template[name] = value
        elif complex_attribute:
            name, value = complex_attribute.group(1), complex_attribute.group(2)
            if table is not None and name == "values":
                table["values"] = [numbers(row) for row in re.findall(r'"([^"]*)"', value)]
            elif table is not None and name.startswith("index_"):
                table[name] = numbers(value)
            elif template is not None and name.startswith("index_"):
                template[name] = numbers(value)
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return templates, pins


def interpolate(axis, value):
    """Index and weight of the lower point, extrapolating past the ends as a Liberty reader does."""
    if len(axis) == 1:
        return 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return position, (value - axis[position]) / (axis[position + 1] - axis[position])


def lookup(templates, table, conditions):
    template = templates.get(table["template"], {}) if table["template"] != "scalar" else {}
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = [table.get("index_1", template.get("index_1")), table.get("index_2", template.get("index_2"))]
    values = table["values"]
    if variables[0] is None:
        return values[0][0]
    first, first_weight = interpolate(axes[0], conditions[variables[0]])
    if variables[1] is None:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        return row[first] + first_weight * (row[first + 1] - row[first]) if len(row) > 1 else row[0]
    second, second_weight = interpolate(axes[1], conditions[variables[1]])

    def along(row):
        if len(row) == 1:
            return row[0]
        return row[second] + second_weight * (row[second + 1] - row[second])
    low = along(values[first])
    if len(values) == 1:
        return low
    return low + first_weight * (along(values[first + 1]) - low)


def model_value(templates, pin, clock, check, edge, conditions):
    """The model's figure for one check, or None where the model has no such arc."""
    table_name = TABLES[(check, edge)]
    found = []
    for group in pin["groups"]:
        if group.get("related_pin") != clock or table_name not in group["tables"]:
            continue
        kind = group.get("timing_type")
        if check in CHECK_TYPES and kind == CHECK_TYPES[check]:
            found.append(lookup(templates, group["tables"][table_name], conditions))
        elif check in ("late", "early") and kind == "rising_edge":
            # The early times stand in the groups with an sdf_cond
            if ("sdf_cond" in group) == (check == "early"):
                found.append(lookup(templates, group["tables"][table_name], conditions))
    if not found:
        return None
    return min(found) if check == "early" else max(found)


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="Compares a block timing model with the flat timing of the layout")
    parser.add_argument("model", help="Liberty model of the block")
    parser.add_argument("flat", help="flat figures from scripts/check_timing_models.tcl")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    arguments = parser.parse_args()

    try:
        templates, pins = read_model(arguments.model)
    except (OSError, ValueError) as problem:
        print(f"check_timing_models FAIL: model unreadable: {problem}")
        return 1

    failures = 0
    compared = set()
    untimed = set()
    arcs = 0
    worst = (0.0, "")
    load = None
    clocks = set()
    with open(arguments.flat) as flat:
        for number, line in enumerate(flat, 1):
            line = line.rstrip("\n")
            header = re.match(r"# corner (\w+) load_ff ([0-9.]+)$", line)
            if header:
                load = float(header.group(2))
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[2] not in ("setup", "hold", "late", "early") or fields[3] not in ("rise", "fall"):
                print(f"check_timing_models FAIL: unparsed line {number} of {arguments.flat}: {line}")
                failures += 1
                continue
            if load is None:
                print(f"check_timing_models FAIL: {arguments.flat} gives no load before its figures")
                return 1
            port, clock, check, edge, flat_text = fields
            clocks.add(clock)
            label = f"{port} {check} {edge} against {clock}"
            if port not in pins:
                print(f"check_timing_models FAIL {label}: the model has no pin {port}")
                failures += 1
                continue
            # The load axis of an output counts the pin's own capacitance, as a Liberty reader adds it
            own = float(pins[port].get("capacitance", 0.0))
            conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                          "input_net_transition": 0.0, "total_output_net_capacitance": load + own}
            try:
                model = model_value(templates, pins[port], clock, check, edge, conditions)
            except (KeyError, IndexError, TypeError, ZeroDivisionError) as problem:
                print(f"check_timing_models FAIL {label}: model table unreadable ({problem!r})")
                failures += 1
                continue
            if flat_text == "none" and model is None:
                untimed.add(port)
                continue
            if flat_text == "none" or model is None:
                side = "flat timing" if flat_text == "none" else "the model"
                print(f"check_timing_models FAIL {label}: no path in {side}")
                failures += 1
                continue
            difference = model - float(flat_text)
            compared.add(port)
            arcs += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, label)
            if abs(difference) > arguments.tolerance:
                print(f"check_timing_models FAIL {label}: model {model:.2f} ps, flat {float(flat_text):.2f} ps, "
                      f"difference {difference:+.2f} ps")
                failures += 1

    # CLOCK PINS
    for clock in sorted(clocks):
        pin = pins.get(clock, {})
        if pin.get("clock") != "true" or float(pin.get("capacitance", 0)) <= 0:
            print(f"check_timing_models FAIL {clock}: not a clock pin with a capacitance in the model")
            failures += 1

    # A port is untimed only where neither side has any path through it
    untimed -= compared
    outside = sorted(set(pins) - compared - untimed - clocks)
    print(f"check_timing_models: {arguments.model}: {len(compared)} ports compared on {arcs} arcs, "
          f"worst difference {worst[0]:+.2f} ps ({worst[1] or 'none'}), tolerance {arguments.tolerance:.1f} ps; "
          f"{len(untimed)} ports without a path in the model and in flat timing; "
          f"{len(outside)} pins without a port delay not compared ({' '.join(outside[:10])}{' ...' if len(outside) > 10 else ''})")
    if not compared:
        print("check_timing_models FAIL: no port compared")
        failures += 1
    if failures:
        print(f"check_timing_models: {failures} failures")
        return 1
    print("check_timing_models: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
