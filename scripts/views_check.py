#!/usr/bin/env python3
import argparse
import bisect
import glob
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")

# Input checks come from the same timing engine and match to a rounding step.
# Output and through delays are read from the view's load table, which is
# linear between points that double, while the driver's delay bends slightly
# with load, so the table is allowed a little more.
CHECK_TOLERANCE_PS = 0.5
TABLE_TOLERANCE_PS = 2.0

results = {"passed": 0, "failed": 0}


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    results["passed" if ok else "failed"] += 1
    return ok


class ParseError(Exception):
    pass


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# LEF
LEF_STATEMENTS = [
    ("version", re.compile(r"^VERSION \S+ ;$")),
    ("busbitchars", re.compile(r'^BUSBITCHARS "\S+" ;$')),
    ("dividerchar", re.compile(r'^DIVIDERCHAR "\S+" ;$')),
    ("units", re.compile(r"^UNITS$")),
    ("database", re.compile(r"^DATABASE MICRONS (\d+) ;$")),
    ("macro", re.compile(r"^MACRO (\S+)$")),
    ("foreign", re.compile(r"^FOREIGN (\S+) (\S+) (\S+) ;$")),
    ("class", re.compile(r"^CLASS (\S+)(?: \S+)? ;$")),
    ("origin", re.compile(r"^ORIGIN (\S+) (\S+) ;$")),
    ("size", re.compile(r"^SIZE (\S+) BY (\S+) ;$")),
    ("symmetry", re.compile(r"^SYMMETRY [ XYR90]+ ;$")),
    ("site", re.compile(r"^SITE \S+ ;$")),
    ("pin", re.compile(r"^PIN (\S+)$")),
    ("direction", re.compile(r"^DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE|FEEDTHRU) ;$")),
    ("use", re.compile(r"^USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF) ;$")),
    ("shape", re.compile(r"^SHAPE \S+ ;$")),
    ("antenna", re.compile(r"^ANTENNA\w+ [-0-9.eE+]+(?: LAYER \S+)? ;$")),
    ("port", re.compile(r"^PORT$")),
    ("obs", re.compile(r"^OBS$")),
    ("layer", re.compile(r"^LAYER (\S+)(?: (?:SPACING|DESIGNRULEWIDTH) \S+)? ;$")),
    ("rect", re.compile(r"^RECT (?:MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;$")),
    ("end", re.compile(r"^END(?: (\S+))?$")),
]


def read_lef(path):
    """Returns the single macro of an abstract LEF: size, origin, pins and obstructions."""
    macro = None
    units = None
    stack = []
    layer = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = re.sub(r"#.*", "", line).strip()
            text = re.sub(r"\s+", " ", text)
            if not text:
                continue
            for kind, pattern in LEF_STATEMENTS:
                match = pattern.match(text)
                if match:
                    break
            else:
                raise ParseError(f"{path}:{number}: cannot read '{text}'")
            where = stack[-1] if stack else None
            if kind == "units":
                stack.append("units")
            elif kind == "database":
                units = int(match.group(1))
            elif kind == "macro":
                if macro is not None:
                    raise ParseError(f"{path}:{number}: a second macro {match.group(1)}")
                macro = {"name": match.group(1), "class": None, "size": None, "origin": (0.0, 0.0),
                         "foreign": None, "pins": {}, "obstructions": []}
                stack.append("macro")
            elif kind == "pin":
                if where != "macro":
                    raise ParseError(f"{path}:{number}: PIN outside a macro")
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                if match.group(1) in macro["pins"]:
                    raise ParseError(f"{path}:{number}: pin {match.group(1)} given twice")
                macro["pins"][match.group(1)] = pin
                stack.append("pin")
            elif kind in ("port", "obs"):
                stack.append(kind)
                layer = None
            elif kind == "layer":
                if where not in ("port", "obs"):
                    raise ParseError(f"{path}:{number}: LAYER outside a port or obstruction")
                layer = match.group(1)
            elif kind == "rect":
                if layer is None:
                    raise ParseError(f"{path}:{number}: RECT before any LAYER")
                corners = [float(value) for value in match.groups()]
                shape = [layer] + corners
                if where == "port":
                    pin["shapes"].append(shape)
                else:
                    macro["obstructions"].append(shape)
            elif kind == "direction":
                pin["direction"] = match.group(1)
            elif kind == "use" and where == "pin":
                pin["use"] = match.group(1)
            elif kind == "class":
                macro["class"] = match.group(1)
            elif kind == "size":
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif kind == "origin":
                macro["origin"] = (float(match.group(1)), float(match.group(2)))
            elif kind == "foreign":
                macro["foreign"] = (match.group(1), float(match.group(2)), float(match.group(3)))
            elif kind == "end":
                name = match.group(1)
                if name == "LIBRARY":
                    if stack:
                        raise ParseError(f"{path}:{number}: END LIBRARY inside {stack[-1]}")
                    stack.append("done")
                    continue
                if not stack:
                    raise ParseError(f"{path}:{number}: END with nothing open")
                closing = stack.pop()
                if closing in ("port", "obs") and name is not None:
                    raise ParseError(f"{path}:{number}: END {name} closes a {closing.upper()}")
                if closing == "units" and name != "UNITS":
                    raise ParseError(f"{path}:{number}: END {name} closes UNITS")
                if closing == "pin" and name not in macro["pins"]:
                    raise ParseError(f"{path}:{number}: END {name} closes a pin of another name")
                if closing == "macro" and name != macro["name"]:
                    raise ParseError(f"{path}:{number}: END {name} closes macro {macro['name']}")
    if stack != ["done"]:
        raise ParseError(f"{path}: ends without END LIBRARY")
    if macro is None or units is None:
        raise ParseError(f"{path}: no macro or no database units")
    macro["units"] = units
    return macro


def to_units(value, units, where):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise ParseError(f"{where}: {value} is off the {1 / units} um grid")
    return int(round(scaled))


def covered(box, rectangles):
    """Whether the union of rectangles covers box, on a grid of their edges."""
    x_min, y_min, x_max, y_max = box
    xs = sorted({x_min, x_max} | {value for r in rectangles for value in (r[0], r[2]) if x_min < value < x_max})
    ys = sorted({y_min, y_max} | {value for r in rectangles for value in (r[1], r[3]) if y_min < value < y_max})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(r[0] <= left and right <= r[2] and r[1] <= bottom and top <= r[3] for r in rectangles):
                return False
    return True


def check_lef(path, layout):
    try:
        macro = read_lef(path)
    except ParseError as error:
        report(False, f"lef {error}")
        return
    units = layout["units"]
    die = layout["die"]

    # OUTLINE
    report(macro["name"] == layout["design"], f"lef macro {macro['name']} against layout {layout['design']}")
    report(macro["class"] == "BLOCK", f"lef class {macro['class']}, a hardened block is CLASS BLOCK")
    try:
        width = to_units(macro["size"][0], units, path)
        height = to_units(macro["size"][1], units, path)
        origin = [to_units(value, units, path) for value in macro["origin"]]
    except (ParseError, TypeError) as error:
        report(False, f"lef size or origin: {error}")
        return
    report(width == die[2] - die[0] and height == die[3] - die[1],
           f"lef size {width / units} x {height / units} um against the die {(die[2] - die[0]) / units} x "
           f"{(die[3] - die[1]) / units} um")
    offset_x = die[0] - origin[0]
    offset_y = die[1] - origin[1]

    # PINS
    names = set(macro["pins"])
    ports = set(layout["pins"])
    for name in sorted(ports - names):
        report(False, f"lef pin {name} of the layout is missing")
    for name in sorted(names - ports):
        report(False, f"lef pin {name} is not a port of the layout")
    by_group = {}
    for name in sorted(names & ports):
        by_group.setdefault(group_name(name), []).append(name)
    for group, members in sorted(by_group.items()):
        bad = []
        for name in members:
            pin = macro["pins"][name]
            port = layout["pins"][name]
            try:
                shapes = sorted((shape[0], to_units(shape[1], units, path) + offset_x,
                                 to_units(shape[2], units, path) + offset_y,
                                 to_units(shape[3], units, path) + offset_x,
                                 to_units(shape[4], units, path) + offset_y) for shape in pin["shapes"])
            except ParseError as error:
                bad.append(f"{name} {error}")
                continue
            expected = sorted(tuple(shape) for shape in port["shapes"])
            if pin["direction"] != port["direction"]:
                bad.append(f"{name} direction {pin['direction']} against {port['direction']}")
            if pin["use"] != port["use"]:
                bad.append(f"{name} use {pin['use']} against {port['use']}")
            if not expected:
                bad.append(f"{name} has no shape in the layout")
            if shapes != expected:
                bad.append(f"{name} shapes {shapes[:2]} against {expected[:2]}"
                           f" ({len(shapes)} and {len(expected)})")
        layers = sorted({shape[0] for name in members for shape in layout["pins"][name]["shapes"]})
        if bad:
            for line in bad:
                report(False, f"lef pin {line}")
        else:
            report(True, f"lef pins {group}: {len(members)} with direction, use and "
                         f"{sum(len(layout['pins'][name]['shapes']) for name in members)} rectangles on "
                         f"{' '.join(layers)} as laid out")

    # OBSTRUCTIONS
    # Every routing layer that the layout uses must be blocked wherever it
    # has a shape, so that the top routes nothing into the block.
    blocked = {}
    for shape in macro["obstructions"]:
        try:
            blocked.setdefault(shape[0], []).append([
                to_units(shape[1], units, path) + offset_x, to_units(shape[2], units, path) + offset_y,
                to_units(shape[3], units, path) + offset_x, to_units(shape[4], units, path) + offset_y])
        except ParseError as error:
            report(False, f"lef obstruction {error}")
            return
    if not layout["layers"]:
        report(False, "lef obstructions: the layout reports no routing layer")
    for layer, extent in sorted(layout["layers"].items()):
        rectangles = blocked.get(layer, [])
        report(bool(rectangles) and covered(extent, rectangles),
               f"lef obstruction {layer}: {len(rectangles)} rectangles against the layout's shapes from "
               f"({extent[0] / units}, {extent[1] / units}) to ({extent[2] / units}, {extent[3] / units}) um")


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0].strip('"') if self.arguments else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name):
        value = self.attributes.get(name)
        return value.strip('"') if value is not None else None


def tokenize(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " \n")
    tokens = []
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if rest.strip():
                raise ParseError(f"{path}:{line + rest.count(chr(10), 0, len(rest) - len(rest.lstrip()))}: "
                                 f"cannot read '{rest.strip().splitlines()[0][:40]}'")
            break
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        if match.lastindex != 1:
            tokens.append((match.group(match.lastindex), line))
        line += text.count("\n", start, match.end())
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = tokenize(path)
    index = 0

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else (None, tokens[-1][1] if tokens else 0)

    def statements(group, closing):
        nonlocal index
        while True:
            value, line = peek()
            if value is None:
                if closing:
                    raise ParseError(f"{path}:{line}: group {group.kind} opened on line {group.line} never closes")
                return
            if value == "}":
                if not closing:
                    raise ParseError(f"{path}:{line}: '}}' with no open group")
                index += 1
                return
            if value in "(){}:;,":
                raise ParseError(f"{path}:{line}: unexpected '{value}'")
            name = value
            following, _ = peek(1)
            if following == ":":
                index += 2
                parts = []
                while True:
                    value, value_line = peek()
                    if value == ";":
                        index += 1
                        break
                    if value is None or value_line != line:
                        # A simple attribute may end at the end of its line.
                        if parts:
                            break
                        raise ParseError(f"{path}:{line}: attribute {name} has no value")
                    if value in "(){}:,":
                        raise ParseError(f"{path}:{value_line}: unexpected '{value}' in attribute {name}")
                    parts.append(value)
                    index += 1
                group.attributes[name] = " ".join(parts)
            elif following == "(":
                index += 2
                arguments = []
                while True:
                    value, value_line = peek()
                    if value is None:
                        raise ParseError(f"{path}:{line}: '(' of {name} never closes")
                    index += 1
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if value in "{}:;":
                        raise ParseError(f"{path}:{value_line}: unexpected '{value}' in {name}(...)")
                    arguments.append(value)
                value, _ = peek()
                if value == "{":
                    index += 1
                    child = Group(name, arguments, line)
                    group.groups.append(child)
                    statements(child, True)
                else:
                    if value == ";":
                        index += 1
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise ParseError(f"{path}:{line}: cannot read statement '{name} {following}'")

    root = Group("file", [], 1)
    statements(root, False)
    libraries = root.find("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise ParseError(f"{path}: the file must hold exactly one library group")
    return libraries[0]


def numbers(arguments, where):
    values = []
    for argument in arguments:
        for item in argument.strip('"').split(","):
            item = item.strip()
            if not item:
                continue
            try:
                values.append(float(item))
            except ValueError:
                raise ParseError(f"{where}: '{item}' is not a number")
    return values


class Table:
    def __init__(self, group, templates, where):
        template = group.name()
        index = group.complex.get("index_1")
        values = group.complex.get("values")
        if values is None or len(values) != 1:
            raise ParseError(f"{where}: {group.kind} has no single values()")
        self.values = numbers(values[0], where)
        if index is not None:
            self.index = numbers(index[0], where)
        elif template == "scalar":
            self.index = []
        elif template in templates:
            self.index = templates[template]
        else:
            raise ParseError(f"{where}: {group.kind} uses unknown template {template}")
        if (self.index and len(self.index) != len(self.values)) or (not self.index and len(self.values) != 1):
            raise ParseError(f"{where}: {group.kind} has {len(self.values)} values for {len(self.index)} points")

    def at(self, load):
        if not self.index:
            return self.values[0]
        if len(self.index) == 1:
            return self.values[0]
        position = min(max(bisect.bisect_left(self.index, load), 1), len(self.index) - 1)
        left, right = self.index[position - 1], self.index[position]
        fraction = (load - left) / (right - left)
        return self.values[position - 1] + fraction * (self.values[position] - self.values[position - 1])


def read_liberty(path, design):
    library = parse_liberty(path)
    templates = {}
    for template in library.find("lu_table_template"):
        if "index_1" not in template.complex or "index_2" in template.complex:
            raise ParseError(f"{path}:{template.line}: template {template.name()} is not one-dimensional")
        templates[template.name()] = numbers(template.complex["index_1"][0], path)
    cells = [cell for cell in library.find("cell") if cell.name() == design]
    if len(cells) != 1:
        raise ParseError(f"{path}: no single cell {design}")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.name()] = child
            elif child.kind == "bus":
                collect(child)
    collect(cells[0])

    arcs = {}
    directions = {}
    for name, pin in pins.items():
        directions[name] = pin.attribute("direction")
        for timing in pin.find("timing"):
            where = f"{path}:{timing.line}"
            kind = timing.attribute("timing_type") or "combinational"
            related = timing.attribute("related_pin")
            if related is None and not kind.endswith("clock_tree_path"):
                raise ParseError(f"{where}: timing of {name} without related_pin")
            for table in timing.groups:
                arcs.setdefault((name, related, kind), {})[table.kind] = Table(table, templates, where)
    return directions, arcs


# TIMING SESSION
def read_timing(path):
    timing = {"ports": {}, "checks": {}, "through": {}, "outputs": {}, "loads": {}, "edges": None}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "clock" and len(fields) == 4:
                    timing["edges"] = {"rise": float(fields[2]), "fall": float(fields[3])}
                    timing["clock"] = fields[1]
                elif fields[0] == "port" and len(fields) == 3:
                    timing["ports"][fields[1]] = fields[2]
                elif fields[0] in ("setup", "hold") and len(fields) == 4:
                    timing["checks"][(fields[0], fields[1], fields[2])] = float(fields[3])
                elif fields[0] == "through" and len(fields) == 5:
                    timing["through"][(fields[1], fields[2], fields[3])] = float(fields[4])
                elif fields[0] == "output" and len(fields) == 4:
                    timing["outputs"][(fields[1], fields[2])] = float(fields[3])
                elif fields[0] == "load" and len(fields) == 3:
                    timing["loads"][fields[1]] = float(fields[2])
                elif fields == ["end"]:
                    finished = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not finished or timing["edges"] is None:
        raise ParseError(f"{path}: the session's report is incomplete")
    return timing


def run_timing(args, corner):
    dump = os.path.join(args.out, f"timing_{corner}.txt")
    log = os.path.join(args.out, f"timing_{corner}.log")
    environment = dict(os.environ, LEVEL=args.design, LAYOUT=args.layout, CORNER=corner, DUMP=dump,
                       FLOW_THREADS=str(args.threads))
    if args.block_views:
        name = f"BLOCK_VIEWS_{corner.upper()}"
        views = sorted(glob.glob(os.path.join(args.block_views, f"*_{corner}.lib")))
        if not views:
            raise ParseError(f"no block timing view for {corner} in {args.block_views}")
        environment[name] = " ".join(views)
    if os.path.exists(dump):
        os.remove(dump)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 "flow/views_timing.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment, timeout=args.timeout).returncode
    if status != 0:
        raise ParseError(f"timing session at {corner} exited with {status} (log {log})")
    return read_timing(dump)


def compare(label, pairs, tolerance):
    """pairs: {port: [(what, view, layout)]}; one line a port group, and one for every miss."""
    by_group = {}
    for port, items in pairs.items():
        by_group.setdefault(group_name(port), []).append((port, items))
    for group, members in sorted(by_group.items()):
        worst = 0.0
        bad = []
        count = 0
        for port, items in members:
            for what, view, layout in items:
                count += 1
                if view is None or layout is None:
                    side = "view" if view is None else "layout"
                    bad.append(f"{port} {what}: no arc in the {side}")
                    continue
                difference = abs(view - layout)
                worst = max(worst, difference)
                if difference > tolerance:
                    bad.append(f"{port} {what}: view {view:.2f} ps, layout {layout:.2f} ps")
        for line in bad:
            report(False, f"{label} {line}")
        if not bad:
            report(True, f"{label} {group}: {count} arcs of {len(members)} ports, worst difference "
                         f"{worst:.2f} ps (tolerance {tolerance} ps)")


def check_liberty(path, design, corner, timing, supplies):
    try:
        directions, arcs = read_liberty(path, design)
    except ParseError as error:
        report(False, f"liberty {error}")
        return
    label = f"liberty {corner}"

    # SUPPLIES
    # The view lists the supply pins as plain pins, which no timing arc may
    # name.
    named = sorted(name for name in supplies if name in directions)
    timed = sorted({key[0] for key in arcs} & set(supplies) | {key[1] for key in arcs} & set(supplies))
    report(named == sorted(supplies) and not timed,
           f"{label} supply pins {' '.join(named) or 'none'} of {' '.join(sorted(supplies))}, "
           f"timed {' '.join(timed) or 'none'}")

    # PORTS
    ports = {name: direction for name, direction in timing["ports"].items() if direction in ("input", "output")}
    signal = {name: direction for name, direction in directions.items()
              if direction in ("input", "output") and name not in supplies}
    mismatched = sorted(name for name in set(ports) | set(signal) if ports.get(name) != signal.get(name))
    for name in mismatched:
        report(False, f"{label} port {name}: {signal.get(name)} in the view, {ports.get(name)} in the layout")
    if not mismatched:
        report(True, f"{label} ports: {len(ports)} with the layout's directions")

    clock = timing["clock"]
    edges = timing["edges"]
    used = set()

    # INPUT CHECKS
    checks = {}
    for name, direction in sorted(ports.items()):
        if direction != "input" or name == clock:
            continue
        items = []
        for check in ("setup", "hold"):
            key = (name, clock, f"{check}_rising")
            used.add(key)
            for transition in ("rise", "fall"):
                table = arcs.get(key, {}).get(f"{transition}_constraint")
                view = table.at(0.0) if table else None
                layout = timing["checks"].get((check, name, transition))
                if view is None and layout is None:
                    continue
                items.append((f"{check} {transition}", view, layout))
        if items:
            checks[name] = items
    compare(f"{label} input", checks, CHECK_TOLERANCE_PS)

    # OUTPUT DELAYS
    # Clock to output, each edge's arc at its own edge time, read at the
    # load that the block sees with the constraints' external load.
    outputs = {}
    through = {}
    for name, direction in sorted(ports.items()):
        if direction != "output":
            continue
        load = timing["loads"].get(name)
        items = []
        for transition in ("rise", "fall"):
            latest = None
            for edge in ("rise", "fall"):
                key = (name, clock, f"{'rising' if edge == 'rise' else 'falling'}_edge")
                used.add(key)
                table = arcs.get(key, {}).get(f"cell_{transition}")
                if table is not None and load is not None:
                    arrival = edges[edge] + table.at(load)
                    latest = arrival if latest is None else max(latest, arrival)
            layout = timing["outputs"].get((name, transition))
            if latest is None and layout is None:
                continue
            items.append((f"clock to {transition}", latest, layout))
        if items:
            outputs[name] = items

        # Through paths from inputs
        sources = {key[1] for key in arcs if key[0] == name and key[2] == "combinational"}
        sources |= {key[0] for key in timing["through"] if key[1] == name}
        for source in sorted(sources):
            key = (name, source, "combinational")
            used.add(key)
            for transition in ("rise", "fall"):
                table = arcs.get(key, {}).get(f"cell_{transition}")
                view = table.at(load) if table is not None and load is not None else None
                layout = timing["through"].get((source, name, transition))
                if view is None and layout is None:
                    continue
                through.setdefault(name, []).append((f"from {source} {transition}", view, layout))
    compare(f"{label} output", outputs, TABLE_TOLERANCE_PS)
    if through:
        compare(f"{label} through", through, TABLE_TOLERANCE_PS)

    # Arcs that nothing above compared
    skipped = sorted({key[2] for key in arcs if key not in used})
    expected = {"min_clock_tree_path", "max_clock_tree_path"}
    unknown = [kind for kind in skipped if kind not in expected]
    report(not unknown, f"{label} arc types: compared setup, hold, clock to output and through arcs; "
                        f"left out {' '.join(skipped) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="Reads a level's hand-off views back against its final layout and timing.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of the collected views")
    parser.add_argument("--layout", required=True, help="folder of final.odb and final.spef")
    parser.add_argument("--block-views", help="folder of a hardened block's timing views, for a top")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # FILES
    lef = os.path.join(args.views, f"{args.design}.lef")
    libraries = {corner: os.path.join(args.views, f"{args.design}_{corner}.lib") for corner in args.corners}
    needed = [lef, *libraries.values(), os.path.join(args.layout, "final.odb"),
              os.path.join(args.layout, "final.spef"), f"constraints/{args.design}.flow.sdc"]
    missing = [path for path in needed if not os.path.isfile(path)]
    for path in missing:
        report(False, f"files: {path} is missing")
    if missing:
        finish(args)

    # ABSTRACT
    layout_json = os.path.join(args.out, "layout.json")
    if os.path.exists(layout_json):
        os.remove(layout_json)
    with open(os.path.join(args.out, "layout.log"), "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 "-python", "scripts/views_layout.py", "--odb",
                                 os.path.join(args.layout, "final.odb"), "--out", layout_json],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0 or not os.path.isfile(layout_json):
        report(False, f"lef: the layout session exited with {status} (log {args.out}/layout.log)")
        finish(args)
    with open(layout_json) as handle:
        layout = json.load(handle)
    check_lef(lef, layout)
    supplies = [name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]

    # TIMING VIEWS
    for corner in args.corners:
        try:
            timing = run_timing(args, corner)
        except (ParseError, subprocess.TimeoutExpired) as error:
            report(False, f"liberty {corner}: {error}")
            continue
        check_liberty(libraries[corner], args.design, corner, timing, supplies)

    finish(args)


def finish(args):
    print(f"views_check {args.design}: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] or not results["passed"] else 0)


if __name__ == "__main__":
    main()
