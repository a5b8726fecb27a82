#!/usr/bin/env python3
# ==============================================================================
# write_pin_order.py : block pin order from the port declarations
# ==============================================================================

import argparse
import math
import re
import sys

EDGES = [
    ("south", ("node_fill_", "ray_load_", "result_", "request_", "core_clk", "core_rst_n")),
    ("west", ("ring_clk", "ring_rst_n", "ring_in_", "scan_en", "scan_in")),
    ("east", ("ring_out_", "scan_out")),
]

DECLARATION = re.compile(r"^(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)$")
PARAMETER = re.compile(r"\b(?:parameter|localparam)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,]+)")
EXPRESSION = re.compile(r"^[\w\s+\-*/()]+$")


def module_header(source, module):
    text = re.sub(r"//[^\n]*", "", source)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+" + module + r"\b(.*?);", text, flags=re.S)
    if not header:
        sys.exit(f"module {module} not found")
    body = header.group(1)
    parameters = ""
    if body.lstrip().startswith("#"):
        depth = 0
        for index, char in enumerate(body):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    parameters = body[:index + 1]
                    body = body[index + 1:]
                    break
    return parameters, body.strip().strip("()")


def port_names(source, module):
    names = []
    for declaration in module_header(source, module)[1].split(","):
        words = re.sub(r"\[[^\]]*\]", " ", declaration).split()
        if words:
            names.append(words[-1])
    return names


# ------------------------------------------------------------------------------
# Bus widths
# ------------------------------------------------------------------------------
def evaluate(expression, values):
    expression = expression.replace("$clog2", "clog2").strip()
    if not EXPRESSION.match(expression):
        sys.exit(f"cannot evaluate '{expression}'")
    names = {"clog2": lambda value: math.ceil(math.log2(value)) if value > 1 else 0}
    names.update(values)
    try:
        return int(eval(expression, {"__builtins__": {}}, names))
    except (NameError, SyntaxError, TypeError, ZeroDivisionError) as error:
        sys.exit(f"cannot evaluate '{expression}': {error}")


def port_pins(source, module):
    parameter_text, port_text = module_header(source, module)
    values = {}
    inner = parameter_text[parameter_text.find("(") + 1:-1] if parameter_text else ""
    for name, expression in PARAMETER.findall(inner):
        values[name] = evaluate(expression, values)
    ports = []
    for declaration in port_text.split(","):
        declaration = " ".join(declaration.split())
        if not declaration:
            continue
        match = DECLARATION.match(declaration)
        if not match:
            sys.exit(f"port declaration not understood: '{declaration}'")
        _, left, right, name = match.groups()
        if left is None:
            ports.append((name, [name]))
            continue
        high = evaluate(left, values)
        low = evaluate(right, values)
        bits = range(min(high, low), max(high, low) + 1)
        ports.append((name, [f"{name}[{bit}]" for bit in bits]))
    return ports


def edge_of(name):
    for edge, prefixes in EDGES:
        if any(name.startswith(prefix) for prefix in prefixes):
            return edge
    sys.exit(f"port {name} has no edge")


def main():
    parser = argparse.ArgumentParser(description="Write the block's pin order from its port list.")
    parser.add_argument("--pins", action="store_true", help="list every pin, buses from bit 0")
    parser.add_argument("source")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        source = handle.read()

    if arguments.pins:
        ports = port_pins(source, "bullhead_rtu")
        if [name for name, _ in ports] != port_names(source, "bullhead_rtu"):
            sys.exit("the pin list and the port order disagree")
        print(f"# bullhead_rtu pins, written by scripts/write_pin_order.py --pins from {arguments.source}")
        print("# South pins run west to east in port order, each bus from bit 0.")
        for edge, _ in EDGES:
            for name, pins in ports:
                if edge_of(name) == edge:
                    for pin in pins:
                        print(f"{edge:6} {pin}")
        return

    names = port_names(source, "bullhead_rtu")
    print(f"# bullhead_rtu pin order, written by scripts/write_pin_order.py from {arguments.source}")
    print("# Buses run from bit 0: west to east on the south edge, south to north on the others.")
    for edge, _ in EDGES:
        for name in names:
            if edge_of(name) == edge:
                print(f"{edge:6} {name}")


if __name__ == "__main__":
    main()
