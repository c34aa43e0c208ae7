#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
KIT_MODELS = os.path.join(PLATFORM, "verilog/stdcell")
KIT_LIBERTY = os.path.join(PLATFORM, "lib/NLDM")

# LEVELS
LEVELS = {
    "partition": {
        "design": "spmv_partition",
        "odb": "build/flow/spmv_partition/place.odb",
        "chains": "build/flow/spmv_partition/chains.txt",
        "bench": "tests/netlist/scan_shift_partition_tb.sv",
        "macros": ["sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv"],
    },
    "engine": {
        "design": "spmv_engine",
        "odb": "build/flow/spmv_engine/place.odb",
        "chains": "build/flow/spmv_engine/chains.txt",
        "bench": "tests/netlist/scan_shift_engine_tb.sv",
        "macros": ["sim/fakeram_256x64.sv", "sim/fakeram7_128x64.sv",
                   "sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv"],
    },
}
PARTITION = "spmv_partition"
PARTITION_RTL = "rtl/spmv_partition.sv"
ACTIVITY_BENCH = "tests/netlist/scan_activity_partition_tb.sv"
# Scan order of the partitions in every top-level chain
PARTITIONS = ["u_part3", "u_part2", "u_part1", "u_part0"]
GROUPS = {"u_part0": 1, "u_part1": 2, "u_part2": 3, "u_part3": 4}
ROOT_GATE = re.compile(r"^u_clock_control/(u_top_gate|g_partition_gate\[(\d)\]\.u_gate)/")
ENABLE_REGISTER = re.compile(r"^u_clock_control/scan_enable_q")
PHASE_REGISTER = re.compile(r"^u_clock_control/phase\[(\d)\]")
SYNC_REGISTER = re.compile(r"^u_clock_control/u_test_mode_sync/")
CHAINS = 8
BALANCE = 0.10

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
OUTPUT_GATE = re.compile(r"^AND2x")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
FLAVOUR = re.compile(r"(_ASAP7_75t_)(SL|L)\b")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    return path


def run(command, log, cwd=None, timeout=900):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise Failure(f"{command[0]} failed (log {log}):\n  " + "\n  ".join(tail))


# NETLIST
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.split(r",(?![^\[]*\])", expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.match(r"(\d+)'[bh]([0-9a-fA-FxzXZ]+)$", expression)
    if constant:
        return ["1'b0"] * int(constant.group(1))
    name = net_name(expression)
    select = re.match(r"(.+)\[(\d+):(\d+)\]$", name)
    if select and not expression.startswith("\\"):
        high, low = int(select.group(2)), int(select.group(3))
        return [f"{select.group(1)}[{index}]" for index in range(high, low - 1, -1)]
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    return [name]


def parse_netlist(path, design):
    text = open(need(path)).read()
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path}: no module {design}")
    body = re.sub(r"//[^\n]*", "", match.group(2))

    widths = {}
    inputs = set()
    outputs = set()
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is not None:
                    widths[name] = (int(high), int(low))
                bits = split_bits(name, widths)
                if kind == "input":
                    inputs.update(bits)
                elif kind == "output":
                    outputs.update(bits)
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns.extend(zip(split_bits(left, widths), split_bits(right, widths)))
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not cell:
            raise Failure(f"{path}: cannot parse '{statement[:80]}'")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
            pins[pin] = split_bits(expression, widths)
        instances.append((cell.group(1), net_name(cell.group(2)), pins))
    return widths, inputs, outputs, instances, assigns


def block_outputs(path):
    # Output ports of a hardened block, from its RTL
    text = open(need(os.path.join(ROOT, path))).read()
    return set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))


class Netlist:
    def __init__(self, path, design, blocks=None):
        self.path = path
        self.widths, self.inputs, self.outputs, self.instances, self.assigns = parse_netlist(path, design)
        blocks = blocks or {}
        self.driver = {}
        self.cells = {}
        for net in self.inputs:
            self.driver[net] = ("port", net, None)
        for cell, name, pins in self.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS or pin in blocks.get(cell, ()):
                    for index, bit in enumerate(reversed(bits)):
                        label = f"{pin}[{index}]" if pin in blocks.get(cell, ()) else pin
                        self.driver[bit] = ("cell", name, label)
        for left, right in self.assigns:
            self.driver[left] = ("assign", right, None)

    def pin(self, name, pin, index=None):
        bits = self.cells[name][1].get(pin, [])
        if index is not None:
            if index >= len(bits):
                raise Failure(f"{name}: pin {pin}[{index}] is not connected")
            return bits[len(bits) - 1 - index]
        if len(bits) != 1:
            raise Failure(f"{name}: pin {pin} is not connected")
        return bits[0]

    def source(self, net, limit=64, through_gates=False, stop=None):
        # Follow buffers and inverters back to the driving port or cell, and
        # for a clock also through the clock gates up to a root gate.
        inversions = 0
        for _ in range(limit):
            if net not in self.driver:
                return ("none", net, None), inversions
            kind, name, pin = self.driver[net]
            if kind == "assign":
                net = name
                continue
            if kind == "cell":
                cell = self.cells[name][0]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    inversions += 1 if INVERTER.match(cell) else 0
                    net = self.pin(name, "A")
                    continue
                if through_gates and cell.startswith("ICG") and not (stop and stop.match(name)):
                    net = self.pin(name, "CLK")
                    continue
            return (kind, name, pin), inversions
        raise Failure(f"no driver found within {limit} buffers of {net}")

    def describe(self, kind, name, pin):
        if kind == "port":
            return f"port {name}"
        if kind == "cell":
            return f"{name}/{pin} ({self.cells[name][0]})"
        return f"undriven net {name}"


# CHAIN TRACE
def trace(netlist, chain, start):
    # Walk back from scan_out[chain] through the scan inputs to start, the
    # (kind, name, pin) of the chain's source.
    port_out = f"scan_out[{chain}]"
    if port_out not in netlist.outputs:
        raise Failure(f"chain {chain}: no port {port_out}")

    flops = []
    inversions = 0
    lockup = None
    output_gate = None
    seen = set()
    net = port_out
    while True:
        (kind, name, pin), inverted = netlist.source(net)
        inversions += inverted
        if (kind, name, pin) == start:
            break
        if kind == "port":
            raise Failure(f"chain {chain}: reaches port {name}, not {netlist.describe(*start)}")
        if kind != "cell":
            after = f" at the scan input of {flops[-1]}" if flops else ""
            raise Failure(f"chain {chain}: net {net}{after} has no driver")
        if name in seen:
            raise Failure(f"chain {chain}: loop at {name}")
        seen.add(name)
        cell = netlist.cells[name][0]
        if OUTPUT_GATE.match(cell) and not flops and lockup is None and output_gate is None:
            output_gate = name
            net = netlist.pin(name, "A")
            continue
        if LOCKUP.match(cell):
            if flops or lockup:
                raise Failure(f"chain {chain}: latch {name} ({cell}) inside the chain")
            lockup = name
            net = netlist.pin(name, "D")
            continue
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = netlist.pin(name, "SI")
            continue
        if REGISTER.match(cell):
            raise Failure(f"chain {chain}: register {name} ({cell}) between "
                          f"{netlist.describe(*start)} and {port_out}")
        raise Failure(f"chain {chain}: cell {name} ({cell}) is neither a scan flop nor a buffer")
    flops.reverse()
    if lockup is None:
        raise Failure(f"chain {chain}: no lockup latch before {port_out}")

    # The top holds scan_out low outside shift with an AND of the lockup
    # latch and the internal scan enable, which drives every SE pin.
    if output_gate is not None and flops:
        enable = netlist.pin(output_gate, "B")
        if netlist.source(enable)[0] != netlist.source(netlist.pin(flops[0], "SE"))[0]:
            raise Failure(f"chain {chain}: {output_gate} is not gated by the scan enable")
    return flops, inversions % 2, lockup


def clock_group(netlist, net):
    # The root gate (top 0, partition k at k+1) or port that clocks a net
    (kind, name, _), _ = netlist.source(net, through_gates=True, stop=ROOT_GATE)
    if kind == "cell":
        match = ROOT_GATE.match(name)
        if match:
            return 0 if match.group(2) is None else int(match.group(2)) + 1
    return netlist.describe(kind, name, None) if kind != "cell" else name


def check_segment(netlist, level, flops, lockup):
    # Clock and scan enable of one chain segment
    problems = []
    for name in flops + [lockup]:
        group = clock_group(netlist, netlist.pin(name, "CLK"))
        expected = 0 if level == "engine" else "port clk"
        if group != expected:
            problems.append(f"{name} is clocked from {group}, not the {'top group' if level == 'engine' else 'port clk'}")
    for name in flops:
        (kind, source, _), inverted = netlist.source(netlist.pin(name, "SE"))
        if level == "engine":
            good = kind == "cell" and ENABLE_REGISTER.match(source) and inverted % 2 == 1
        else:
            good = (kind, source) == ("port", "scan_en") and inverted % 2 == 0
        if not good:
            problems.append(f"scan enable of {name} comes from {netlist.describe(kind, source, '')}"
                            f" with {inverted} inversions")
    return problems


# HOPS
# At the top, a chain runs from scan_in through partitions 3 to 0. Between
# two partitions, and from scan_in to partition 3, only buffers and
# inverters may stand. This also runs on the synthesised netlist.
def check_hops(netlist):
    hops = {}
    problems = []
    for name in PARTITIONS:
        if name not in netlist.cells or netlist.cells[name][0] != PARTITION:
            raise Failure(f"{netlist.path}: no instance {name} of {PARTITION}")
    for chain in range(CHAINS):
        inversions = 0
        for index, name in enumerate(PARTITIONS):
            if index == 0:
                expected = ("port", f"scan_in[{chain}]", None)
            else:
                expected = ("cell", PARTITIONS[index - 1], f"scan_out[{chain}]")
            net = netlist.pin(name, "scan_in", chain)
            (kind, source, pin), inverted = netlist.source(net)
            inversions += inverted
            if (kind, source, pin) != expected:
                what = netlist.describe(kind, source, pin)
                if kind == "cell" and REGISTER.match(netlist.cells[source][0]):
                    what = "register " + what
                problems.append(f"chain {chain}: {name}/scan_in[{chain}] is driven by {what}, "
                                f"not by {netlist.describe(*expected)} through buffers")
        hops[chain] = inversions % 2
    return hops, problems


def check_partition_pins(netlist):
    problems = []
    for name in PARTITIONS:
        (kind, source, _), inverted = netlist.source(netlist.pin(name, "scan_en"))
        if not (kind == "cell" and ENABLE_REGISTER.match(source) and inverted % 2 == 1):
            problems.append(f"{name}/scan_en comes from {netlist.describe(kind, source, '')}, "
                            f"not the scan enable register")
        group = clock_group(netlist, netlist.pin(name, "clk"))
        if group != GROUPS[name]:
            problems.append(f"{name}/clk comes from {group}, not group {GROUPS[name]}")
    return problems


def read_chain_list(path):
    chains = {}
    current = None
    for line in open(need(path)):
        header = re.match(r"chain (\d+) in .* flops (\d+) inverted (\d+) lockup (\S+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"flops": int(header.group(2)), "inverted": int(header.group(3)),
                               "lockup": header.group(4), "names": []}
        elif line.strip() and current is not None:
            chains[current]["names"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise Failure(f"{path}: cannot parse '{line.strip()[:80]}'")
    return chains


def compare_list(listed, chain, flops, inverted, lockup):
    entry = listed.get(chain)
    if entry is None:
        return ["not in the chain list"]
    if entry["names"] != flops or entry["inverted"] != inverted or entry["lockup"] != lockup:
        return [f"chain list gives {entry['flops']} flops, inverted {entry['inverted']}, "
                f"in another order or with other cells"]
    return []


# CAPTURE
# In test mode every memory wrapper returns its own test register instead of
# the macro's read data, so no captured bit may be unknown at either level.
def report_unknown(unknown, chains, out):
    counts = []
    for chain in sorted(chains):
        names = unknown.get(chain, [])
        counts.append(str(len(names)))
        with open(os.path.join(out, f"unknown_chain{chain}.txt"), "w") as handle:
            handle.write("".join(f"{name}\n" for name in names))
    total = sum(len(names) for names in unknown.values())
    print(f"scan_shift capture: {'FAIL' if total else 'PASS'} {total} unknown capture bits in the unload "
          f"(chains 0 to {CHAINS - 1}: {', '.join(counts)})")
    return total != 0


def first_names(names):
    return ", ".join(names[:3]) + (" and others" if len(names) > 3 else "")


def varying_positions(unloads):
    # Positions, from scan_out, whose bit is x or differs between the runs
    length = len(unloads[0])
    return [length - 1 - index for index in range(length)
            if len({unload[index] for unload in unloads}) > 1 or any(unload[index] == "x" for unload in unloads)]


# NETLISTS
def write_netlist(odb, target, out, threads):
    script = target + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(need(odb))}\nwrite_verilog {target}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script], target + ".log")
    return need(target)


# SIMULATION
def flavour_copy(source, target):
    # The kit's Verilog has RVT cells only, and the flavours share functions.
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            out.write(FLAVOUR.sub(r"\1R", line))
    return target


def liberty_models(target):
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        found = sorted(name for name in os.listdir(KIT_LIBERTY)
                       if re.match(rf"asap7sc7p5t_{group}_RVT_TT_nldm_\d+\.lib\.gz$", name))
        if not found:
            raise Failure(f"no {group} RVT liberty in {KIT_LIBERTY}")
        libraries.append(os.path.join(KIT_LIBERTY, found[-1]))
    libraries.append(need(os.path.join(KIT_LIBERTY, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")))
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libraries)
    script += f"write_verilog -noattr {target}\n"
    with open(target + ".ys", "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", target + ".ys"], target + ".log")
    return target


def plusargs(lengths, inversions, seed, wrong=None):
    arguments = [f"+seed={seed}"]
    for chain in range(CHAINS):
        arguments += [f"+length{chain}={lengths[chain]}", f"+inverted{chain}={inversions[chain]}"]
    if wrong:
        arguments += [f"+wrong_chain={wrong[0]}", f"+wrong_sample={wrong[1]}"]
    return arguments


def verilator_build(bench, sources, work, threads, trace=False, random_start=False, quick=False):
    # Returns the command and log that build one simulation into work.
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    options = ["--x-initial", "unique"] if random_start else []
    # Cell instances are mostly named _123_, so underscores must be traced.
    # Parameters stay out of the trace, because the power tool's VCD reader
    # stops on the bench's real-valued period ("stoll").
    options += ["--trace", "--trace-underscore", "--no-trace-params"] if trace else []
    # Traced or at the top, the generated C++ took up to a minute a file at
    # -Os, an hour or more in all.
    options += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] if quick else []
    top = os.path.splitext(os.path.basename(bench))[0]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
               f"+incdir+{os.path.dirname(work)}", "--Mdir", work, "-o", "simulation"] + options + \
        [need(path) for path in [bench] + sources]
    return command, work + "_build.log"


def simulation_sources(level, netlists, out):
    models = liberty_models(os.path.join(out, "cells_liberty.v"))
    sources = netlists + [models, os.path.join(ROOT, "tests/netlist/ICGx1_ASAP7_75t_R.sv"),
                          need(os.path.join(KIT_MODELS, "empty.v"))]
    return sources + [os.path.join(ROOT, path) for path in level["macros"]]


def run_icarus(level, netlist, arguments, out):
    kit = sorted(os.path.join(KIT_MODELS, name) for name in os.listdir(KIT_MODELS)
                 if name.startswith("asap7sc7p5t_"))
    if not kit:
        raise Failure(f"no cell models in {KIT_MODELS}")
    sources = [os.path.join(ROOT, level["bench"]), netlist, os.path.join(KIT_MODELS, "empty.v")] + kit
    sources += [os.path.join(ROOT, path) for path in level["macros"]]
    top = os.path.splitext(os.path.basename(level["bench"]))[0]
    image = os.path.join(out, "icarus.vvp")
    run(["iverilog", "-g2012", "-s", top, "-o", image] + [need(path) for path in sources],
        os.path.join(out, "icarus_build.log"))
    log = os.path.join(out, "icarus_run.log")
    run(["vvp", "-n", image] + arguments, log)
    return log


def run_parallel(jobs, threads, timeout):
    # jobs: name -> (command, log); at most threads at a time
    pending = list(jobs.items())
    running = []
    failures = []
    while pending or running:
        while pending and len(running) < threads:
            name, (command, log) = pending.pop(0)
            handle = open(log, "w")
            running.append((name, log, handle, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)))
        name, log, handle, process = running.pop(0)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "time-out"
        handle.close()
        if code != 0:
            failures.append(f"{name} ended with {code} (log {log})")
    if failures:
        raise Failure("; ".join(failures))


def bench_results(log):
    results = {"unknown": [], "unload": {}, "lines": []}
    done = False
    for line in open(log):
        line = line.rstrip("\n")
        match = re.match(r"SCAN_TB chain (\d+) length (\d+) inverted (\d+) shift_errors (\d+) "
                         r"unload_unknown (\d+) unload_errors (\d+) first_error (-?\d+)", line)
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(("length", "inverted", "shift_errors", "unload_unknown",
                                           "unload_errors", "first_error"), values[1:]))
        match = re.match(r"SCAN_TB chain (\d+) length (\d+) inverted (\d+) checked (\d+) shift_errors (\d+) "
                         r"first_error (-?\d+) measured (-?\d+)", line)
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(("length", "inverted", "checked", "shift_errors", "first_error",
                                           "measured"), values[1:]))
        match = re.match(r"SCAN_TB unload (\d+) ([01x]+)$", line)
        if match:
            results["unload"][int(match.group(1))] = match.group(2)
        match = re.match(r"SCAN_TB frames (-?\d+) pulse_errors (\d+) frame_errors (\d+) port_errors (\d+) stalled (\d+)", line)
        if match:
            results["frames"] = dict(zip(("frames", "pulse_errors", "frame_errors", "port_errors", "stalled"),
                                         [int(value) for value in match.groups()]))
        match = re.match(r"SCAN_TB start seed (\d+) phase (\d+) enable (\d+) sync (\d+)", line)
        if match:
            results["start"] = dict(zip(("seed", "phase", "enable", "sync"), [int(value) for value in match.groups()]))
        unknown = re.match(r"SCAN_TB unknown chain (\d+) position (\d+)", line)
        if unknown:
            results["unknown"].append((int(unknown.group(1)), int(unknown.group(2))))
        if re.match(r"SCAN_TB (pulse_error|frame_error|port_error|stalled at|glitch)", line):
            results["lines"].append(line)
        if line.startswith("SCAN_TB done"):
            done = True
    if not done:
        raise Failure(f"{log}: the bench did not finish")
    return results


# PARTITION LEVEL
def run_partition(level, args, out):
    source = need(args.netlist) if args.netlist else \
        write_netlist(args.odb or level["odb"], os.path.join(out, PARTITION + ".v"), out, args.threads)
    netlist = Netlist(source, PARTITION)
    listed = read_chain_list(args.chains or level["chains"])
    failed = False

    chains = {}
    broken = []
    for chain in range(CHAINS):
        try:
            flops, inverted, lockup = trace(netlist, chain, ("port", f"scan_in[{chain}]", None))
            problems = check_segment(netlist, "partition", flops, lockup)
            if problems:
                raise Failure(f"chain {chain}: " + "; ".join(problems[:3]))
            chains[chain] = (flops, inverted, lockup)
        except Failure as error:
            print(f"scan_shift chain {chain}: FAIL {str(error).removeprefix(f'chain {chain}: ')}")
            broken.append(chain)
    if broken:
        raise Failure(f"chains {', '.join(map(str, broken))} cannot be traced, so nothing was simulated")
    failed |= not check_cover(netlist, [flops for flops, _, _ in chains.values()])
    failed |= not check_balance([len(flops) for flops, _, _ in chains.values()])

    netlist_copy = flavour_copy(source, os.path.join(out, PARTITION + "_rvt.v"))
    lengths = {chain: len(flops) for chain, (flops, _, _) in chains.items()}
    inversions = {chain: inverted for chain, (_, inverted, _) in chains.items()}
    arguments = plusargs(lengths, inversions, args.seed, args.wrong_expected)
    sources = simulation_sources(level, [netlist_copy], out)
    check = os.path.join(out, "verilator")
    activity = os.path.join(out, "activity")
    share = max(1, args.threads // 2)
    run_parallel({"verilator build": verilator_build(os.path.join(ROOT, level["bench"]), sources, check, share),
                  "activity build": verilator_build(os.path.join(ROOT, ACTIVITY_BENCH), sources, activity, share,
                                                    trace=True, random_start=True, quick=True)}, 2, args.timeout)
    vcd = os.path.join(out, "shift.vcd")
    run_parallel({"verilator": ([os.path.join(check, "simulation")] + arguments,
                                os.path.join(out, "verilator_run.log")),
                  "activity": ([os.path.join(activity, "simulation"), f"+vcd={vcd}", f"+cycles={args.vcd_frames}",
                                "+verilator+rand+reset+2", "+verilator+seed+303"],
                               os.path.join(out, "activity_run.log"))}, 2, args.timeout)
    verilator = bench_results(os.path.join(out, "verilator_run.log"))
    activity_log = open(os.path.join(out, "activity_run.log")).read()
    if "SCAN_ACTIVITY done" not in activity_log or os.path.getsize(need(vcd)) < 1000:
        raise Failure(f"the activity run did not finish or wrote no activity (log {out}/activity_run.log)")
    print(f"scan_shift activity: {args.vcd_frames} shift cycles of 5 ns in {os.path.relpath(vcd, ROOT)}, "
          f"design scope scan_activity_partition_tb.dut")
    icarus = bench_results(run_icarus(level, netlist_copy, arguments, out))

    unknown = {}
    for chain, (flops, inverted, lockup) in sorted(chains.items()):
        problems = compare_list(listed, chain, flops, inverted, lockup)
        names = set()
        for simulator, results in (("verilator", verilator), ("icarus", icarus)):
            result = results.get(chain)
            if result is None:
                problems.append(f"{simulator} gave no result")
                continue
            if result["shift_errors"]:
                problems.append(f"{simulator} {result['shift_errors']} shift errors, "
                                f"first in cycle {result['first_error']}")
            if result["unload_errors"]:
                problems.append(f"{simulator} {result['unload_errors']} errors after capture")
            positions = [position for number, position in results["unknown"] if number == chain]
            if len(positions) != result["unload_unknown"]:
                problems.append(f"{simulator} named {len(positions)} of {result['unload_unknown']} unknown bits")
            if positions:
                problems.append(f"{simulator} {len(positions)} unknown bits in the unload (captured by "
                                f"{first_names([flops[position] for position in positions])})")
            names.update(flops[position] for position in positions)
        unknown[chain] = sorted(names)
        failed |= bool(problems)
        detail = "; ".join(problems) if problems else \
            "every bit at scan_out after exactly the chain length, capture unloaded with no X in either simulator"
        print(f"scan_shift chain {chain}: {'FAIL' if problems else 'PASS'} {len(flops)} flops traced from "
              f"scan_in[{chain}], inverted {inverted}, lockup {lockup}: {detail}")
    failed |= report_unknown(unknown, chains, out)
    return failed


def check_cover(netlist, segments, prefix=""):
    scan_flops = {name for cell, name, _ in netlist.instances if SCAN_FLOP.match(cell)}
    on_chain = [name for flops in segments for name in flops]
    missing = scan_flops - set(on_chain)
    if missing or len(on_chain) != len(set(on_chain)):
        print(f"scan_shift structure{prefix}: FAIL {len(missing)} scan flops on no chain "
              f"({', '.join(sorted(missing)[:3])}), {len(on_chain) - len(set(on_chain))} on two chains")
        return False
    print(f"scan_shift structure{prefix}: every one of {len(scan_flops)} scan flops is on exactly one chain")
    return True


def check_balance(lengths):
    spread = max(lengths) / min(lengths) - 1
    verdict = "PASS" if spread <= BALANCE else "FAIL"
    print(f"scan_shift balance: {verdict} chains {min(lengths)} to {max(lengths)} flops, "
          f"longest {100 * spread:.1f}% over shortest (limit {100 * BALANCE:.0f}%)")
    return verdict == "PASS"


# TOP LEVEL
def top_netlist(args, level, out):
    blocks = {PARTITION: block_outputs(PARTITION_RTL)}
    if args.netlist:
        return Netlist(need(args.netlist), level["design"], blocks)
    source = write_netlist(args.odb or level["odb"], os.path.join(out, level["design"] + ".v"), out, args.threads)
    return Netlist(source, level["design"], blocks)


def report_hops(netlist):
    hops, problems = check_hops(netlist)
    for problem in problems:
        print(f"scan_shift hops: FAIL {problem}")
    if not problems:
        print(f"scan_shift hops: PASS scan_in to {PARTITIONS[0]} and every partition-to-partition hop of all "
              f"{CHAINS} chains through buffers and inverters only")
    return hops, not problems


def state_header(netlist, target):
    # Hierarchical names of the registers that the bench starts at random
    def escaped(name):
        return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else f"\\{name} "

    found = {"phase": {}, "enable": [], "sync": []}
    for cell, name, _ in netlist.instances:
        phase = PHASE_REGISTER.match(name)
        if phase:
            found["phase"][int(phase.group(1))] = (name, cell)
        elif ENABLE_REGISTER.match(name):
            found["enable"].append((name, cell))
        elif SYNC_REGISTER.match(name) and cell.startswith("DFF"):
            found["sync"].append((name, cell))
    registers = [found["phase"].get(index) for index in range(3)] + found["enable"] + sorted(found["sync"])
    if len(found["phase"]) != 3 or len(found["enable"]) != 1 or len(found["sync"]) != 2 or \
            any(not cell.startswith("DFFHQN") for _, cell in registers):
        raise Failure(f"phase counter, scan enable register or test_mode synchroniser not found as "
                      f"DFFHQN cells: {registers}")

    # A DFFHQN model stores the inverted state in IQN.
    lines = ["`define TOP_GROUP_CLOCK dut.scan_lockup_0.CLK",
             "`define START_STATE(PHASE_VALUE, ENABLE_VALUE, SYNC_VALUE) \\"]
    for index in range(3):
        lines.append(f"  dut.{escaped(registers[index][0])}.IQN = !PHASE_VALUE[{index}]; \\")
    lines.append(f"  dut.{escaped(registers[3][0])}.IQN = !ENABLE_VALUE; \\")
    lines.append(f"  dut.{escaped(registers[4][0])}.IQN = !SYNC_VALUE[0]; \\")
    lines.append(f"  dut.{escaped(registers[5][0])}.IQN = !SYNC_VALUE[1];")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_engine(level, args, out):
    failed = False
    netlist = top_netlist(args, level, out)
    hops, good = report_hops(netlist)
    failed |= not good
    if args.structure:
        return failed
    for problem in check_partition_pins(netlist):
        print(f"scan_shift partition pins: FAIL {problem}")
        failed = True

    if args.partition_netlist:
        partition_source = need(args.partition_netlist)
    else:
        partition_source = write_netlist(args.partition_odb, os.path.join(out, PARTITION + ".v"), out, args.threads)
    partition = Netlist(partition_source, PARTITION)
    listed = read_chain_list(args.chains or level["chains"])
    partition_listed = read_chain_list(args.partition_chains)

    # CHAINS
    chains = {}
    broken = []
    for chain in range(CHAINS):
        try:
            top_flops, top_inverted, lockup = trace(netlist, chain, ("cell", "u_part0", f"scan_out[{chain}]"))
            part_flops, part_inverted, part_lockup = trace(partition, chain, ("port", f"scan_in[{chain}]", None))
        except Failure as error:
            print(f"scan_shift chain {chain}: FAIL {str(error).removeprefix(f'chain {chain}: ')}")
            broken.append(chain)
            continue
        problems = check_segment(netlist, "engine", top_flops, lockup)
        problems += [f"partition: {problem}" for problem in check_segment(partition, "partition", part_flops, part_lockup)]
        problems += compare_list(listed, chain, top_flops, top_inverted, lockup)
        problems += [f"partition {problem}" for problem in
                     compare_list(partition_listed, chain, part_flops, part_inverted, part_lockup)]
        names = [f"{instance}/{name}" for instance in PARTITIONS for name in part_flops] + top_flops
        inverted = (4 * part_inverted + top_inverted + hops.get(chain, 0)) % 2
        chains[chain] = {"names": names, "inverted": inverted, "problems": problems,
                         "segments": (len(part_flops), len(top_flops)), "partition": part_flops}
    if broken:
        raise Failure(f"chains {', '.join(map(str, broken))} cannot be traced, so nothing was simulated")
    failed |= not check_cover(netlist, [chain["names"][-chain["segments"][1]:] for chain in chains.values()], " top")
    failed |= not check_cover(partition, [chain["partition"] for chain in chains.values()],
                              " partition")
    failed |= not check_balance([len(chain["names"]) for chain in chains.values()])

    # SIMULATION
    state_header(netlist, os.path.join(out, "scan_shift_engine_state.svh"))
    top_copy = flavour_copy(netlist.path, os.path.join(out, level["design"] + "_rvt.v"))
    partition_copy = flavour_copy(partition_source, os.path.join(out, PARTITION + "_rvt.v"))
    started = os.times().elapsed
    work = os.path.join(out, "verilator")
    sources = simulation_sources(level, [top_copy, partition_copy], out)
    run_parallel({"verilator build": verilator_build(os.path.join(ROOT, level["bench"]), sources, work, args.threads,
                                                     random_start=True, quick=True)}, 1, args.timeout)
    simulation = os.path.join(work, "simulation")
    print(f"scan_shift build: Verilator built the top and four partition netlists in "
          f"{os.times().elapsed - started:.0f} s")

    # A traced build of the top takes several times as long, so the activity
    # dump has a build of its own.
    activity = os.path.join(out, "activity")
    if args.activity:
        started = os.times().elapsed
        run_parallel({"activity build": verilator_build(os.path.join(ROOT, level["bench"]), sources, activity,
                                                        args.threads, trace=True, random_start=True, quick=True)}, 1, args.timeout)
        print(f"scan_shift build: traced build in {os.times().elapsed - started:.0f} s")

    lengths = {chain: len(entry["names"]) for chain, entry in chains.items()}
    inversions = {chain: entry["inverted"] for chain, entry in chains.items()}
    vcd = os.path.join(out, "shift.vcd")
    jobs = {}
    # Verilator is two-state, so an unknown shows as a captured bit that
    # differs between runs from different random initial states. Each such
    # bit agrees by chance between two runs half the time, so four are run.
    # They shift the same pattern, each from its own start of the phase
    # counter, so every chain is checked from four starts.
    captures = {"capture_a": 101, "capture_b": 202, "capture_c": 303, "capture_d": 404}
    for run_name, initial in captures.items():
        jobs[run_name] = ([simulation] + plusargs(lengths, inversions, args.seed, args.wrong_expected) +
                          ["+mode=capture", f"+start_seed={initial}", "+verilator+rand+reset+2",
                           f"+verilator+seed+{initial}"],
                          os.path.join(out, f"{run_name}.log"))
    for seed in args.start_seeds:
        jobs[f"start_{seed}"] = ([simulation] + plusargs(lengths, inversions, seed) +
                                 ["+mode=start", f"+frames={args.start_frames}", "+verilator+rand+reset+2",
                                  f"+verilator+seed+{seed}"], os.path.join(out, f"start_{seed}.log"))
    if args.activity:
        jobs["activity"] = ([os.path.join(activity, "simulation")] + plusargs(lengths, inversions, args.seed) +
                            ["+mode=shift", f"+vcd={vcd}", f"+vcd_frames={args.vcd_frames}",
                                 "+verilator+rand+reset+2", "+verilator+seed+505"], os.path.join(out, "activity.log"))
    started = os.times().elapsed
    run_parallel(jobs, args.threads, args.timeout)
    print(f"scan_shift runs: {len(jobs)} runs in {os.times().elapsed - started:.0f} s on {args.threads} threads")
    results = {name: bench_results(log) for name, (_, log) in jobs.items()}

    # GROUP PULSES
    covered = set()
    for name, result in results.items():
        frames = result.get("frames")
        start = result.get("start")
        if frames is None or start is None:
            print(f"scan_shift pulses {name}: FAIL no frame summary in {jobs[name][1]}")
            failed = True
            continue
        covered.add(start["phase"])
        bad = frames["pulse_errors"] or frames["frame_errors"] or frames["stalled"]
        failed |= bool(bad)
        detail = "; ".join(result["lines"][:3]) if bad else "exactly one pulse per group per frame in its own slot"
        if name.startswith("capture"):
            detail += ", two capture pulses for every group, withheld frames around them" if not bad else ""
        print(f"scan_shift pulses {name}: {'FAIL' if bad else 'PASS'} start phase {start['phase']} "
              f"enable {start['enable']} synchroniser {start['sync']:02b}, {frames['frames']} frames: {detail}")
    if not {5, 6, 7} <= covered:
        print(f"scan_shift pulses: FAIL the seeds started the phase counter only in {sorted(covered)}")
        failed = True
    if args.activity:
        if os.path.getsize(need(vcd)) < 1000:
            raise Failure(f"{vcd} holds no activity")
        print(f"scan_shift activity: {args.vcd_frames} frames of 5 ns (clk 1 ns) in {os.path.relpath(vcd, ROOT)}, "
              f"design scope scan_shift_engine_tb.dut")
    else:
        print("scan_shift activity: not asked for (--activity), so no shift.vcd of the top was written")

    # PORT
    capture_frame = 3 + 2 * max(lengths.values())
    for name in captures:
        frames = results[name].get("frames", {})
        if frames.get("stalled", 1) or frames.get("frames", 0) <= capture_frame + 3:
            print(f"scan_shift port {name}: FAIL not checked, the run did not reach the capture")
            failed = True
            continue
        port_errors = frames["port_errors"]
        if port_errors:
            print(f"scan_shift port {name}: FAIL scan_out is not low in {port_errors} samples while the "
                  f"internal scan enable is low")
            failed = True

    # CHAIN RESULTS
    unknown = {}
    for chain, entry in sorted(chains.items()):
        problems = list(entry["problems"])
        length = len(entry["names"])
        for name in captures:
            result = results[name].get(chain)
            if result is None:
                problems.append(f"{name} gave no result")
                continue
            if result["shift_errors"] or not result["checked"]:
                problems.append(f"{name} {result['shift_errors']} of {result['checked']} bits wrong, first in frame "
                                f"{result['first_error']}, data seen after {result['measured']} shifts")
        unloads = [results[name]["unload"].get(chain) for name in captures]
        positions = []
        if any(unload is None or len(unload) != length for unload in unloads):
            problems.append("no unload after the capture")
        else:
            positions = varying_positions(unloads)
            if positions:
                problems.append(f"{len(positions)} captured bits depend on the initial state "
                                f"({first_names([entry['names'][position] for position in positions])})")
        unknown[chain] = [entry["names"][position] for position in positions]
        failed |= bool(problems)
        part, top = entry["segments"]
        detail = "; ".join(problems) if problems else \
            (f"every bit at scan_out after exactly the chain length, capture unloaded with every bit equal "
             f"in the {len(captures)} random starts")
        print(f"scan_shift chain {chain}: {'FAIL' if problems else 'PASS'} {length} flops "
              f"(4 x {part} in the partitions, {top} at the top), inverted {entry['inverted']}: {detail}")
    failed |= report_unknown(unknown, chains, out)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="partition", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="scan-stitched database of the level")
    parser.add_argument("--netlist", help="scan-inserted netlist of the level, instead of --odb")
    parser.add_argument("--chains", help="chain list written by the scan stitch")
    parser.add_argument("--partition-odb", default="build/flow/spmv_partition/place.odb")
    parser.add_argument("--partition-netlist", help="partition netlist, instead of --partition-odb")
    parser.add_argument("--partition-chains", default="build/flow/spmv_partition/chains.txt")
    parser.add_argument("--structure", action="store_true", help="top level: the partition hops only")
    parser.add_argument("--out", help="default build/ownchecks/scan_shift/LEVEL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--start-seeds", type=int, nargs="+", default=list(range(2, 12)))
    parser.add_argument("--start-frames", type=int, default=40)
    parser.add_argument("--vcd-frames", type=int, default=300)
    parser.add_argument("--activity", action="store_true", help="top level: also the traced build and shift.vcd")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--wrong-expected", type=int, nargs=2, metavar=("CHAIN", "SAMPLE"),
                        help="invert the expected value of one sample of scan_out (a shift cycle of the partition, "
                             "a frame of the top), to show that the check fails on it")
    args = parser.parse_args()

    level = LEVELS[args.level]
    out = os.path.abspath(args.out or os.path.join("build/ownchecks/scan_shift", args.level))
    os.makedirs(out, exist_ok=True)
    try:
        if args.level == "partition":
            failed = run_partition(level, args, out)
        else:
            failed = run_engine(level, args, out)
    except (Failure, subprocess.TimeoutExpired) as error:
        print(f"scan_shift {args.level}: FAIL {error}")
        return 1

    print(f"scan_shift {args.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
