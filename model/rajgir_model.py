import argparse
import json
import runpy
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

PIECE_ENTRIES = 16
ENTRY_BYTES = 4
BEAT_BYTES = 32
MAX_ROW_ENTRIES = 4096
ROW_NUMBER_MASK = 0xFFFF
C_LANES = 10
LANE_BITS = 48

A_NONZERO = 0
A_EMPTY = 1
A_END = 2
A_RESERVED = 3

STATUS_OK = 0
STATUS_FAULT = 1
STATUS_OVERFLOW = 2
STATUS_NAMES = {STATUS_OK: "ok", STATUS_FAULT: "fault", STATUS_OVERFLOW: "overflow"}
STATUS_CODES = {name: code for code, name in STATUS_NAMES.items()}

RECORD_FAULT = 1
RECORD_OVERFLOW = 2


class StreamError(ValueError):
    pass


class ModelError(AssertionError):
    pass


def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


@dataclass
class Config:
    slots: int = 16
    queue_words: int = 64
    allow_restart: object = True
    restart_limit: int = 128

    def restart_enabled(self, matrix):
        if isinstance(self.allow_restart, (list, tuple)):
            return bool(self.allow_restart[matrix])
        return bool(self.allow_restart)


# a stream beats

@dataclass(frozen=True)
class Nonzero:
    value: int
    address: int
    length: int
    last: bool = False

    def __post_init__(self):
        if not -128 <= self.value <= 127:
            raise StreamError(f"a value {self.value} is not INT8")
        if not 1 <= self.length <= MAX_ROW_ENTRIES:
            raise StreamError(f"B row length {self.length} outside 1..{MAX_ROW_ENTRIES}")
        if self.address % BEAT_BYTES or not 0 <= self.address < (1 << 40):
            raise StreamError(f"B row address {self.address:#x} is not a 32-byte aligned 40-bit address")


@dataclass(frozen=True)
class EmptyRow:
    pass


@dataclass(frozen=True)
class EndOfMatrix:
    pass


@dataclass(frozen=True)
class Reserved:
    word: int = 3 << 62


def decode_a_beat(word):
    kind = (word >> 62) & 3
    if kind == A_NONZERO:
        return Nonzero(
            value=signed(word >> 53, 8),
            address=((word >> 6) & ((1 << 35) - 1)) << 5,
            length=((word >> 41) & 0xFFF) + 1,
            last=bool((word >> 61) & 1),
        )
    if kind == A_EMPTY:
        return EmptyRow()
    if kind == A_END:
        return EndOfMatrix()
    return Reserved(word)


def encode_a_beat(beat):
    if isinstance(beat, Nonzero):
        return (
            (A_NONZERO << 62)
            | (int(beat.last) << 61)
            | ((beat.value & 0xFF) << 53)
            | ((beat.length - 1) << 41)
            | ((beat.address >> 5) << 6)
        )
    if isinstance(beat, EmptyRow):
        return A_EMPTY << 62
    if isinstance(beat, EndOfMatrix):
        return A_END << 62
    return beat.word | (A_RESERVED << 62)


# b memory

def entry_word(column, value):
    return (column & 0xFFFF) | ((value & 0xFF) << 16)


def place_rows(rows):
    words = {}
    for address, entries in rows.items():
        for index, (column, value) in enumerate(entries):
            words[address + ENTRY_BYTES * index] = entry_word(column, value)
    return words


def memory_reader(source):
    if callable(source):
        return source

    def read(address):
        if address not in source:
            raise ModelError(f"B memory has no entry at {address:#x}")
        return source[address]

    return read


@dataclass(frozen=True)
class Piece:
    address: int
    first: int
    entries: int

    def beats(self):
        count = -(-self.entries * ENTRY_BYTES // BEAT_BYTES)
        return [self.address + BEAT_BYTES * k for k in range(count)]


def row_pieces(address, length):
    return [
        Piece(address + ENTRY_BYTES * first, first, min(PIECE_ENTRIES, length - first))
        for first in range(0, length, PIECE_ENTRIES)
    ]


def aligned_faults(faulted):
    return frozenset(address & ~(BEAT_BYTES - 1) for address in faulted)


def piece_faulted(piece, faulted):
    return any(beat in faulted for beat in piece.beats())


def piece_items(nonzero, piece, read):
    items = []
    for offset in range(piece.entries):
        word = read(piece.address + ENTRY_BYTES * offset)
        items.append((word & 0xFFFF, nonzero.value * signed(word >> 16, 8)))
    return items


# merge chain

@dataclass
class PassTrace:
    kind: str
    lower_bound: object
    queue_at_start: int
    queue_peak: int = 0
    taken: int = 0
    dropped: int = 0
    spills: int = 0
    discarded: int = 0
    boundary: object = None
    fold_size: int = 0


class MergeChain:
    def __init__(self, slots, queue_words):
        self.slot_count = slots
        self.queue_words = queue_words
        self.queue = deque()
        self.begin_pass("a")

    def begin_pass(self, kind, lower_bound=None):
        self.kind = kind
        self.lower_bound = lower_bound
        self.slots = [None] * self.slot_count
        self.count = 0
        self.boundary = None
        self.overflowed = False
        self.trace = PassTrace(kind, lower_bound, len(self.queue), len(self.queue))

    def spill(self, column, value):
        self.trace.spills += 1
        if len(self.queue) >= self.queue_words:
            if self.kind == "replay":
                raise ModelError("replay spill found the queue full")
            self.overflowed = True
            self.trace.discarded += 1
            return
        self.queue.append((column, value))
        self.trace.queue_peak = max(self.trace.queue_peak, len(self.queue))

    def take(self, column, value):
        self.trace.taken += 1

        # lower bound of a restart pass
        if self.lower_bound is not None and column < self.lower_bound:
            self.trace.dropped += 1
            return

        # broadcast compare
        equal = [slot is not None and slot[0] == column for slot in self.slots]
        greater = [slot is None or slot[0] > column for slot in self.slots]

        # accumulate
        if any(equal):
            index = equal.index(True)
            self.slots[index] = (column, sat32(self.slots[index][1] + value))
            return

        position = greater.index(True) if any(greater) else self.slot_count

        # insert into a chain with a free slot
        if self.count < self.slot_count:
            self.slots[position + 1:] = self.slots[position:-1]
            self.slots[position] = (column, value)
            self.count += 1
            return

        # full, above the tail
        if position == self.slot_count:
            self.spill(column, value)
            if self.boundary is None or column < self.boundary:
                self.boundary = column
            self.check_boundary()
            return

        # full, below the tail: the tail leaves
        tail_column, tail_sum = self.slots[-1]
        self.spill(tail_column, tail_sum)
        self.boundary = tail_column
        self.slots[position + 1:] = self.slots[position:-1]
        self.slots[position] = (column, value)
        self.check_boundary()

    def check_boundary(self):
        if self.count != self.slot_count:
            raise ModelError("boundary set on a chain that is not full")
        if any(slot[0] >= self.boundary for slot in self.slots):
            raise ModelError("slot at or above the boundary")
        if self.kind != "replay" and any(column < self.boundary for column, _ in self.queue):
            raise ModelError("queued column below the boundary")

    def end_pass(self):
        fold = [slot for slot in self.slots if slot is not None]
        if any(fold[k][0] >= fold[k + 1][0] for k in range(len(fold) - 1)):
            raise ModelError("slots out of order")
        self.trace.boundary = self.boundary
        self.trace.fold_size = len(fold)
        return fold


# rows

@dataclass
class RowResult:
    matrix: int
    row: int
    folds: list
    status: int
    records: list = field(default_factory=list)
    restarts: int = 0
    passes: list = field(default_factory=list)
    nonzeros: int = 0

    @property
    def entries(self):
        return [entry for fold in self.folds for entry in fold]

    def beats(self):
        return pack_row(self.row, self.folds, self.status)


@dataclass
class Counters:
    rows: int = 0
    c_beats: int = 0
    stream_errors: int = 0
    fault_rows: int = 0
    overflow_rows: int = 0
    restarts: int = 0
    matrices: int = 0


@dataclass
class Result:
    rows: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)

    @property
    def records(self):
        return [record for row in self.rows for record in row.records]

    def row(self, row, matrix=0):
        for result in self.rows:
            if result.row == row and result.matrix == matrix:
                return result
        raise KeyError((matrix, row))


def run_row(nonzeros, read, faulted, config, restartable, matrix=0, row=0):
    chain = MergeChain(config.slots, config.queue_words)
    result = RowResult(matrix, row, [], STATUS_OK, nonzeros=len(nonzeros))
    fault_address = None
    overflowed = False
    lower_bound = None

    # a passes, the first and every restart
    while True:
        chain.queue.clear()
        chain.begin_pass("a" if lower_bound is None else "restart", lower_bound)
        for nonzero in nonzeros:
            for piece in row_pieces(nonzero.address, nonzero.length):
                if piece_faulted(piece, faulted):
                    if fault_address is None:
                        fault_address = piece.address
                    continue
                for column, value in piece_items(nonzero, piece, read):
                    chain.take(column, value)
        result.folds.append(chain.end_pass())
        result.passes.append(chain.trace)
        if not chain.overflowed:
            break
        if not restartable:
            overflowed = True
            chain.queue.clear()
            break
        if lower_bound is not None and chain.boundary <= lower_bound:
            raise ModelError("restart pass did not raise the lower bound")
        lower_bound = chain.boundary
        result.restarts += 1

    # replay passes
    while chain.queue:
        waiting = len(chain.queue)
        chain.begin_pass("replay")
        for _ in range(waiting):
            chain.take(*chain.queue.popleft())
        result.folds.append(chain.end_pass())
        result.passes.append(chain.trace)

    # status and records
    if fault_address is not None:
        result.status = STATUS_FAULT
        result.records.append((RECORD_FAULT, row & ROW_NUMBER_MASK, fault_address))
    elif overflowed:
        result.status = STATUS_OVERFLOW
        result.records.append((RECORD_OVERFLOW, row & ROW_NUMBER_MASK, 0))
    return result


def run(stream, memory, faulted=(), config=None):
    config = config or Config()
    faulted = aligned_faults(faulted)
    result = Result()
    counters = result.counters
    matrix = 0
    row = 0
    open_row = []

    def finish(row_result):
        result.rows.append(row_result)
        counters.rows += 1
        counters.c_beats += len(row_result.beats())
        counters.restarts += row_result.restarts
        if row_result.status == STATUS_FAULT:
            counters.fault_rows += 1
        elif row_result.status == STATUS_OVERFLOW:
            counters.overflow_rows += 1

    for beat in stream:
        if isinstance(beat, int):
            beat = decode_a_beat(beat)
        source = memory[matrix] if isinstance(memory, (list, tuple)) else memory

        if isinstance(beat, Reserved):
            counters.stream_errors += 1
        elif isinstance(beat, Nonzero):
            open_row.append(beat)
            if beat.last:
                restartable = config.restart_enabled(matrix) and len(open_row) <= config.restart_limit
                finish(run_row(open_row, memory_reader(source), faulted, config, restartable, matrix, row))
                open_row = []
                row = (row + 1) & ROW_NUMBER_MASK
        elif open_row:
            raise StreamError(f"{type(beat).__name__} beat inside row {row} of matrix {matrix}")
        elif isinstance(beat, EmptyRow):
            finish(RowResult(matrix, row, [[]], STATUS_OK))
            row = (row + 1) & ROW_NUMBER_MASK
        elif isinstance(beat, EndOfMatrix):
            counters.matrices += 1
            matrix += 1
            row = 0
        else:
            raise StreamError(f"unknown beat {beat!r}")

    if open_row:
        raise StreamError(f"stream ends inside row {row} of matrix {matrix}")
    return result


# independent reference for rows that do not overflow

def sequential_sum(items):
    sums = {}
    for column, value in items:
        sums[column] = sat32(sums.get(column, 0) + value)
    return sorted(sums.items())


def sequential_row(nonzeros, memory, faulted=()):
    faulted = aligned_faults(faulted)
    read = memory_reader(memory)
    items = []
    for nonzero in nonzeros:
        for index in range(nonzero.length):
            piece_start = index - index % PIECE_ENTRIES
            piece_address = nonzero.address + ENTRY_BYTES * piece_start
            piece_bytes = ENTRY_BYTES * min(PIECE_ENTRIES, nonzero.length - piece_start)
            fetched = range(piece_address, piece_address + piece_bytes, BEAT_BYTES)
            if any(beat in faulted for beat in fetched):
                continue
            word = read(nonzero.address + ENTRY_BYTES * index)
            value = (word >> 16) & 0xFF
            if value >= 128:
                value -= 256
            items.append((word & 0xFFFF, nonzero.value * value))
    return sequential_sum(items)


def split_folds(entries, slots):
    if not entries:
        return [[]]
    return [entries[start:start + slots] for start in range(0, len(entries), slots)]


# c beats

def pack_beat(lanes, row, status=STATUS_OK, row_last=False):
    if len(lanes) > C_LANES:
        raise ModelError("more than ten lanes in a beat")
    beat = 0
    for index, (column, total) in enumerate(lanes):
        lane = (column & 0xFFFF) | ((total & 0xFFFFFFFF) << 16)
        beat |= lane << (LANE_BITS * index)
    beat |= len(lanes) << 480
    beat |= (row & ROW_NUMBER_MASK) << 484
    beat |= (status & 3) << 500
    beat |= int(row_last) << 502
    return beat


def fold_beats(fold):
    if not fold:
        return [[]]
    return [fold[start:start + C_LANES] for start in range(0, len(fold), C_LANES)]


def pack_row(row, folds, status):
    lane_groups = [lanes for fold in folds for lanes in fold_beats(fold)]
    beats = []
    for index, lanes in enumerate(lane_groups):
        last = index == len(lane_groups) - 1
        beats.append(pack_beat(lanes, row, status if last else STATUS_OK, last))
    return beats


def unpack_beat(beat):
    count = (beat >> 480) & 0xF
    lanes = []
    for index in range(count):
        lane = (beat >> (LANE_BITS * index)) & ((1 << LANE_BITS) - 1)
        lanes.append((lane & 0xFFFF, signed(lane >> 16, 32)))
    return {
        "lanes": lanes,
        "count": count,
        "row": (beat >> 484) & ROW_NUMBER_MASK,
        "status": (beat >> 500) & 3,
        "row_last": bool((beat >> 502) & 1),
        "unused": (beat >> 503) | ((beat >> (LANE_BITS * count)) & ((1 << (480 - LANE_BITS * count)) - 1)),
    }


# cases

def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def case_beat(item):
    kind = item[0]
    if kind == "nonzero":
        value, address, length = item[1], number(item[2]), item[3]
        last = bool(item[4]) if len(item) > 4 else False
        return Nonzero(value, address, length, last)
    if kind == "empty":
        return EmptyRow()
    if kind == "end":
        return EndOfMatrix()
    if kind == "reserved":
        return Reserved()
    if kind == "word":
        return decode_a_beat(number(item[1]))
    raise StreamError(f"unknown case beat {item!r}")


def load_case(path):
    path = Path(path)
    if path.suffix == ".py":
        case = runpy.run_path(str(path))["CASE"]
    else:
        case = json.loads(path.read_text())
    rows = {number(row["address"]): [tuple(entry) for entry in row["entries"]] for row in case.get("b_rows", [])}
    memory = place_rows(rows)
    memory.update({number(address): number(word) for address, word in case.get("b_words", {}).items()})
    settings = dict(case.get("config", {}))
    return {
        "stream": [case_beat(item) for item in case["stream"]],
        "memory": memory,
        "faulted": [number(address) for address in case.get("faulted", [])],
        "config": Config(**settings),
        "expect": case.get("expect"),
    }


def run_case(path):
    case = load_case(path)
    return case, run(case["stream"], case["memory"], case["faulted"], case["config"])


def format_row(row_result):
    lines = [
        f"matrix {row_result.matrix} row {row_result.row} status {STATUS_NAMES[row_result.status]}"
        f" folds {len(row_result.folds)} restarts {row_result.restarts}"
    ]
    for index, fold in enumerate(row_result.folds):
        entries = " ".join(f"{column}:{total}" for column, total in fold)
        lines.append(f"  fold {index}: {entries}" if entries else f"  fold {index}: (empty)")
    for kind, row, address in row_result.records:
        lines.append(f"  record kind {kind} row {row} address {address:#x}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.rajgir_model")
    parser.add_argument("--case", required=True, help="case file (.json or .py)")
    parser.add_argument("--beats", action="store_true", help="also print every C beat in hex")
    arguments = parser.parse_args(argv)

    _, result = run_case(arguments.case)
    for row_result in result.rows:
        print("\n".join(format_row(row_result)))
        if arguments.beats:
            for beat in row_result.beats():
                print(f"  beat {beat:0128x}")
    counters = result.counters
    print(" ".join(f"{name} {value}" for name, value in vars(counters).items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
