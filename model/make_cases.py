#!/usr/bin/env python3

import random
import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from spmv_model import (  # noqa: E402
    AUTOMATIC, DIRECTION, EDGE_BASE, EDGE_BEATS, FETCH_ID, LOAD_FRONTIER, LOAD_VECTOR, MASK,
    MIN_PLUS, OR_AND, PLUS_TIMES, PULL, PUSH, RECORDS_PER_BEAT, RESTART, ROWPTR_BASE, SEMIRING,
    START_STEP, STEP_END, STREAMED_PULL, THRESHOLD, VECTOR_BEATS, VERTICES, VISITED_CLEAR,
    WRITE_REGISTER, EDGE, Engine, Tile, beat, beats_from_records, config_record, edge_fields,
    edge_record, kind, records_of, step_end_record, zero,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
BANNER = "// made by model/make_cases.py"
DIRECTION_NAMES = {PULL: "pull", PUSH: "push", STREAMED_PULL: "streamed"}

# SCRIPT OPCODES
OP_END = 0x00
OP_SEND = 0x01
OP_QUEUE = 0x02
OP_STEP = 0x03
OP_WAIT_FETCH = 0x04
OP_WAIT_STEPS = 0x05
OP_KNOBS = 0x06
OP_HOLD = 0x07
OP_WAIT_RESPONSES = 0x08
OP_WAIT_RESULT_BEATS = 0x09
OP_WAIT_CYCLES = 0x0A
OP_RESET = 0x0B
OP_SCAN = 0x0C
OP_SEED = 0x0D
OP_WATCHDOG = 0x0E
OP_WAIT_FIFO = 0x0F
OP_MEMORY = 0x10
OP_FLOOR = 0x11
OP_RESULT_FLOOR = 0x12
OP_SWEEP_SPAN = 0x13
OP_TAKE_SPAN = 0x14
OP_FIRST_ACCESS = 0x15

# SWEEP SPAN
SPAN_RECORD = 1
SPAN_REPEAT = 2

# HOLD PORTS
HOLD_EDGE = 1
HOLD_RESULT = 2
HOLD_FETCH = 4

# FIGURES
FIGURE_PULL = 1
FIGURE_PULL_RANDOM_ORDER = 2
FIGURE_PUSH = 3
FIGURE_DEGREE_4 = 4
FIGURE_DEGREE_8 = 5
FIGURE_CROWDED = 6

# Half the records of every stretch of the crowded tile go to one bank, which
# takes one update a cycle, so a stretch runs at about two edges a cycle. An
# occupancy copy that holds updates back without need drops below 90% of that.
FLOORS = {FIGURE_CROWDED: 1800}

# The sweep tile fills rows 0 to 15 of every partition, whose 1,024 results
# fill the next frontier queue, and entries 8 to 11 of every later row.
# Compacting two results a cycle, the sweep sends such a row in two cycles and
# the step runs near 6,000 results a kilocycle at the port. A sweep that needs
# a third cycle for each of those rows falls below 5,000.
SWEEP_FULL_ROWS = 16
SWEEP_ENTRIES = (8, 9, 10, 11)
SWEEP_RESULT_FLOOR = 5300

# Every beat of the paced stream reads each source bank once, so the gather
# issues it whole in one cycle, and gives each partition two updates on two
# different banks, which the distributor sends together four cycles later.
# Each lane buffer then has four of its five entries reserved, no update
# queue fills, and the ingress takes a beat in every cycle. The paced beats
# and the step-end beat behind them span exactly one cycle each.
PACED_BEATS = 64

# Lane pairs of the second paced stream, partition p taking pair p of each
# segment. Over the eight segments each of lanes 1 to 6 is once the lower
# lane of every partition, so the second grant comes from each of them while
# the upper lane holds the first.
LANE_PAIRS = [
    ((1, 7), (5, 6), (3, 4), (0, 2)),
    ((2, 3), (4, 7), (5, 6), (0, 1)),
    ((3, 4), (1, 7), (0, 2), (5, 6)),
    ((4, 5), (0, 3), (1, 2), (6, 7)),
    ((5, 7), (3, 6), (0, 1), (2, 4)),
    ((6, 7), (0, 1), (2, 4), (3, 5)),
    ((0, 1), (2, 3), (6, 7), (4, 5)),
    ((0, 3), (6, 7), (4, 5), (1, 2)),
]
PAIR_REPEATS = 8

# FIRST ACCESSES AFTER A RESET
# Edges from the start packet to the first request of a pull step, and to the
# summary of a pull step of no beats, as doc/interface.rst states them.
FIRST_FETCH_EDGES = 5
EMPTY_SUMMARY_EDGES = 151

# The edge port opens on edge 135 after the release. With nothing to drain,
# the first restart is taken there and the second, which ends the discard
# state, on the edge after it.
PORT_OPEN_EDGE = 135

# PACKET FRAMING AFTER A RESET
# Record 0 of a restart header with other fields set, and the payload beat
# of a vector load that a power-up reset interrupts.
RESTART_LOOKALIKE = 0x3ABC_0000_0000_4D05
INTERRUPT_BEAT = 20

# Row-pointer beats read as a pull step's edge array from EDGE_BASE 0
POINTER_PULL_BEATS = 64

# Test mode left inside the withheld frame that follows the rise of scan_en.
# The length must be 1 modulo 5 so that the frame after the last scan_en
# sample holds the edge at which the synchronised test_mode falls.
TEST_MODE_LEAVE_CYCLES = 61

# Test mode entered again after that exit, with the reset released on entry
# so that the edge port counts every capture pulse of frame 0
TEST_MODE_ENTRY_CYCLES = 400


class Run:
    """One bench run: what the controller sends, what memory holds and what must come back."""

    def __init__(self, name, seed, watchdog_cycles, junk=False):
        self.name = name
        self.rng = random.Random(seed)
        self.junk = junk
        self.engine = Engine()
        self.script = []
        self.stream = []
        self.regions = []
        self.expect = []
        self.results = []
        self.steps = 0
        self.tile = None
        self.directions = []
        self.op(OP_SEED, seed)
        self.op(OP_WATCHDOG, watchdog_cycles)

    def op(self, code, argument=0):
        self.script.append((code << 56) | argument)

    # MEMORY

    def place_tile(self, tile, edge_base, rowptr_base=None):
        """Loads the tile's image into the bench memory, which unmaps the tile before it."""
        self.op(OP_MEMORY, tile.number)
        self.regions.append((tile.number, edge_base, len(tile.edge_beats), 0))
        if rowptr_base is not None:
            self.regions.append((tile.number, rowptr_base, len(tile.rowptr_beats), len(tile.edge_beats)))

    def use_tile(self, tile):
        """Maps a tile placed earlier back into the bench memory."""
        self.op(OP_MEMORY, tile.number)

    # EDGE STREAM

    def send(self, beats, wait=True, lasts=None):
        """lasts gives edge_tlast for each beat; by default every beat is a one-beat packet."""
        lasts = lasts or [1] * len(beats)
        assert len(lasts) == len(beats)
        self.stream.extend((last << 512) | beat_value for beat_value, last in zip(beats, lasts))
        self.op(OP_SEND if wait else OP_QUEUE, len(beats))

    def send_packet(self, beats, wait=True):
        self.send(beats, wait, [0] * (len(beats) - 1) + [1])

    def header(self, opcode, register=0, value=0):
        filler = []
        if self.junk:
            filler = [self.rng.getrandbits(64) for _ in range(RECORDS_PER_BEAT - 1)]
        return beat([config_record(opcode, register, value)] + filler)

    def restart(self, wait=True):
        """Two restart packets. The first is taken as a whole one-beat packet only when the beat
        before it had edge_tlast high, and the second one always is."""
        self.send([self.header(RESTART), self.header(RESTART)], wait)
        self.engine.restart()

    def write(self, register, value, wait=True, applied=True):
        self.send([self.header(WRITE_REGISTER, register, value)], wait)
        if applied and not self.engine.discarding:
            self.engine.write_register(register, value)

    def configure(self, **registers):
        names = {"semiring": SEMIRING, "mask": MASK, "direction": DIRECTION, "threshold": THRESHOLD,
                 "edge_base": EDGE_BASE, "edge_beats": EDGE_BEATS, "rowptr_base": ROWPTR_BASE,
                 "fetch_id": FETCH_ID}
        for name, value in registers.items():
            self.write(names[name], value)

    def clear_visited(self, wait=True):
        self.write(VISITED_CLEAR, 0, wait)

    def load_frontier(self, vertices, wait=True, applied=True):
        vertices = sorted(set(vertices))
        entries = list(vertices) + [self.rng.getrandbits(16) for _ in range(-len(vertices) % 32)]
        payload = []
        for start in range(0, len(entries), 32):
            payload.append(sum(entry << (16 * lane) for lane, entry in enumerate(entries[start:start + 32])))
        self.send_packet([self.header(LOAD_FRONTIER, 0, len(vertices))] + payload, wait)
        if applied and not self.engine.discarding:
            self.engine.load_frontier(vertices)

    def load_vector(self, values, wait=True, applied=True):
        values = list(values)
        payload = [sum(values[32 * index + lane] << (16 * lane) for lane in range(32))
                   for index in range(VECTOR_BEATS)]
        self.send_packet([self.header(LOAD_VECTOR)] + payload, wait)
        if applied and not self.engine.discarding:
            self.engine.load_vector(values)

    # STEPS

    def expect_step(self, results, summary):
        self.expect.append(summary)
        self.expect.append(len(results))
        self.results.extend((vertex << 16) | value for vertex, value in sorted(results.items()))
        self.steps += 1

    def start_step(self, tile=None, streamed=None, figure=0, wait_fetch=True, clear_visited=False,
                   result_floor=0, take_cycles=0):
        """Sends the start packet, answers the fetches and queues the expected results.

        With clear_visited, the VISITED_CLEAR write goes in the beat just before the start."""
        tile = tile or self.tile
        if result_floor:
            self.op(OP_RESULT_FLOOR, result_floor)
        if clear_visited:
            self.engine.write_register(VISITED_CLEAR, 0)
        direction = self.engine.direction()
        if direction == PULL:
            responses = len(tile.edge_beats)
        elif direction == PUSH:
            responses = self.engine.push_response_beats(tile)
        else:
            responses = 0
        self.op(OP_STEP, (responses << 16) | (figure << 8) | direction)
        if figure in FLOORS:
            self.op(OP_FLOOR, FLOORS[figure])

        beats = [self.header(START_STEP)]
        if clear_visited:
            beats.insert(0, self.header(WRITE_REGISTER, VISITED_CLEAR, 0))
        lasts = [1] * len(beats)
        if direction == STREAMED_PULL:
            if take_cycles:
                skip = len(beats)
                self.op(OP_TAKE_SPAN, (take_cycles << 24) | (len(streamed) << 8) | skip)
            beats.extend(streamed)
            lasts.extend(int(STEP_END in map(kind, records_of(beat_value))) for beat_value in streamed)
        self.send(beats, lasts=lasts)
        if wait_fetch and direction != STREAMED_PULL:
            self.op(OP_WAIT_FETCH)

        _, (results, summary) = self.engine.run_step(tile, streamed)
        self.directions.append(f"{DIRECTION_NAMES[direction]} {len(results)}")
        self.expect_step(results, summary)
        return direction, results

    def wait_results(self):
        self.op(OP_WAIT_STEPS, self.steps)

    # BENCH CONTROLS

    def knobs(self, edge_gap=0, result_stall=0, fetch_stall=0, response_delay=0):
        self.op(OP_KNOBS, edge_gap | (result_stall << 8) | (fetch_stall << 16) | (response_delay << 24))

    def hold(self, ports, cycles):
        self.op(OP_HOLD, (cycles << 8) | ports)

    def reset(self, cycles, abandon=False, withdraw=False, ahead=None):
        """With withdraw, the packet beat on offer is taken back as rst_n falls. A one-beat packet
        given as ahead is put on the stream in front of everything still owed, while rst_n is low."""
        flags = (int(ahead is not None) << 2) | (int(withdraw) << 1) | int(abandon)
        self.op(OP_RESET, (flags << 16) | cycles)
        if ahead is not None:
            self.stream.append((1 << 512) | ahead)
        self.engine.reset()

    def test_mode(self, cycles, reset_inside=False, leave_scanning=False, release_at_entry=False):
        self.op(OP_SCAN, (int(release_at_entry) << 34) | (int(leave_scanning) << 33) | (int(reset_inside) << 32)
                | cycles)
        if reset_inside:
            self.engine.reset()

    def first_access(self, fetch=0, result=0, restart=0):
        """Edges after the restart's own edge at which the first request and the first result beat
        must be taken, and the edge after the release that must take the restart ending the discard
        state. 0 leaves a check out."""
        self.op(OP_FIRST_ACCESS, (restart << 32) | (result << 16) | fetch)

    def end(self):
        self.wait_results()
        self.op(OP_END)

    # OUTPUT

    def write_files(self):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        region_words = []
        for number, base, count, offset in self.regions:
            region_words.extend([(number << 56) | base, (count << 32) | offset])
        files = {"script.hex": (self.script, 16), "stream.hex": (self.stream, 129),
                 "regions.hex": (region_words, 16),
                 "expect.hex": (self.expect, 16), "results.hex": (self.results, 8)}
        for name, (words, digits) in files.items():
            write_hex(folder / name, words, digits)


def write_hex(path, words, digits):
    lines = [BANNER] + [format(word, f"0{digits}x") for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_tile(path, beats):
    """One beat a line, as eight records with the kind moved to the low four bits.

    Edge records then need ten hex digits instead of sixteen, which keeps the
    tiles small enough to commit. The bench rotates each record back."""
    lines = [BANNER]
    for beat_value in beats:
        lines.append(" ".join(format(((record << 4) | (record >> 60)) & ((1 << 64) - 1), "x")
                              for record in records_of(beat_value)))
    path.write_text("\n".join(lines) + "\n")


# TILES

def uniform_edges(rng, count):
    pairs = set()
    while len(pairs) < count:
        pairs.add((rng.randrange(VERTICES), rng.randrange(VERTICES)))
    return [(source, destination, rng.randrange(256)) for source, destination in sorted(pairs)]


def workload_edges():
    """The queue model's tile, so that the bench figure and the model figure describe one tile."""
    from queue_model import uniform_tile

    source, destination = uniform_tile()
    rng = random.Random(16)
    return [(int(a), int(b), rng.randrange(256)) for a, b in zip(source, destination)]


def shuffled_tile(edges):
    from queue_model import ORDER_SEED

    order = np.random.default_rng(ORDER_SEED).permutation(len(edges))
    return Tile([edge_record(*edges[index]) for index in order])


def tile_edges(tile):
    return [edge_fields(record) for record in tile.records if kind(record) == EDGE]


def pull_only(tile):
    tile.rowptr_beats = None
    return tile


def push_tile(rng):
    """Mostly short lists packed across beats, and 256 vertices of degree 16."""
    wide = set(rng.sample(range(VERTICES), 256))
    edges = []
    for vertex in range(VERTICES):
        degree = 16 if vertex in wide else rng.choice([0, 0, 1, 1, 2, 3, 4])
        for destination in rng.sample(range(VERTICES), degree):
            weight = rng.randrange(1, 256) if rng.random() > 0.05 else 0
            edges.append((vertex, destination, weight))

    # Filler records between lists, which every step must skip
    gaps = {vertex: [rng.choice([0, step_end_record()])] for vertex in rng.sample(range(VERTICES), 40)}
    return Tile.grouped(edges, gaps), sorted(wide)


def barrier_tile(rng):
    """Short lists, with the barrier vertex's single record closing its beat and the next beat
    opening with a step end before the follower's list."""
    barrier, follower = 4001, 4002
    barrier_destination = 2048 * 2 + 16 * 3 + 4 * 1 + 2
    assert (barrier_destination >> 4) & 0x7F < 4
    edges = []
    for vertex in range(VERTICES):
        degree = 1 if vertex in (barrier, follower) else rng.choice([0, 1, 2])
        destinations = [barrier_destination] if vertex == barrier else rng.sample(range(VERTICES), degree)
        edges.extend((vertex, destination, rng.randrange(1, 256)) for destination in destinations)

    trial = Tile.grouped(edges)
    slot = trial.lists[barrier][0] % RECORDS_PER_BEAT
    gaps = {barrier: [0] * ((RECORDS_PER_BEAT - 1 - slot) % RECORDS_PER_BEAT), follower: [step_end_record()]}
    tile = Tile.grouped(edges, gaps)
    assert tile.lists[barrier][0] % RECORDS_PER_BEAT == RECORDS_PER_BEAT - 1
    assert tile.lists[follower][0] % RECORDS_PER_BEAT == 1
    return tile, barrier, follower


def crowded_edges(rng, count):
    """Half the destinations on one accumulator bank and half uniform. The tile is grouped by
    source, and the crowded bank moves through all 16 banks of the four partitions, one per
    512 sources, so that every bank's occupancy copy runs full in turn."""
    pairs = set()
    while len(pairs) < count:
        source = rng.randrange(VERTICES)
        if len(pairs) % 2:
            part, bank = divmod(source * 16 // VERTICES, 4)
            destination = 2048 * part + 16 * rng.randrange(128) + 4 * bank + rng.randrange(4)
        else:
            destination = rng.randrange(VERTICES)
        pairs.add((source, destination))
    return [(source, destination, rng.randrange(256)) for source, destination in sorted(pairs)]


def sweep_edges(rng, sources_each):
    """Edges to every destination of the full sweep rows and to the chosen entries of the others,
    the same rows in every partition."""
    edges = []
    for destination in range(VERTICES):
        if (destination % 2048) // 16 < SWEEP_FULL_ROWS or destination % 16 in SWEEP_ENTRIES:
            edges.extend((source, destination, rng.randrange(256))
                         for source in rng.sample(range(VERTICES), sources_each))
    return edges


def dense_edges(rng, sources):
    """One edge into every destination from a few sources, so that a frontier of
    those sources gives a result at every vertex and the sweep runs full."""
    chosen = sorted(rng.sample(range(VERTICES), sources))
    return [(rng.choice(chosen), destination, rng.randrange(1, 256)) for destination in range(VERTICES)], chosen


def streamed_beats(rng, edges, frontier):
    """The frontier's edges in random order, closed by a step end inside the last beat."""
    records = [edge_record(*edge) for edge in edges if edge[0] in frontier]
    rng.shuffle(records)
    records.append(step_end_record())
    return beats_from_records(records)


def bank_sources(values):
    """The vertices of each source bank whose value is not zero, lane L reading bank L."""
    return [[vertex for vertex in range(VERTICES)
             if (vertex >> 2) % 8 == lane and values[vertex] != zero(MIN_PLUS)]
            for lane in range(RECORDS_PER_BEAT)]


def paced_beats(rng, values, count):
    """Lane L reads source bank L and writes partition L / 2, and a partition's two lanes
    use banks two apart, which move on by one bank every beat. No source holds zero."""
    sources = bank_sources(values)
    records = []
    for index in range(count):
        for lane in range(RECORDS_PER_BEAT):
            source = rng.choice(sources[lane])
            bank = (index + 2 * (lane % 2)) % 4
            destination = 2048 * (lane // 2) + 16 * rng.randrange(128) + 4 * bank + rng.randrange(4)
            records.append(edge_record(source, destination, rng.randrange(256)))
    return beats_from_records(records) + [beat([step_end_record()])]


def paired_beats(rng, values, pairs, count):
    """Paced beats with the lanes of each partition taken from pairs, in count pairs of beats per
    segment. The first beat of a pair holds only the lower lane of every pair, which leaves each
    partition's rotating pointer between its two lanes, and the second holds both lanes. A second
    grant lost there stays lost, because the lower lane gets an update in every beat."""
    sources = bank_sources(values)
    records = []
    for segment in pairs:
        for index in range(2 * count):
            slots = [0] * RECORDS_PER_BEAT
            for part, lanes in enumerate(segment):
                for side, lane in enumerate(lanes if index % 2 else lanes[:1]):
                    bank = (index + 2 * side) % 4
                    destination = 2048 * part + 16 * rng.randrange(128) + 4 * bank + rng.randrange(4)
                    slots[lane] = edge_record(rng.choice(sources[lane]), destination, rng.randrange(256))
            records.extend(slots)
    return beats_from_records(records) + [beat([step_end_record()])]


def headed_vector(rng, heads):
    """Vector payload whose beats have an edge record in record 0, except the beats keyed in
    heads, whose record 0 is the record given."""
    values = [rng.randrange(0x10000) for _ in range(VERTICES)]
    for index in range(VECTOR_BEATS):
        if index in heads:
            for lane in range(4):
                values[32 * index + lane] = (heads[index] >> (16 * lane)) & 0xFFFF
        else:
            values[32 * index + 3] = (EDGE << 12) | (values[32 * index + 3] & 0x0FFF)
    return values


def pointer_decoy():
    """The row-pointer beat of vertices 0 to 7, all of degree 0, with a restart header in record 0."""
    tile = Tile([], {})
    rows = records_of(tile.rowptr_beats[0])
    rows[0] = RESTART_LOOKALIKE
    tile.rowptr_beats = [beat(rows)]
    return tile


def random_values(rng, semiring, low=0, high=0x7FFF):
    if semiring == OR_AND:
        return [1] * VERTICES
    values = [rng.randint(low, high) for _ in range(VERTICES)]

    # Some min-plus sources sit just under infinity, so that their sums saturate.
    if semiring == MIN_PLUS:
        for vertex in rng.sample(range(VERTICES), VERTICES // 16):
            values[vertex] = rng.randint(0xFF00, 0xFFFE)
    return values


# RUNS

def pull_run(name, seed, tile, figures, result_floors=None, paced=False):
    run = Run(name, seed, watchdog_cycles=100000)
    result_floors = result_floors or [0] * len(figures)
    vector_rng = random.Random(100)
    values = random_values(vector_rng, MIN_PLUS)
    for vertex in vector_rng.sample(range(VERTICES), 80):
        values[vertex] = zero(MIN_PLUS)

    run.reset(8)
    for index, (tile, figure, result_floor) in enumerate(zip(tile, figures, result_floors)):
        edge_base = 0x12345607 + 0x100000 * index
        run.place_tile(tile, edge_base)
        if index == 0:
            run.restart()
            run.configure(semiring=MIN_PLUS, mask=0, direction=PULL, fetch_id=0xA)
        run.configure(edge_base=edge_base, edge_beats=len(tile.edge_beats))
        run.load_frontier(range(VERTICES))
        run.load_vector(values)
        run.start_step(tile, figure=figure, result_floor=result_floor)
        run.wait_results()

    # Streamed pull at one beat a cycle, then again with the lanes of each
    # partition on either side of its rotating pointer
    if paced:
        run.write(DIRECTION, STREAMED_PULL)
        for streamed in (paced_beats(run.rng, values, PACED_BEATS),
                         paired_beats(run.rng, values, LANE_PAIRS, PAIR_REPEATS)):
            run.load_frontier(range(VERTICES))
            run.load_vector(values)
            run.start_step(streamed=streamed, take_cycles=len(streamed))
            run.wait_results()
    run.end()
    return run


def push_run(tile, wide):
    run = Run("push", 3, watchdog_cycles=60000)
    run.tile = tile
    run.place_tile(tile, 0x3FFF0000, 0x3FFFFC00)
    run.reset(8)
    run.restart()
    run.configure(semiring=PLUS_TIMES, direction=PUSH, edge_base=0x3FFF0000,
                  edge_beats=len(tile.edge_beats), rowptr_base=0x3FFFFC00, fetch_id=3)

    # Degree-16 lists
    run.load_frontier(wide)
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 300))
    run.start_step(figure=FIGURE_PUSH)
    run.wait_results()

    # Lists sharing beats, push then pull
    shared = [vertex for vertex in range(1000, 1300) if tile.lists.get(vertex, (0, 0))[1] in (1, 2, 3, 4)]
    values = random_values(run.rng, PLUS_TIMES, 1, 2000)
    for direction in (PUSH, PULL):
        run.write(DIRECTION, direction)
        run.load_frontier(shared)
        run.load_vector(values)
        run.start_step()

    # Push from the swapped frontier
    run.write(DIRECTION, AUTOMATIC)
    run.write(THRESHOLD, 1024)
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 100))
    run.start_step()
    run.end()
    return run


def barrier_run(tile, barrier, follower):
    run = Run("barrier", 9, watchdog_cycles=20000)
    run.tile = tile
    edge_base, rowptr_base = 0x00004321, 0x00008000
    run.place_tile(tile, edge_base, rowptr_base)
    run.reset(8)
    run.restart()
    run.configure(semiring=PLUS_TIMES, direction=PUSH, edge_base=edge_base,
                  edge_beats=len(tile.edge_beats), rowptr_base=rowptr_base, fetch_id=6)
    run.knobs(response_delay=40)
    values = [0] * VERTICES
    values[barrier] = 7
    for frontier in ([barrier], [barrier, follower], [barrier]):
        run.load_frontier(frontier)
        run.load_vector(values)
        run.start_step()
        run.wait_results()
        values[barrier] += 1
    run.end()
    return run


def semiring_run(tile):
    run = Run("semirings", 4, watchdog_cycles=80000, junk=True)
    run.tile = tile
    edge_base, rowptr_base = 0x00000FC9, 0x00020000
    run.place_tile(tile, edge_base, rowptr_base)

    # Min-plus right after reset
    run.reset(3)
    run.restart()
    run.configure(semiring=MIN_PLUS, mask=0, direction=AUTOMATIC, threshold=64, edge_base=edge_base,
                  edge_beats=len(tile.edge_beats), rowptr_base=rowptr_base, fetch_id=9)

    # Unknown addresses whose low bits name EDGE_BASE and VISITED_CLEAR, ignored
    run.write(0x0C, 0x3FFFFFFF)
    run.write(0x88, 0)
    run.load_frontier(run.rng.sample(range(VERTICES), 40))
    run.load_vector(random_values(run.rng, MIN_PLUS, 0, 0xFFF0))
    run.start_step()

    # Or-and, masked, from the swapped frontier
    run.configure(semiring=OR_AND, mask=1)
    run.clear_visited()
    run.load_vector(random_values(run.rng, OR_AND))
    run.start_step()

    # Min-plus, masked, visited bits kept
    run.write(SEMIRING, MIN_PLUS)
    run.load_vector(random_values(run.rng, MIN_PLUS))
    run.start_step()

    # Plus-times on a large frontier
    run.configure(semiring=PLUS_TIMES, mask=0)
    run.load_frontier(run.rng.sample(range(VERTICES), 3000))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 0, 600))
    run.start_step()

    # Reserved code 3
    run.configure(semiring=3)
    run.load_frontier(run.rng.sample(range(VERTICES), 500))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 0, 0xFFFF))
    run.start_step()
    run.end()
    return run


def bfs_run(tile, edges):
    run = Run("bfs", 10, watchdog_cycles=120000, junk=True)
    run.tile = tile
    edge_base, rowptr_base = 0x01000FFF, 0x02000000
    run.place_tile(tile, edge_base, rowptr_base)
    run.reset(4)
    run.restart()
    run.configure(semiring=OR_AND, mask=1, direction=AUTOMATIC, threshold=300, edge_base=edge_base,
                  edge_beats=len(tile.edge_beats), rowptr_base=rowptr_base, fetch_id=2)

    # A whole search with one streamed level, then the start of another after a visited clear
    for root, streamed_level, levels in ((5, 3, VERTICES), (6000, 1, 3)):
        run.clear_visited()
        run.load_frontier([root])
        level = 0
        while run.engine.frontier and level < levels:
            run.write(DIRECTION, STREAMED_PULL if level == streamed_level else AUTOMATIC)
            run.load_vector(random_values(run.rng, OR_AND))
            if level == streamed_level:
                run.start_step(streamed=streamed_beats(run.rng, edges, run.engine.frontier))
            else:
                run.start_step()
            level += 1

    # A start in the beat right behind a visited clear must wait for the clear. The streamed
    # step is short enough to reach its sweep before a clear that was not waited for has
    # finished, and its frontier reaches vertices of partition 0 that the last search visited.
    revisits = sorted({source for source, destination, weight in edges
                       if destination < 2048 and destination in run.engine.visited and weight != 0})
    run.load_frontier([6000] + revisits[:6])
    run.load_vector(random_values(run.rng, OR_AND))
    run.write(DIRECTION, STREAMED_PULL)
    run.start_step(streamed=streamed_beats(run.rng, edges, run.engine.frontier), clear_visited=True)
    run.end()
    return run


def packet_wait_run(tile, edges):
    run = Run("packet_wait", 5, watchdog_cycles=120000, junk=True)
    run.tile = tile
    edge_base, rowptr_base = 0x0000F03D, 0x0000A000
    run.place_tile(tile, edge_base, rowptr_base)
    run.reset(5)
    run.knobs(edge_gap=80, result_stall=100, fetch_stall=80, response_delay=3)
    run.restart()
    run.configure(semiring=MIN_PLUS, mask=0, direction=PULL, threshold=8191, edge_base=edge_base,
                  edge_beats=len(tile.edge_beats), rowptr_base=rowptr_base, fetch_id=0xF)
    run.load_frontier(run.rng.sample(range(VERTICES), 2500))
    run.load_vector(random_values(run.rng, MIN_PLUS))
    run.start_step()

    # The semiring write waits behind a held sweep and must not reach the old step
    run.hold(HOLD_RESULT, 300)
    run.write(SEMIRING, PLUS_TIMES)

    # Full queue: push at exactly 1,024, then pull on the overflowed frontier
    run.write(DIRECTION, AUTOMATIC)
    run.load_frontier(run.rng.sample(range(VERTICES), 1024))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 0, 400))
    direction, _ = run.start_step()
    assert direction == PUSH
    run.hold(HOLD_RESULT, 100)
    run.configure(semiring=OR_AND, mask=1)
    run.load_vector(random_values(run.rng, OR_AND))
    direction, _ = run.start_step()
    assert direction == PULL

    # Streamed pull
    run.configure(semiring=MIN_PLUS, mask=0, direction=STREAMED_PULL)
    frontier = run.rng.sample(range(VERTICES), 400)
    run.load_frontier(frontier)
    run.load_vector(random_values(run.rng, MIN_PLUS))
    run.start_step(streamed=streamed_beats(run.rng, edges, set(frontier)))

    # One over the queue, then an empty frontier
    run.configure(semiring=PLUS_TIMES, direction=AUTOMATIC)
    run.load_frontier(run.rng.sample(range(VERTICES), 1025))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 0, 0xFFFF))
    direction, _ = run.start_step()
    assert direction == PULL
    run.load_frontier([])
    run.load_vector(random_values(run.rng, PLUS_TIMES))
    direction, _ = run.start_step()
    assert direction == PUSH

    # Masked min-plus, the next vector load waiting on a held sweep
    run.configure(semiring=MIN_PLUS, mask=1)
    run.clear_visited()
    run.load_frontier(run.rng.sample(range(VERTICES), 300))
    run.load_vector(random_values(run.rng, MIN_PLUS))
    run.start_step()
    run.hold(HOLD_RESULT, 200)
    run.load_vector(random_values(run.rng, MIN_PLUS))
    run.start_step()
    run.end()
    return run


def reset_run(name, seed, tile, low_cycles, crowded, swept, decoy):
    run = Run(name, seed, watchdog_cycles=150000)
    run.tile = tile
    edge_base, rowptr_base = 0x00100000, 0x00200000
    run.place_tile(tile, edge_base, rowptr_base)
    config = dict(edge_base=edge_base, edge_beats=len(tile.edge_beats), rowptr_base=rowptr_base, fetch_id=5)
    stalled = HOLD_EDGE | HOLD_RESULT | HOLD_FETCH

    # The same tile's row pointers also sit at beat 0, where ROWPTR_BASE
    # points after a reset
    run.regions.append((tile.number, 0, len(tile.rowptr_beats), len(tile.edge_beats)))

    def fresh_start(semiring, direction, frontier):
        run.restart()
        run.configure(semiring=semiring, mask=0, direction=direction, **config)
        run.load_frontier(frontier)
        run.load_vector(random_values(run.rng, semiring, 0, 900))

    # Reference sweep, repeated after the reset in a held sweep below. Every
    # vertex gets a result, so once the next frontier queue is full each
    # partition sends two results a cycle and the sweep runs on its result
    # credits.
    swept_base = 0x00600000
    swept_tile, swept_sources = swept
    swept_values = random_values(run.rng, MIN_PLUS, 0, 0x7FFF)

    def swept_step(span, registers):
        run.use_tile(swept_tile)
        run.configure(**registers, edge_base=swept_base, edge_beats=len(swept_tile.edge_beats))
        run.load_frontier(swept_sources)
        run.load_vector(swept_values)
        run.op(OP_SWEEP_SPAN, span)
        run.start_step(swept_tile)
        run.wait_results()
        run.use_tile(tile)

    # A start packet and a step end sent ahead of the restarts, which the
    # discard state must swallow. A step started on them would show on the
    # result port with no step expected. With nothing owed and no restart
    # before the port opens, the first of the two restarts behind them ends
    # the discard state.
    def drained_step():
        run.send([run.header(START_STEP), beat([step_end_record()])], wait=False)

    def drained_restart_edge(drained):
        return PORT_OPEN_EDGE + drained + 2

    # Power-up, then a vector load cut by a 3-cycle reset with payload beat
    # 20 on offer. Record 0 of every payload beat reads as an edge record
    # except in beat 150, a restart header, and beat 151, a write of 3 to
    # DIRECTION. Beats 20 to 255 drain after the release with the start
    # packet and the step end behind them. The reference sweep that follows
    # writes only EDGE_BASE and EDGE_BEATS, so it is an automatic pull under
    # min-plus only with every register at its reset value.
    run.reset(6)
    run.place_tile(swept_tile, swept_base)
    run.restart()
    run.load_frontier(range(VERTICES))
    heads = {150: RESTART_LOOKALIKE, 151: config_record(WRITE_REGISTER, DIRECTION, 3)}
    run.load_vector(headed_vector(run.rng, heads), wait=False, applied=False)

    # The reset op acts one cycle after the wait ends, and a payload beat is
    # taken in that cycle.
    run.op(OP_WAIT_FIFO, VECTOR_BEATS - INTERRUPT_BEAT + 1)
    run.reset(3)
    drained_step()
    run.restart(wait=False)
    run.first_access(restart=drained_restart_edge(VECTOR_BEATS - INTERRUPT_BEAT))
    swept_step(SPAN_RECORD, {})

    # A restart outside the discard state changes nothing
    fresh_start(MIN_PLUS, PULL, run.rng.sample(range(VERTICES), 2000))
    run.start_step()
    run.wait_results()

    # Fetch phase of a push step, fetch data still owed
    run.configure(semiring=PLUS_TIMES, direction=PUSH)
    run.load_frontier(run.rng.sample(range(VERTICES), 300))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 900))
    run.start_step(wait_fetch=False)
    run.op(OP_WAIT_RESPONSES, 12)
    run.hold(stalled, 100000)
    run.op(OP_WAIT_CYCLES, 8)
    run.reset(low_cycles, abandon=True)
    fresh_start(PLUS_TIMES, PUSH, run.rng.sample(range(VERTICES), 300))
    run.start_step()
    run.wait_results()

    # Sweep, results held and a packet waiting, after a masked step that
    # set visited bits across the tile. Every register then differs from its
    # reset value.
    run.configure(semiring=PLUS_TIMES, direction=PUSH, mask=1, threshold=8191)
    for held in (False, True):
        run.load_frontier(run.rng.sample(range(VERTICES), 1000))
        run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 900))
        run.start_step()
        if not held:
            run.wait_results()
    run.op(OP_WAIT_RESULT_BEATS, 3)
    run.hold(stalled & ~HOLD_EDGE, 100000)
    run.write(SEMIRING, OR_AND, wait=False, applied=False)
    run.op(OP_WAIT_CYCLES, 10)
    run.reset(low_cycles, abandon=True)

    # Reset state. The restarts, a frontier load and the start are queued
    # before the port opens, so each beat follows the one before it in the
    # next cycle. With registers at their reset values the step is an
    # automatic pull (THRESHOLD 0) of no beats, numbered 0, whose summary
    # comes on the stated edge.
    run.restart(wait=False)
    run.load_frontier(run.rng.sample(range(VERTICES), 40), wait=False)
    direction, results = run.start_step(Tile([]))
    assert direction == PULL and not results

    # SEMIRING, MASK, ROWPTR_BASE and FETCH_ID left at their reset values,
    # then the same step masked. The visited bits set before the reset must
    # be gone, so both steps give the same results.
    run.configure(direction=PUSH, edge_base=edge_base, edge_beats=len(tile.edge_beats))
    frontier = run.rng.sample(range(VERTICES), 300)
    values = random_values(run.rng, MIN_PLUS)
    outcomes = []
    for mask in (None, 1):
        if mask is not None:
            run.write(MASK, mask)
        run.load_frontier(frontier)
        run.load_vector(values)
        outcomes.append(run.start_step()[1])
    assert outcomes[0] == outcomes[1]

    # The reference sweep again, to the cycle
    swept_step(SPAN_REPEAT, dict(semiring=MIN_PLUS, mask=0, direction=PULL))
    run.configure(**config)

    # Fetch phase of a pull step, whole bursts still owed
    run.configure(semiring=PLUS_TIMES, direction=PULL)
    run.load_frontier(run.rng.sample(range(VERTICES), 1500))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 0, 900))
    run.start_step(wait_fetch=False)
    run.op(OP_WAIT_RESPONSES, 300)
    run.hold(stalled, 100000)
    run.op(OP_WAIT_CYCLES, 5)
    run.reset(low_cycles, abandon=True)
    fresh_start(MIN_PLUS, PUSH, run.rng.sample(range(VERTICES), 200))
    run.start_step()
    run.wait_results()

    # Halfway through a vector load whose last payload beat reads as a
    # restart header. That beat drains with edge_tlast high behind beats with
    # it low, so it is no whole packet.
    heads = {VECTOR_BEATS - 1: RESTART_LOOKALIKE}
    run.load_vector(headed_vector(run.rng, heads), wait=False, applied=False)
    run.op(OP_WAIT_FIFO, 150)
    run.reset(low_cycles)
    drained_step()
    run.first_access(restart=drained_restart_edge(149))
    fresh_start(PLUS_TIMES, PULL, run.rng.sample(range(VERTICES), 700))
    run.start_step()
    run.wait_results()

    # Visited clear in mid-traffic. A masked step sets visited bits, then the
    # clear is written with a restart, a frontier load, a vector load and the
    # start right behind it. The restart must change nothing, the loads must
    # be taken while the partitions clear, and the step must wait for the
    # clear. The next step follows its own clear in the next beat.
    run.configure(semiring=OR_AND, mask=1, direction=PULL)
    frontier = run.rng.sample(range(VERTICES), 1500)
    values = random_values(run.rng, OR_AND)
    run.load_frontier(frontier)
    run.load_vector(values)
    run.start_step()
    run.clear_visited(wait=False)
    run.restart(wait=False)
    run.load_frontier(frontier, wait=False)
    run.load_vector(values, wait=False)
    _, cleared = run.start_step()
    run.wait_results()
    _, repeated = run.start_step(clear_visited=True)
    run.wait_results()
    assert cleared and repeated == cleared

    # Reset during a visited clear, a frontier load under way. The clear and
    # the load wait for the last step's swap, and the reset comes once the
    # clear and 20 payload beats behind it have been taken, inside the clear's
    # 64 cycles. The visited bits set by the last step must be gone after the
    # reset.
    run.clear_visited(wait=False)
    loaded = run.rng.sample(range(VERTICES), 3000)
    run.load_frontier(loaded, wait=False, applied=False)
    run.op(OP_WAIT_FIFO, 1 + (len(loaded) + 31) // 32 - 20)
    run.reset(low_cycles)
    fresh_start(OR_AND, PULL, frontier)
    run.write(MASK, 1)
    run.load_vector(values)
    _, after_reset = run.start_step()
    run.wait_results()
    assert after_reset == cleared

    # Reset with the stream flowing and no port held. Sources 512 to 1023 of the
    # crowded tile send half their records to bank 1 of partition 0, so that
    # bank has an update in every pipeline stage when the reset lands. The
    # barrier count must restart from zero: the next step is a single record
    # to a row that the sweep reads first, which a barrier passed one record
    # early would miss.
    crowded_base = 0x00500000
    run.place_tile(crowded, crowded_base)
    run.configure(semiring=PLUS_TIMES, direction=PULL, edge_base=crowded_base,
                  edge_beats=len(crowded.edge_beats))
    run.load_frontier(range(VERTICES))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 900))
    run.start_step(crowded, wait_fetch=False)
    run.op(OP_WAIT_RESPONSES, len(crowded.edge_beats) * 3 // 32)
    run.reset(low_cycles, abandon=True)
    run.use_tile(tile)
    single = sorted(source for source, (first, degree) in tile.lists.items()
                    if degree == 1 and (edge_fields(tile.records[first])[1] >> 4) & 0x7F < 4
                    and edge_fields(tile.records[first])[2] != 0)
    fresh_start(PLUS_TIMES, PUSH, [run.rng.choice(single)])
    _, results = run.start_step()
    assert len(results) == 1
    run.wait_results()

    # Reset in a push step's stream phase, requests and responses moving in
    # nearly every cycle and no port held. Once the stale responses have
    # been taken, the restarts, two register writes and the start follow one
    # another, and the first request must be taken five edges after the
    # start. The step pulls row-pointer beats from EDGE_BASE 0, which hold no
    # edge record, so its outcome does not rest on the vector kept through
    # the reset.
    run.load_frontier(run.rng.sample(range(VERTICES), 300))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 900))
    run.start_step(wait_fetch=False)
    run.op(OP_WAIT_RESPONSES, 40)
    run.reset(low_cycles, abandon=True)
    pointers = Tile([record for beat_value in tile.rowptr_beats[:POINTER_PULL_BEATS]
                     for record in records_of(beat_value)])
    run.restart(wait=False)
    run.write(DIRECTION, PULL, wait=False)
    run.write(EDGE_BEATS, len(pointers.edge_beats), wait=False)
    run.first_access(fetch=3 + FIRST_FETCH_EDGES)
    _, results = run.start_step(pointers)
    assert not results
    run.wait_results()

    # Reset between steps just after a one-beat packet was taken, then a lone
    # restart as the first beat after the release with a start packet and a
    # step end behind it. The reset clears the flags of the beat before it,
    # so that restart is no whole packet and the start must be discarded.
    # The step end before the next two restarts had edge_tlast high, so the
    # first of them, on edge 138, ends the discard state, and the second
    # takes an edge with no effect.
    run.write(THRESHOLD, 5)
    run.reset(low_cycles)
    run.send([run.header(RESTART)], wait=False)
    drained_step()
    run.restart(wait=False)
    run.write(DIRECTION, PULL, wait=False)
    run.write(EDGE_BEATS, len(pointers.edge_beats), wait=False)
    run.first_access(fetch=4 + FIRST_FETCH_EDGES, restart=drained_restart_edge(1))
    _, results = run.start_step(pointers)
    assert not results
    run.wait_results()

    # Row-pointer data owed at a reset. A push step from vertex 3 requests
    # the row-pointer beat of vertices 0 to 7, whose record 0 reads as a
    # restart header, with the edge port held, so the response drains after
    # the release with edge_tlast low. The second time, the controller offers
    # a one-beat packet in front of it, so the owed beat follows a beat with
    # edge_tlast high.
    decoy_base = 0x00700000
    run.regions.append((decoy.number, decoy_base, len(decoy.rowptr_beats), 0))
    for ahead in (None, run.header(WRITE_REGISTER, DIRECTION, STREAMED_PULL)):
        run.use_tile(decoy)
        run.configure(direction=PUSH, rowptr_base=decoy_base)
        run.load_frontier([3])
        run.start_step(decoy, wait_fetch=False)
        run.hold(HOLD_EDGE, 100000)
        run.op(OP_WAIT_CYCLES, 20)
        run.reset(low_cycles, abandon=True, ahead=ahead)
        drained_step()
        run.use_tile(tile)
        run.first_access(restart=drained_restart_edge(1 + int(ahead is not None)))
        fresh_start(MIN_PLUS, PULL, run.rng.sample(range(VERTICES), 100))
        run.start_step()
        run.wait_results()

    # Resets in a sweep with result beats taken in every cycle and a register
    # write on offer at the edge port, which the controller withdraws as
    # rst_n falls, so that the restarts are taken on edges 135 and 136 and
    # the second ends the discard state. After the first reset, two register
    # writes and the start follow at once, and the first request must be
    # taken on edge 144. After the second, a DIRECTION write and the start
    # follow, and the summary of the empty pull step must be taken on edge
    # 289.
    for semiring, first in ((PLUS_TIMES, "fetch"), (MIN_PLUS, "result")):
        run.configure(semiring=semiring, **config)
        run.load_frontier(run.rng.sample(range(VERTICES), 1500))
        run.load_vector(random_values(run.rng, semiring, 1, 900))
        run.start_step()
        run.write(SEMIRING, OR_AND, wait=False, applied=False)
        run.op(OP_WAIT_RESULT_BEATS, 100)
        run.reset(low_cycles, abandon=True, withdraw=True)
        run.restart(wait=False)
        run.write(DIRECTION, PULL, wait=False)
        if first == "fetch":
            run.write(EDGE_BEATS, len(pointers.edge_beats), wait=False)
            run.first_access(fetch=3 + FIRST_FETCH_EDGES, restart=PORT_OPEN_EDGE + 1)
            _, results = run.start_step(pointers)
        else:
            run.first_access(result=2 + EMPTY_SUMMARY_EDGES, restart=PORT_OPEN_EDGE + 1)
            _, results = run.start_step(Tile([]))
        assert not results
        run.wait_results()
    run.end()
    return run


def test_mode_run(tile):
    run = Run("test_mode", 8, watchdog_cycles=40000)
    run.tile = tile
    edge_base, rowptr_base = 0x00300000, 0x00400000
    run.place_tile(tile, edge_base, rowptr_base)
    config = dict(semiring=PLUS_TIMES, mask=0, direction=AUTOMATIC, threshold=100, edge_base=edge_base,
                  edge_beats=len(tile.edge_beats), rowptr_base=rowptr_base, fetch_id=1)
    run.reset(4)
    run.restart()
    run.configure(**config)
    run.load_frontier(run.rng.sample(range(VERTICES), 50))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 500))
    run.start_step()
    run.wait_results()

    run.test_mode(600)
    run.reset(4)
    run.restart()
    run.configure(**config)
    run.load_frontier(run.rng.sample(range(VERTICES), 150))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 500))
    run.start_step()
    run.wait_results()

    # Reset released in capture, then a step with no further reset
    run.test_mode(450, reset_inside=True)
    run.restart()
    run.configure(**config)
    run.load_frontier(run.rng.sample(range(VERTICES), 150))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 500))
    run.start_step()
    run.wait_results()

    # Reset released in capture and test mode left with scan_en high. The
    # edge port must open on the stated edge in functional mode, which an
    # extra group pulse on the way out brings forward, and a push and a pull
    # step must then give the model's results.
    run.test_mode(TEST_MODE_LEAVE_CYCLES, reset_inside=True, leave_scanning=True)
    run.restart()
    run.configure(**config)
    for size in (80, 400):
        run.load_frontier(run.rng.sample(range(VERTICES), size))
        run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 500))
        run.start_step()
    run.wait_results()

    # Test mode entered again after that exit. Frame 0 is a capture frame
    # whatever the last frame before the exit was, so its pulse on edge 3
    # must reach every group and count toward the edge port.
    run.test_mode(TEST_MODE_ENTRY_CYCLES, reset_inside=True, release_at_entry=True)
    run.restart()
    run.configure(**config)
    run.load_frontier(run.rng.sample(range(VERTICES), 150))
    run.load_vector(random_values(run.rng, PLUS_TIMES, 1, 500))
    run.start_step()
    run.end()
    return run


def main():
    workload = workload_edges()
    grouped = pull_only(Tile.grouped(workload))
    shuffled = shuffled_tile(workload)
    sparse_edges = uniform_edges(random.Random(4), 4 * VERTICES)
    sparse = Tile.grouped(sparse_edges)
    medium = pull_only(Tile.grouped(uniform_edges(random.Random(8), 8 * VERTICES)))
    crowded = pull_only(Tile.grouped(crowded_edges(random.Random(12), 4096)))
    swept = pull_only(Tile.grouped(sweep_edges(random.Random(13), 2)))
    mixed, wide = push_tile(random.Random(3))
    dense_list, dense_sources = dense_edges(random.Random(14), 64)
    dense = pull_only(Tile.grouped(dense_list))
    barrier, barrier_vertex, follower = barrier_tile(random.Random(9))
    decoy = pointer_decoy()

    # Other folders under tests/cases hold other checks' inputs and stay
    tiles = CASES / "tiles"
    if tiles.exists():
        shutil.rmtree(tiles)
    tiles.mkdir(parents=True)
    for number, tile in enumerate([grouped, shuffled, sparse, medium, mixed, barrier, crowded, swept, dense,
                                   decoy], start=1):
        tile.number = number
        write_tile(tiles / f"tile{number}.hex", tile.edge_beats + (tile.rowptr_beats or []))

    runs = [
        pull_run("workload", 1, [grouped], [FIGURE_PULL]),
        pull_run("random_order", 2, [shuffled], [FIGURE_PULL_RANDOM_ORDER]),
        pull_run("degrees", 11, [sparse, medium, crowded, swept], [FIGURE_DEGREE_4, FIGURE_DEGREE_8, FIGURE_CROWDED, 0],
                 [0, 0, 0, SWEEP_RESULT_FLOOR], paced=True),
        push_run(mixed, wide),
        barrier_run(barrier, barrier_vertex, follower),
        semiring_run(mixed),
        bfs_run(sparse, sparse_edges),
        reset_run("reset_short", 6, mixed, 1, crowded, (dense, dense_sources), decoy),
        reset_run("reset_long", 7, mixed, 4, crowded, (dense, dense_sources), decoy),
        packet_wait_run(mixed, tile_edges(mixed)),
        test_mode_run(mixed),
    ]
    for run in runs:
        run.write_files()
        print(f"{run.name}: {run.steps} steps ({', '.join(run.directions)}), {len(run.stream)} stream beats, "
              f"{len(run.results)} results")


if __name__ == "__main__":
    main()
