import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SRAMS = {
    "spmv_partition": {"fakeregfile_128x64", "fakeregfile_64x64"},
    "spmv_engine": {"fakeram_256x64", "fakeram7_128x64"},
}
PARTITION = "spmv_partition"
COUNTS = {                                        # SRAMs and partition copies
    "spmv_partition": (5, 0),
    "spmv_engine": (12, 4),
}
SRAM_WATTS = {"pull": 2.0e-3, "shift": 0.2e-3}   # each, before the 1.25 scale
RAILS = ("VDD", "VSS")
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"}   # LEF classes without power

failures = []


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=["spmv_partition", "spmv_engine"])
    parser.add_argument("--cases", nargs="+", default=["pull", "shift"])
    for level in ("partition", "engine"):
        parser.add_argument(f"--{level}-db", required=True)
        parser.add_argument(f"--{level}-spef", default="")
        parser.add_argument(f"--{level}-pull", required=True)
        parser.add_argument(f"--{level}-vcd", required=True)
        parser.add_argument(f"--{level}-share", type=float, required=True)
        parser.add_argument(f"--{level}-shift-sdc", required=True)
        parser.add_argument(f"--{level}-flow-sdc", required=True)
    parser.add_argument("--feed-db", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--feed-size", type=float, default=0.544)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--estimate-activity", type=float)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def need(path, what):
    if not path or not Path(path).is_file():
        raise CannotRun(f"no {what} ({path or 'not given'})")
    return Path(path)


def openroad(script, environment, log, args):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script]
    full = dict(os.environ, FLOW_THREADS=str(args.threads), **environment)
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, env=full, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{script} timed out after {args.timeout} s, see {log}")
    text = Path(log).read_text()
    if done.returncode != 0 or "FLOW FAIL" in text or re.search(r"^\[ERROR", text, re.M):
        reason = re.findall(r"^(?:FLOW FAIL: |\[ERROR \S+\] |Error: )(.*)$", text, re.M)
        raise CannotRun(f"{script} stopped ({reason[-1] if reason else 'exit ' + str(done.returncode)}), see {log}")
    return text


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
        raise CannotRun(f"{path} has no instance power header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[plain(fields[0])] = (fields[1], float(fields[-1]))
        except (IndexError, ValueError):
            raise CannotRun(f"{path} line {number} does not parse: {line!r}")
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    return rows


# POWER TABLES
def measured_power(level, case, args, work):
    """Per-instance power in watts at 1.0 times, as (cell, watts), and a note of its source."""
    prefix = "partition" if level == PARTITION else "engine"
    db = need(getattr(args, f"{prefix}_db"), f"database of {level}")
    spef = getattr(args, f"{prefix}_spef")
    if spef:
        need(spef, f"parasitics of {level}")

    if case == "pull" and args.estimate_activity is None:
        table = need(getattr(args, f"{prefix}_pull"),
                     f"per-instance power of the workload run for {level}: run the whole sign-off of {level} first")
        if table.stat().st_mtime < db.stat().st_mtime:
            raise CannotRun(f"{table} is older than {db}: run the whole sign-off of {level} again")
        return read_table(table), f"workload power of the sign-off run ({table})"

    environment = {"IR_DB": str(db), "IR_SPEF": spef, "IR_CORNER": args.corner, "IR_TABLE": str(work / "instances.tsv"),
                   "IR_VCD": "", "IR_SDC": "", "IR_ACTIVITY": ""}
    if case == "shift":
        vcd = need(getattr(args, f"{prefix}_vcd"), f"scan shift VCD of {level}: run the scan shift simulation first")
        environment["IR_VCD"] = str(vcd)
        environment["IR_SDC"] = str(need(getattr(args, f"{prefix}_shift_sdc"), f"shift constraints of {level}"))
        note = f"random-pattern shift from {vcd}"
    else:
        environment["IR_SDC"] = str(need(getattr(args, f"{prefix}_flow_sdc"), f"flow constraints of {level}"))
        environment["IR_ACTIVITY"] = str(args.estimate_activity)
        note = f"vectorless estimate at activity {args.estimate_activity}, not the workload"
    log = openroad("flow/ir_power.tcl", environment, work / "power.log", args)

    for cell, kind in re.findall(r"^IR_POWER no liberty (\S+) (\S+)$", log, re.M):
        if cell not in SRAMS[level] | {PARTITION} and kind not in PHYSICAL:
            raise CannotRun(f"{cell} ({kind}) has no {args.corner} Liberty, so its power is not known")
    pins = re.search(r"^IR_POWER pins (\d+) annotated (\d+)$", log, re.M)
    if not pins or int(pins[1]) == 0:
        raise CannotRun(f"no annotation count in {work / 'power.log'}")
    share = int(pins[2]) / int(pins[1])
    if case == "shift" and share < 0.95:
        raise CannotRun(f"the VCD annotates {pins[2]} of {pins[1]} cell pins ({100 * share:.1f}%), under 95%")
    note += f", {100 * share:.1f}% of pins annotated, {args.corner} Liberty"
    if not spef:
        note += ", placement-estimated parasitics"
    return read_table(work / "instances.tsv"), note


def scaled_power(level, case, measured, partition_watts, args):
    """Final per-instance watts with the SRAMs and partitions at their own figures, and a breakdown."""
    watts = {}
    parts = {"cells": 0.0, "srams": 0.0, "partitions": 0.0}
    for name, (cell, value) in measured.items():
        if cell in SRAMS[level]:
            value, part = SRAM_WATTS[case], "srams"
        elif cell == PARTITION:
            if partition_watts is None:
                raise CannotRun(f"{PARTITION} has no {case} figure of its own, so {name} has no power")
            value, part = partition_watts, "partitions"
        else:
            part = "cells"
        if value < 0:
            raise CannotRun(f"{name} has negative power")
        watts[name] = args.scale * value
        parts[part] += args.scale * value
    found = (sum(cell in SRAMS[level] for cell, _ in measured.values()), sum(cell == PARTITION for cell, _ in measured.values()))
    if found != COUNTS[level]:
        raise CannotRun(f"{level} has {found[0]} SRAMs and {found[1]} partitions in its power table, not {COUNTS[level]}")
    return watts, parts


# GRID
def grid(level, case, watts, args, work):
    table = work / "power.tsv"
    with open(table, "w") as stream:
        stream.write("instance\twatts\n")
        for name, value in watts.items():
            stream.write(f"{name}\t{value:.6e}\n")
    units = work / "units.lib"
    units.write_text('library (ir_units) {\n  time_unit : "1ps";\n  voltage_unit : "1V";\n  current_unit : "1mA";\n'
                     '  pulling_resistance_unit : "1kohm";\n  leakage_power_unit : "1pW";\n'
                     '  capacitive_load_unit (1, ff);\n}\n')
    environment = {"IR_POWER": str(table), "IR_UNITS": str(units), "IR_SUPPLY": str(args.supply), "IR_WORK": str(work),
                   "IR_FEED_DB": "", "IR_SOURCE_SETS": "", "IR_FEED_SIZE": str(args.feed_size)}
    if level == PARTITION:
        environment["IR_DB"] = str(need(args.partition_db, f"database of {level}"))
        environment["IR_FEED_DB"] = str(need(args.feed_db, "top database with the grid over the partitions"))
    else:
        environment["IR_DB"] = str(need(args.engine_db, f"database of {level}"))
        bumps = need(args.bumps, "bump table of the top")
        rows = [line.split("\t") for line in bumps.read_text().splitlines()[1:] if line.strip()]
        for rail in RAILS:
            sites = [row for row in rows if row[0] == rail]
            if not sites:
                raise CannotRun(f"{bumps} has no {rail} bump")
            voltage = args.supply if rail == "VDD" else 0.0
            (work / f"bumps_{rail}.loc").write_text("".join(f"{x}, {y}, {pad}, {voltage}\n" for _, x, y, pad in sites))
        environment["IR_SOURCE_SETS"] = "bumps"
    log = openroad("flow/ir.tcl", environment, work / "grid.log", args)

    total = re.search(r"^IR_GRID power (\S+) W", log, re.M)
    if not total or abs(float(total[1]) - sum(watts.values())) > 1e-6 * sum(watts.values()):
        raise CannotRun(f"the grid session did not take the table's power, see {work / 'grid.log'}")
    results = re.findall(r"^IR_GRID result (\S+) (VDD|VSS) (\S+) (\S+)$", log, re.M)
    drops = {}
    for source_set, rail, drop, solved in results:
        # The solver's own total must be the table's, or some power was counted twice or not at all.
        if abs(float(solved) - float(total[1])) > 0.01 * float(total[1]):
            raise CannotRun(f"the solver drew {float(solved) * 1e3:.3f} mW against the table's {float(total[1]) * 1e3:.3f} mW")
        if rail not in drops or float(drop) > drops[rail][0]:
            drops[rail] = (float(drop), source_set)
    for rail in RAILS:
        if rail not in drops:
            raise CannotRun(f"no drop for {rail}, see {work / 'grid.log'}")
    feeds = re.findall(r"^IR_GRID feeds (\S+) (\S+) (\d+) dropped (\d+)$", log, re.M)
    return drops, len({source_set for source_set, _, _, _ in results}), feeds


# RUN
def main():
    args = arguments()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    shares = {"spmv_partition": args.partition_share, "spmv_engine": args.engine_share}
    partition_watts = {}
    lines = []

    def record(ok, text):
        line = ("PASS " if ok else "FAIL ") + text
        print(line, flush=True)
        lines.append(line)
        if not ok:
            failures.append(text)

    for level in args.levels:
        for case in args.cases:
            work = out / level / case
            work.mkdir(parents=True, exist_ok=True)
            try:
                measured, note = measured_power(level, case, args, work)
                if level == PARTITION:
                    partition_watts[case] = sum(SRAM_WATTS[case] if cell in SRAMS[level] else value
                                                for cell, value in measured.values())
                watts, parts = scaled_power(level, case, measured, partition_watts.get(case), args)
                drops, sets, feeds = grid(level, case, watts, args, work)
            except CannotRun as reason:
                for rail in RAILS:
                    record(False, f"{level} {case} {rail}: not measured, {reason}")
                continue
            limit = shares[level] / 100 * args.supply
            total = sum(watts.values())
            lines.append(f"NOTE {level} {case}: {note}")
            lines.append(f"NOTE {level} {case}: {total * 1e3:.2f} mW at {args.scale} times (cells {parts['cells'] * 1e3:.2f}, "
                         f"SRAMs {parts['srams'] * 1e3:.2f}, partitions {parts['partitions'] * 1e3:.2f}), "
                         f"{sets} source set(s)")
            for part, rail, count, dropped in feeds:
                lines.append(f"NOTE {level} {case}: {part} feeds {rail} at {count} crossings ({dropped} vias off the pins)")
            if args.estimate_activity is not None and case == "pull":
                failures.append(f"{level} pull rests on a vectorless estimate")
            for rail in RAILS:
                drop, source_set = drops[rail]
                estimate = " (estimate)" if args.estimate_activity is not None and case == "pull" else ""
                record(drop <= limit, f"{level} {case} {rail}: worst static drop {drop * 1e3:.2f} mV, "
                       f"{100 * drop / args.supply:.3f}% of {args.supply} V against the share of {shares[level]}% "
                       f"at {args.scale} times, {total * 1e3:.2f} mW, fed from {source_set}{estimate}")

    (out / "report.txt").write_text("\n".join(lines) + "\n")
    if failures:
        print(f"IR 1.25 FAIL: {len(failures)} misses, unmeasured figures or estimates, see {out / 'report.txt'}")
        sys.exit(1)
    print(f"IR 1.25 PASS, see {out / 'report.txt'}")


if __name__ == "__main__":
    main()
