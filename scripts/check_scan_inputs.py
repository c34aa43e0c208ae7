#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PASS_THROUGH = ("BUF", "HB")
INVERTING = ("INV",)
OUTPUTS = {"Y", "Q", "QN"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
    loads = defaultdict(list)
    driver = {}
    cells = {}
    buses = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, net in PIN.findall(pins):
            if not net:
                continue
            if net.startswith("{"):
                buses[(name, pin)] = [part.strip() for part in net.strip("{}").split(",")]
                continue
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, loads, driver, buses


def kind(cell):
    if cell.startswith(PASS_THROUGH):
        return "buffer"
    if cell.startswith(INVERTING):
        return "inverter"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=(
        "The top's func and capture modes hold every partition scan_in at 0 by case analysis. "
        "That holds only if a scan_in reaches nothing but SI pins, through buffers and inverters, "
        "and those flops take SE from scan_en through buffers alone."))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--from-port", help="INSTANCE.PORT whose bus nets are the roots instead of the scan_in nets")
    args = parser.parse_args()

    try:
        cells, loads, driver, buses = read_netlist(args.netlist)
    except OSError as error:
        print(f"FAIL scan_inputs: {error}")
        return 1
    if not cells:
        print(f"FAIL scan_inputs: no cell read from {args.netlist}")
        return 1
    out_of = {}
    for net, (name, pin) in driver.items():
        out_of.setdefault(name, net)

    failures = []
    scan_flops = set()
    if args.from_port:
        instance, port = args.from_port.rsplit(".", 1)
        roots = buses.get((instance, port), [])
        if not roots:
            print(f"FAIL scan_inputs: no bus on {args.from_port} in {args.netlist}")
            return 1
    else:
        roots = sorted(net for net in loads if re.fullmatch(rf"{args.scan_in}\[\d+\]", net))
    if not roots:
        print(f"FAIL scan_inputs: no {args.scan_in}[*] net in {args.netlist}")
        return 1
    for root in roots:
        frontier = [root]
        seen = set()
        reached = 0
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell = cells[name]
                if kind(cell) != "other":
                    frontier.append(out_of[name])
                elif cell.startswith("SDF") and pin == "SI":
                    scan_flops.add(name)
                    reached += 1
                else:
                    failures.append(f"{root} reaches {name}/{pin} ({cell})")
        if reached == 0:
            failures.append(f"{root} reaches no SI pin")

    for name in sorted(scan_flops):
        enable = None
        for net, pins in loads.items():
            if (name, "SE") in pins:
                enable = net
                break
        inversions = 0
        hops = 0
        while enable is not None and enable != args.scan_enable and hops < 64:
            source = driver.get(enable)
            if source is None:
                break
            cell = cells[source[0]]
            if kind(cell) == "other":
                break
            inversions += kind(cell) == "inverter"
            enable = next((net for net, pins in loads.items() if (source[0], "A") in pins), None)
            hops += 1
        if enable != args.scan_enable or inversions % 2:
            failures.append(f"{name}/SE is not driven from {args.scan_enable} through buffers")

    for line in failures:
        print(f"FAIL scan_inputs: {line}")
    if failures:
        return 1
    print(f"PASS scan_inputs: {len(roots)} scan inputs reach only the SI pins of "
          f"{len(scan_flops)} flops, each enabled by {args.scan_enable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
