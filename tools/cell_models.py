#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_USE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)


# LIBERTY READER
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse_group(items, start):
    children = []
    attributes = {}
    index = start
    while index < len(items):
        item = items[index]
        if item == "}":
            return children, attributes, index + 1
        name = item
        if items[index + 1] == ":":
            attributes[name] = items[index + 2].strip('"')
            index += 4 if items[index + 3] == ";" else 3
            continue
        if items[index + 1] == "(":
            close = items.index(")", index + 2)
            arguments = [item.strip('"') for item in items[index + 2:close] if item != ","]
            if close + 1 < len(items) and items[close + 1] == "{":
                body, group_attributes, index = parse_group(items, close + 2)
                children.append((name, arguments, body, group_attributes))
            else:
                attributes.setdefault(name, arguments)
                index = close + 1
                if index < len(items) and items[index] == ";":
                    index += 1
            continue
        raise ValueError(f"unexpected Liberty token {item!r} after {' '.join(items[max(0, index - 5):index])}")
    return children, attributes, index


def read_cells(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        items = tokens(text[match.end():end + 1])
        body, attributes, _ = parse_group(items, 0)
        cells[name] = (body, attributes)
    return cells


# BOOLEAN FUNCTIONS
def expression(text):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            return f"~{primary()}"
        if item == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            value = f"({inner})"
        elif item in ("0", "1"):
            value = f"1'b{item}"
        elif item is not None and re.match(r"[A-Za-z_]", item):
            value = item
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {primary()}"
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = "^" if take() == "^" else "|"
            value = f"({value}) {operator} ({both()})"
        return value

    result = either()
    if position[0] != len(items):
        raise ValueError(f"trailing text in function {text!r}")
    return result


# MODULES
def module(name, body, attributes):
    inputs = []
    outputs = []
    functions = {}
    for kind, arguments, _, pin in body:
        if kind != "pin":
            continue
        direction = pin.get("direction")
        if direction == "input":
            inputs.append(arguments[0])
        elif direction == "output":
            outputs.append(arguments[0])
            function = pin.get("function") or pin.get("state_function")
            if function is None:
                raise ValueError(f"{name}: output {arguments[0]} has no function")
            functions[arguments[0]] = function
        elif direction != "internal":
            raise ValueError(f"{name}: pin {arguments[0]} is {direction}")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    state = [group for group in body if group[0] in ("ff", "latch", "statetable")]
    gating = attributes.get("clock_gating_integrated_cell")
    for kind, arguments, _, group in state:
        if kind == "ff":
            true_state, false_state = arguments
            lines += [f"  reg {true_state};", f"  wire {false_state};",
                      f"  wire clocked = {expression(group['clocked_on'])};"]
            events = ["posedge clocked"]
            if "clear" in group:
                lines.append(f"  wire clear = {expression(group['clear'])};")
                events.append("posedge clear")
            if "preset" in group:
                lines.append(f"  wire preset = {expression(group['preset'])};")
                events.append("posedge preset")
            lines.append(f"  always @({' or '.join(events)})")
            branches = []
            if "clear" in group and "preset" in group:
                both_value = {"L": "1'b0", "H": "1'b1"}.get(group.get("clear_preset_var1"))
                if both_value is None:
                    raise ValueError(f"{name}: clear_preset_var1 {group.get('clear_preset_var1')}")
                branches.append(f"if (clear && preset) {true_state} <= {both_value};")
            if "clear" in group:
                branches.append(f"if (clear) {true_state} <= 1'b0;")
            if "preset" in group:
                branches.append(f"if (preset) {true_state} <= 1'b1;")
            branches.append(f"{true_state} <= {expression(group['next_state'])};")
            lines.append("    " + "\n    else ".join(branches))
            if "clear" in group and "preset" in group:
                other = {"L": "1'b0", "H": "1'b1"}[group.get("clear_preset_var2", "L")]
                lines.append(f"  assign {false_state} = (clear && preset) ? {other} : ~{true_state};")
            else:
                lines.append(f"  assign {false_state} = ~{true_state};")
        elif kind == "latch":
            if "clear" in group or "preset" in group:
                raise ValueError(f"{name}: latch with clear or preset")
            true_state, false_state = arguments
            # The latch updates through the scheduler's nonblocking region, so a flop on
            # the edge that opens it still samples the old value.
            lines += [f"  reg {true_state};", f"  wire {false_state} = ~{true_state};",
                      f"  always @*", f"    if ({expression(group['enable'])}) {true_state} <= {expression(group['data_in'])};"]
        elif gating == "latch_posedge_precontrol":
            pins = {}
            for kind_of, pin_names, _, pin_attributes in body:
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                    if kind_of == "pin" and pin_attributes.get(role) == "true":
                        pins[role] = pin_names[0]
            if len(pins) != 3 or len(arguments) != 2:
                raise ValueError(f"{name}: clock gate pins {pins}")
            latch = arguments[1].strip('"').split()[0]
            lines += [f"  reg {latch};", "  always @*",
                      f"    if (!{pins['clock_gate_clock_pin']}) {latch} <= "
                      f"{pins['clock_gate_enable_pin']} | {pins['clock_gate_test_pin']};"]
        else:
            raise ValueError(f"{name}: statetable of {gating or 'no clock gate'}")
    for pin, function in functions.items():
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def cells_used(netlist, skip=()):
    with open(netlist) as handle:
        used = set(CELL_USE.findall(handle.read())) - set(skip)
    if not used:
        raise ValueError(f"no kit cell found in {netlist}")
    return used


def write(netlist, liberty, skip, out):
    used = cells_used(netlist, skip)
    physical = {name for name in used if PHYSICAL.match(name)}
    cells = {}
    for path in liberty:
        cells.update(read_cells(path, used - physical))
    missing = sorted(used - physical - set(cells))
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(missing[:10])}")

    parts = ["// Generated by tools/cell_models.py from the kit's Liberty. Do not edit.", "`timescale 1ns/1ps"]
    parts += [f"module {name};\nendmodule" for name in sorted(physical)]
    for name in sorted(cells):
        body, attributes = cells[name]
        parts.append(module(name, body, attributes))
    with open(out, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    return len(cells), len(physical)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules that come from elsewhere (macro models)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        cells, physical = write(arguments.netlist, arguments.liberty, arguments.skip, arguments.out)
    except ValueError as error:
        sys.exit(f"cell_models: {error}")
    print(f"cell_models: {cells} cells and {physical} physical-only cells written to {arguments.out}")


if __name__ == "__main__":
    main()
