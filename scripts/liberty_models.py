#!/usr/bin/env python3
import argparse
import re
import sys

from liberty_cells import parse


# FUNCTIONS

def verilog_expression(function, names):
    """Translates a Liberty boolean function into a Verilog expression."""
    text = function.replace("&", "*").replace("|", "+")
    output = []
    position = 0
    previous_operand = False
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
            continue
        match = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]", text[position:])
        if match:
            word = match.group(0)
            if previous_operand:
                output.append("&")
            if word in ("0", "1"):
                output.append("1'b" + word)
            elif word in names:
                output.append(names[word])
            else:
                raise ValueError(f"unknown name {word} in function {function!r}")
            position += len(word)
            previous_operand = True
        elif character in "(!":
            if previous_operand:
                output.append("&")
            output.append("(" if character == "(" else "~")
            position += 1
            previous_operand = False
        elif character == ")":
            output.append(")")
            position += 1
            previous_operand = True
        elif character == "'":
            raise ValueError(f"postfix negation is not handled in {function!r}")
        elif character in "*+^":
            output.append({"*": "&", "+": "|", "^": "^"}[character])
            position += 1
            previous_operand = False
        else:
            raise ValueError(f"unknown character {character!r} in function {function!r}")
    return " ".join(output)


# MODELS

def cell_model(cell):
    name = cell.arguments[0]
    pins = cell.children("pin")
    if cell.children("statetable"):
        return None
    if cell.children("bus") or cell.children("bundle"):
        raise ValueError(f"{name}: buses are not handled")
    inputs = [pin.arguments[0] for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    internal = {}
    body = []

    # Storage
    for group in cell.children("ff") + cell.children("latch"):
        state, inverted = group.arguments
        names = {pin: pin for pin in inputs}
        internal[state] = state
        internal[inverted] = "~" + state
        clear = group.attributes.get("clear")
        preset = group.attributes.get("preset")
        body.append(f"  reg {state};")
        if group.kind == "ff":
            clock = group.attributes["clocked_on"]
            edges = [edge_of(clock, inputs, "posedge")]
            branches = []
            if clear:
                edges.append(edge_of(clear, inputs, "posedge"))
                branches.append((verilog_expression(clear, names), "1'b0"))
            if preset:
                edges.append(edge_of(preset, inputs, "posedge"))
                branches.append((verilog_expression(preset, names), "1'b1"))
            if clear and preset and group.attributes.get("clear_preset_var1", "L") != "L":
                branches.reverse()
            body.append(f"  always @({' or '.join(edges)})")
            keyword = "if"
            for condition, value in branches:
                body.append(f"    {keyword} ({condition}) {state} <= {value};")
                keyword = "else if"
            next_state = verilog_expression(group.attributes["next_state"], names)
            if branches:
                body.append(f"    else {state} <= {next_state};")
            else:
                body.append(f"    {state} <= {next_state};")
        else:
            enable = verilog_expression(group.attributes["enable"], names)
            data = verilog_expression(group.attributes["data_in"], names)
            body.append("  always @*")
            keyword = "if"
            for condition, value in ([(verilog_expression(clear, names), "1'b0")] if clear else []) + \
                    ([(verilog_expression(preset, names), "1'b1")] if preset else []):
                body.append(f"    {keyword} ({condition}) {state} = {value};")
                keyword = "else if"
            body.append(f"    {keyword} ({enable}) {state} = {data};")

    # Outputs
    names = {pin: pin for pin in inputs}
    names.update(internal)
    for pin in outputs:
        function = pin.attributes.get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin.arguments[0]} has no function")
        expression = verilog_expression(function, names)
        three_state = pin.attributes.get("three_state")
        if three_state:
            expression = f"({verilog_expression(three_state, names)}) ? 1'bz : ({expression})"
        body.append(f"  assign {pin.arguments[0]} = {expression};")

    ports = inputs + [pin.arguments[0] for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin.arguments[0]};" for pin in outputs]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines)


def edge_of(expression, inputs, active_high_edge):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", expression)
    if not match or match.group(2) not in inputs:
        raise ValueError(f"edge of {expression!r} can not be taken")
    if match.group(1):
        return f"negedge {match.group(2)}"
    return f"{active_high_edge} {match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere")
    arguments = parser.parse_args()

    library = parse(arguments.liberty)
    models = []
    unmodelled = []
    for cell in library.children("cell"):
        name = cell.arguments[0]
        if name in arguments.skip:
            continue
        model = cell_model(cell)
        if model is None:
            unmodelled.append(name)
        else:
            models.append(model)
    if unmodelled:
        sys.exit(f"cells with a state table need their own model: {' '.join(unmodelled)}")

    with open(arguments.out, "w") as handle:
        handle.write(f"// Generated by scripts/liberty_models.py from {arguments.liberty.split('/')[-1]}.\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"liberty models: {len(models)} cells written to {arguments.out}")


if __name__ == "__main__":
    main()
