# Runs under openroad -python, which provides odb.
import argparse
import os
import re
import subprocess
import sys

import odb

# LIMITS
LIMITS = {
    "group_skew_ps": 80.0,
    "hierarchy_skew_ps": 100.0,
    "utilisation_pct": 53.0,
    "utilisation_tolerance_pct": 2.0,
    "channel_um": 12.0,
    "slvt_pct": 32.0,
    "hold_area_pct": 8.0,
    "chain_balance_pct": 10.0,
}

TARGETS = {
    "spmv_partition": ["group_skew", "utilisation", "slvt", "hold_area", "chain_balance"],
    "spmv_engine": ["group_skew", "hierarchy_skew", "channels", "slvt", "hold_area", "chain_balance"],
}

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
HIERARCHY_MODES = ["func", "capture"]
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")
CHAIN_HEADER = re.compile(r"^chain (\d+) in (\S+) out (\S+) flops (\d+) inverted ([01]) lockup (\S+)$")
CHAIN_FLOP = re.compile(r"^  (\S+)$")
ARRIVAL = re.compile(r"^pin (\S+) (\S+) (-?[0-9.]+)$")
MACRO_PIN = re.compile(r"^macro (\S+) (\S+)$")
FLAT_HEADER = re.compile(r"^(mode|corner|parasitics) (.+)$")
PARTITION_PIN = re.compile(r"^(u_part[0-3])/")
# clock_control's registers on the ungated core clock run while the groups
# shift and belong to no stagger group.
UNGATED_PIN = re.compile(r"^u_clock_control/(phase|u_test_mode_sync/|scan_enable_q|frame_withheld|scan_frame|gate_)")

# Skew through the hierarchy reads flat timing's files, not the database.
NO_DATABASE = {"hierarchy_skew"}

failures = []


def result(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def unmeasured(target, reason):
    result(False, f"{target}: not measured, {reason}")


def area_um2(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_fill(inst.getMaster()) and not is_tap(inst.getMaster())]


def read_limits(overrides):
    limits = dict(LIMITS)
    for text in overrides:
        name, _, value = text.partition("=")
        if name not in limits:
            sys.exit(f"FAIL unknown limit {name}")
        value = float(value)
        # Tolerances and upper bounds may only be tightened here, and the
        # utilisation target itself may not be moved.
        if name == "utilisation_pct" or value > limits[name]:
            sys.exit(f"FAIL limit {name}={value} is not tighter than the specification's {limits[name]}")
        limits[name] = value
    return limits


# SKEW
def clock_tree_present(block):
    buffered = 0
    registers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        clock_pin = inst.findITerm("CLK")
        if master.isBlock() or clock_pin is None or master.getName().startswith("ICG"):
            continue
        registers += 1
        net = clock_pin.getNet()
        if net is None:
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "INV")):
                buffered += 1
                break
    return buffered, registers


def read_arrivals(path):
    corner = None
    parasitics = None
    arrivals = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ARRIVAL.match(line)
            if match:
                arrivals.append((match.group(1), match.group(2), float(match.group(3))))
            elif line.startswith("corner "):
                corner = line.split(" ", 1)[1]
            elif line.startswith("parasitics "):
                parasitics = line.split(" ", 1)[1]
            elif re.match(r"^end (\d+) pins$", line):
                ended = int(line.split()[1]) == len(arrivals)
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if corner is None or parasitics is None or not ended:
        raise ValueError(f"{path} is incomplete")
    return corner, parasitics, arrivals


def check_group_skew(args, block, limits):
    target = "skew within the stagger group"
    buffered, registers = clock_tree_present(block)
    if not buffered:
        unmeasured(target, f"no clock tree in {args.odb} (none of {registers} register clock pins is behind a buffer)")
        return

    report = os.path.join(args.out, "clock_arrivals.txt")
    log = os.path.join(args.out, "clock_arrivals.log")
    environment = dict(os.environ, LEVEL=args.level, DATABASE=args.odb, REPORT=report,
                       FLOW_THREADS=str(args.threads))
    spef = os.path.splitext(args.odb)[0] + ".spef"
    if os.path.exists(spef):
        environment["SPEF"] = spef
    if args.partition_lib:
        environment["PARTITION_LIB"] = args.partition_lib
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                              "flow/lib/targets_clock.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                             env=environment)
    if run.returncode != 0:
        unmeasured(target, f"the timing session failed, see {log}")
        return
    try:
        corner, parasitics, arrivals = read_arrivals(report)
    except (OSError, ValueError) as error:
        unmeasured(target, str(error))
        return

    # The register files are clocked ahead of the registers on purpose, so
    # they are not part of the group.
    group = [(pin, arrival) for pin, master, arrival in arrivals
             if FLAVOUR.search(master) and not UNGATED_PIN.match(pin)]
    ungated = sum(1 for pin, master, arrival in arrivals if FLAVOUR.search(master) and UNGATED_PIN.match(pin))
    left_out = len(arrivals) - len(group) - ungated
    if not group:
        unmeasured(target, f"no register clock pins in {report}")
        return
    early = min(group, key=lambda entry: entry[1])
    late = max(group, key=lambda entry: entry[1])
    spread = late[1] - early[1]
    result(spread <= limits["group_skew_ps"],
           f"{target}: {spread:.1f} ps over {len(group)} register clock pins, limit {limits['group_skew_ps']:.0f} ps "
           f"(corner {corner}, propagated, parasitics {parasitics}; earliest {early[1]:.1f} ps at {early[0]}, "
           f"latest {late[1]:.1f} ps at {late[0]}; {left_out} macro and partition clock pins and {ungated} registers "
           f"on the ungated clock left out)")


def read_flat_arrivals(path, mode):
    header = {}
    arrivals = []
    macros = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ARRIVAL.match(line)
            macro = MACRO_PIN.match(line)
            field = FLAT_HEADER.match(line)
            if ended:
                raise ValueError(f"{path}:{number}: '{line}' after the count line")
            if match:
                arrivals.append((match.group(1), float(match.group(3))))
            elif macro:
                macros.append(macro.group(2))
            elif field:
                header[field.group(1)] = field.group(2)
            elif re.match(r"^end \d+ pins$", line):
                if int(line.split()[1]) != len(arrivals):
                    raise ValueError(f"{path}: the count line states {line.split()[1]} pins "
                                     f"and the file lists {len(arrivals)}")
                ended = True
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        raise ValueError(f"{path} is incomplete, it has no count line")
    if header.get("mode") != mode or header.get("corner") != "slow" or "parasitics" not in header:
        raise ValueError(f"{path} does not state mode {mode}, corner slow and its parasitics")
    return header["parasitics"], arrivals, macros


def check_hierarchy_skew(args, block, limits):
    limit = limits["hierarchy_skew_ps"]
    for mode in HIERARCHY_MODES:
        target = f"skew through the hierarchy in {mode}"
        path = os.path.join(args.flat_timing, f"{mode}_slow_clock_arrivals.txt")
        try:
            parasitics, arrivals, macros = read_flat_arrivals(path, mode)
        except (OSError, ValueError) as error:
            unmeasured(target, str(error))
            continue

        top = []
        instances = {name: [] for name in PARTITIONS}
        ungated = 0
        for pin, arrival in arrivals:
            match = PARTITION_PIN.match(pin)
            if UNGATED_PIN.match(pin):
                ungated += 1
            elif match:
                instances[match.group(1)].append(arrival)
            else:
                top.append(arrival)
        partition = [arrival for name in PARTITIONS for arrival in instances[name]]
        missing = [name for name in PARTITIONS if not instances[name]]
        if not top or missing:
            unmeasured(target, f"{path} has no register clock pins "
                       + (f"in {', '.join(missing)}" if missing else "at the top"))
            continue

        # The skew is the largest arrival difference between a top register
        # and a partition register, either way round: max(top latest -
        # partition earliest, partition latest - top earliest).
        skew = max(max(top) - min(partition), max(partition) - min(top))
        means = ", ".join(f"{name} {sum(values) / len(values):.1f}" for name, values in instances.items())
        counts = ", ".join(f"{macros.count(name)} {name}" for name in sorted(set(macros))) or "none"
        result(skew <= limit,
               f"{target}: {skew:.1f} ps, limit {limit:.0f} ps (slow corner, late rising arrival, flat, "
               f"parasitics {parasitics}; top {len(top)} register clock pins, mean {sum(top) / len(top):.1f} ps, "
               f"{min(top):.1f} to {max(top):.1f} ps; partitions {len(partition)}, "
               f"mean {sum(partition) / len(partition):.1f} ps, {min(partition):.1f} to {max(partition):.1f} ps "
               f"({means}); macro clock pins left out: {counts}; {ungated} registers on the ungated clock left out)")


# UTILISATION
def check_utilisation(args, block, limits):
    dbu = block.getTech().getDbUnitsPerMicron()
    core = area_um2(block.getCoreArea(), dbu)
    if core <= 0:
        unmeasured("utilisation", f"no core area in {args.odb}")
        return
    used = sum(area_um2(inst.getBBox(), dbu) for inst in block.getInsts() if not is_fill(inst.getMaster()))
    utilisation = 100.0 * used / core
    target = limits["utilisation_pct"]
    tolerance = limits["utilisation_tolerance_pct"]
    result(abs(utilisation - target) <= tolerance,
           f"utilisation {utilisation:.1f}%, target {target:.0f}% +- {tolerance:g} points "
           f"({used:.0f} um2 of cells, taps and macros over a {core:.0f} um2 core, fill and decap left out)")


# CHANNELS
def check_channels(args, block, limits):
    dbu = block.getTech().getDbUnitsPerMicron()
    boxes = []
    for name in PARTITIONS:
        inst = block.findInst(name)
        if inst is None or not inst.getMaster().isBlock():
            unmeasured("channels", f"no partition instance {name} in {args.odb}")
            return
        boxes.append((name, inst.getBBox()))
    boxes.sort(key=lambda entry: entry[1].xMin())

    # Cells that the floorplan has not placed yet lie at the origin and are
    # counted apart, so that an empty channel in floorplan.odb is not taken
    # for a clean one after placement.
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getPlacementStatus() in PLACED]
    unplaced = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()) - len(cells)
    for (left_name, left), (right_name, right) in zip(boxes, boxes[1:]):
        label = f"channel {left_name} to {right_name}"
        width = (right.xMin() - left.xMax()) / dbu
        result(0 <= width <= limits["channel_um"], f"{label}: {width:.2f} um wide, limit {limits['channel_um']:g} um")
        bottom = max(left.yMin(), right.yMin())
        top = min(left.yMax(), right.yMax())
        inside = [cell.getName() for cell in cells
                  if cell.getBBox().xMax() > left.xMax() and cell.getBBox().xMin() < right.xMin()
                  and cell.getBBox().yMax() > bottom and cell.getBBox().yMin() < top]
        result(not inside, f"{label}: {len(inside)} of {len(cells)} placed cells in it, limit 0"
               + (f" (e.g. {inside[0]})" if inside else "")
               + (f", {unplaced} cells not placed yet" if unplaced else ""))


# SLVT SHARE
def check_slvt(args, block, limits):
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = []
    fill = taps = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
        elif is_fill(master):
            fill += 1
        elif is_tap(master):
            taps += 1
        else:
            match = FLAVOUR.search(master.getName())
            if match:
                counts[match.group(1)] += 1
            else:
                unknown.append(master.getName())
    if unknown:
        unmeasured("SLVT share", f"{len(unknown)} cells of no known flavour (e.g. {unknown[0]})")
        return
    total = sum(counts.values())
    if not total:
        unmeasured("SLVT share", f"no standard cells in {args.odb}")
        return
    share = 100.0 * counts["SL"] / total
    result(share <= limits["slvt_pct"],
           f"SLVT share {share:.1f}% of {total} cells, limit {limits['slvt_pct']:g}% "
           f"(R {counts['R']}, L {counts['L']}, SL {counts['SL']}; left out {fill} fill and decap, "
           f"{taps} taps and end caps, {macros} macros and blocks)")


# HOLD BUFFERS
def check_hold_area(args, block, limits):
    dbu = block.getTech().getDbUnitsPerMicron()
    cells = standard_cells(block)
    total = sum(area_um2(inst.getBBox(), dbu) for inst in cells)
    if total <= 0:
        unmeasured("hold-buffer area", f"no standard cells in {args.odb}")
        return
    hold = [inst for inst in cells if HOLD_BUFFER.search(inst.getName())]
    hold_area = sum(area_um2(inst.getBBox(), dbu) for inst in hold)
    masters = sorted({inst.getMaster().getName() for inst in hold})
    share = 100.0 * hold_area / total
    result(share <= limits["hold_area_pct"],
           f"hold-buffer area {share:.2f}% of cell area, limit under {limits['hold_area_pct']:g}% "
           f"({len(hold)} buffers named hold<n> by hold repair, {hold_area:.1f} of {total:.1f} um2, "
           f"masters {' '.join(masters) if masters else 'none'})")


# CHAIN BALANCE
def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = CHAIN_HEADER.match(line)
            flop = CHAIN_FLOP.match(line)
            if header:
                chains.append({"index": int(header.group(1)), "length": int(header.group(4)), "flops": []})
            elif flop and chains:
                chains[-1]["flops"].append(flop.group(1))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise ValueError(f"{path}: chain {chain['index']} states {chain['length']} flops "
                             f"and lists {len(chain['flops'])}")
    return chains


def check_chain_balance(args, block, limits):
    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        unmeasured("chain balance", str(error))
        return
    lengths = [len(chain["flops"]) for chain in chains]
    if not lengths or not max(lengths):
        unmeasured("chain balance", f"no chains in {args.chains}")
        return
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    result(spread <= limits["chain_balance_pct"],
           f"chain balance {spread:.1f}%, limit {limits['chain_balance_pct']:g}% "
           f"({len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, (longest - shortest) / longest)")


CHECKS = {
    "group_skew": check_group_skew,
    "hierarchy_skew": check_hierarchy_skew,
    "utilisation": check_utilisation,
    "channels": check_channels,
    "slvt": check_slvt,
    "hold_area": check_hold_area,
    "chain_balance": check_chain_balance,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", default="")
    parser.add_argument("--chains", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat-timing", default="build/ownchecks/flat_timing")
    parser.add_argument("--only", action="append", default=[], metavar="TARGET")
    parser.add_argument("--partition-lib", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    limits = read_limits(args.limit)
    names = args.only or TARGETS[args.level]
    for name in names:
        if name not in TARGETS[args.level]:
            sys.exit(f"FAIL {name} is not a target of {args.level}")
    os.makedirs(args.out, exist_ok=True)
    print(f"TARGETS {args.level} on {args.odb or 'no database'}")

    block = None
    if set(names) - NO_DATABASE:
        db = odb.dbDatabase.create()
        if not args.odb or not os.path.exists(args.odb) or odb.read_db(db, args.odb) is None:
            result(False, f"database {args.odb or '(none given)'} cannot be read, so no target is measured")
            sys.exit(1)
        block = db.getChip().getBlock()

    # A check that stops on an unexpected database counts as failed.
    for name in names:
        try:
            CHECKS[name](args, block, limits)
        except Exception as error:
            unmeasured(name, f"the check stopped ({type(error).__name__}: {error})")

    print(f"TARGETS {args.level}: {len(failures)} failed or not measured" if failures
          else f"TARGETS {args.level}: all met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
