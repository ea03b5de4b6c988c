"""Reference model of tsf_slice, cycle-exact in the core schedule."""

import heapq
from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple

# planes
PLANES = 6
Y1, Y2, Y3, X1, X2, X3 = range(PLANES)

# sizes
SLOTS = 32
HIT_LIMIT = 16
SEED_LIMIT = 16
ARRAY_DEPTH = 8
CLOSE_QUEUE_DEPTH = 8

# core schedule
WORD_FLAG_LATENCY = 4
CLOSE_TO_BUILDERS = 3
CLOSE_TO_GRANT = 4
LOAD_CYCLES = 7
SEARCH_DEADLINE = 63
CLAIM_MARGIN = 4
RELEASE_LATENCY = 72
FAST_PERIOD = 24
SLOW_PERIOD = 16

# error flags
TIME_TAG_MISMATCH = 0x01
HIT_OVERFLOW = 0x02
SLOT_OVERRUN = 0x04
TIMEOUT_CLOSE = 0x08
ARRAY_OVERFLOW = 0x10
SEARCH_TRUNCATED = 0x20
CLOSE_QUEUE_OVERFLOW = 0x40
PROTOCOL_ERROR = 0x80

# word types
HIT_WORD = 0b00
HEADER_WORD = 0b01
RESERVED_WORD = 0b10
TRAILER_WORD = 0b11

# register map
ID = 0x000
MODE = 0x004
STATUS = 0x008
SLICE = 0x00C
TIMEOUT = 0x010
ERR_MASK = 0x014
ERR_STATUS = 0x018
WIN_PAIR = 0x020
WIN_Y3 = 0x024
WIN_X = 0x028
SEED_INNER_X = 0x030
SEED_INNER_Y = 0x034
SEED_OUTER_X = 0x038
SEED_OUTER_Y = 0x03C
CAPS_FAST = 0x040
CAPS_SLOW = 0x044
ID_VALUE = 0x54534602


def offset_x_address(plane, column):
    return 0x100 + 0x80 * plane + 4 * column


def offset_y_address(plane, row):
    return 0x140 + 0x80 * plane + 4 * row


FIELD_MASKS = {
    MODE: 0x1,
    SLICE: 0x7,
    TIMEOUT: 0x1FF,
    ERR_MASK: 0xFF,
    WIN_PAIR: 0x0FFF0FFF,
    WIN_Y3: 0x0FFF0FFF,
    WIN_X: 0x0FFF0FFF,
    SEED_INNER_X: 0x0FFF0FFF,
    SEED_INNER_Y: 0x0FFF0FFF,
    SEED_OUTER_X: 0x0FFF0FFF,
    SEED_OUTER_Y: 0x0FFF0FFF,
    CAPS_FAST: 0x1F1F,
    CAPS_SLOW: 0x1F1F,
}
for _plane in range(PLANES):
    for _index in range(16):
        FIELD_MASKS[offset_x_address(_plane, _index)] = 0xFFF
        FIELD_MASKS[offset_y_address(_plane, _index)] = 0xFFF

RESET_VALUES = dict.fromkeys(FIELD_MASKS, 0)
RESET_VALUES[TIMEOUT] = 200
RESET_VALUES[CAPS_FAST] = 0x1810
RESET_VALUES[CAPS_SLOW] = 0x100C


class Point(NamedTuple):
    x: int
    y: int
    size: int = 0


class Window(NamedTuple):
    x: int
    y: int


def low_and_high(value):
    return value & 0xFFF, (value >> 16) & 0xFFF


def within(entry, reference, window):
    return abs(entry.x - reference.x) <= window.x and abs(entry.y - reference.y) <= window.y


@dataclass
class Hit:
    chip_row: int
    chip_column: int
    column: int
    row: int


def decode_hit(word):
    return Hit((word >> 20) & 0xF, (word >> 16) & 0xF, (word >> 8) & 0xFF, (word >> 4) & 0xF)


@dataclass
class Cluster:
    chip_row: int
    chip_column: int
    column: int
    first_row: int
    last_row: int

    @property
    def row(self):
        return (self.first_row + self.last_row) // 2

    @property
    def size(self):
        return min(self.last_row - self.first_row, 3)


def cluster_hits(hits):
    clusters = []
    for hit in hits:
        run = clusters[-1] if clusters else None
        same_column = run is not None and (run.chip_row, run.chip_column, run.column) == (
            hit.chip_row,
            hit.chip_column,
            hit.column,
        )
        if same_column and hit.row == run.last_row + 1:
            run.last_row = hit.row
        else:
            clusters.append(Cluster(hit.chip_row, hit.chip_column, hit.column, hit.row, hit.row))
    return clusters


def search(seeds, y2_entries, window, seed_cap, pair_cap, budget):
    """Seed and pair loop of one event, as issued to the pair pipeline."""
    pending_seeds = deque(seeds)
    marked = []
    pairs = []
    seeds_taken = 0
    cycles = 0
    seed = None
    while True:
        if not marked:
            if not pending_seeds:
                return pairs, cycles, False
            if seeds_taken == seed_cap or cycles == budget:
                return pairs, cycles, True
            seed = pending_seeds.popleft()
            marked = [entry for entry in y2_entries if within(entry, seed, window)]
            seeds_taken += 1
        else:
            if len(pairs) == pair_cap or cycles == budget:
                return pairs, cycles, True
            pairs.append((seed, marked.pop(0)))
        cycles += 1


def confirm(seed, hit, arrays, y3_window, x_window):
    """Return the x plane bits of a kept pair, or None."""
    projection = Point(2 * hit.x - seed.x, 2 * hit.y - seed.y)
    if not any(within(entry, projection, y3_window) for entry in arrays[Y3]):
        return None

    x_bits = 0
    for bit, (plane, reference) in enumerate(((X1, seed), (X2, hit), (X3, projection))):
        if any(within(entry, reference, x_window) for entry in arrays[plane]):
            x_bits |= 1 << bit
    if bin(x_bits).count("1") < 2:
        return None
    return x_bits


def record_word(number, seed, hit, x_bits, last):
    word = number << 56
    word |= seed.x << 44
    word |= seed.y << 32
    word |= hit.x << 20
    word |= hit.y << 8
    word |= seed.size << 6
    word |= hit.size << 4
    word |= x_bits << 1
    word |= int(last)
    return word


@dataclass
class Event:
    number: int
    slot: int
    first_header: int
    timeout: int = 1
    hits: list = field(default_factory=lambda: [[] for _ in range(PLANES)])
    done: set = field(default_factory=set)
    flags: int = 0
    complete: int | None = None
    close: int | None = None
    slow: bool = False
    seed_cap: int = 0
    pair_cap: int = 0
    grant: int | None = None
    reads: int = 0
    start: int | None = None
    budget: int | None = None
    cycles: int | None = None
    records: list = field(default_factory=list)
    discarded: bool = False


IDLE = "idle"
TAKING = "taking"
DROPPING = "dropping"


@dataclass
class Builder:
    state: str = IDLE
    event: Event | None = None


class SliceModel:
    def __init__(self, array_depth=ARRAY_DEPTH):
        self.array_depth = array_depth
        self.registers = dict(RESET_VALUES)
        self.slow = False
        self.records = []
        self.flags = []
        self.err_status = 0

        self._edge = -1
        self._last_fed = -1
        self._words = {}
        self._word_edges = []
        self._mode_changes = {}
        self._windows = []

        # event building and close control
        self._builders = [Builder() for _ in range(PLANES)]
        self._slots = [None] * SLOTS
        self._last_closed = [None] * SLOTS
        self._open = []
        self._completing = []
        self._queue = deque()
        self._next_close = None
        self._events = []

        # readout and search
        self._previous = None
        self._banks = [None, None]
        self._grants = 0

        # edge-indexed work
        self._builder_closes = {}
        self._slot_frees = {}
        self._late_clears = {}
        self._output_records = {}
        self._output_flags = {}

    # stimulus

    def write(self, address, data):
        self._advance(self._last_fed)
        address &= 0xFFC
        if address == ERR_STATUS:
            self.err_status &= ~data & 0xFF
        elif address in FIELD_MASKS:
            self.registers[address] = data & FIELD_MASKS[address]
            if address == MODE:
                self.slow = bool(self.registers[MODE])

    def read(self, address):
        self._advance(self._last_fed)
        address &= 0xFFC
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            window_open = any(first <= self._edge <= last for first, last in self._windows)
            return int(self.slow) | int(window_open) << 1
        if address == ERR_STATUS:
            return self.err_status
        return self.registers.get(address, 0)

    def word(self, edge, plane, data):
        if edge <= self._edge:
            raise ValueError(f"word at edge {edge} comes after edge {self._edge} was processed")
        if edge not in self._words:
            heapq.heappush(self._word_edges, edge)
        words = self._words.setdefault(edge, {})
        if plane in words:
            raise ValueError(f"two words of plane {plane} at edge {edge}")
        words[plane] = data
        self._last_fed = max(self._last_fed, edge)

    def set_mode(self, edge, slow):
        if edge <= self._edge:
            raise ValueError(f"mode change at edge {edge} comes after edge {self._edge} was processed")
        self._mode_changes[edge] = bool(slow)

    def switch_window(self, first_edge, last_edge):
        if first_edge <= self._edge:
            raise ValueError(f"switch window at edge {first_edge} comes after edge {self._edge} was processed")
        self._windows.append((first_edge, last_edge))

    def run(self, last_edge):
        self._advance(last_edge)

    @property
    def events(self):
        return [
            {
                "event": event.number,
                "slot": event.slot,
                "T": event.complete,
                "C": event.close,
                "G": event.grant,
                "S": event.start,
                "B": event.budget,
                "N": event.cycles,
                "records": list(event.records),
                "flags": event.flags,
                "discarded": event.discarded,
                "slow": event.slow,
            }
            for event in self._events
        ]

    # edge loop

    def _advance(self, last_edge):
        while self._edge < last_edge:
            edge = self._edge + 1
            if not self._open and not self._queue:
                edge = max(edge, min([last_edge] + self._scheduled_edges()))
            self._edge = edge
            self._step(edge)

    def _scheduled_edges(self):
        while self._word_edges and self._word_edges[0] not in self._words:
            heapq.heappop(self._word_edges)
        edges = self._word_edges[:1]
        for table in (self._mode_changes, self._builder_closes, self._slot_frees, self._late_clears):
            edges.extend(table)
        edges.extend(self._output_records)
        edges.extend(self._output_flags)
        edges.extend(first for first, _ in self._windows)
        return edges

    def _step(self, edge):
        if edge in self._mode_changes:
            self.slow = self._mode_changes.pop(edge)

        for slot in self._late_clears.pop(edge, []):
            self._last_closed[slot] = None
        for event in self._builder_closes.pop(edge, []):
            self._close_in_builders(event)
        for event in self._slot_frees.pop(edge, []):
            self._free_slot(event)

        in_window = any(first <= edge <= last for first, last in self._windows)
        if in_window:
            self._mark_open_packets()
        for plane, data in sorted(self._words.pop(edge, {}).items()):
            self._take_word(edge, plane, data)
        if in_window:
            self._mark_open_packets()

        self._check_timeouts(edge)
        self._try_grant(edge)
        self._enter_close_queue(edge)
        self._try_close(edge)
        self._release(edge)

    # event builders

    def _take_word(self, edge, plane, data):
        builder = self._builders[plane]
        kind = data >> 30 & 0x3
        number = data >> 22 & 0xFF

        if kind == RESERVED_WORD:
            self._word_flag(edge, PROTOCOL_ERROR)
        elif kind == HEADER_WORD:
            if builder.state == IDLE:
                self._take_header(edge, plane, number)
            else:
                self._word_flag(edge, PROTOCOL_ERROR)
        elif builder.state == IDLE:
            self._word_flag(edge, PROTOCOL_ERROR)
        elif kind == HIT_WORD:
            if builder.state == TAKING:
                self._take_hit(edge, plane, data)
        else:
            if builder.state == TAKING:
                self._take_trailer(edge, plane, number)
            builder.state = IDLE
            builder.event = None

    def _take_header(self, edge, plane, number):
        builder = self._builders[plane]
        slot = number >> 3
        held = self._slots[slot]

        # packet rules, first failure drops the packet
        error = 0
        if number & 0x7 != self.registers[SLICE]:
            error = PROTOCOL_ERROR
        elif held is not None and held.number != number:
            error = SLOT_OVERRUN
        elif self._last_closed[slot] == number:
            error = SLOT_OVERRUN
        elif held is not None and plane in held.done:
            error = PROTOCOL_ERROR
        if error:
            self._word_flag(edge, error)
            builder.state = DROPPING
            return

        if held is None:
            held = Event(number, slot, edge, max(self.registers[TIMEOUT] & 0x1FF, 1))
            self._slots[slot] = held
            self._open.append(held)

            # A late packet is caught until the slot half a turn ahead opens; after that the
            # same number belongs to the next turn of the event counter. The open reaches the
            # slot table two edges later, and a close of that slot at the same edge wins.
            clear = edge + CLOSE_TO_BUILDERS - 1
            self._late_clears.setdefault(clear, []).append(slot ^ SLOTS // 2)

        builder.state = TAKING
        builder.event = held

    def _take_hit(self, edge, plane, data):
        event = self._builders[plane].event
        tag = data >> 24 & 0x3F
        if tag != event.number & 0x3F:
            self._word_flag(edge, TIME_TAG_MISMATCH)
        elif len(event.hits[plane]) >= HIT_LIMIT:
            self._word_flag(edge, HIT_OVERFLOW)
        else:
            event.hits[plane].append(decode_hit(data))

    def _take_trailer(self, edge, plane, number):
        event = self._builders[plane].event
        if number != event.number:
            self._word_flag(edge, PROTOCOL_ERROR)
        event.done.add(plane)
        if event.complete is None and len(event.done) == PLANES:
            self._complete(event, edge)

    def _mark_open_packets(self):
        for builder in self._builders:
            if builder.state == TAKING:
                builder.event.flags |= PROTOCOL_ERROR

    def _word_flag(self, edge, flag):
        release = edge + WORD_FLAG_LATENCY
        self._output_flags[release] = self._output_flags.get(release, 0) | flag

    # close control

    def _complete(self, event, edge):
        event.complete = edge
        self._open.remove(event)
        self._completing.append(event)

    def _check_timeouts(self, edge):
        for event in list(self._open):
            if edge - event.first_header >= event.timeout:
                event.flags |= TIMEOUT_CLOSE
                self._complete(event, edge)

    def _enter_close_queue(self, edge):
        for event in sorted(self._completing, key=lambda event: event.slot):
            self._events.append(event)
            if len(self._queue) < CLOSE_QUEUE_DEPTH:
                self._queue.append(event)
                continue

            event.discarded = True
            event.flags = CLOSE_QUEUE_OVERFLOW
            release = edge + WORD_FLAG_LATENCY
            self._output_flags[release] = self._output_flags.get(release, 0) | CLOSE_QUEUE_OVERFLOW
            self._slot_frees.setdefault(edge + CLOSE_TO_BUILDERS, []).append(event)
        self._completing = []

    def _try_close(self, edge):
        event = next((event for event in self._queue if event.close is None), None)
        if event is None:
            return
        if self._next_close is not None and edge < self._next_close:
            return

        event.close = edge
        event.slow = self.slow
        caps = self.registers[CAPS_SLOW] if self.slow else self.registers[CAPS_FAST]
        event.seed_cap = caps & 0x1F
        event.pair_cap = caps >> 8 & 0x1F
        self._next_close = edge + (SLOW_PERIOD if self.slow else FAST_PERIOD)
        self._builder_closes.setdefault(edge + CLOSE_TO_BUILDERS, []).append(event)

    def _close_in_builders(self, event):
        for builder in self._builders:
            if builder.state == TAKING and builder.event is event:
                builder.state = DROPPING
                builder.event = None
                event.flags |= SLOT_OVERRUN
        self._last_closed[event.slot] = event.number

    def _free_slot(self, event):
        for builder in self._builders:
            if builder.state == TAKING and builder.event is event:
                builder.state = DROPPING
                builder.event = None
        if event.discarded:
            self._last_closed[event.slot] = event.number
        if self._slots[event.slot] is event:
            self._slots[event.slot] = None

    # readout and search

    def _bank_claimable(self, bank, edge):
        loaded = self._banks[bank]
        if loaded is None:
            return True
        if loaded.start > edge:
            return False
        search_ended = loaded.start + loaded.cycles <= edge
        near_end = edge >= loaded.start + loaded.budget - CLAIM_MARGIN
        return search_ended or near_end

    def _try_grant(self, edge):
        if not self._queue:
            return
        event = self._queue[0]
        if event.close is None or edge < event.close + CLOSE_TO_GRANT:
            return
        previous = self._previous
        if previous is not None and edge < previous.grant + previous.reads:
            return
        bank = self._grants % 2
        if not self._bank_claimable(bank, edge):
            return

        self._queue.popleft()
        self._banks[bank] = event
        self._grants += 1
        self._previous = event

        event.grant = edge
        event.reads = max(1, max(len(hits) for hits in event.hits))
        event.start = edge + event.reads + LOAD_CYCLES
        if previous is not None:
            event.start = max(event.start, previous.start + previous.cycles)
        mode_budget = SLOW_PERIOD if event.slow else FAST_PERIOD
        event.budget = min(mode_budget, event.close + SEARCH_DEADLINE - event.start)
        self._process(event)

        release = event.close + RELEASE_LATENCY
        for index, record in enumerate(event.records):
            assert release + index not in self._output_records, "records of two events meet"
            self._output_records[release + index] = record
        if event.flags:
            self._output_flags[release] = self._output_flags.get(release, 0) | event.flags
        self._slot_frees.setdefault(edge + event.reads + 1, []).append(event)

    def _map(self, plane, cluster):
        x = self.registers[offset_x_address(plane, cluster.chip_column)] + cluster.column
        y = self.registers[offset_y_address(plane, cluster.chip_row)] + cluster.row
        return Point(x & 0xFFF, y & 0xFFF, cluster.size)

    def _in_seed_region(self, point):
        inner_x = low_and_high(self.registers[SEED_INNER_X])
        inner_y = low_and_high(self.registers[SEED_INNER_Y])
        outer_x = low_and_high(self.registers[SEED_OUTER_X])
        outer_y = low_and_high(self.registers[SEED_OUTER_Y])
        inside_inner = inner_x[0] <= point.x <= inner_x[1] and inner_y[0] <= point.y <= inner_y[1]
        inside_outer = outer_x[0] <= point.x <= outer_x[1] and outer_y[0] <= point.y <= outer_y[1]
        return inside_inner or not inside_outer

    def _process(self, event):
        points = [[self._map(plane, cluster) for cluster in cluster_hits(event.hits[plane])] for plane in range(PLANES)]

        # seeds and comparator arrays
        seeds = [point for point in points[Y1] if self._in_seed_region(point)][:SEED_LIMIT]
        arrays = {}
        for plane in (Y2, Y3, X1, X2, X3):
            arrays[plane] = points[plane][: self.array_depth]
            if len(points[plane]) > self.array_depth:
                event.flags |= ARRAY_OVERFLOW

        # search
        pair_window = Window(*low_and_high(self.registers[WIN_PAIR]))
        pairs, event.cycles, truncated = search(
            seeds, arrays[Y2], pair_window, event.seed_cap, event.pair_cap, max(event.budget, 0)
        )
        if truncated:
            event.flags |= SEARCH_TRUNCATED

        # confirmation and records
        y3_window = Window(*low_and_high(self.registers[WIN_Y3]))
        x_window = Window(*low_and_high(self.registers[WIN_X]))
        kept = []
        for seed, hit in pairs:
            x_bits = confirm(seed, hit, arrays, y3_window, x_window)
            if x_bits is not None:
                kept.append((seed, hit, x_bits))
        event.records = [
            record_word(event.number, seed, hit, x_bits, index == len(kept) - 1)
            for index, (seed, hit, x_bits) in enumerate(kept)
        ]

    # output registers

    def _release(self, edge):
        if edge in self._output_records:
            self.records.append((edge, self._output_records.pop(edge)))
        if edge in self._output_flags:
            flags = self._output_flags.pop(edge)
            self.flags.append((edge, flags))
            self.err_status |= flags & ~self.registers[ERR_MASK]
