"""Generates tests/cases/<run>.vec, the testbench vectors of every run, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsf_model as tm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# bench constants
APB_WINDOW = 48
OP_SPACING = 24
REPLAY_GAP = 2000
FLAG_GUARD = 4
END_MARGIN = 30
LATENCY = 72

# standard settings
SLICE_INDEX = 5
WIN_PAIR = (20, 3)
WIN_Y3 = (6, 2)
WIN_X = (8, 2)
INNER_X = (900, 1980)
INNER_Y = (70, 185)
OUTER_X = (300, 2580)
OUTER_Y = (20, 235)
SHIFT_X = (0, 4, 9, 2, 6, 11)
SHIFT_Y = (0, 1, 3, 2, 0, 1)

PLANES = tm.PLANES

# register fields as the interface gives them (TIMEOUT has nine bits)
FIELD_MASKS = dict(tm.FIELD_MASKS)
FIELD_MASKS[tm.TIMEOUT] = 0x1FF
Y1, Y2, Y3, X1, X2, X3 = range(PLANES)


# word formats

def header(number):
    return 0b01 << 30 | (number & 0xFF) << 22


def trailer(number):
    return 0b11 << 30 | (number & 0xFF) << 22


def hit_word(tag, chip_row, chip_column, column, row, amplitude=0):
    return (tag & 0x3F) << 24 | chip_row << 20 | chip_column << 16 | column << 8 | row << 4 | amplitude


def reserved_word(rng):
    return 0b10 << 30 | rng.getrandbits(30)


def pair(low, high):
    return (low & 0xFFF) | (high & 0xFFF) << 16


def event_number(slot, index=SLICE_INDEX):
    return (slot & 0x1F) << 3 | index


# chip geometry

class Geometry:
    def __init__(self, offset_x, offset_y):
        self.offset_x = offset_x
        self.offset_y = offset_y

    @classmethod
    def regular(cls):
        offset_x = [[180 * column + SHIFT_X[plane] for column in range(16)] for plane in range(PLANES)]
        offset_y = [[16 * row + SHIFT_Y[plane] for row in range(16)] for plane in range(PLANES)]
        return cls(offset_x, offset_y)

    def writes(self, columns=range(16), rows=range(16)):
        result = []
        for plane in range(PLANES):
            for column in columns:
                result.append((tm.offset_x_address(plane, column), self.offset_x[plane][column]))
            for row in rows:
                result.append((tm.offset_y_address(plane, row), self.offset_y[plane][row]))
        return result

    def x_places(self, plane, x, columns=range(16)):
        places = []
        for chip_column in columns:
            column = (x - self.offset_x[plane][chip_column]) % 4096
            if column < 180:
                places.append((chip_column, column))
        return places

    def y_places(self, plane, y, rows=range(16)):
        places = []
        for chip_row in rows:
            row = (y - self.offset_y[plane][chip_row]) % 4096
            if row < 16:
                places.append((chip_row, row))
        return places


class Cluster:
    """A run of hits in one chip column, centred on the wanted row."""

    def __init__(self, chip_row, chip_column, column, first_row, size):
        self.chip_row = chip_row
        self.chip_column = chip_column
        self.column = column
        self.first_row = first_row
        self.size = size

    def hits(self):
        return [(self.chip_row, self.chip_column, self.column, self.first_row + index) for index in range(self.size)]

    def joins(self, other):
        same = (self.chip_row, self.chip_column, self.column) == (other.chip_row, other.chip_column, other.column)
        return same and other.first_row == self.first_row + self.size


# track and noise placement

class Layout:
    def __init__(self, geometry, rng, columns=range(16), rows=range(16)):
        self.geometry = geometry
        self.rng = rng
        self.columns = list(columns)
        self.rows = list(rows)
        self.quiet_y1 = True

    def place(self, plane, x, y, size):
        """Cluster whose mapped centre is (x, y), or None where no chip covers the point."""
        x_places = self.geometry.x_places(plane, x, self.columns)
        y_places = self.geometry.y_places(plane, y, self.rows)
        if not x_places or not y_places:
            return None
        chip_column, column = self.rng.choice(x_places)
        chip_row, row = self.rng.choice(y_places)
        for trial in range(size, 0, -1):
            first = row - (trial - 1) // 2
            if first >= 0 and first + trial - 1 <= 15:
                return Cluster(chip_row, chip_column, column, first, trial)
        return None

    def size(self, largest=3):
        return self.rng.choice([size for size in (1, 1, 2, 2, 3, 4) if size <= largest])

    def x_range(self, plane):
        low = min(self.geometry.offset_x[plane][column] for column in self.columns)
        high = max(self.geometry.offset_x[plane][column] for column in self.columns) + 179
        return low, high

    def y_range(self, plane):
        low = min(self.geometry.offset_y[plane][row] for row in self.rows)
        high = max(self.geometry.offset_y[plane][row] for row in self.rows) + 15
        return low, high


def in_seed_region(x, y):
    inner = INNER_X[0] <= x <= INNER_X[1] and INNER_Y[0] <= y <= INNER_Y[1]
    outer = OUTER_X[0] <= x <= OUTER_X[1] and OUTER_Y[0] <= y <= OUTER_Y[1]
    return inner or not outer


def covered(layout, plane, x, y):
    return bool(layout.geometry.x_places(plane, x, layout.columns) and layout.geometry.y_places(plane, y, layout.rows))


def track_points(layout, region=None, confirm=(True, True, True), y3=True, seed_box=None):
    """Points of one straight track whose seed lies in the region (inner, outer, anywhere or a box)."""
    rng = layout.rng
    low_x, high_x = layout.x_range(Y1)
    low_y, high_y = layout.y_range(Y1)
    for _ in range(1000):
        if seed_box is not None:
            x = rng.randint(seed_box[0], seed_box[1])
            y = rng.randint(seed_box[2], seed_box[3])
        elif region == "inner":
            x = rng.randint(INNER_X[0] + 20, INNER_X[1] - 20)
            y = rng.randint(INNER_Y[0] + 5, INNER_Y[1] - 5)
        else:
            x = rng.randint(low_x + 40, high_x - 40)
            y = rng.randint(low_y + 5, high_y - 5)
            inside_outer = OUTER_X[0] <= x <= OUTER_X[1] and OUTER_Y[0] <= y <= OUTER_Y[1]
            if region == "outer" and inside_outer:
                continue
        dx = rng.randint(-WIN_PAIR[0] + 4, WIN_PAIR[0] - 4)
        dy = rng.randint(-WIN_PAIR[1] + 1, WIN_PAIR[1] - 1)
        points = {Y1: (x, y), Y2: (x + dx, y + dy)}
        projection = (x + 2 * dx, y + 2 * dy)
        if y3:
            points[Y3] = (projection[0] + rng.randint(-3, 3), projection[1] + rng.randint(-1, 1))
        else:
            points[Y3] = (projection[0] + rng.choice([-1, 1]) * rng.randint(30, 60), projection[1])
        references = {X1: points[Y1], X2: points[Y2], X3: projection}
        for plane, wanted in zip((X1, X2, X3), confirm):
            reference = references[plane]
            if wanted:
                points[plane] = (reference[0] + rng.randint(-5, 5), reference[1] + rng.randint(-1, 1))
            else:
                points[plane] = (reference[0] + rng.choice([-1, 1]) * rng.randint(25, 50), reference[1])
        # an x plane without a chip at the point just has no hit there
        if all(covered(layout, plane, *points[plane]) for plane in (Y1, Y2, Y3)):
            return points
    raise RuntimeError("no track fits the chips")


def noise_point(layout, plane):
    rng = layout.rng
    for _ in range(500):
        low_x, high_x = layout.x_range(plane)
        low_y, high_y = layout.y_range(plane)
        x = rng.randint(low_x, high_x)
        y = rng.randint(low_y, high_y)
        if plane == Y1 and layout.quiet_y1 and in_seed_region(x, y):
            continue
        if covered(layout, plane, x, y):
            return x, y
    raise RuntimeError("no noise point fits the chips")


def order_clusters(rng, clusters):
    """Shuffle clusters so that no two neighbours join into one run."""
    for _ in range(200):
        rng.shuffle(clusters)
        if not any(first.joins(second) for first, second in zip(clusters, clusters[1:])):
            return clusters
    raise RuntimeError("clusters keep joining")


def event_clusters(layout, tracks, hits_per_plane, largest_cluster=3, cluster_limit=None, noise_y1_seeds=False):
    """Cluster lists of the six planes: tracks first, then noise up to the hit count of each plane."""
    rng = layout.rng
    clusters = [[] for _ in range(PLANES)]
    for points in tracks:
        for plane, (x, y) in points.items():
            cluster = layout.place(plane, x, y, layout.size(largest_cluster))
            if cluster is not None:
                clusters[plane].append(cluster)
    for plane in range(PLANES):
        wanted = hits_per_plane[plane] if isinstance(hits_per_plane, (list, tuple)) else hits_per_plane
        used = sum(cluster.size for cluster in clusters[plane])
        while used > wanted:
            removed = clusters[plane].pop()
            used -= removed.size
        limit = cluster_limit if cluster_limit is not None else 99
        while used < wanted:
            room = wanted - used
            spare = max(1, limit - len(clusters[plane]))
            size = min(room, max(rng.randint(1, largest_cluster), -(-room // spare)), 6)
            if noise_y1_seeds and plane == Y1:
                x, y = rng.randint(INNER_X[0] + 5, INNER_X[1] - 5), rng.randint(INNER_Y[0] + 2, INNER_Y[1] - 2)
            else:
                x, y = noise_point(layout, plane)
            cluster = layout.place(plane, x, y, size)
            if cluster is None or cluster.size != size:
                continue
            clusters[plane].append(cluster)
            used += cluster.size
        clusters[plane] = order_clusters(rng, clusters[plane])
    return clusters


def hit_words(number, clusters, rng, tag=None):
    words = []
    for cluster in clusters:
        for chip_row, chip_column, column, row in cluster.hits():
            words.append(hit_word(number if tag is None else tag, chip_row, chip_column, column, row,
                                  rng.getrandbits(4)))
    return words


class Outputs:
    """A phase's records, flags and events on its own edges."""

    def __init__(self, model, offset):
        self.records = [(edge - offset, data) for edge, data in model.records if edge >= offset]
        self.flags = [(edge - offset, value) for edge, value in model.flags if edge >= offset]
        self.events = []
        for event in model.events:
            if event["T"] is None or event["T"] < offset:
                continue
            event = dict(event)
            for key in ("T", "C", "G", "S"):
                if event[key] is not None:
                    event[key] -= offset
            self.events.append(event)


# phases
#
# A vector file is read line by line. config lines are APB writes made before the next phase. A phase opens with
# "phase exact" (outputs checked at every edge; options latency and throughput) or "phase loose" (a mode switch with
# traffic), lists its word, record, flags and event lines with edges counted from 0 on the sender clock, and runs at its
# "end" line. apb lines are accesses whose effect must land within APB_WINDOW edges of their edge, access lines are
# accesses free of that bound, at lines are resets and scan_en during the phase, held lines the records whose read
# falls while scan_en is high and which must not reach the port, and action lines are steps between phases. In a
# loose phase, mark lines are the edges where the senders may stop once the switch window has closed, allow lines the
# events whose records may appear, expect lines the exact records of an event, and eflags lines the exact err_flags
# that leave with an event's first record.
#
# A "phase edge" holds one register write whose edge the testbench finds from the outputs. Its masks line gives
# ERR_MASK before and after the write, stream lines the port edges from first to last at which a flag has a cause at
# every edge, and cause lines single causes. A flag bit that the write changes and a stream carries shows the last
# edge that still uses the old mask, and every err_flags bit is checked against that edge. No record leaves. The
# apb readsticky access after it expects ERR_STATUS to hold every flag seen at the port since its last clear.

class Phase:
    def __init__(self, kind="exact", options=()):
        self.kind = kind
        self.options = list(options)
        self.words = {}
        self.ops = []
        self.writes = []
        self.apb = []
        self.status_reads = []
        self.steps = []
        self.marks = []
        self.allowed = set()
        self.expected = {}
        self.event_flags = {}
        self.ignored_edges = set()
        self.reset_core = None
        self.scan_hold = None
        self.extra_end = 0

    def word(self, edge, plane, data):
        edges = self.words.setdefault(edge, {})
        if plane in edges:
            raise ValueError(f"two words of plane {plane} at edge {edge}")
        edges[plane] = data

    def packet(self, plane, start, number, payload, span=None, rng=None, trailer_number=None, ending=True):
        """Header, payload and trailer from edge start, spread over span edges; returns the last edge."""
        words = [header(number)] + list(payload)
        if ending:
            words.append(trailer(number if trailer_number is None else trailer_number))
        if span is None or span <= len(words):
            edges = [start + index for index in range(len(words))]
        else:
            edges = [start] + [start + offset for offset in sorted(rng.sample(range(1, span), len(words) - 1))]
        for edge, data in zip(edges, words):
            self.word(edge, plane, data)
        return edges[-1]

    def event(self, start, number, clusters, rng, span=None, stagger=0):
        """One packet per plane; returns the edge of the last trailer."""
        last = 0
        for plane in range(PLANES):
            first = start + (rng.randint(0, stagger) if stagger else 0)
            width = None if span is None else span - (first - start)
            payload = hit_words(number, clusters[plane], rng)
            last = max(last, self.packet(plane, first, number, payload, width, rng))
        return last

    def op(self, edge, text, write=None, status=False, fixed=False):
        """APB access from edge on; unless fixed, it moves later to leave room for the one before."""
        self.ops.append([edge, text, write, status, fixed])

    def write(self, edge, address, data):
        """Register write while traffic runs; vectors must not depend on its exact edge."""
        self.op(edge, f"write {address:03X} {data:08X}", write=(address, data))

    def read(self, edge, address, data):
        self.op(edge, f"read {address:03X} {data:08X}")

    def read_status(self, edge):
        self.op(edge, None, status=True)

    def schedule(self):
        last = None
        for entry in sorted(self.ops, key=lambda entry: entry[0]):
            if not entry[4] and last is not None:
                entry[0] = max(entry[0], last + OP_SPACING)
            last = entry[0]
        self.writes = [(edge, *write) for edge, _, write, _, _ in self.ops if write is not None]
        self.status_reads = [edge for edge, _, _, status, _ in self.ops if status]
        self.apb = [(edge, ("apb " if write is not None else "access ") + text)
                    for edge, text, write, status, _ in self.ops if not status]

    def last_word_edge(self):
        return max(self.words) if self.words else 0


class Run:
    def __init__(self, name, seed, comment):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = [f"# {comment}"]
        self.log = []
        self.history = []
        self.slow = False
        self.summary = {"phases": 0, "events": 0, "records": 0, "flag_edges": 0, "edges": 0}
        self.mask = 0
        self.status = 0

    # configuration

    def config(self, address, data):
        self.lines.append(f"config {address:03X} {data:08X}")
        self.log.append((address, data))
        self.note_write(address, data)

    def note_write(self, address, data):
        if address == tm.ERR_MASK:
            self.mask = data & 0xFF
        if address == tm.ERR_STATUS:
            self.status &= ~data & 0xFF

    def setup(self, geometry, columns=range(16), rows=range(16), timeout=200, slice_index=SLICE_INDEX):
        self.config(tm.SLICE, slice_index)
        self.config(tm.TIMEOUT, timeout)
        self.config(tm.WIN_PAIR, pair(*WIN_PAIR))
        self.config(tm.WIN_Y3, pair(*WIN_Y3))
        self.config(tm.WIN_X, pair(*WIN_X))
        self.config(tm.SEED_INNER_X, pair(*INNER_X))
        self.config(tm.SEED_INNER_Y, pair(*INNER_Y))
        self.config(tm.SEED_OUTER_X, pair(*OUTER_X))
        self.config(tm.SEED_OUTER_Y, pair(*OUTER_Y))
        for address, data in geometry.writes(columns, rows):
            self.config(address, data)

    def mode(self, slow):
        self.lines.append(f"action mode {int(slow)}")
        self.log.append((tm.MODE, int(slow)))
        self.slow = slow

    def comment(self, text):
        self.lines.append(f"# {text}")

    def access(self, text):
        """APB access between phases, in file order."""
        self.lines.append(f"apb 0 {text}")

    # reference model

    def feed(self, model, phase, offset, delay=0):
        """Words and in-phase writes of a phase from edge offset on; returns the last edge fed."""
        cut = phase.reset_core[0] if phase.reset_core else None
        items = []
        for edge, words in phase.words.items():
            if edge in phase.ignored_edges or (cut is not None and edge >= cut):
                continue
            items.append((edge, 1, words))
        for edge, address, data in phase.writes:
            items.append((edge + delay, 0, (address, data)))
        for edge, kind, content in sorted(items, key=lambda item: (item[0], item[1])):
            if kind == 0:
                model.run(offset + edge - 1)
                model.write(*content)
            else:
                for plane, data in sorted(content.items()):
                    model.word(offset + edge, plane, data)
        return offset + max([edge for edge, _, _ in items] + [0])

    def simulate(self, phase, delay=0):
        """Model outputs of a phase, after the earlier phases of the run replayed so that slot marks carry over."""
        phase.schedule()
        model = tm.SliceModel()
        position = 0
        offset = 0
        for log_index, past in self.history:
            for address, data in self.log[position:log_index]:
                model.write(address, data)
            position = log_index
            last = self.feed(model, past, offset)
            model.run(last + REPLAY_GAP)
            offset = last + REPLAY_GAP + 1
        for address, data in self.log[position:]:
            model.write(address, data)
        last = self.feed(model, phase, offset, delay)
        model.run(last + 3000)
        return Outputs(model, offset)

    def flatten(self):
        """Register writes that rebuild the present settings, with the phases' own writes in place."""
        log = []
        position = 0
        for log_index, past in self.history:
            log.extend(self.log[position:log_index])
            log.extend((address, data) for _, address, data in sorted(past.writes))
            position = log_index
        log.extend(self.log[position:])
        self.log = log
        self.history = []

    def exact(self, phase):
        phase.schedule()
        model = self.simulate(phase)
        if phase.writes:
            other = self.simulate(phase, APB_WINDOW)
            if other.records != model.records or other.flags != model.flags:
                raise RuntimeError(f"{self.name}: a register write in a phase changes the results with its edge")
        cut = phase.reset_core[0] if phase.reset_core else None

        # masks in force
        mask_changes = [(edge, data & 0xFF) for edge, address, data in phase.writes if address == tm.ERR_MASK]
        flag_edges = [edge for edge, _ in model.flags]
        for edge, _, _ in phase.writes:
            if any(edge - FLAG_GUARD <= flag <= edge + APB_WINDOW + FLAG_GUARD for flag in flag_edges):
                raise RuntimeError(f"{self.name}: flags near the register write at edge {edge}")

        def mask_at(edge):
            mask = self.mask
            for change, value in mask_changes:
                if change <= edge:
                    mask = value
            return mask

        # Outputs are checked up to the core reset, or up to the edge before scan_en rises. A record read from the
        # memories while scan_en is high, two edges before its port edge, is held back.
        last = cut
        held = []
        if phase.scan_hold:
            start, edges = phase.scan_hold
            last = start - 1
            held = [(edge, data) for edge, data in model.records if start + 2 <= edge < start + edges]
        records = [(edge, data) for edge, data in model.records if last is None or edge <= last]
        flags = [(edge, value & ~mask_at(edge) & 0xFF) for edge, value in model.flags if last is None or edge <= last]
        flags = [(edge, value) for edge, value in flags if value]
        if cut is not None and not phase.scan_hold and any(edge == cut for edge, _ in records + flags):
            raise RuntimeError(f"{self.name}: an output is due at the core reset edge {cut}")

        # ERR_STATUS reads
        clears = [(edge, data & 0xFF) for edge, address, data in phase.writes if address == tm.ERR_STATUS]

        def status_before(edge):
            status = self.status
            events = [(flag, 1, value & ~mask_at(flag)) for flag, value in model.flags if flag < edge]
            events += [(clear, 0, value) for clear, value in clears if clear < edge]
            for _, kind, value in sorted(events):
                status = status | value if kind else status & ~value
            return status

        for read in phase.status_reads:
            if any(read - FLAG_GUARD <= flag <= read + APB_WINDOW + FLAG_GUARD for flag in flag_edges):
                raise RuntimeError(f"{self.name}: flags near the ERR_STATUS read at edge {read}")
            phase.apb.append((read, f"apb read {tm.ERR_STATUS:03X} {status_before(read):08X}"))

        # phase lines
        end = max([phase.last_word_edge()] + [edge for edge, _ in records + flags] +
                  [edge + APB_WINDOW for edge, _ in phase.apb])
        end = end + END_MARGIN + phase.extra_end
        if cut is not None:
            end = cut + phase.reset_core[1] - 1
        lines = [f"phase exact{''.join(' ' + option for option in phase.options)}"]
        for edge in sorted(phase.words):
            for plane, data in sorted(phase.words[edge].items()):
                lines.append(f"word {edge} {plane} {data:08X}")
        for edge, data in records:
            lines.append(f"record {edge} {data:016X}")
        for edge, data in held:
            lines.append(f"held {edge} {data:016X}")
        for edge, value in flags:
            lines.append(f"flags {edge} {value:02X}")
        closed = sorted((event for event in model.events if event["C"] is not None), key=lambda event: event["C"])
        for event in closed:
            lines.append(f"event {event['event']:02X} {event['T']} {event['C']} {len(event['records'])}")
        for edge, text in sorted(phase.apb, key=lambda item: item[0]):
            keyword, rest = text.split(" ", 1)
            lines.append(f"{keyword} {edge} {rest}")
        for edge, text in phase.steps:
            lines.append(f"at {edge} {text}")
        lines.append(f"end {end}")
        self.lines.extend(lines)

        # state carried to the next phase
        self.history.append((len(self.log), phase))
        for _, address, data in phase.writes:
            self.note_write(address, data)
        self.status = status_before(cut if cut is not None else end + 1)
        self.summary["phases"] += 1
        self.summary["events"] += len(closed)
        self.summary["records"] += len(records)
        self.summary["flag_edges"] += len(flags)
        self.summary["edges"] += end + 1
        return model

    def edge(self, phase, old_mask, new_mask, streams, causes):
        """Writes a phase edge after checking the causes against the model; streams are (first, last, flag)."""
        phase.schedule()
        model = self.simulate(phase)
        wanted = {}
        for first, last, flag in streams:
            for edge in range(first, last + 1):
                wanted[edge] = wanted.get(edge, 0) | flag
        for edge, flag in causes:
            wanted[edge] = wanted.get(edge, 0) | flag
        if dict(model.flags) != wanted or len(model.flags) != len(wanted) or model.records:
            raise RuntimeError(f"{self.name}: the words of a phase edge raise other flags or leave records")

        end = max([phase.last_word_edge()] + list(wanted) + [edge + APB_WINDOW for edge, _ in phase.apb])
        end += END_MARGIN
        lines = ["phase edge", f"masks {old_mask:02X} {new_mask:02X}"]
        for edge in sorted(phase.words):
            for plane, data in sorted(phase.words[edge].items()):
                lines.append(f"word {edge} {plane} {data:08X}")
        for first, last, flag in streams:
            lines.append(f"stream {first} {last} {flag:02X}")
        for edge, flag in causes:
            lines.append(f"cause {edge} {flag:02X}")
        for edge, text in sorted(phase.apb, key=lambda item: item[0]):
            keyword, rest = text.split(" ", 1)
            lines.append(f"{keyword} {edge} {rest}")
        lines.append(f"end {end}")
        self.lines.extend(lines)

        # ERR_STATUS depends on the write's edge, so the caller clears it before the next exact phase
        self.history.append((len(self.log), phase))
        for _, address, data in phase.writes:
            self.note_write(address, data)
        self.summary["phases"] += 1
        self.summary["events"] += len(model.events)
        self.summary["flag_edges"] += len(wanted)
        self.summary["edges"] += end + 1

    def core_reset(self):
        """The registers return to their reset values at a core reset."""
        self.log = []
        self.history = []
        self.slow = False
        self.mask = 0
        self.status = 0

    def loose(self, phase):
        self.flatten()
        phase.schedule()
        lines = ["phase loose"]
        for edge in sorted(phase.words):
            for plane, data in sorted(phase.words[edge].items()):
                lines.append(f"word {edge} {plane} {data:08X}")
        for edge in phase.marks:
            lines.append(f"mark {edge}")
        for number in sorted(phase.allowed):
            lines.append(f"allow {number:02X}")
        for number, records in phase.expected.items():
            for data in records:
                lines.append(f"expect {number:02X} {data:016X}")
        for number, value in sorted(phase.event_flags.items()):
            lines.append(f"eflags {number:02X} {value:02X}")
        for edge, text in phase.apb:
            keyword, rest = text.split(" ", 1)
            lines.append(f"{keyword} {edge} {rest}")
        end = phase.last_word_edge()
        lines.append(f"end {end}")
        self.lines.extend(lines)
        self.summary["phases"] += 1
        self.summary["edges"] += end + 1

    def save(self):
        path = CASES / f"{self.name}.vec"
        path.write_text("\n".join(self.lines) + "\n")
        return path


# runs

def sustained(run, phase, layout, count, start, period, hits, first_slot=0, tracks=(3, 5)):
    """Events at one per period edges; returns their numbers and last trailer edge."""
    rng = run.rng
    numbers = []
    last = start
    for index in range(count):
        number = event_number(first_slot + index)
        tracks_here = [track_points(layout, rng.choice(["inner", "outer"]), confirm=rng.choice(
            [(True, True, True)] * 4 + [(True, True, False), (False, True, True), (True, False, True),
                                       (True, False, False)])) for _ in range(rng.randint(*tracks))]
        tracks_here[0] = track_points(layout, "inner")
        clusters = event_clusters(layout, tracks_here, hits, cluster_limit=tm.ARRAY_DEPTH)
        last = phase.event(start + index * period, number, clusters, rng, span=period)
        numbers.append(number)
    return numbers, last


def run_workload(events):
    run = Run("workload", 1, "Fast mode at full occupancy, one event per 24 cycles, 16 hits per plane")
    geometry = Geometry.regular()
    layout = Layout(geometry, run.rng)
    run.setup(geometry)
    phase = Phase("exact", ["latency", "throughput"])
    sustained(run, phase, layout, events, 2, 24, 16)
    phase.read_status(phase.last_word_edge() + 200)
    phase.read(phase.last_word_edge() + 200, tm.ID, tm.ID_VALUE)
    model = run.exact(phase)
    short = [event for event in model.events if not event["records"]]
    if short:
        raise RuntimeError(f"workload: {len(short)} events without records")
    return run


def run_slow(events):
    run = Run("slow", 2, "Slow mode at 12 hits per plane, one event per 16 cycles of clk_bx2")
    geometry = Geometry.regular()
    layout = Layout(geometry, run.rng)
    run.setup(geometry)
    run.mode(True)
    phase = Phase("exact", ["latency"])
    sustained(run, phase, layout, events, 2, 16, 12, tracks=(2, 4))
    end = phase.last_word_edge() + 150
    phase.read(end, tm.MODE, 1)
    phase.read(end, tm.STATUS, 1)
    phase.read_status(end)
    model = run.exact(phase)
    if any(not event["slow"] for event in model.events):
        raise RuntimeError("slow: an event closed in fast mode")
    return run


def switch_stream(run, layout, first_slot, count, slow_after, switch_edge):
    """Events flowing through a mode switch; the first one is done before the MODE write."""
    rng = run.rng
    phase = Phase("loose")
    before = Phase("exact")
    number = event_number(first_slot)
    clusters = event_clusters(layout, [track_points(layout, "inner") for _ in range(4)], 16, cluster_limit=tm.ARRAY_DEPTH)
    phase.event(0, number, clusters, rng)
    before.event(0, number, clusters, rng)
    phase.allowed.add(number)
    model = run.simulate(before)
    phase.expected[number] = [data for _, data in model.records]
    for index in range(1, count):
        number = event_number(first_slot + index)
        clusters = event_clusters(layout, [track_points(layout, "inner") for _ in range(3)], 12, cluster_limit=tm.ARRAY_DEPTH)
        phase.event(24 * index, number, clusters, rng, span=24)
        phase.marks.append(24 * index)
        phase.allowed.add(number)
    phase.op(switch_edge, f"switch {tm.MODE:03X} {int(slow_after):08X}")
    return phase


def switch_marks(run, layout, first_slot, storm_plane, late_plane, slow_after, op_edge=60, late_edge=170):
    """A switch across which each plane but one keeps one event's packet open, and one event waits with none open.

    Event k of the first five has only plane k's packet open across the window and must carry flag 7. The last
    event has every packet but the late plane's done before the window, so it must not, although the storm plane
    keeps offering it second packets (rejected headers) all through the window.
    """
    rng = run.rng
    phase = Phase("loose")
    open_planes = [plane for plane in range(PLANES) if plane != storm_plane]
    numbers = [event_number(first_slot + index) for index in range(len(open_planes) + 1)]
    waiting = numbers[-1]
    contents = {}
    for number in numbers:
        contents[number] = event_clusters(layout, [track_points(layout, "inner")], 3, cluster_limit=tm.ARRAY_DEPTH)

    # packets before the window; each plane's open packet comes last
    cursor = [2] * PLANES
    rest = {}
    for plane in range(PLANES):
        for number, open_plane in zip(numbers, open_planes + [None]):
            payload = hit_words(number, contents[number][plane], rng)
            if number == waiting and plane == late_plane:
                rest[plane] = rest.get(plane, []) + [header(number)] + payload + [trailer(number)]
            elif plane == open_plane:
                continue
            else:
                cursor[plane] = phase.packet(plane, cursor[plane], number, payload) + 1
        if plane in open_planes:
            number = numbers[open_planes.index(plane)]
            payload = hit_words(number, contents[number][plane], rng)
            cursor[plane] = phase.packet(plane, cursor[plane], number, payload[:1], ending=False) + 1
            rest[plane] = payload[1:] + [trailer(number)] + rest.get(plane, [])
    if max(cursor) > op_edge - 5:
        raise RuntimeError("switch: packets before the window run too long")

    # second packets of the storm plane from before the window opens until after it has closed
    for edge in range(op_edge - 15, late_edge - 20):
        data = header(waiting) if (edge - op_edge) % 2 == 0 else trailer(waiting)
        phase.word(edge, storm_plane, data)
    if (late_edge - 21 - op_edge) % 2 == 0:
        raise RuntimeError("switch: the storm must end with a trailer")

    # the rest after the window
    for plane, words in rest.items():
        for offset, data in enumerate(words):
            phase.word(late_edge + offset, plane, data)

    # Expected results do not depend on where the window lies, as long as it covers the quiet stretch.
    results = []
    for window in ((op_edge + 5, op_edge + 35, op_edge + 10), (op_edge + 12, op_edge + 70, op_edge + 25)):
        model = tm.SliceModel()
        for address, data in run.log:
            if address != tm.MODE:
                model.write(address, data)
        model.write(tm.MODE, int(run.slow))
        for edge in sorted(phase.words):
            for plane, data in sorted(phase.words[edge].items()):
                model.word(edge, plane, data)
        model.switch_window(window[0], window[1])
        model.set_mode(window[2], slow_after)
        model.run(late_edge + 1000)
        results.append({event["event"]: (event["records"], event["flags"]) for event in model.events})
    if results[0] != results[1]:
        raise RuntimeError("switch: the expected results depend on the window's edges")
    for number in numbers:
        records, flags = results[0][number]
        wanted = tm.PROTOCOL_ERROR if number != waiting else 0
        if not records or flags != wanted:
            raise RuntimeError(f"switch: event {number:02X} has {len(records)} records and flags {flags:02X}")
        phase.allowed.add(number)
        phase.expected[number] = records
        phase.event_flags[number] = flags & ~run.mask & 0xFF
    phase.op(op_edge, f"switch {tm.MODE:03X} {int(slow_after):08X}")
    return phase


def run_switch():
    run = Run("switch", 3, "Mode switches fast to slow and back while hits flow")
    geometry = Geometry.regular()
    layout = Layout(geometry, run.rng)
    run.setup(geometry, timeout=64)

    run.comment("fast, exact")
    phase = Phase("exact", ["latency"])
    sustained(run, phase, layout, 6, 2, 24, 16, first_slot=0)
    run.exact(phase)

    run.comment("switch to slow with traffic; the first event is closed before the MODE write")
    run.loose(switch_stream(run, layout, 6, 6, True, 20))
    run.slow = True
    run.log.append((tm.MODE, 1))
    run.config(tm.ERR_STATUS, 0xFF)
    run.status = 0

    run.comment("slow, exact from the first event after the window")
    phase = Phase("exact", ["latency"])
    sustained(run, phase, layout, 6, 2, 16, 12, first_slot=12, tracks=(2, 4))
    phase.read(phase.last_word_edge() + 100, tm.STATUS, 1)
    run.exact(phase)

    run.comment("switch back to fast with traffic")
    run.loose(switch_stream(run, layout, 18, 6, False, 20))
    run.slow = False
    run.log.append((tm.MODE, 0))
    run.config(tm.ERR_STATUS, 0xFF)
    run.status = 0

    run.comment("fast, exact from the first event after the window")
    phase = Phase("exact", ["latency"])
    sustained(run, phase, layout, 6, 2, 24, 16, first_slot=24)
    phase.read(phase.last_word_edge() + 100, tm.STATUS, 0)
    run.exact(phase)

    # The slots are chosen so that no last-closed mark of the earlier phases is still set.
    run.comment("switch to slow with one packet open per event across the window, and rejected headers of y3 in it")
    run.config(tm.TIMEOUT, 250)
    run.loose(switch_marks(run, layout, 8, Y3, X2, True))
    run.slow = True
    run.log.append((tm.MODE, 1))

    run.comment("switch back to fast likewise, with rejected headers of x1")
    run.loose(switch_marks(run, layout, 23, X1, Y2, False))
    run.slow = False
    run.log.append((tm.MODE, 0))
    return run


def reset_values():
    values = dict(tm.RESET_VALUES)
    values[tm.ID] = tm.ID_VALUE
    values[tm.STATUS] = 0
    values[tm.ERR_STATUS] = 0
    return values


def after_core_reset(phase, write_first):
    """Words at the first two edges after the release must be ignored; events from the third on use reset values."""
    spare = tm.offset_x_address(X3, 15)
    phase.ignored_edges = {0, 1}
    phase.word(0, Y1, header(event_number(1, 0)))
    phase.word(0, X2, hit_word(8, 0, 0, 3, 3))
    phase.word(1, Y2, hit_word(8, 0, 0, 5, 5))
    phase.word(1, X3, header(event_number(2, 0)))
    straight = [(40, 9), (77, 3)]
    for index, (column, row) in enumerate(straight):
        number = event_number(4 + index, 0)
        start = 2 + 30 * index
        for plane in range(PLANES):
            payload = [hit_word(number, 0, 0, column, row), hit_word(number, 0, 0, column + 60, row + 4)]
            if plane == X3 and index == 1:
                payload = [hit_word(number, 0, 0, column + 9, row)]
            phase.packet(plane, start, number, payload)
    if write_first:
        phase.op(0, f"writeany {spare:03X} 00000ABC", fixed=True)
        phase.op(0, f"readany {tm.STATUS:03X} 00000000", fixed=True)
    else:
        phase.op(0, f"readany {tm.STATUS:03X} 00000000", fixed=True)
        phase.op(0, f"writeany {spare:03X} 00000ABC", fixed=True)
    phase.op(90, f"readback {spare:03X} 00000ABC 00000000")
    values = reset_values()
    for address in (tm.MODE, tm.SLICE, tm.TIMEOUT, tm.ERR_MASK, tm.WIN_PAIR, tm.WIN_X, tm.SEED_OUTER_Y,
                    tm.CAPS_FAST, tm.CAPS_SLOW, tm.offset_y_address(Y2, 7)):
        phase.read(100, address, values[address])


def run_reset_core():
    run = Run("reset_core", 4, "rst_n alone in mid-traffic, in fast and in slow mode, and access after release")
    geometry = Geometry.regular()
    layout = Layout(geometry, run.rng)

    for slow in (False, True):
        run.setup(geometry, timeout=100)
        run.config(tm.ERR_MASK, 0x00)
        if slow:
            run.mode(True)
        run.comment(f"{'slow' if slow else 'fast'} traffic, then rst_n for 60 edges")
        period = 16 if slow else 24
        phase = Phase("exact")
        sustained(run, phase, layout, 10, 2, period, 12 if slow else 16, first_slot=0)
        model = run.simulate(phase)
        busy = {edge for edge, _ in model.records} | {edge for edge, _ in model.flags}
        cut = 2 + 8 * period + 5
        while cut in busy or cut - 1 in busy or cut + 1 in busy:
            cut += 1
        phase.reset_core = (cut, 60)
        phase.steps.append((cut, "reset_core 60"))
        # a transfer waiting for the core when rst_n falls: a read in fast mode, a write in slow mode
        if slow:
            phase.op(cut - 3, f"writeerr {tm.SLICE:03X} 00000002", fixed=True)
        else:
            phase.op(cut - 3, f"readerr {tm.TIMEOUT:03X}", fixed=True)
        phase.op(cut + 10, f"readerr1 {tm.ID:03X}", fixed=True)
        phase.op(cut + 30, f"writeerr1 {tm.TIMEOUT:03X} 00000020", fixed=True)
        run.exact(phase)
        run.core_reset()

        run.comment("first edges after the release, with reset values")
        phase = Phase("exact")
        after_core_reset(phase, slow)
        run.exact(phase)

    # The pulse ends before the APB side withdraws the waiting write, so the core sees the request still high
    # after its own release and must leave it alone until it has gone low.
    run.comment("rst_n for one edge while a write waits for the core")
    run.setup(geometry, timeout=100)
    phase = Phase("exact")
    sustained(run, phase, layout, 3, 2, 24, 16, first_slot=0)
    cut = phase.last_word_edge() + 140
    phase.reset_core = (cut, 1)
    phase.steps.append((cut, "reset_core 1"))
    phase.op(cut - 2, f"writeerr {tm.TIMEOUT:03X} 00000020", fixed=True)
    run.exact(phase)
    run.core_reset()
    phase = Phase("exact")
    after_core_reset(phase, False)
    run.exact(phase)

    # rst_n falls while a switch to slow mode is under way, at one edge after another across the stretch in which
    # the clock mux holds core_clk stopped; the slice must come out of each reset in fast mode
    for delay in range(4, 24):
        run.comment(f"rst_n {delay} edges after a MODE write to slow")
        phase = Phase("exact")
        phase.op(2, f"writeany {tm.MODE:03X} 00000001", fixed=True)
        phase.reset_core = (2 + delay, 40)
        phase.steps.append((2 + delay, "reset_core 40"))
        run.exact(phase)
        run.core_reset()
        phase = Phase("exact")
        after_core_reset(phase, delay % 2 == 0)
        run.exact(phase)
    return run


def scan_window(model, edges, lead, first_index):
    """Edge at which scan_en rises, lead edges before the read of the first record of an event with three or more.
    Each record held back must differ in both halves from the one read last before scan_en rose."""
    closed = sorted((event for event in model.events if event["C"] is not None), key=lambda event: event["C"])
    for event in closed[first_index:]:
        if len(event["records"]) < 3:
            continue
        start = event["C"] + LATENCY - 2 - lead
        before = [data for edge, data in model.records if edge < start + 2]
        held = [data for edge, data in model.records if start + 2 <= edge < start + edges]
        if not before or len(held) < 3:
            continue
        stale = before[-1]
        if all(data >> 32 != stale >> 32 and data & 0xFFFFFFFE != stale & 0xFFFFFFFE for data in held):
            return start
    raise RuntimeError("scan_hold: no event fits the scan window")


def run_scan_hold():
    run = Run("scan_hold", 12, "scan_en while records leave the output buffer, then both resets and traffic again")
    geometry = Geometry.regular()
    layout = Layout(geometry, run.rng)
    hold = 32
    lead = 12

    # The memories must stay disabled while scan_en is high, so the records read in that stretch never leave. The
    # stretch starts while the search of the next event still writes records, and covers reads of an event's records.
    run.setup(geometry, timeout=100)
    run.comment(f"fast traffic, scan_en for {hold} edges from {lead} before the read of an event's first record, "
                f"then both resets")
    phase = Phase("exact")
    sustained(run, phase, layout, 8, 2, 24, 16)
    start = scan_window(run.simulate(phase), hold, lead, 3)
    phase.scan_hold = (start, hold)
    phase.reset_core = (start + hold, 40)
    phase.steps.append((start, f"scan_hold {hold}"))
    phase.steps.append((start + hold, "reset_core 40"))
    phase.steps.append((start + hold, "reset_apb 8"))
    run.exact(phase)
    run.core_reset()

    run.comment("first edges after the release, with reset values")
    phase = Phase("exact")
    after_core_reset(phase, False)
    run.exact(phase)

    run.comment("the same settings written again and sustained traffic")
    run.setup(geometry, timeout=100)
    phase = Phase("exact", ["latency"])
    sustained(run, phase, layout, 8, 2, 24, 16, first_slot=8)
    run.exact(phase)
    return run


def run_reset_apb():
    run = Run("reset_apb", 5, "presetn alone in mid-traffic, in fast and in slow mode, and access after release")
    geometry = Geometry.regular()

    # the accesses around presetn rewrite offsets of chip row and column 14 and 15 of x3, which no hit uses
    layout = Layout(geometry, run.rng, range(14), range(14))
    run.setup(geometry, timeout=100)
    for slow in (False, True):
        if slow:
            run.mode(True)
        period = 16 if slow else 24
        phase = Phase("exact", ["latency"])
        sustained(run, phase, layout, 12, 2, period, 12 if slow else 16, first_slot=16 if slow else 0)
        cut = 2 + 5 * period + 3
        spare = tm.offset_x_address(X3, 15 - int(slow))
        other = tm.offset_y_address(X3, 15 - int(slow))
        # the first transfer after the release starts in the first pclk cycle, whatever its edge
        phase.op(cut - 6, f"writeany {spare:03X} 00000123", fixed=True)
        phase.steps.append((cut, "reset_apb 8"))
        first, second = (f"write {other:03X} 00000456", f"read {tm.STATUS:03X} {int(slow):08X}")
        if not slow:
            first, second = second, first
        phase.op(cut + 1, first, fixed=True)
        phase.op(cut + 1, second, fixed=True)
        phase.op(cut + 60, f"read {other:03X} 00000456")
        phase.op(cut + 60, f"readback {spare:03X} 00000123 {geometry.offset_x[X3][15 - int(slow)]:08X}")
        phase.op(cut + 60, f"read {tm.MODE:03X} {int(slow):08X}")
        phase.op(cut + 60, f"read {tm.TIMEOUT:03X} 00000064")
        run.exact(phase)
        run.log.append((other, 0x456))
    return run


def run_errors():
    run = Run("errors", 6, "Word errors, packet rules, ERR_MASK and ERR_STATUS")
    geometry = Geometry.regular()
    layout = Layout(geometry, run.rng)
    rng = run.rng
    run.setup(geometry, timeout=200)
    phase = Phase("exact")

    def clean():
        tracks = [track_points(layout, "inner") for _ in range(2)]
        return event_clusters(layout, tracks, 6, cluster_limit=tm.ARRAY_DEPTH)

    # wrong slice index, reserved words and words out of sequence
    edge = 2
    number = event_number(0)
    clusters = clean()
    phase.packet(Y1, edge, event_number(0, 3), [hit_word(3, 1, 1, 1, 1)])
    phase.word(edge + 3, Y1, reserved_word(rng))
    for plane in range(PLANES):
        phase.packet(plane, edge + 5, number, hit_words(number, clusters[plane], rng))
    phase.word(edge + 14, Y2, hit_word(number, 2, 2, 2, 2))
    phase.word(edge + 15, Y3, trailer(number))
    phase.word(edge + 16, X1, reserved_word(rng))

    # header while a packet is open, reserved word inside a packet, trailer with another number
    edge = 40
    number = event_number(1)
    clusters = clean()
    for plane in range(PLANES):
        payload = hit_words(number, clusters[plane], rng)
        if plane == Y2:
            payload.insert(2, header(event_number(9)))
        if plane == Y3:
            payload.insert(1, reserved_word(rng))
        trailer_number = event_number(3) if plane == X1 else None
        phase.packet(plane, edge, number, payload, trailer_number=trailer_number)

    # time tag mismatch and hit overflow, two planes at one edge
    edge = 80
    number = event_number(2)
    clusters = clean()
    for plane in range(PLANES):
        payload = hit_words(number, clusters[plane], rng)
        if plane in (Y1, X3):
            payload.insert(1, hit_word(number ^ 0x20, 3, 3, 30, 3))
        if plane == X2:
            payload = payload + [hit_word(number, 0, 5, 10 + index, 2) for index in range(18 - len(payload))]
        phase.packet(plane, edge, number, payload)

    # second packet from one plane while the event waits for the others
    edge = 120
    number = event_number(3)
    clusters = clean()
    for plane in range(PLANES):
        start = edge + (14 if plane == X3 else 0)
        phase.packet(plane, start, number, hit_words(number, clusters[plane], rng))
    phase.packet(Y1, edge + 10, number, [hit_word(number, 4, 4, 4, 4)])

    # late packet: x1 misses the event, which closes by timeout, then x1 sends it
    edge = 160
    number = event_number(4)
    clusters = clean()
    for plane in range(PLANES):
        if plane != X1:
            phase.packet(plane, edge, number, hit_words(number, clusters[plane], rng))
    phase.packet(X1, edge + 230, number, hit_words(number, clusters[X1], rng))
    phase.read_status(edge + 330)

    # ERR_MASK hides time tag and protocol flags at the port and keeps them out of ERR_STATUS
    edge = 560
    phase.write(edge, tm.ERR_MASK, 0x81)
    phase.write(edge, tm.ERR_STATUS, 0xFF)
    edge = 660
    number = event_number(6)
    clusters = clean()
    for plane in range(PLANES):
        payload = hit_words(number, clusters[plane], rng)
        if plane == Y3:
            payload.insert(1, hit_word(number ^ 0x01, 3, 3, 30, 3))
        phase.packet(plane, edge, number, payload)
    phase.word(edge + 20, X2, trailer(number))
    phase.read_status(edge + 80)
    phase.write(edge + 140, tm.ERR_STATUS, 0x01)
    phase.read_status(edge + 200)
    phase.write(edge + 260, tm.ERR_MASK, 0x00)
    phase.write(edge + 260, tm.ERR_STATUS, 0xFF)
    phase.read_status(edge + 320)

    # slot overrun: a header for a slot that holds an open event of another slice index
    edge = 1000
    number = event_number(7)
    clusters = clean()
    for plane in range(PLANES):
        ending = plane != X3
        phase.packet(plane, edge, number, hit_words(number, clusters[plane], rng), ending=ending)
    phase.write(edge + 20, tm.SLICE, 3)
    phase.packet(Y1, edge + 80, event_number(7, 3), [hit_word(event_number(7, 3), 1, 1, 1, 1)])
    phase.word(edge + 90, X3, trailer(number))
    phase.write(edge + 200, tm.SLICE, SLICE_INDEX)
    number = event_number(8)
    clusters = clean()
    for plane in range(PLANES):
        phase.packet(plane, edge + 260, number, hit_words(number, clusters[plane], rng))
    phase.read_status(edge + 400)
    run.exact(phase)

    # Late packets in every slot, with every bit of the slice index high and then low. A plane sends its packet
    # again two, three and eighteen edges after the close: the first still finds the event open (rule 4), the
    # next finds it closed, the last finds the slot free and marked as last closed (rule 3).
    for index in (7, 0):
        run.comment(f"a late packet in every slot with slice index {index}")
        run.config(tm.SLICE, index)
        phase = Phase("exact")
        for slot in range(32):
            number = event_number(slot, index)
            start = 2 + 30 * slot
            clusters = event_clusters(layout, [track_points(layout, "inner")], 1, largest_cluster=1)
            for plane in range(PLANES):
                phase.packet(plane, start, number, hit_words(number, clusters[plane], rng))
            delay = (4, 5, 20)[slot % 3]
            phase.packet(slot % PLANES, start + delay, number, [])
        model = run.exact(phase)
        late = [edge for edge, value in model.flags if value & tm.SLOT_OVERRUN]
        if len(late) != 21 or any(event["C"] != event["T"] for event in model.events):
            raise RuntimeError(f"errors: {len(late)} late packets flagged with slice index {index}")

    run.config(tm.SLICE, SLICE_INDEX)
    run.config(tm.ERR_STATUS, 0xFF)
    slot = 0
    for old_mask, new_mask in ((0x00, 0x81), (0x81, 0x00)):
        for offset in MASK_OFFSETS:
            run.comment(f"ERR_MASK {old_mask:02X} to {new_mask:02X} with a tag mismatch {offset} edges after the write's "
                        f"edge in the vectors")
            run.config(tm.ERR_MASK, old_mask)
            mask_edge_trial(run, rng, slot, old_mask, new_mask, offset)
            run.access(f"readsticky {tm.ERR_STATUS:03X}")
            run.config(tm.ERR_STATUS, 0xFF)
            slot += 1

    # Both flags are set with the mask clear, then the time tag mismatch is masked and a clear of both bits is
    # written while both causes arrive at every edge.
    run.comment("a clear of ERR_STATUS meeting a masked and an unmasked cause")
    run.config(tm.ERR_MASK, 0x00)
    phase = Phase("exact")
    number = event_number(slot)
    for plane in range(PLANES):
        payload = [hit_word(number ^ 0x01, 0, 0, 7, 7)] if plane == Y1 else []
        phase.packet(plane, 2, number, payload)
    phase.word(10, X3, reserved_word(rng))
    phase.read_status(40)
    run.exact(phase)
    run.config(tm.ERR_MASK, 0x01)
    clear_meets_causes(run, rng, slot + 1)
    run.access(f"read {tm.ERR_STATUS:03X} 00000080")
    run.config(tm.ERR_STATUS, 0xFF)
    run.config(tm.ERR_MASK, 0x00)
    return run


# Offsets of the single cause from the write's edge in the vectors. The write lands a few edges after that edge,
# by the phase of pclk, and the testbench fails unless some trial of each direction puts the cause at that edge.
MASK_OFFSETS = range(2, 12)
STREAM_LEAD = 6
STREAM_TAIL = 50
WRITE_EDGE = 20


def mask_edge_trial(run, rng, slot, old_mask, new_mask, offset):
    """x3 raises a protocol error at every edge around an ERR_MASK write that moves bits 7 and 0 from old_mask to
    new_mask, and one hit of y1 with another tag reaches the port offset edges after the write's edge."""
    phase = Phase("exact")
    number = event_number(slot)
    cause = WRITE_EDGE + offset
    for plane in range(PLANES):
        if plane == Y1:
            phase.word(2, Y1, header(number))
            phase.word(cause - 4, Y1, hit_word(number ^ 0x01, 0, 0, 7, 7))
            phase.word(cause - 3, Y1, trailer(number))
        else:
            phase.packet(plane, 2, number, [])
    first = WRITE_EDGE - STREAM_LEAD
    last = WRITE_EDGE + STREAM_TAIL
    for edge in range(first, last + 1):
        phase.word(edge, X3, reserved_word(rng))
    phase.write(WRITE_EDGE, tm.ERR_MASK, new_mask)
    run.edge(phase, old_mask, new_mask, [(first + 4, last + 4, tm.PROTOCOL_ERROR)],
             [(cause, tm.TIME_TAG_MISMATCH)])


def clear_meets_causes(run, rng, slot):
    """A clear of bits 7 and 0 while x3 raises a protocol error and y1 a time tag mismatch at every edge."""
    phase = Phase("exact")
    number = event_number(slot)
    first = WRITE_EDGE - STREAM_LEAD
    last = WRITE_EDGE + STREAM_TAIL
    for plane in range(PLANES):
        if plane == Y1:
            payload = [hit_word(number ^ 0x01, 0, 0, 7, 7)] * (last - first + 1)
            phase.packet(Y1, first - 1, number, payload)
        else:
            phase.packet(plane, 2, number, [])
    for edge in range(first, last + 1):
        phase.word(edge, X3, reserved_word(rng))
    phase.write(WRITE_EDGE, tm.ERR_STATUS, 0x81)
    streams = [(first + 4, last + 4, tm.PROTOCOL_ERROR), (first + 4, last + 4, tm.TIME_TAG_MISMATCH)]
    run.edge(phase, 0x01, 0x01, streams, [])


def run_timeouts():
    run = Run("timeouts", 7, "Timeout closes in sustained traffic, closes with a packet open, close queue overflow")
    geometry = Geometry.regular()
    layout = Layout(geometry, run.rng)
    rng = run.rng
    run.setup(geometry, timeout=90)

    # Event 9 closes by its timeout while y2 is still sending: four hits arrive while it is closed and four more
    # and the trailer after its slot is freed. Its slot's next event, 32 events later, must close by its own
    # trailers.
    run.comment("sustained traffic with a missing plane, a late plane and a long pause, then a full turn of slots")
    phase = Phase("exact")
    for index in range(48):
        number = event_number(index)
        tracks = [track_points(layout, "inner") for _ in range(rng.randint(2, 4))]
        clusters = event_clusters(layout, tracks, 16 if index < 16 else 8, cluster_limit=tm.ARRAY_DEPTH)
        start = 2 + 24 * index
        for plane in range(PLANES):
            payload = hit_words(number, clusters[plane], rng)
            if index == 3 and plane == X2:
                continue
            if index == 6 and plane == Y3:
                phase.packet(plane, start, number, payload[:4], ending=False)
                continue
            if index == 9 and plane == Y2:
                phase.packet(plane, start, number, payload[:8], ending=False)
                for offset, data in enumerate(payload[8:12]):
                    phase.word(start + 95 + offset, plane, data)
                for offset, data in enumerate(payload[12:] + [trailer(number)]):
                    phase.word(start + 112 + offset, plane, data)
                continue
            if index in (10, 11, 12, 13) and plane == Y2:
                continue
            phase.packet(plane, start, number, payload, span=24, rng=rng)
    phase.read_status(phase.last_word_edge() + 300)
    model = run.exact(phase)
    late, again = (event for event in model.events if event["slot"] == 9)
    latest_free = late["G"] + tm.HIT_LIMIT + 1
    if not (late["flags"] & tm.TIMEOUT_CLOSE and late["C"] + 3 <= 2 + 24 * 9 + 95 and 2 + 24 * 9 + 112 > latest_free):
        raise RuntimeError("timeouts: event 9's last words do not straddle its close and its slot's release")
    if again["flags"] or again["T"] != max(edge for edge, words in phase.words.items()
                                          if any(data == trailer(again["event"]) for data in words.values())):
        raise RuntimeError("timeouts: the next event of slot 9 did not close by its trailers")

    run.comment("TIMEOUT 0 acts as 1")
    run.config(tm.TIMEOUT, 0)
    phase = Phase("exact")
    for index in range(3):
        number = event_number(16 + index)
        for plane in range(PLANES):
            phase.packet(plane, 2 + 30 * index, number, [hit_word(number, 5, 5, 50, 5)])
    run.exact(phase)

    run.comment("close queue overflow: short events completing every other edge")
    run.config(tm.TIMEOUT, 250)
    phase = Phase("exact")
    # slots whose last-closed marks the earlier phases left set are avoided, or their headers would be late packets
    for index, slot in enumerate(list(range(19, 32)) + [0]):
        number = event_number(slot)
        tracks = [track_points(layout, "inner")]
        clusters = event_clusters(layout, tracks, 2, cluster_limit=tm.ARRAY_DEPTH)
        for plane in range(PLANES):
            phase.packet(plane, 2 + 4 * index, number, hit_words(number, clusters[plane], rng))
    sustained(run, phase, layout, 4, 300, 24, 16, first_slot=1)

    # a second burst, whose overflow discards slots of another group
    for index, slot in enumerate([5, 6, 7, 8, 9, 10, 12, 13, 14, 15, 16, 17, 11, 18]):
        number = event_number(slot)
        tracks = [track_points(layout, "inner")]
        clusters = event_clusters(layout, tracks, 2, cluster_limit=tm.ARRAY_DEPTH)
        for plane in range(PLANES):
            phase.packet(plane, 500 + 4 * index, number, hit_words(number, clusters[plane], rng))
    phase.read_status(phase.last_word_edge() + 200)
    model = run.exact(phase)
    discarded = sorted(event["slot"] for event in model.events if event["discarded"])
    if 11 not in discarded or len(discarded) < 6:
        raise RuntimeError(f"timeouts: the close queue overflow discarded slots {discarded}")

    # Six events of one plane each time out at the edge at which two full events take their last trailers, so
    # all eight slots of a group complete at one edge. They enter the queue by slot, and the two full events,
    # whose records would meet, close 24 cycles apart.
    run.comment("eight completions at one edge: six timeouts and two last trailers")
    phase = Phase("exact")
    for plane in range(PLANES):
        number = event_number(24 + plane)
        phase.packet(plane, 2, number, [hit_word(number, 4, plane, 20 * plane, 7)])
    deadline = 2 + 250
    for slot, last_plane in ((30, Y1), (31, Y2)):
        number = event_number(slot)
        tracks = [track_points(layout, "inner") for _ in range(4)]
        clusters = event_clusters(layout, tracks, 8, cluster_limit=tm.ARRAY_DEPTH)
        for plane in range(PLANES):
            payload = hit_words(number, clusters[plane], rng)
            if plane == last_plane:
                phase.packet(plane, deadline - len(payload) - 1, number, payload)
            else:
                phase.packet(plane, 150 + 30 * (slot - 30), number, payload)
    model = run.exact(phase)
    together = [event for event in model.events if event["T"] == deadline]
    if [event["slot"] for event in together] != list(range(24, 32)) or any(
            len(event["records"]) < 2 for event in together[6:]):
        raise RuntimeError("timeouts: the group of eight did not complete at one edge")
    return run


def run_limits():
    run = Run("limits", 8, "Array overflow, seed and pair caps, budget and deadline truncation")
    geometry = Geometry.regular()
    layout = Layout(geometry, run.rng)
    rng = run.rng
    run.setup(geometry, timeout=250)

    run.comment("fast: array overflow, sixteen seeds, caps and the 24-cycle budget")
    phase = Phase("exact")
    start = 2

    def busy_event(slot, seeds, extra_y2, planes_hits=16, overflow_plane=None):
        number = event_number(slot)
        tracks = [track_points(layout, "inner") for _ in range(seeds)]
        clusters = event_clusters(layout, tracks, [16] + [planes_hits] * 5, largest_cluster=1,
                                  cluster_limit=None if overflow_plane is not None else tm.ARRAY_DEPTH, noise_y1_seeds=True)
        for _ in range(extra_y2):
            x, y = tracks[0][Y2]
            cluster = layout.place(Y2, x + rng.randint(-8, 8), y + rng.choice([-1, 1]), 1)
            if cluster is not None:
                clusters[Y2].append(cluster)
        clusters[Y2] = order_clusters(rng, clusters[Y2])
        return number, clusters

    # array overflow on y2 and x3 (12 single hits each)
    number, clusters = busy_event(0, 4, 0, planes_hits=12, overflow_plane=Y2)
    phase.event(start, number, clusters, rng)
    start += 40

    # sixteen seeds against the fast budget
    for slot in (1, 2):
        number, clusters = busy_event(slot, 8, 2)
        phase.event(start, number, clusters, rng)
        start += 40
    start += 80

    # seed cap 3 and pair cap 4, then both caps 0, then defaults
    for caps, slot in ((0x0403, 3), (0x0000, 4), (0x0510, 5), (0x1800, 6), (0x1810, 7)):
        phase.write(start, tm.CAPS_FAST, caps)
        start += APB_WINDOW + 8
        number, clusters = busy_event(slot, 6, 1)
        phase.event(start, number, clusters, rng)
        start += 110
    phase.read(start + 60, tm.CAPS_FAST, 0x1810)
    model = run.exact(phase)
    if not any(event["flags"] & tm.SEARCH_TRUNCATED for event in model.events):
        raise RuntimeError("limits: no truncated search in fast mode")
    if not any(event["flags"] & tm.ARRAY_OVERFLOW for event in model.events):
        raise RuntimeError("limits: no array overflow")

    run.comment("slow: 16 hits per plane paced by x3, the deadline cuts the search")
    run.config(tm.CAPS_SLOW, 0x1010)
    run.mode(True)
    phase = Phase("exact", ["latency"])
    for index in range(24):
        number = event_number(index + 8)
        tracks = [track_points(layout, "inner") for _ in range(8)]
        clusters = event_clusters(layout, tracks, [16, 16, 16, 16, 16, 14], cluster_limit=tm.ARRAY_DEPTH)
        for plane in range(PLANES):
            payload = hit_words(number, clusters[plane], rng)
            if plane == X3:
                phase.packet(plane, 100 + 16 * index - 15, number, payload)
            else:
                phase.packet(plane, 2 + 18 * index, number, payload)
    model = run.exact(phase)
    if not any(event["flags"] & tm.SEARCH_TRUNCATED and event["B"] < 16 for event in model.events):
        raise RuntimeError("limits: the deadline never cut a slow search")

    # Chip column 15 and chip row 15 of every plane move to x 3800 and y 2100 and up, so that seeds and records
    # carry the high coordinate bits.
    run.comment("fast: sixteen seeds with tracks only on the last three, at high coordinates, in both banks")
    run.mode(False)
    high = Geometry([row[:] for row in geometry.offset_x], [row[:] for row in geometry.offset_y])
    for plane in range(PLANES):
        high.offset_x[plane][15] = 3800 + SHIFT_X[plane]
        high.offset_y[plane][15] = 2100 + SHIFT_Y[plane]
    for address, data in high.writes([15], [15]):
        run.config(address, data)
    far = Layout(high, rng, [15], [15])
    near = Layout(high, rng, range(15), range(15))
    phase = Phase("exact", ["latency"])
    start = 2
    for slot in (0, 1):
        number = event_number(slot)
        tracks = [track_points(far, None, seed_box=(low, low + 10, 2105, 2110)) for low in (3840, 3885, 3928)]
        clusters = [[] for _ in range(PLANES)]
        while len(clusters[Y1]) < 13:
            x = rng.randint(INNER_X[0] + 5, INNER_X[1] - 5)
            y = rng.randint(INNER_Y[0] + 2, INNER_Y[1] - 2)
            cluster = near.place(Y1, x, y, 1)
            if cluster is not None and not any(cluster.joins(other) or other.joins(cluster)
                                               for other in clusters[Y1]):
                clusters[Y1].append(cluster)
        for points in tracks:
            for plane, (x, y) in points.items():
                cluster = far.place(plane, x, y, 1)
                if cluster is not None:
                    clusters[plane].append(cluster)
        if len(clusters[Y1]) != 16:
            raise RuntimeError("limits: a high seed fell off its chip")
        phase.event(start, number, clusters, rng)
        start += 60

    # A long search followed closely by a small event, whose bank completes while the search still runs.
    run.comment("fast: a 24-cycle search, and a small event whose bank is loaded before it ends")
    number = event_number(2)
    clusters = [[] for _ in range(PLANES)]
    points = track_points(near, "inner")
    base_x, base_y = points[Y1]
    for offset in (0, 3, 6):
        clusters[Y1].append(near.place(Y1, base_x + offset, base_y, 1))
    for offset in range(8):
        clusters[Y2].append(near.place(Y2, base_x - 9 + 3 * offset, base_y, 1))
    for plane in (Y3, X1, X2, X3):
        clusters[plane].append(near.place(plane, *points[plane], 1))
    if any(cluster is None for plane in clusters for cluster in plane):
        raise RuntimeError("limits: the long search does not fit its chips")
    phase.event(start, number, clusters, rng)
    number = event_number(3)
    clusters = event_clusters(near, [track_points(near, "inner")], 1, largest_cluster=1)
    phase.event(start + 24, number, clusters, rng)
    model = run.exact(phase)
    for event in model.events:
        if event["slot"] in (0, 1) and (event["N"] != 19 or len(event["records"]) < 3):
            raise RuntimeError(f"limits: event {event['event']:02X} searched {event['N']} cycles")
    long_search, small = (event for event in model.events if event["slot"] in (2, 3))
    if long_search["N"] != 24 or small["G"] + 8 >= long_search["S"] + long_search["N"]:
        raise RuntimeError("limits: the small event's bank is not complete before the long search ends")
    return run


def run_slots():
    run = Run("slots", 9, "Out-of-order events over all 32 slots, hits from every chip row and column")
    rng = run.rng

    # offsets per plane with an uneven pitch; chip row 15 of x2 wraps past 4095
    offset_x = [[180 * column + SHIFT_X[plane] + (column * 7 + plane) % 5 for column in range(16)]
                for plane in range(PLANES)]
    offset_y = [[16 * row + SHIFT_Y[plane] + (row * 3 + plane) % 2 for row in range(16)] for plane in range(PLANES)]
    offset_x[X1][15] = 4000
    offset_y[X2][15] = 4090
    geometry = Geometry(offset_x, offset_y)
    layout = Layout(geometry, rng)
    layout.quiet_y1 = False
    run.setup(geometry, timeout=250)
    run.config(tm.SEED_INNER_X, pair(0, 4095))
    run.config(tm.SEED_INNER_Y, pair(0, 4095))

    order = list(range(32))
    rng.shuffle(order)
    phase = Phase("exact")
    plane_orders = []
    for plane in range(PLANES):
        local = order[:]
        for block in range(0, 32, 4):
            part = local[block:block + 4]
            rng.shuffle(part)
            local[block:block + 4] = part
        plane_orders.append(local)
    contents = {}
    for position, slot in enumerate(order):
        tracks = []
        for index in range(3):
            column = (position * 3 + index) % 16
            row = (position * 5 + 2 * index) % 16
            x = geometry.offset_x[Y1][column]
            y = geometry.offset_y[Y1][row]
            tracks.append(track_points(layout, None, seed_box=(x + 20, x + 160, y + 2, y + 13)))
        contents[slot] = event_clusters(layout, tracks, 8, cluster_limit=tm.ARRAY_DEPTH)
    cursor = [2] * PLANES
    for plane in range(PLANES):
        for slot in plane_orders[plane]:
            number = event_number(slot)
            payload = hit_words(number, contents[slot][plane], rng)
            cursor[plane] = phase.packet(plane, cursor[plane], number, payload) + 1 + rng.randint(12, 20)

    # two events completing at one edge, the higher slot sent first; another slice index keeps them clear of the
    # last-closed marks of the first turn
    edge = max(cursor) + 40
    phase.write(edge, tm.SLICE, 6)
    edge += 100
    late = {20: (X3, 8), 9: (X2, 8)}
    for slot, lead in ((20, 0), (9, 4)):
        number = event_number(slot, 6)
        clusters = event_clusters(layout, [track_points(layout, "inner")], 1, largest_cluster=1)
        for plane in range(PLANES):
            start = edge + (late[slot][1] if plane == late[slot][0] else lead)
            phase.packet(plane, start, number, hit_words(number, clusters[plane], rng))
    phase.extra_end = 100
    model = run.exact(phase)
    used = {event["slot"] for event in model.events if event["C"] is not None}
    if len(used) < 32:
        raise RuntimeError(f"slots: only {len(used)} slots closed")
    return run


def run_registers():
    run = Run("registers", 10, "Register map: reset values, every field bit, unused addresses and bits 1:0")
    values = reset_values()
    addresses = [tm.ID, tm.MODE, tm.STATUS, tm.SLICE, tm.TIMEOUT, tm.ERR_MASK, tm.ERR_STATUS, tm.WIN_PAIR, tm.WIN_Y3,
                 tm.WIN_X, tm.SEED_INNER_X, tm.SEED_INNER_Y, tm.SEED_OUTER_X, tm.SEED_OUTER_Y, tm.CAPS_FAST,
                 tm.CAPS_SLOW]
    offsets = [tm.offset_x_address(plane, index) for plane in range(PLANES) for index in range(16)]
    offsets += [tm.offset_y_address(plane, index) for plane in range(PLANES) for index in range(16)]

    run.comment("reset values")
    for address in addresses + offsets:
        run.access(f"read {address:03X} {values[address]:08X}")

    run.comment("every field bit high and low")
    writable = [address for address in addresses + offsets if address != tm.MODE and address in FIELD_MASKS]
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000):
        for index, address in enumerate(writable):
            data = pattern if pattern in (0xFFFFFFFF, 0) else pattern ^ (index * 0x01010101 & 0xFFFFFFFF)
            run.access(f"write {address:03X} {data:08X}")
            run.access(f"read {address:03X} {data & FIELD_MASKS[address]:08X}")

    run.comment("read-only registers ignore writes, other addresses answer with apb_slverr")
    for address, data in ((tm.ID, 0x12345678), (tm.STATUS, 0xFFFFFFFF), (tm.ERR_STATUS, 0xFFFFFFFF)):
        run.access(f"write {address:03X} {data:08X}")
        run.access(f"read {address:03X} {values[address]:08X}")
    for address in (0x01C, 0x02C, 0x048, 0x04C, 0x080, 0x0FC, 0x400, 0x404, 0x7FC, 0x800, 0xFFC):
        run.access(f"readerr {address:03X}")
        run.access(f"writeerr {address:03X} FFFFFFFF")

    run.comment("address bits 1:0 are ignored")
    run.access(f"write {tm.TIMEOUT + 3:03X} 00000ABC")
    run.access(f"read {tm.TIMEOUT + 1:03X} {0xABC & FIELD_MASKS[tm.TIMEOUT]:08X}")
    run.access(f"write {tm.TIMEOUT + 2:03X} 000000C8")
    run.access(f"read {tm.TIMEOUT:03X} 000000C8")

    run.comment("mode register and status")
    run.mode(True)
    run.access(f"read {tm.MODE:03X} 00000001")
    run.access(f"read {tm.STATUS:03X} 00000001")
    run.mode(False)
    run.access(f"read {tm.MODE:03X} 00000000")
    run.access(f"read {tm.STATUS:03X} 00000000")
    return run


RUNS = {
    "workload": lambda arguments: run_workload(arguments.workload_events),
    "slow": lambda arguments: run_slow(arguments.slow_events),
    "switch": lambda arguments: run_switch(),
    "reset_core": lambda arguments: run_reset_core(),
    "reset_apb": lambda arguments: run_reset_apb(),
    "errors": lambda arguments: run_errors(),
    "timeouts": lambda arguments: run_timeouts(),
    "limits": lambda arguments: run_limits(),
    "slots": lambda arguments: run_slots(),
    "registers": lambda arguments: run_registers(),
    "scan_hold": lambda arguments: run_scan_hold(),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to generate (default: all)")
    parser.add_argument("--workload-events", type=int, default=300)
    parser.add_argument("--slow-events", type=int, default=80)
    arguments = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        run = RUNS[name](arguments)
        path = run.save()
        summary = run.summary
        print(f"{path.relative_to(ROOT)}: {summary['phases']} phases, {summary['events']} events, "
              f"{summary['records']} records, {summary['flag_edges']} flag edges, {summary['edges']} edges")


if __name__ == "__main__":
    main()
