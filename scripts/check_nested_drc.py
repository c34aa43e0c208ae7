#!/usr/bin/env python3
import argparse
import os
import re
import sys

# ORIENTATIONS
# DEF places a cell by the lower left corner of its placed outline.
def place(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "FN":
        return width - x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FS":
        return x, height - y
    raise ValueError(f"orientation {orient} is not handled")


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;"
    for name, master, x, y, orient in re.findall(pattern, section.group(1)):
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return components


def read_lef(path, layer):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    bars = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", text, re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        current = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                current = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found and current == layer:
                bars.append(tuple(float(value) for value in found.groups()))
    return float(size.group(1)), float(size.group(2)), bars


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", action="append", required=True,
                        help="MASTER=DEF=LEF of a hardened block")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001)
    arguments = parser.parse_args()

    # SUPPLY BARS IN TOP COORDINATES
    blocks = {}
    for entry in arguments.block:
        master, def_path, lef_path = entry.split("=")
        width, height, _ = read_lef(lef_path, arguments.layer)
        blocks[master] = (read_components(def_path), width, height)
    macro_lefs = {}
    bars = []
    for name, master, x, y, orient in read_components(arguments.top_def):
        if master not in blocks:
            continue
        components, block_width, block_height = blocks[master]
        for inner, macro, mx, my, morient in components:
            lef = os.path.join(arguments.lef_dir, f"{macro}.lef")
            if not os.path.exists(lef):
                continue
            if macro not in macro_lefs:
                macro_lefs[macro] = read_lef(lef, arguments.layer)
            width, height, shapes = macro_lefs[macro]
            for x1, y1, x2, y2 in shapes:
                corners = [place(morient, px, py, width, height) for px, py in ((x1, y1), (x2, y2))]
                corners = [(cx + mx, cy + my) for cx, cy in corners]
                corners = [place(orient, cx, cy, block_width, block_height) for cx, cy in corners]
                corners = [(cx + x, cy + y) for cx, cy in corners]
                xs = sorted(cx for cx, _ in corners)
                ys = sorted(cy for _, cy in corners)
                bars.append((xs[0], ys[0], xs[1], ys[1], f"{name}/{inner}"))
    if not bars:
        print(f"NESTED FAIL no {arguments.layer} supply bar of a macro inside {', '.join(blocks)} was found")
        return 1

    # MARKERS
    if not os.path.exists(arguments.violations):
        print(f"NESTED FAIL no marker list {arguments.violations}")
        return 1
    markers = []
    for line in open(arguments.violations):
        fields = line.split()
        if not fields or fields[0] != arguments.rule:
            continue
        if len(fields) != 5:
            print(f"NESTED FAIL unparsed marker line: {line.strip()}")
            return 1
        markers.append(tuple(float(value) for value in fields[1:]))

    tolerance = arguments.tolerance
    unexplained = []
    owners = set()
    for x1, y1, x2, y2 in markers:
        low, high = min(y1, y2), max(y1, y2)
        owner = None
        if abs(x1 - x2) <= tolerance:
            for bx1, by1, bx2, by2, name in bars:
                if (bx1 - tolerance <= x1 <= bx2 + tolerance and abs(by1 - low) <= tolerance
                        and abs(by2 - high) <= tolerance):
                    owner = name
                    break
        if owner is None:
            unexplained.append((x1, y1, x2, y2))
        else:
            owners.add(owner)
    print(f"NESTED {len(markers)} {arguments.rule} markers, {len(bars)} supply bars of {len(macro_lefs)} macro masters, "
          f"{len(markers) - len(unexplained)} markers on the bars of {len(owners)} macros")
    for marker in unexplained[:20]:
        print("NESTED unexplained marker at ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*marker))
    if unexplained:
        print(f"NESTED FAIL {len(unexplained)} markers are not on a nested macro's supply bar")
        return 1
    print("NESTED PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
