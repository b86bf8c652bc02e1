#!/usr/bin/env python3
"""Reference model of the GWD: the tiler stream and a throughput estimate."""

from __future__ import annotations

import argparse
import sys
from dataclasses import dataclass, field
from typing import Iterable, TextIO

LANES = 4
REUSE_BATCHES = 8
WINDOW_BATCHES = 64
SERIAL_BITS = 16
WRAP_MARGIN = 256
TAG_SETS = 128
TAG_WAYS = 2
CORES = 8
READY_LATENCY = 6

LIST, STRIP, FAN = 0, 1, 2

WAY_RULES = ("ports", "oldest", "order")


# input words

@dataclass
class Word:
    cfg: bool
    last: bool
    keep: int
    data: int

    def lanes(self) -> list[int]:
        indices = []
        for lane in range(LANES):
            if not (self.keep >> lane) & 1:
                break
            indices.append((self.data >> (32 * lane)) & 0xFFFFFFFF)
        return indices


def parse_words(lines: Iterable[str]) -> list[Word]:
    """Read one word a line: idx_cfg idx_last idx_keep idx_data, all in hex."""
    words = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 4:
            raise ValueError(f"line {number}: expected 4 fields, got {len(fields)}")
        try:
            cfg, last, keep, data = (int(value, 16) for value in fields)
        except ValueError as error:
            raise ValueError(f"line {number}: {error}") from None
        if cfg > 1 or last > 1 or keep > 0xF or data >> 128:
            raise ValueError(f"line {number}: field out of range")
        words.append(Word(bool(cfg), bool(last), keep, data))
    return words


def group_word(indices: list[int], last: bool = False) -> Word:
    data = 0
    for lane, index in enumerate(indices):
        data |= (index & 0xFFFFFFFF) << (32 * lane)
    return Word(False, last, (1 << len(indices)) - 1, data)


def config_word(topology: int = LIST, vertex_limit: int = 32, prim_limit: int = 32,
                core_mask: int = 0xFF, draw_tag: int = 0) -> Word:
    data = (topology & 3) | (vertex_limit & 63) << 8 | (prim_limit & 63) << 16
    data |= (core_mask & 0xFF) << 24 | (draw_tag & 0xFF) << 32
    return Word(True, False, 0, data)


def format_word(word: Word) -> str:
    return f"{int(word.cfg)} {int(word.last)} {word.keep:x} {word.data:032x}"


# configuration

@dataclass
class Config:
    topology: int = LIST
    vertex_limit: int = 32
    prim_limit: int = 32
    core_mask: int = 0xFF
    draw_tag: int = 0

    def apply(self, data: int) -> None:
        topology = data & 3
        self.topology = LIST if topology == 3 else topology
        self.vertex_limit = limit(data >> 8 & 63)
        self.prim_limit = limit(data >> 16 & 63)
        if data >> 24 & 0xFF:
            self.core_mask = data >> 24 & 0xFF
        self.draw_tag = data >> 32 & 0xFF


def limit(value: int) -> int:
    return 32 if value == 0 or value > 32 else value


# tiler words

@dataclass(frozen=True)
class TileWord:
    vertices: tuple[int, int, int]
    prim_num: int
    draw_tag: int
    no_prim: bool
    draw_end: bool

    def text(self) -> str:
        v0, v1, v2 = self.vertices
        return (f"{v0:08x} {v1:08x} {v2:08x} {self.prim_num:04x} {self.draw_tag:02x} "
                f"{int(self.no_prim)} {int(self.draw_end)}")


def parse_tile_words(lines: Iterable[str]) -> list[TileWord]:
    words = []
    for line in lines:
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        v0, v1, v2, prim_num, tag, no_prim, draw_end = text.split()
        words.append(TileWord((int(v0, 16), int(v1, 16), int(v2, 16)), int(prim_num, 16),
                              int(tag, 16), no_prim == "1", draw_end == "1"))
    return words


# lookup, batch cuts and primitives

@dataclass
class Entry:
    index: int
    serial: int
    batch: int


@dataclass
class Prim:
    indices: tuple[int, int, int]
    prim_num: int
    batches: tuple[int, int, int]


@dataclass
class Batch:
    number: int
    serial: int
    draw_tag: int
    vertices: int = 0
    prims: list[Prim] = field(default_factory=list)
    eod: bool = False
    closed_by: int | None = None


@dataclass
class Allocation:
    entry: Entry
    first_in_step: bool


@dataclass
class GroupRecord:
    lookups: int
    new: int = 0
    opens: list[int] = field(default_factory=list)


class Distributor:
    """Lookup, both batch cuts and primitive assembly, one internal group at a time."""

    def __init__(self, reuse_batches: int = REUSE_BATCHES, serial_bits: int = SERIAL_BITS,
                 wrap_margin: int = WRAP_MARGIN, way_rule: str = "ports") -> None:
        if way_rule not in WAY_RULES:
            raise ValueError(f"unknown way rule {way_rule}")
        self.reuse = reuse_batches
        self.way_rule = way_rule
        self.serials = 1 << serial_bits
        self.threshold = self.serials - wrap_margin
        self.config = Config()
        self.draw = Config()
        self.tags: dict[int, list[Entry | None]] = {}
        self.batches: list[Batch] = []
        self.groups: list[GroupRecord] = []
        self.serial = 0
        self.open: Batch | None = None
        self.draw_open = False
        self.fan_pending: list[int] = []
        self.count = 0
        self.recent: list[tuple[int, int]] = []
        self.centre = (0, 0)
        self.prim_num = 0
        self.draw_first_batch = 0

    def feed(self, words: Iterable[Word]) -> None:
        for word in words:
            if word.cfg:
                if self.draw_open:
                    self.group_in([], True)
                self.config.apply(word.data)
            else:
                self.group_in(word.lanes(), word.last)

    def group_in(self, indices: list[int], last: bool) -> None:
        if not self.draw_open:
            self.start_draw()
        if self.draw.topology == FAN:
            self.fan_in(indices, last)
        else:
            self.lookup_group(indices, last)

    def start_draw(self) -> None:
        self.draw = Config(**vars(self.config))
        self.draw_open = True
        self.fan_pending = []
        self.count = 0
        self.recent = []
        self.centre = (0, 0)
        self.prim_num = 0
        self.draw_first_batch = len(self.batches)

    # The input stage repacks a fan into groups of the centre and three new
    # indices, so the centre is looked up again in every group. The first
    # group is the first four indices of the draw, centre included.
    def fan_in(self, indices: list[int], last: bool) -> None:
        self.fan_pending += indices
        while True:
            size = LANES if self.count == 0 else LANES - 1
            if len(self.fan_pending) < size:
                break
            chunk, self.fan_pending = self.fan_pending[:size], self.fan_pending[size:]
            self.fan_group(chunk, last and not self.fan_pending)
        if last and self.draw_open:
            chunk, self.fan_pending = self.fan_pending, []
            self.fan_group(chunk, True)

    def fan_group(self, chunk: list[int], last: bool) -> None:
        if self.count == 0 or not chunk:
            self.lookup_group(chunk, last)
        else:
            self.lookup_group([self.centre[1]] + chunk, last, centre_lane=True)

    # one internal group through L2

    def lookup_group(self, indices: list[int], last: bool, centre_lane: bool = False) -> None:
        record = GroupRecord(len(indices))
        allocations: list[Allocation] = []
        taken: list[tuple[int, Entry]] = []
        step_new = 0
        for lane, index in enumerate(indices):
            if self.open is None:
                self.open_batch(record)
            entry = self.lookup(index, taken)
            if entry is None:
                entry = Entry(index, self.serial, self.open.number)
                if step_new == 2:
                    step_new = 0
                allocations.append(Allocation(entry, step_new == 0))
                step_new += 1
                self.open.vertices += 1
                record.new += 1
            taken.append((index, entry))
            if centre_lane and lane == 0:
                self.centre = (entry.batch, index)
            else:
                self.add_position((entry.batch, index))
            if self.cut_at_limits():
                step_new = 0
        self.write_tags(allocations)
        if last:
            self.end_draw(record)
        self.groups.append(record)
        if self.serial >= self.threshold:
            self.wrap()

    def lookup(self, index: int, taken: list[tuple[int, Entry]]) -> Entry | None:
        # A repeat takes the newest earlier lane's slot, if it is live for
        # this lane's batch. The tags are those from before the group.
        for earlier, entry in reversed(taken):
            if earlier == index:
                return entry if self.live(entry) else None
        best = None
        for entry in self.tags.get(index % TAG_SETS, []):
            if entry is not None and entry.index == index:
                if best is None or self.age(entry) < self.age(best):
                    best = entry
        return best if best is not None and self.live(best) else None

    def age(self, entry: Entry) -> int:
        return (self.serial - entry.serial) % self.serials

    def live(self, entry: Entry) -> bool:
        return self.age(entry) < self.reuse

    # A group allocates in L2 steps of at most two new vertices, and a cut
    # ends a step. The first allocation of a step takes the empty or older
    # way of its set, or the other way from the group's last allocation to
    # that set. The second always takes the other way from the first, because
    # each way macro has one write port. Rule "oldest" ignores the ports, and
    # rule "order" is the plan's way 0 then way 1 by allocation order.
    def write_tags(self, allocations: list[Allocation]) -> None:
        group_ways: dict[int, int] = {}
        used: dict[int, set[int]] = {}
        first_way = 0
        for number, allocation in enumerate(allocations):
            entry = allocation.entry
            tag_set = entry.index % TAG_SETS
            ways = self.tags.setdefault(tag_set, [None] * TAG_WAYS)
            if self.way_rule == "order":
                way = number % TAG_WAYS
            elif self.way_rule == "oldest":
                free = [w for w in range(TAG_WAYS) if w not in used.get(tag_set, set())]
                way = max(free or range(TAG_WAYS), key=lambda w: self.way_age(ways[w]))
            elif allocation.first_in_step:
                if tag_set in group_ways:
                    way = 1 - group_ways[tag_set]
                else:
                    way = max(range(TAG_WAYS), key=lambda w: self.way_age(ways[w]))
                first_way = way
            else:
                way = 1 - first_way
            ways[way] = entry
            group_ways[tag_set] = way
            used.setdefault(tag_set, set()).add(way)

    # An empty way counts as the oldest, and a tie goes to way 0.
    def way_age(self, entry: Entry | None) -> int:
        return self.serials if entry is None else self.age(entry)

    def add_position(self, vertex: tuple[int, int]) -> None:
        k = self.count
        topology = self.draw.topology
        if k == 0:
            self.centre = vertex
        if topology == LIST and k % 3 == 2:
            self.add_prim(self.recent[0], self.recent[1], vertex)
        elif topology == STRIP and k >= 2:
            if k % 2 == 0:
                self.add_prim(self.recent[0], self.recent[1], vertex)
            else:
                self.add_prim(self.recent[1], self.recent[0], vertex)
        elif topology == FAN and k >= 2:
            self.add_prim(self.centre, self.recent[1], vertex)
        self.recent = (self.recent + [vertex])[-2:]
        self.count += 1

    def add_prim(self, *vertices: tuple[int, int]) -> None:
        indices = tuple(index for _, index in vertices)
        batches = tuple(batch for batch, _ in vertices)
        self.open.prims.append(Prim(indices, self.prim_num, batches))
        self.prim_num = (self.prim_num + 1) % 65536

    def open_batch(self, record: GroupRecord) -> None:
        self.open = Batch(len(self.batches), self.serial, self.draw.draw_tag)
        self.batches.append(self.open)
        record.opens.append(self.open.number)

    def close_open(self) -> None:
        self.open.closed_by = len(self.groups)
        self.open = None

    def cut_at_limits(self) -> bool:
        batch = self.open
        if batch.vertices >= self.draw.vertex_limit or len(batch.prims) >= self.draw.prim_limit:
            self.close_open()
            self.serial = (self.serial + 1) % self.serials
            return True
        return False

    # The end goes with the draw's last batch, also when a cut has closed it
    # and the draw ends with an empty group or a configuration packet. Only a
    # draw with no lookup at all opens an empty batch to carry it.
    def end_draw(self, record: GroupRecord) -> None:
        if self.open is None and len(self.batches) > self.draw_first_batch:
            last_batch = self.batches[-1]
        else:
            if self.open is None:
                self.open_batch(record)
            last_batch = self.open
            self.close_open()
        last_batch.eod = True
        self.serial = (last_batch.serial + self.reuse) % self.serials
        self.draw_open = False

    # The model clears the tags as soon as a group reaches the threshold.
    # The block can still hit in the groups it has already taken when its
    # drain starts, so near a wrap its cuts may differ from these.
    def wrap(self) -> None:
        self.tags.clear()
        self.serial = 0

    def tile_words(self) -> list[TileWord]:
        words = []
        for batch in self.batches:
            if batch is self.open:
                break
            for number, prim in enumerate(batch.prims):
                end = batch.eod and number == len(batch.prims) - 1
                words.append(TileWord(prim.indices, prim.prim_num, batch.draw_tag, False, end))
            if batch.eod and not batch.prims:
                words.append(TileWord((0, 0, 0), 0, batch.draw_tag, True, True))
        return words


def expected_stream(words: Iterable[Word]) -> list[TileWord]:
    distributor = Distributor()
    distributor.feed(words)
    return distributor.tile_words()


def compare(expected: list[TileWord], seen: list[TileWord]) -> list[str]:
    problems = []
    for number, (want, got) in enumerate(zip(expected, seen)):
        if want != got:
            problems.append(f"word {number}: expected {want.text()}, got {got.text()}")
    if len(expected) != len(seen):
        problems.append(f"expected {len(expected)} words, got {len(seen)}")
    return problems


# workloads

def grid_mesh(rows: int, row_length: int, draws: int = 1, tag: int = 0) -> list[Word]:
    """Indexed triangle list over a grid of rows x row_length quads, row by row."""
    indices = []
    stride = row_length + 1
    for row in range(rows):
        for column in range(row_length):
            corner = row * stride + column
            indices += [corner, corner + 1, corner + stride]
            indices += [corner + 1, corner + stride + 1, corner + stride]
    words = [config_word(LIST, 32, 32, 0xFF, tag)]
    for _ in range(draws):
        groups = [indices[start:start + LANES] for start in range(0, len(indices), LANES)]
        for number, group in enumerate(groups):
            words.append(group_word(group, number == len(groups) - 1))
    return words


# throughput estimate

@dataclass
class PerfResult:
    prims: int
    cycles: int
    new_per_prim: float

    @property
    def rate(self) -> float:
        return self.prims / self.cycles if self.cycles else 0.0


def estimate(words: list[Word], round_trip: int = 100, window: int = WINDOW_BATCHES,
             reuse_batches: int = REUSE_BATCHES, staging_batches: int = 16,
             way_rule: str = "ports") -> PerfResult:
    """Times each group and batch against the pipeline limits, in stream order.

    The lookup takes one group a cycle, and two for a group of more than two
    new vertices. Staging moves one new vertex a cycle and holds
    staging_batches batches ahead of dispatch. A batch goes to the core whose
    return link is free first and comes back as two beats a vertex after the
    round trip. One primitive a cycle enters the tiler, in order. A batch
    opens only when the batch window - reuse_batches - 1 before it has retired.
    """
    distributor = Distributor(reuse_batches, way_rule=way_rule)
    distributor.feed(words)
    batches = distributor.batches
    closing: dict[int, list[Batch]] = {}
    for batch in batches:
        if batch.closed_by is not None:
            closing.setdefault(batch.closed_by, []).append(batch)

    count = len(batches)
    dispatched = [0] * count
    ready = [0] * count
    retired = [0] * count
    core_free = [0] * CORES
    free_lag = window - reuse_batches - 1
    lookup_free = 0
    staging_free = 0
    inject_free = 0
    first_injection = None
    last_injection = 0
    prims = 0
    new = 0

    for number, group in enumerate(distributor.groups):
        start = lookup_free
        for opened in group.opens:
            if opened - free_lag >= 0:
                start = max(start, retired[opened - free_lag])
            if opened - staging_batches >= 0:
                start = max(start, dispatched[opened - staging_batches])
        lookup_free = start + (2 if group.new > 2 else 1)
        new += group.new

        for batch in closing.get(number, []):
            close = lookup_free + 1
            staging_free = max(staging_free, close) + batch.vertices
            dispatched[batch.number] = staging_free
            returned = close
            if batch.vertices:
                core = min(range(CORES), key=core_free.__getitem__)
                core_free[core] = max(core_free[core], staging_free + round_trip) + 2 * batch.vertices
                returned = core_free[core]
            ready[batch.number] = returned + READY_LATENCY
            finished = ready[batch.number]
            for prim in batch.prims:
                inject = max([inject_free, close] + [ready[b] for b in prim.batches])
                inject_free = inject + 1
                finished = max(finished, inject_free)
                first_injection = inject if first_injection is None else first_injection
                last_injection = inject
                prims += 1
            if batch.number:
                finished = max(finished, retired[batch.number - 1])
            retired[batch.number] = finished

    cycles = last_injection - first_injection + 1 if prims else 0
    return PerfResult(prims, cycles, new / prims if prims else 0.0)


# command line

def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    stream = commands.add_parser("stream", help="expected tiler words for an index stream")
    stream.add_argument("input", help="index words, one 'idx_cfg idx_last idx_keep idx_data' a line")
    stream.add_argument("-o", "--output", help="write the tiler words here instead of stdout")

    check = commands.add_parser("check", help="compare tiler words against the expected stream")
    check.add_argument("input", help="index words")
    check.add_argument("seen", help="tiler words that were seen")

    perf = commands.add_parser("perf", help="throughput estimate on an indexed grid mesh")
    perf.add_argument("--rows", type=int, default=64)
    perf.add_argument("--row-length", type=int, nargs="+", default=[32, 96, 160, 256],
                      help="quads in a row; several values give one line each")
    perf.add_argument("--round-trip", type=int, default=100, help="core round trip in cycles")
    perf.add_argument("--window", type=int, default=WINDOW_BATCHES, help="WINDOW_BATCHES")
    perf.add_argument("--way-rule", choices=WAY_RULES, default="ports",
                      help="ports: the block's rule; oldest: older way without the write ports; "
                           "order: way 0 then way 1 by allocation order")

    mesh = commands.add_parser("mesh", help="write a grid mesh as index words")
    mesh.add_argument("--rows", type=int, default=8)
    mesh.add_argument("--row-length", type=int, default=16)
    mesh.add_argument("--draws", type=int, default=1)

    args = parser.parse_args(argv)

    if args.command == "stream":
        with open(args.input) as handle:
            words = parse_words(handle)
        output: TextIO = open(args.output, "w") if args.output else sys.stdout
        for word in expected_stream(words):
            print(word.text(), file=output)
        if args.output:
            output.close()
        return 0

    if args.command == "check":
        with open(args.input) as handle:
            expected = expected_stream(parse_words(handle))
        with open(args.seen) as handle:
            seen = parse_tile_words(handle)
        problems = compare(expected, seen)
        for problem in problems[:20]:
            print(f"MISMATCH: {problem}")
        print(f"{'FAIL' if problems else 'PASS'}: {len(seen)} words seen, {len(expected)} expected")
        return 1 if problems else 0

    if args.command == "perf":
        print("rows  row_length  prims  new/prim  prims/cycle")
        for row_length in args.row_length:
            result = estimate(grid_mesh(args.rows, row_length), args.round_trip, args.window,
                              way_rule=args.way_rule)
            print(f"{args.rows:4d}  {row_length:10d}  {result.prims:5d}  {result.new_per_prim:8.3f}"
                  f"  {result.rate:11.3f}")
        return 0

    for word in grid_mesh(args.rows, args.row_length, args.draws):
        print(format_word(word))
    return 0


if __name__ == "__main__":
    sys.exit(main())
