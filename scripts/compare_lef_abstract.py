#!/usr/bin/env python3
# ==============================================================================
# compare_lef_abstract.py : two abstract LEFs of one macro must agree
# ==============================================================================
"""Compare the macro of two abstract LEF files.

The top's scan, clock tree and routing stages place the tile by the early
abstract, written from the tile's global-routed database; its routed ECO and
stream use the routed tile's abstract. Both must give the same size, the same
pins on the same layers and shapes, and the same blockages, or the top's
routing would not match the tile that is streamed into it.

Usage: compare_lef_abstract.py EARLY_LEF ROUTED_LEF MACRO

Prints one line for each difference and a verdict. Exit status 0 when the
two agree, 1 when they differ, 2 when a file cannot be read or holds no such
macro.
"""

import re
import sys


def macro_body(path, name):
    """Return the lines of MACRO name ... END name, stripped, or None."""
    with open(path, encoding="utf-8") as handle:
        lines = [line.strip() for line in handle]
    start = None
    for index, line in enumerate(lines):
        if re.fullmatch(rf"MACRO\s+{re.escape(name)}", line):
            start = index
        elif start is not None and re.fullmatch(rf"END\s+{re.escape(name)}", line):
            return lines[start:index + 1]
    return None


def shapes(body):
    """Map each pin and the blockages to a sorted list of (layer, rect)."""
    result = {}
    section = None
    layer = None
    depth_pin = None
    for line in body:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "PIN " + words[1]
            depth_pin = words[1]
            result.setdefault(section, [])
        elif words[0] == "OBS":
            section = "OBS"
            result.setdefault(section, [])
        elif words[0] == "END" and len(words) == 1 and section == "OBS":
            section = None
        elif words[0] == "END" and depth_pin is not None and words[1:] == [depth_pin]:
            section = None
            depth_pin = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and section:
            result[section].append((layer, " ".join(words)))
        elif words[0] in ("SIZE", "DIRECTION", "USE") and section is None:
            result.setdefault(words[0], []).append(("", " ".join(words)))
        elif words[0] in ("DIRECTION", "USE") and section:
            result[section].append(("", " ".join(words)))
    return {key: sorted(value) for key, value in result.items()}


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[0])
        print("usage: compare_lef_abstract.py EARLY_LEF ROUTED_LEF MACRO")
        return 2
    early_path, routed_path, name = argv[1:]
    bodies = []
    for path in (early_path, routed_path):
        try:
            body = macro_body(path, name)
        except OSError as error:
            print(f"FAIL cannot read {path}: {error}")
            return 2
        if body is None:
            print(f"FAIL {path} holds no macro {name}")
            return 2
        bodies.append(shapes(body))
    early, routed = bodies
    differences = 0
    for key in sorted(set(early) | set(routed)):
        if key not in early:
            print(f"only in the routed abstract: {key}")
            differences += 1
        elif key not in routed:
            print(f"only in the early abstract: {key}")
            differences += 1
        elif early[key] != routed[key]:
            gone = sorted(set(early[key]) - set(routed[key]))
            new = sorted(set(routed[key]) - set(early[key]))
            print(f"{key}: {len(gone)} shapes only early, {len(new)} only routed,"
                  f" first {(gone + new)[:1]}")
            differences += 1
    pins = sum(1 for key in early if key.startswith("PIN "))
    if differences:
        print(f"FAIL {name}: {differences} of {len(early)} sections differ")
        return 1
    print(f"PASS {name}: size, {pins} pins and the blockages agree")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
