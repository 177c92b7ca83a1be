import random
from pathlib import Path

import pytest

from model.rajgir_model import (
    INT32_MAX,
    INT32_MIN,
    RECORD_FAULT,
    RECORD_OVERFLOW,
    STATUS_FAULT,
    STATUS_NAMES,
    STATUS_OK,
    STATUS_OVERFLOW,
    Config,
    EmptyRow,
    EndOfMatrix,
    MergeChain,
    Nonzero,
    Reserved,
    StreamError,
    decode_a_beat,
    encode_a_beat,
    load_case,
    main,
    pack_beat,
    pack_row,
    place_rows,
    run,
    run_case,
    sat32,
    sequential_row,
    sequential_sum,
    split_folds,
    unpack_beat,
)

CASES = Path(__file__).parent / "cases"


def pairs(fold):
    return [(int(column), int(total)) for column, total in fold]


def one_row(rows, stream, faulted=(), **settings):
    result = run(stream, place_rows(rows), faulted, Config(**settings))
    assert len(result.rows) == 1
    return result, result.rows[0]


def run_chain(items, slots=4, queue_words=64):
    chain = MergeChain(slots, queue_words)
    chain.begin_pass("a")
    for column, value in items:
        chain.take(column, value)
    return chain


# saturation

def test_sat32_limits():
    assert sat32(INT32_MAX + 1) == INT32_MAX
    assert sat32(INT32_MIN - 1) == INT32_MIN
    assert sat32(-5) == -5


def test_saturation_both_ways_in_slot():
    chain = run_chain([(5, INT32_MAX - 10), (5, 100), (5, -3), (9, INT32_MIN + 7), (9, -16384), (9, 2)])
    assert chain.end_pass() == [(5, INT32_MAX - 3), (9, INT32_MIN + 2)]


def test_saturation_high_then_back_down_through_stream():
    # 33 rows of 4096 products of 16384 pass the INT32 limit, the last product comes back down
    rows = {0x0: [(7, -128)] * 4096, 0x8000: [(7, 1)]}
    stream = [Nonzero(-128, 0x0, 4096, False) for _ in range(33)] + [Nonzero(-128, 0x8000, 1, True)]
    result, row = one_row(rows, stream)
    assert row.status == STATUS_OK
    assert row.folds == [[(7, INT32_MAX - 128)]]
    assert pairs(row.folds[0]) == sequential_row(stream, place_rows(rows))


def test_saturation_low_then_back_up_through_stream():
    rows = {0x0: [(7, -128)] * 4096, 0x8000: [(7, 1)]}
    stream = [Nonzero(127, 0x0, 4096, False) for _ in range(33)] + [Nonzero(100, 0x8000, 1, True)]
    result, row = one_row(rows, stream)
    assert row.folds == [[(7, INT32_MIN + 100)]]


def test_saturated_partial_sum_survives_replay():
    # column 20 saturates in a slot, is evicted as a partial sum and replayed
    chain = run_chain([(20, INT32_MAX), (20, 5), (30, 1), (40, 1), (50, 1), (10, 1), (20, -1)], slots=4)
    assert list(chain.queue) == [(50, 1)]
    assert chain.end_pass() == [(10, 1), (20, INT32_MAX - 1), (30, 1), (40, 1)]


# slot operations

def test_accumulate_in_existing_slot():
    chain = run_chain([(3, 10), (8, 1), (3, -4), (3, 7)])
    assert chain.end_pass() == [(3, 13), (8, 1)]
    assert not chain.queue


def test_insert_keeps_columns_sorted():
    chain = run_chain([(30, 1), (10, 2), (20, 3), (5, 4)])
    assert chain.end_pass() == [(5, 4), (10, 2), (20, 3), (30, 1)]
    assert chain.boundary is None


def test_evict_tail_spills_partial_sum():
    chain = run_chain([(10, 1), (20, 1), (30, 1), (40, 6), (40, 7), (5, 2)])
    assert list(chain.queue) == [(40, 13)]
    assert chain.boundary == 40
    assert chain.end_pass() == [(5, 2), (10, 1), (20, 1), (30, 1)]


def test_spill_above_tail_lowers_boundary():
    chain = run_chain([(1, 1), (2, 1), (3, 1), (4, 1), (9, 5), (6, 4), (2, 3), (7, 2), (5, 1)])
    assert list(chain.queue) == [(9, 5), (6, 4), (7, 2), (5, 1)]
    assert chain.boundary == 5
    assert chain.end_pass() == [(1, 1), (2, 4), (3, 1), (4, 1)]


def test_item_below_tail_after_boundary_evicts_again():
    chain = run_chain([(10, 1), (20, 1), (30, 1), (40, 1), (50, 1), (35, 1), (25, 1)])
    assert list(chain.queue) == [(50, 1), (40, 1), (35, 1)]
    assert chain.boundary == 35


# fold rule R7

def test_rule_r7_column_sixteen_once():
    rows = {0x2000: [(column, 1) for column in range(16)], 0x3000: [(16, 5)]}
    stream = [Nonzero(2, 0x2000, 16), Nonzero(3, 0x3000, 1), Nonzero(-7, 0x3000, 1, True)]
    result, row = one_row(rows, stream)
    columns = [column for column, _ in row.entries]
    assert columns.count(16) == 1
    assert row.folds[1] == [(16, 15 - 35)]
    assert len(row.folds) == 2
    assert row.entries == sequential_row(stream, place_rows(rows))


# queue use R6

def test_r6_long_b_row_overflows_queue_and_restarts():
    entries = [(1000 + 3 * index, index % 7 - 3) for index in range(100)]
    stream = [Nonzero(3, 0x10000, 100, True)]
    result, row = one_row({0x10000: entries}, stream)
    first = row.passes[0]
    assert (first.kind, first.spills, first.discarded, first.boundary) == ("a", 84, 20, entries[16][0])
    assert [trace.kind for trace in row.passes] == ["a", "restart", "restart"] + ["replay"] * 4
    assert row.restarts == 2 and result.counters.restarts == 2
    assert row.status == STATUS_OK
    assert row.entries == sequential_row(stream, place_rows({0x10000: entries}))


def test_r6_long_b_row_overflows_with_twenty_slots():
    # 20 slots leave 80 products for the queue: still over 64
    entries = [(column, 1) for column in range(100)]
    _, row = one_row({0x0: entries}, [Nonzero(1, 0x0, 100, True)], slots=20)
    assert row.passes[0].discarded == 16
    assert row.restarts == 1


def test_r6_shared_columns_queue_eighty_products():
    rows = {0x100 * k: [(column, k + 1) for column in range(32)] for k in range(5)}
    stream = [Nonzero(1, 0x100 * k, 32, k == 4) for k in range(5)]
    result, row = one_row(rows, stream)
    assert row.passes[0].spills == 80
    assert row.passes[0].discarded == 16
    assert row.restarts == 1
    assert row.folds == [[(column, 15) for column in range(16)], [(column, 15) for column in range(16, 32)]]


def test_queue_exactly_full_does_not_overflow():
    entries = [(column, 1) for column in range(80)]
    _, row = one_row({0x0: entries}, [Nonzero(1, 0x0, 80, True)])
    assert row.passes[0].spills == 64
    assert row.passes[0].discarded == 0
    assert row.restarts == 0
    _, row = one_row({0x0: entries + [(80, 1)]}, [Nonzero(1, 0x0, 81, True)])
    assert row.restarts == 1


# replay

def test_replay_never_lengthens_queue():
    rows = {0x0: [(column, 1) for column in range(16)], 0x1000: [(column, 2) for column in range(200, 149, -1)]}
    stream = [Nonzero(1, 0x0, 16), Nonzero(1, 0x1000, 51, True)]
    _, row = one_row(rows, stream)
    replays = [trace for trace in row.passes if trace.kind == "replay"]
    assert sum(trace.spills for trace in replays) > 0
    for trace in replays:
        assert trace.queue_peak <= trace.queue_at_start
    assert replays[0].queue_at_start == 51
    assert replays[0].spills == 35


def test_replay_of_full_queue_with_partial_sums():
    # the queue is full of evicted partial sums when replay starts
    items = [(column, 1) for column in range(64 + 4, 4, -1)] + [(column, 1) for column in range(4, 0, -1)]
    chain = MergeChain(4, 64)
    chain.begin_pass("a")
    for item in items:
        chain.take(*item)
    assert len(chain.queue) == 64 and not chain.overflowed
    waiting = len(chain.queue)
    chain.begin_pass("replay")
    for _ in range(waiting):
        chain.take(*chain.queue.popleft())
        assert len(chain.queue) <= waiting
    assert chain.trace.queue_peak <= 64


# restart

def test_restart_keeps_late_product_of_low_column():
    case, result = run_case(CASES / "restart_lower_bound.py")
    row = result.rows[0]
    assert row.status == STATUS_OVERFLOW
    assert dict(row.entries)[3] == 2 * 1 + -4 * 5
    assert len(row.entries) == 16

    case, result = run_case(CASES / "restart_lower_bound_limit.py")
    row = result.rows[0]
    assert row.status == STATUS_OK
    assert dict(row.entries)[3] == -18
    assert row.entries == sequential_row(case["stream"], case["memory"])
    assert [trace.lower_bound for trace in row.passes if trace.kind == "restart"] == [100, 116, 132, 148, 164]


def test_restart_pass_drops_columns_below_lower_bound():
    chain = MergeChain(4, 64)
    chain.begin_pass("restart", 10)
    for column in (3, 12, 9, 10, 11):
        chain.take(column, 1)
    assert chain.trace.dropped == 2
    assert chain.end_pass() == [(10, 1), (11, 1), (12, 1)]


def test_restart_limit_counts_nonzero_beats():
    rows = {0x0: [(column, 1) for column in range(16)], 0x1000: [(column, 1) for column in range(100, 200)]}
    stream = [Nonzero(1, 0x0, 16)] + [Nonzero(1, 0x1000, 100)] + [Nonzero(1, 0x0, 1)] * 125 + [Nonzero(1, 0x0, 1, True)]
    assert len(stream) == 128
    _, row = one_row(rows, stream)
    assert row.status == STATUS_OK and row.restarts > 0
    _, row = one_row(rows, stream, restart_limit=127)
    assert row.status == STATUS_OVERFLOW


# overflow without restart

def test_overflow_without_restart_truncates_row():
    rows = {0x0: [(column, 2) for column in range(0, 200, 2)]}
    stream = [Reserved(), Nonzero(5, 0x0, 100, True)]
    result, row = one_row(rows, stream, allow_restart=False)
    assert row.status == STATUS_OVERFLOW
    assert row.folds == [[(column, 10) for column in range(0, 32, 2)]]
    assert row.records == [(RECORD_OVERFLOW, 0, 0)]
    beats = row.beats()
    assert [unpack_beat(beat)["status"] for beat in beats] == [0, STATUS_OVERFLOW]
    counters = result.counters
    assert (counters.overflow_rows, counters.fault_rows, counters.restarts, counters.stream_errors) == (1, 0, 0, 1)


def test_allow_restart_is_taken_per_matrix():
    rows = {0x0: [(column, 1) for column in range(100)]}
    stream = [Nonzero(1, 0x0, 100, True), EndOfMatrix(), Nonzero(1, 0x0, 100, True)]
    result = run(stream, place_rows(rows), (), Config(allow_restart=[True, False]))
    assert [row.status for row in result.rows] == [STATUS_OK, STATUS_OVERFLOW]
    assert [row.matrix for row in result.rows] == [0, 1]


# faults

def test_fault_skips_piece_and_records_once():
    case, result = run_case(CASES / "fault_one_record.json")
    first = result.row(0)
    assert first.status == STATUS_FAULT
    assert first.records == [(RECORD_FAULT, 0, 0x4040)]
    assert 16 not in dict(first.entries)
    assert first.entries == sequential_row(case["stream"][:3], case["memory"], case["faulted"])
    assert result.row(1).records == [(RECORD_FAULT, 1, 0x5000)]
    assert result.row(2).status == STATUS_OK


def test_fault_record_once_across_restarts():
    rows = {0x0: [(column, 1) for column in range(100)], 0x1000: [(5, 1)]}
    stream = [Nonzero(1, 0x1000, 1), Nonzero(1, 0x0, 100, True)]
    faulted = [0x0 + 64 * 5, 0x1000]
    _, row = one_row(rows, stream, faulted)
    assert row.restarts > 0
    assert row.records == [(RECORD_FAULT, 0, 0x1000)]
    assert row.status == STATUS_FAULT
    assert row.entries == sequential_row(stream, place_rows(rows), faulted)
    assert not any(80 <= column < 96 for column, _ in row.entries)


def test_fault_takes_precedence_over_overflow():
    rows = {0x0: [(column, 1) for column in range(100)]}
    result, row = one_row(rows, [Nonzero(1, 0x0, 100, True)], [0x40], allow_restart=False)
    assert row.status == STATUS_FAULT
    assert row.records == [(RECORD_FAULT, 0, 0x40)]
    assert (result.counters.fault_rows, result.counters.overflow_rows) == (1, 0)


def test_short_piece_fetches_one_beat():
    rows = {0x0: [(column, 1) for column in range(8)]}
    _, row = one_row(rows, [Nonzero(1, 0x0, 8, True)], [0x20])
    assert row.status == STATUS_OK
    _, row = one_row({0x0: [(column, 1) for column in range(9)]}, [Nonzero(1, 0x0, 9, True)], [0x20])
    assert row.status == STATUS_FAULT and row.folds == [[]]


# empty rows and reserved beats

def test_empty_row_is_one_beat_without_lanes():
    result = run([EmptyRow(), EmptyRow()], {}, ())
    assert [row.row for row in result.rows] == [0, 1]
    for row in result.rows:
        beats = row.beats()
        assert len(beats) == 1
        fields = unpack_beat(beats[0])
        assert (fields["count"], fields["row_last"], fields["status"], fields["unused"]) == (0, True, 0, 0)


def test_reserved_beat_inside_row_does_not_end_it():
    rows = {0x40: [(9, 2)]}
    stream = [Nonzero(1, 0x40, 1), Reserved(), Reserved(), Nonzero(3, 0x40, 1, True), Reserved()]
    result, row = one_row(rows, stream)
    assert row.folds == [[(9, 8)]]
    assert result.counters.stream_errors == 3
    assert result.records == []


def test_row_numbers_restart_each_matrix_and_wrap():
    stream = [EmptyRow()] * 3 + [EndOfMatrix()] + [EmptyRow()] * 65537
    result = run(stream, {}, ())
    assert [row.row for row in result.rows[:4]] == [0, 1, 2, 0]
    assert result.rows[-1].row == 0 and result.rows[-1].matrix == 1
    assert result.counters.matrices == 1


def test_end_inside_row_is_refused():
    with pytest.raises(StreamError):
        run([Nonzero(1, 0x0, 1), EndOfMatrix(), Nonzero(1, 0x0, 1, True)], place_rows({0x0: [(1, 1)]}))
    with pytest.raises(StreamError):
        run([Nonzero(1, 0x0, 1), EmptyRow(), Nonzero(1, 0x0, 1, True)], place_rows({0x0: [(1, 1)]}))
    with pytest.raises(StreamError):
        run([Nonzero(1, 0x0, 1)], place_rows({0x0: [(1, 1)]}))


# a beats

def test_a_beat_fields():
    word = (0 << 62) | (1 << 61) | (0xFE << 53) | (99 << 41) | ((0x12345678A0 >> 5) << 6) | 0x3F
    beat = decode_a_beat(word)
    assert beat == Nonzero(-2, 0x12345678A0, 100, True)
    assert encode_a_beat(beat) == word & ~0x3F
    assert isinstance(decode_a_beat(1 << 62), EmptyRow)
    assert isinstance(decode_a_beat(2 << 62), EndOfMatrix)
    assert isinstance(decode_a_beat((3 << 62) | 5), Reserved)


def test_a_words_run_like_beats():
    rows = {0x20: [(4, 3), (6, -1)]}
    stream = [Nonzero(-5, 0x20, 2, True), EmptyRow(), Reserved(), EndOfMatrix()]
    words = [encode_a_beat(beat) for beat in stream]
    direct = run(stream, place_rows(rows))
    decoded = run(words, place_rows(rows))
    assert [row.folds for row in decoded.rows] == [row.folds for row in direct.rows] == [[[(4, -15), (6, 5)]], [[]]]
    assert vars(decoded.counters) == vars(direct.counters)


# c beats

def test_c_beat_lane_layout():
    beat = pack_beat([(0xABCD, 7), (0x1234, -1)], 0x5A5A, STATUS_FAULT, True)
    assert beat & 0xFFFF == 0xABCD
    assert (beat >> 16) & 0xFFFFFFFF == 7
    assert (beat >> 48) & 0xFFFF == 0x1234
    assert (beat >> 64) & 0xFFFFFFFF == 0xFFFFFFFF
    assert (beat >> 96) & ((1 << 384) - 1) == 0
    assert (beat >> 480) & 0xF == 2
    assert (beat >> 484) & 0xFFFF == 0x5A5A
    assert (beat >> 500) & 3 == STATUS_FAULT
    assert (beat >> 502) & 1 == 1
    assert beat >> 503 == 0


def test_c_beats_of_folds():
    first = [(column, column - 8) for column in range(16)]
    second = [(column, INT32_MIN) for column in range(16, 20)]
    beats = pack_row(7, [first, second], STATUS_OVERFLOW)
    fields = [unpack_beat(beat) for beat in beats]
    assert [field["count"] for field in fields] == [10, 6, 4]
    assert [field["row_last"] for field in fields] == [False, False, True]
    assert [field["status"] for field in fields] == [0, 0, STATUS_OVERFLOW]
    assert [field["row"] for field in fields] == [7, 7, 7]
    assert all(field["unused"] == 0 for field in fields)
    assert [lane for field in fields for lane in field["lanes"]] == first + second


def test_c_beats_full_ten_lanes():
    fold = [(column, 1) for column in range(20)]
    fields = [unpack_beat(beat) for beat in pack_row(1, [fold], STATUS_OK)]
    assert [field["count"] for field in fields] == [10, 10]
    assert [field["row_last"] for field in fields] == [False, True]


# agreement with the sequential sum

@pytest.mark.parametrize("seed", range(40))
def test_chain_agrees_with_sequential_sum(seed):
    generator = random.Random(seed)
    slots = generator.choice([4, 8, 16, 20])
    queue_words = generator.choice([8, 16, 64])
    allow_restart = generator.random() < 0.7
    span = generator.choice([8, 24, 60, 200])
    rows = {}
    for index in range(12):
        length = generator.randint(1, 40)
        columns = [generator.randrange(span) for _ in range(length)]
        if generator.random() < 0.7:
            columns.sort()
        rows[0x1000 * (index + 1)] = [(column, generator.randint(-128, 127)) for column in columns]
    faulted = [generator.choice(list(rows)) + 32 * generator.randrange(2)] if generator.random() < 0.2 else []
    stream = []
    for _ in range(6):
        count = generator.randint(1, 10)
        for position in range(count):
            address = generator.choice(list(rows))
            stream.append(Nonzero(generator.randint(-128, 127), address, len(rows[address]), position == count - 1))
        if generator.random() < 0.2:
            stream.append(EmptyRow())
    memory = place_rows(rows)
    config = Config(slots=slots, queue_words=queue_words, allow_restart=allow_restart)
    result = run(stream, memory, faulted, config)

    # split the stream into rows again
    rows_of_stream = []
    current = []
    for beat in stream:
        if isinstance(beat, EmptyRow):
            rows_of_stream.append([])
        else:
            current.append(beat)
            if beat.last:
                rows_of_stream.append(current)
                current = []
    assert len(rows_of_stream) == len(result.rows)

    for nonzeros, row in zip(rows_of_stream, result.rows):
        expected = sequential_row(nonzeros, memory, faulted)
        overflowed = any(trace.discarded for trace in row.passes)
        restarted = row.restarts > 0
        assert restarted == (overflowed and allow_restart)
        if overflowed and not allow_restart:
            bound = row.passes[0].boundary
            assert row.entries == [entry for entry in expected if entry[0] < bound]
            assert row.status in (STATUS_OVERFLOW, STATUS_FAULT)
        else:
            assert row.entries == expected
            assert row.folds == split_folds(expected, slots)
        for trace in row.passes:
            if trace.kind == "replay":
                assert trace.queue_peak <= trace.queue_at_start


def test_sequential_sum_order_matters():
    assert sequential_sum([(1, INT32_MAX), (1, 1), (1, -1)]) == [(1, INT32_MAX - 1)]
    assert sequential_sum([(1, -1), (1, INT32_MAX), (1, 1)]) == [(1, INT32_MAX)]


# hand-written cases

def normalise_folds(folds):
    return [[(int(column), int(total)) for column, total in fold] for fold in folds]


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


@pytest.mark.parametrize("path", sorted(CASES.glob("*.json")) + sorted(CASES.glob("*.py")), ids=lambda path: path.name)
def test_case(path):
    case, result = run_case(path)
    expect = case["expect"]
    assert expect, f"{path.name} has no expectation"
    assert len(result.rows) == len(expect["rows"])
    for wanted in expect["rows"]:
        row = result.row(wanted["row"], wanted.get("matrix", 0))
        assert STATUS_NAMES[row.status] == wanted["status"]
        assert row.folds == normalise_folds(wanted["folds"])
        if "records" in wanted:
            assert row.records == [(kind, number_row, number(address)) for kind, number_row, address in wanted["records"]]
        if "restarts" in wanted:
            assert row.restarts == wanted["restarts"]
    for name, value in expect.get("counters", {}).items():
        assert getattr(result.counters, name) == value, name


def test_cli_prints_rows(capsys):
    assert main(["--case", str(CASES / "accumulate_insert.json"), "--beats"]) == 0
    output = capsys.readouterr().out
    assert "row 0 status ok" in output
    assert "2:3 5:-2 7:10 9:9" in output
    assert "beat " in output
