#!/usr/bin/env python3
# ==============================================================================
# write_pin_order.py : block pin order from the port declarations
# ==============================================================================

import re
import sys

EDGES = [
    ("south", ("node_fill_", "ray_load_", "result_", "request_", "core_clk", "core_rst_n")),
    ("west", ("ring_clk", "ring_rst_n", "ring_in_", "scan_en", "scan_in")),
    ("east", ("ring_out_", "scan_out")),
]


def port_names(source, module):
    text = re.sub(r"//[^\n]*", "", source)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+" + module + r"\b(.*?);", text, flags=re.S)
    if not header:
        sys.exit(f"module {module} not found")
    body = header.group(1)
    if body.lstrip().startswith("#"):
        depth = 0
        for index, char in enumerate(body):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    body = body[index + 1:]
                    break
    names = []
    for declaration in body.strip().strip("()").split(","):
        words = re.sub(r"\[[^\]]*\]", " ", declaration).split()
        if words:
            names.append(words[-1])
    return names


def edge_of(name):
    for edge, prefixes in EDGES:
        if any(name.startswith(prefix) for prefix in prefixes):
            return edge
    sys.exit(f"port {name} has no edge")


def main():
    path = sys.argv[1]
    with open(path) as handle:
        names = port_names(handle.read(), "bullhead_rtu")
    print(f"# bullhead_rtu pin order, written by scripts/write_pin_order.py from {path}")
    print("# Buses run from bit 0: west to east on the south edge, south to north on the others.")
    for edge, _ in EDGES:
        for name in names:
            if edge_of(name) == edge:
                print(f"{edge:6} {name}")


if __name__ == "__main__":
    main()
