#!/usr/bin/env python3
# ==============================================================================
# macro_instances.py : SRAM macros of the synthesized and the final netlist
# ==============================================================================
"""Checks that the final netlist holds the same SRAM macro instances, by path
and master, as the synthesized netlist.

The sign-off command compares the final netlist's macros with the RTL's. Its
reading of the RTL leaves out the two write-only macros (u_macro_c, whose read
data the design never uses), so this check stands in for that item: the
synthesized netlist is hierarchical, the final one flat with each path as one
escaped name.

usage: macro_instances.py SYNTH_NETLIST FINAL_NETLIST TOP
Prints PASS or FAIL and exits 0 or 1.
"""
import re
import sys

MACRO = re.compile(r"fakeram\w*")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
# An instance: a master name, an instance name (plain or escaped), then "("
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse(path):
    """Instances of each module: {module: [(master, name)]}"""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = clean(found.group(1))
                modules[current] = []
                continue
            if current is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((clean(found.group(1)), clean(found.group(2))))
    return modules


def macro_paths(modules, module, prefix, out):
    for master, name in modules.get(module, []):
        path = prefix + name
        if MACRO.fullmatch(master):
            out[path] = master
        elif master in modules:
            macro_paths(modules, master, path + "/", out)
    return out


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    synth_file, final_file, top = sys.argv[1:]
    try:
        synth = macro_paths(parse(synth_file), top, "", {})
        final = macro_paths(parse(final_file), top, "", {})
    except OSError as error:
        print(f"FAIL macro_instances: {error}")
        return 1
    failed = not synth
    if not synth:
        print(f"no SRAM macro found in {synth_file}")
    for path in sorted(set(synth) | set(final)):
        if synth.get(path) != final.get(path):
            failed = True
            print(f"mismatch {path}: synthesized {synth.get(path)}, final {final.get(path)}")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} macro_instances {top}: {len(synth)} macros synthesized, {len(final)} in the final netlist")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
