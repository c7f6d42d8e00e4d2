#!/usr/bin/env python3
"""Directed cases of the interface specification run on the reference model"""

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bime_model import (
    BAD_OPCODE, COUNTER_MAX, EVICT, EXCLUSIVE, ID_VALUE, READ_OWN, READ_SHARED, REG_ERR_FLAGS,
    REG_ERR_OPCODE, REG_ERR_PARITY, REG_ERR_PROTO, REG_ERR_STRAY, REG_ID, REG_INJECT, REG_MIG_CPL,
    REG_MIG_DST, REG_MIG_SRC, REG_STATUS, SHARED, Bime, entry_fields, line_of, page_line,
    parity_good,
)

CASES = []


def case(function):
    CASES.append(function)
    return function


# Helpers

def set_lines(bank, set_index, count, first_tag=0x100):
    return [line_of(first_tag + number, set_index, bank) for number in range(count)]


def submit(model, *requests):
    for host, op, ident, line in requests:
        assert model.request(host, op, ident, line)
    model.run()


def answer_all_clean(model):
    while model.outstanding:
        for tag in sorted(model.outstanding):
            model.respond_clean(tag)
        model.run()


def snoops(events):
    return [(host, line) for kind, tag, host, line in (event for event in events if event[0] == "snp")]


def completions(events):
    return [(event[1], event[2]) for event in events if event[0] == "cpl"]


def hold(model, host, op, line, ident=60):
    submit(model, (host, op, ident, line))
    answer_all_clean(model)
    model.take_events()


def presence_of(hosts):
    return sum(1 << host for host in hosts)


def data_pattern(seed):
    return int.from_bytes(bytes((seed * 37 + byte) & 0xFF for byte in range(64)), "little")


def tag_of_snoop(model, host, line):
    for tag in model.outstanding:
        entry = model.tracker[tag]
        if entry.host == host and entry.line == line:
            return tag
    raise AssertionError("no outstanding snoop of line %x to host %d" % (line, host))


# Registers

@case
def registers_basic():
    model = Bime()
    assert model.reg_read(REG_ID) == ID_VALUE
    assert model.reg_read(REG_ID | 1) == ID_VALUE
    assert model.reg_read(0x80) == 0
    assert model.reg_write(0x80, 0xFFFFFFFF)
    assert model.reg_read(0x80) == 0
    assert model.reg_write(REG_ID, 0)
    assert model.reg_read(REG_ID) == ID_VALUE
    assert model.reg_read(REG_STATUS) == 1 << 14
    model.reg_write(REG_MIG_SRC, 0xFFFFFFFF)
    assert model.reg_read(REG_MIG_SRC) == 0xFFFFFFF
    assert model.reg_read(REG_MIG_CPL) == 0
    model.reg_write(REG_INJECT, 1)
    assert model.reg_read(REG_INJECT) == 1


@case
def error_registers_saturate_and_clear():
    model = Bime()
    for _ in range(COUNTER_MAX + 5):
        model.respond_clean(7)
    assert model.reg_read(REG_ERR_STRAY) == COUNTER_MAX
    assert model.reg_read(REG_ERR_FLAGS) == 0x2
    model.reg_write(REG_ERR_STRAY, 0x1234)
    assert model.reg_read(REG_ERR_STRAY) == 0
    model.reg_write(REG_ERR_FLAGS, 0x1)
    assert model.reg_read(REG_ERR_FLAGS) == 0x2
    model.reg_write(REG_ERR_FLAGS, 0x2)
    assert model.reg_read(REG_ERR_FLAGS) == 0


# One request by host 0 against each entry state

@case
def single_request_table():
    line = line_of(0x55, 0x12, 1)
    rows = [
        # start holders (op, hosts), request op, snooped hosts, result (state, hosts) or None
        ([], READ_SHARED, [], (SHARED, [0])),
        ([(READ_SHARED, 1)], READ_SHARED, [], (SHARED, [0, 1])),
        ([(READ_OWN, 0)], READ_SHARED, [], (EXCLUSIVE, [0])),
        ([(READ_OWN, 1)], READ_SHARED, [1], (SHARED, [0])),
        ([], READ_OWN, [], (EXCLUSIVE, [0])),
        ([(READ_SHARED, 0)], READ_OWN, [], (EXCLUSIVE, [0])),
        ([(READ_SHARED, 0), (READ_SHARED, 1), (READ_SHARED, 2)], READ_OWN, [1, 2], (EXCLUSIVE, [0])),
        ([], EVICT, [], None),
        ([(READ_SHARED, 1)], EVICT, [], (SHARED, [1])),
        ([(READ_OWN, 0)], EVICT, [], None),
        ([(READ_SHARED, 0), (READ_SHARED, 3)], EVICT, [], (SHARED, [3])),
        ([(READ_SHARED, 1)], BAD_OPCODE, [], (SHARED, [1])),
    ]
    for start, op, snooped, result in rows:
        model = Bime()
        for start_op, host in start:
            hold(model, host, start_op, line)
        submit(model, (0, op, 9, line))
        first = model.take_events()
        assert snoops(first) == [(host, line) for host in snooped], (start, op, first)
        assert ((0, 9) in completions(first)) == (not snooped), (start, op)
        if snooped:
            assert model.entry(line) is None or model.entry(line)[2] == presence_of([0])
            answer_all_clean(model)
            assert completions(model.take_events()) == [(0, 9)]
        found = model.entry(line)
        if result is None:
            assert found is None, (start, op, found)
        else:
            assert found is not None and found[1:] == (result[0], presence_of(result[1])), (start, op, found)
        assert model.counts["opcode"] == (1 if op == BAD_OPCODE else 0)


# Two requests to one line

PAIR_TABLE = {
    # (first, second): (same host result, different hosts result, recalled in different hosts)
    (READ_SHARED, READ_SHARED): ((SHARED, "a"), (SHARED, "ab"), False),
    (READ_SHARED, READ_OWN): ((EXCLUSIVE, "a"), (EXCLUSIVE, "b"), True),
    (READ_SHARED, EVICT): (None, (SHARED, "a"), False),
    (READ_OWN, READ_SHARED): ((EXCLUSIVE, "a"), (SHARED, "b"), True),
    (READ_OWN, READ_OWN): ((EXCLUSIVE, "a"), (EXCLUSIVE, "b"), True),
    (READ_OWN, EVICT): (None, (EXCLUSIVE, "a"), False),
    (EVICT, READ_SHARED): ((SHARED, "a"), (SHARED, "b"), False),
    (EVICT, READ_OWN): ((EXCLUSIVE, "a"), (EXCLUSIVE, "b"), False),
    (EVICT, EVICT): (None, None, False),
}


@case
def two_requests_one_line():
    line = line_of(0x777, 0x40, 2)
    for (first, second), (same_result, other_result, recalled) in PAIR_TABLE.items():
        for same in (True, False):
            model = Bime()
            host_a = 1
            host_b = 1 if same else 3
            submit(model, (host_a, first, 1, line), (host_b, second, 2, line))
            answer_all_clean(model)
            events = model.take_events()
            recall = [(host_a, line)] if recalled and not same else []
            assert snoops(events) == recall, (first, second, same)
            assert completions(events) == [(host_a, 1), (host_b, 2)], (first, second, same)
            expected = same_result if same else other_result
            found = model.entry(line)
            if expected is None:
                assert found is None, (first, second, same, found)
            else:
                hosts = [host_a if letter == "a" else host_b for letter in expected[1]]
                assert found[1:] == (expected[0], presence_of(hosts)), (first, second, same, found)


@case
def completion_order_follows_fifo_with_bad_opcode():
    model = Bime()
    line = line_of(0x31, 0x9, 0)
    hold(model, 0, READ_OWN, line)
    submit(model, (1, READ_SHARED, 1, line), (2, BAD_OPCODE, 2, line), (3, READ_SHARED, 3, line))
    events = model.take_events()
    assert snoops(events) == [(0, line)]
    assert completions(events) == []
    answer_all_clean(model)
    assert completions(model.take_events()) == [(1, 1), (2, 2), (3, 3)]
    assert model.entry(line)[1:] == (SHARED, presence_of([1, 3]))
    assert model.reg_read(REG_ERR_OPCODE) == 1
    assert model.reg_read(REG_ERR_FLAGS) == 0x4


# Two requests to one set

@case
def nru_victim_and_recall():
    model = Bime()
    lines = set_lines(3, 0x21, 10)
    for number in range(8):
        hold(model, number % 4, READ_SHARED, lines[number])
    row = model.filter[3][0x21]
    assert [entry_fields(entry)[0] for entry in row] == [1, 0, 0, 0, 0, 0, 0, 0]
    submit(model, (1, READ_OWN, 5, lines[8]))
    events = model.take_events()
    assert snoops(events) == [(0, lines[0])]
    assert completions(events) == [(1, 5)]
    assert model.entry(lines[8]) == (0, EXCLUSIVE, presence_of([1]))
    row = model.filter[3][0x21]
    assert [entry_fields(entry)[0] for entry in row] == [0, 1, 1, 1, 1, 1, 1, 1]

    # the victim's line waits for its write-back
    model.mc_wr_ready = False
    submit(model, (2, READ_SHARED, 6, lines[0]))
    assert completions(model.take_events()) == []
    victim_data = data_pattern(3)
    model.respond_dirty(tag_of_snoop(model, 0, lines[0]), victim_data)
    model.run()
    assert completions(model.take_events()) == []
    model.mc_wr_ready = True
    model.run()
    events = model.take_events()
    assert events[0] == ("mc_wr", lines[0], False, victim_data)
    assert (2, 6) in completions(events)
    assert snoops(events) == [(1, lines[1])]
    assert model.memory.read(lines[0]) == victim_data


@case
def nru_only_in_written_rows():
    model = Bime()
    lines = set_lines(2, 0x5A, 8)
    others = set_lines(2, 0x5A, 3, first_tag=0x200)
    for line in lines:
        hold(model, 0, READ_SHARED, line)

    # a re-read by the sharer changes nothing, so way 0 keeps its NRU bit and is the victim
    hold(model, 0, READ_SHARED, lines[0])
    assert [entry_fields(entry)[0] for entry in model.filter[2][0x5A]] == [1, 0, 0, 0, 0, 0, 0, 0]
    submit(model, (1, READ_SHARED, 1, others[0]))
    assert snoops(model.take_events()) == [(0, lines[0])]
    answer_all_clean(model)
    assert [entry_fields(entry)[0] for entry in model.filter[2][0x5A]] == [0, 1, 1, 1, 1, 1, 1, 1]

    hold(model, 0, READ_SHARED, lines[1])
    submit(model, (1, READ_SHARED, 2, others[1]))
    assert snoops(model.take_events()) == [(0, lines[1])]
    answer_all_clean(model)

    # a second sharer changes the presence, which clears the way's NRU bit in the row write
    hold(model, 2, READ_SHARED, lines[2])
    assert [entry_fields(entry)[0] for entry in model.filter[2][0x5A]] == [0, 0, 0, 1, 1, 1, 1, 1]
    submit(model, (1, READ_SHARED, 3, others[2]))
    assert snoops(model.take_events()) == [(0, lines[3])]


@case
def two_misses_in_one_full_set():
    model = Bime()
    lines = set_lines(1, 0x7, 10)
    for number in range(8):
        hold(model, 2, READ_SHARED, lines[number])
    submit(model, (0, READ_SHARED, 1, lines[8]), (1, READ_SHARED, 2, lines[9]))
    events = model.take_events()
    assert snoops(events) == [(2, lines[0]), (2, lines[1])]
    assert completions(events) == [(0, 1), (1, 2)]
    assert model.entry(lines[8])[0] == 0
    assert model.entry(lines[9])[0] == 1


# Parity

@case
def parity_injection_counts_per_lookup():
    model = Bime()
    line = line_of(0x99, 0x33, 2)
    model.reg_write(REG_INJECT, 1)
    hold(model, 0, READ_SHARED, line)
    assert model.reg_read(REG_INJECT) == 0
    way = model.entry(line)[0]
    assert not parity_good(model.filter[2][0x33][way])
    assert model.reg_read(REG_ERR_PARITY) == 0
    hold(model, 0, READ_SHARED, line)
    hold(model, 0, READ_SHARED, line)
    assert model.reg_read(REG_ERR_PARITY) == 2
    assert model.reg_read(REG_ERR_FLAGS) == 0x1
    hold(model, 1, READ_SHARED, line)
    assert model.reg_read(REG_ERR_PARITY) == 3
    assert parity_good(model.filter[2][0x33][way])
    hold(model, 2, READ_SHARED, line)
    assert model.reg_read(REG_ERR_PARITY) == 3
    assert model.entry(line)[1:] == (SHARED, presence_of([0, 1, 2]))


# Snoops and responses

@case
def completion_before_later_snoop():
    model = Bime()
    line = line_of(0x1234, 0x56, 1)
    submit(model, (0, READ_OWN, 1, line), (1, READ_SHARED, 2, line))
    events = model.take_events()
    assert events[0] == ("cpl", 0, 1)
    assert events[1][0] == "snp" and events[1][2:] == (0, line)


@case
def stray_duplicate_and_protocol_error():
    model = Bime()
    line = line_of(0x321, 0x11, 0)
    hold(model, 0, READ_OWN, line)

    # stray answers, a dirty one swallowing its second beat
    model.respond_clean(12)
    model.response_beat(13, 1, 0, 0)
    submit(model, (1, READ_OWN, 1, line))
    tag = tag_of_snoop(model, 0, line)
    model.response_beat(tag, 1, 1, 0)
    assert model.counts["stray"] == 2
    assert tag in model.outstanding
    assert model.counts["proto"] == 0

    # a duplicate while the write-back waits for mc_wr
    model.mc_wr_ready = False
    first = data_pattern(1)
    model.respond_dirty(tag, first)
    model.respond_dirty(tag, data_pattern(2))
    model.run()
    assert model.counts["stray"] == 3
    assert model.tracker[tag] is not None
    model.mc_wr_ready = True
    model.run()
    assert model.memory.read(line) == first
    assert (1, 1) in completions(model.take_events())

    # first beat with dirty and last high
    submit(model, (2, READ_OWN, 2, line))
    tag = tag_of_snoop(model, 1, line)
    model.response_beat(tag, 1, 1, 0xABC)
    model.run()
    events = model.take_events()
    assert model.counts["proto"] == 1
    assert model.reg_read(REG_ERR_PROTO) == 1
    assert [event for event in events if event[0] == "mc_wr"] == []
    assert (2, 2) in completions(events)
    assert model.memory.read(line) == first
    assert model.reg_read(REG_ERR_FLAGS) == 0xA


# Page migration

@case
def uncached_migration():
    model = Bime()
    source = 0x0123456
    destination = 0x0ABCDE0
    assert model.migrate(source, destination)
    model.run()
    events = model.take_events()
    reads = [event[1] for event in events if event[0] == "mc_rd"]
    writes = [event for event in events if event[0] == "mc_wr"]
    assert reads == [page_line(source, index) for index in range(64)]
    expected = [(page_line(destination, index), True) for index in range(64)]
    assert [(event[1], event[2]) for event in writes] == expected
    assert events[-1] == ("remap", source, destination)
    for index in range(64):
        copied = model.memory.read_physical(page_line(destination, index))
        assert copied == model.memory.initial(page_line(source, index))
    assert model.memory.read(page_line(source, 5)) == model.memory.initial(page_line(source, 5))
    assert model.reg_read(REG_STATUS) == 1 << 14 | 1 << 10
    assert model.reg_read(REG_MIG_CPL) == 1 << 31 | source
    assert model.reg_read(REG_MIG_CPL) == 0


@case
def cached_migration_merges_dirty_lines():
    model = Bime()
    source = 0x0000250
    destination = 0x0000900
    line3 = page_line(source, 3)
    line5 = page_line(source, 5)
    hold(model, 1, READ_OWN, line3)
    hold(model, 0, READ_SHARED, line5)
    hold(model, 2, READ_SHARED, line5)
    model.migrate(source, destination)
    model.run()
    events = model.take_events()
    assert sorted(snoops(events)) == sorted([(1, line3), (0, line5), (2, line5)])
    assert model.entry(line3) is None and model.entry(line5) is None
    assert [event for event in events if event[0] in ("mc_rd", "mc_wr", "remap")] == []
    dirty = data_pattern(9)
    model.respond_dirty(tag_of_snoop(model, 1, line3), dirty)
    model.run()
    assert [event for event in model.take_events() if event[0] == "mc_rd"] == []
    answer_all_clean(model)
    events = model.take_events()
    assert len([event for event in events if event[0] == "mc_rd"]) == 64
    assert model.memory.read_physical(page_line(destination, 3)) == dirty
    assert model.memory.read_physical(page_line(destination, 5)) == model.memory.initial(line5)
    assert model.memory.read(line3) == dirty
    assert events[-1] == ("remap", source, destination)


@case
def request_and_walk_of_its_page():
    for request_first in (True, False):
        model = Bime()
        source = 0x0000440
        line = page_line(source, 17)
        hold(model, 3, READ_SHARED, line)
        if request_first:
            submit(model, (0, READ_OWN, 4, line))
            model.migrate(source, 0x0000880)
        else:
            model.migrate(source, 0x0000880)
            model.run()
            submit(model, (0, READ_OWN, 4, line))
        model.run()
        answer_all_clean(model)
        events = model.take_events()
        first_read = next(number for number, event in enumerate(events) if event[0] == "mc_rd")
        remap = next(number for number, event in enumerate(events) if event[0] == "remap")
        done = events.index(("cpl", 0, 4))
        assert done < first_read or done > remap
        assert not any(event[0] == "cpl" for event in events[first_read:remap])
        if done > remap:
            assert model.entry(line)[1:] == (EXCLUSIVE, presence_of([0]))
        else:
            assert model.entry(line) is None
            assert (0, line) in snoops(events[:first_read])


@case
def recall_before_fill_and_held_writes():
    model = Bime()
    source = 0x0000330
    destination = 0x0000AA0
    line = page_line(source, 9)
    hold(model, 0, READ_OWN, line)
    model.mc_wr_ready = False
    submit(model, (1, READ_OWN, 7, line))
    dirty = data_pattern(4)
    model.respond_dirty(tag_of_snoop(model, 0, line), dirty)
    model.migrate(source, destination)
    model.run()
    events = model.take_events()
    assert [event for event in events if event[0] in ("mc_rd", "mc_wr", "remap", "cpl")] == []
    model.mc_wr_ready = True
    model.run()
    events = model.take_events()
    write_back = events.index(("mc_wr", line, False, dirty))
    first_read = next(number for number, event in enumerate(events) if event[0] == "mc_rd")
    assert write_back < first_read
    assert model.memory.read_physical(page_line(destination, 9)) == dirty
    remap = events.index(("remap", source, destination))
    assert events.index(("cpl", 1, 7)) > remap

    # remap only after the last copy write's handshake
    model.mc_wr_ready = False
    model.migrate(0x0000331, 0x0000AA1)
    model.run()
    events = model.take_events()
    assert len([event for event in events if event[0] == "mc_rd"]) == 64
    assert [event for event in events if event[0] in ("mc_wr", "remap")] == []
    model.mc_wr_ready = True
    model.run()
    events = model.take_events()
    assert [event[0] for event in events] == ["mc_wr"] * 64 + ["remap"]


@case
def command_waits_for_busy_page_or_frame():
    model = Bime()
    model.mc_wr_ready = False
    model.migrate(0x100, 0x900)
    model.migrate(0x100, 0x901)
    model.migrate(0x200, 0x902)
    model.migrate(0x300, 0x900)
    model.run()
    events = model.take_events()
    reads = {event[1] >> 6 for event in events if event[0] == "mc_rd"}
    assert reads == {0x100}
    assert model.reg_read(REG_STATUS) == 1 << 14 | 3 << 6 | 1 << 2
    model.mc_wr_ready = True
    model.run()
    remaps = [event[1:] for event in model.take_events() if event[0] == "remap"]
    assert remaps.index((0x100, 0x900)) < remaps.index((0x100, 0x901))
    assert remaps.index((0x100, 0x900)) < remaps.index((0x300, 0x900))
    assert len(remaps) == 4
    pops = [model.reg_read(REG_MIG_CPL) for _ in range(5)]
    assert pops[:4] == [1 << 31 | source for source, _ in remaps] and pops[4] == 0


@case
def completion_queue_full_holds_commit():
    model = Bime()
    for number in range(8):
        model.migrate(0x1000 + number, 0x2000 + number)
        model.run()
    model.migrate(0x1010, 0x2010)
    model.run()
    assert model.slots[0] is not None and model.slots[0].step == "commit"
    assert model.reg_read(REG_STATUS) >> 10 & 0xF == 8
    assert model.reg_read(REG_MIG_CPL) == 1 << 31 | 0x1000
    model.run()
    assert model.slots[0] is None
    assert model.take_events()[-1] == ("remap", 0x1010, 0x2010)


# Second review cases

@case
def evict_data_crosses_walk():
    model = Bime()
    source = 0x0000551
    line = page_line(source, 42)
    hold(model, 2, READ_OWN, line)
    model.migrate(source, 0x0000C00)
    model.run()
    assert snoops(model.take_events()) == [(2, line)]

    # the host evicts: data to memory first, then the evict header and the clean answer
    evicted = data_pattern(11)
    model.memory.host_write(line, evicted)
    submit(model, (2, EVICT, 3, line))
    assert model.take_events() == []
    answer_all_clean(model)
    events = model.take_events()
    assert model.memory.read_physical(page_line(0x0000C00, 42)) == evicted
    assert events.index(("cpl", 2, 3)) > events.index(("remap", source, 0x0000C00))
    assert model.entry(line) is None


@case
def remap_reuses_freed_frame():
    model = Bime()
    page_a = 0x0000A00
    frame_b = 0x0000B00
    page_c = 0x0000C00
    line = page_line(page_a, 7)
    model.migrate(page_a, frame_b)
    model.run()
    hold(model, 0, READ_OWN, line)
    submit(model, (1, READ_OWN, 1, line))
    written = data_pattern(5)
    model.respond_dirty(tag_of_snoop(model, 0, line), written)
    model.run()
    events = model.take_events()
    assert ("mc_wr", line, False, written) in events
    assert model.memory.read_physical(page_line(frame_b, 7)) == written
    model.migrate(page_c, page_a)
    model.run()
    events = model.take_events()
    writes = [event for event in events if event[0] == "mc_wr"]
    assert all(event[2] for event in writes)
    assert [event[1] for event in writes] == [page_line(page_a, index) for index in range(64)]
    assert model.memory.read_physical(page_line(page_a, 7)) == model.memory.initial(page_line(page_c, 7))
    assert model.memory.read_physical(page_line(frame_b, 7)) == written
    assert model.memory.read(line) == written


@case
def evict_then_read_own_behind_victim():
    model = Bime()
    lines = set_lines(0, 0x60, 10)
    for number in range(8):
        hold(model, 1 + number % 3, READ_SHARED, lines[number])
    line = lines[0]
    host = model.entry(line)[2].bit_length() - 1
    submit(model, (3, READ_SHARED, 1, lines[8]), (host, EVICT, 2, line), (host, READ_OWN, 3, line))
    events = model.take_events()
    assert snoops(events) == [(host, line)]
    assert completions(events) == [(3, 1)]
    answer_all_clean(model)
    events = model.take_events()
    assert completions(events) == [(host, 2), (host, 3)]
    assert model.entry(line)[1:] == (EXCLUSIVE, presence_of([host]))


@case
def dirty_answer_cut_by_lclk_reset():
    model = Bime()
    line = line_of(0xF0F, 0x70, 3)
    hold(model, 0, READ_OWN, line)
    submit(model, (1, READ_OWN, 8, line))
    tag = tag_of_snoop(model, 0, line)
    dirty = data_pattern(6)
    assert model.response_beat(tag, 1, 0, dirty & ((1 << 256) - 1))
    submit(model, (2, READ_SHARED, 9, line_of(0x1, 0x1, 1)))
    model.assert_lclk_reset()
    assert not model.response_beat(tag, 1, 1, dirty >> 256)
    assert not model.request(3, READ_SHARED, 10, line)
    assert model.reg_read(REG_STATUS) == 1 << 14 | 1 << 1
    model.release_lclk_reset()
    assert model.response_beat(tag, 1, 1, dirty >> 256)
    model.run()
    events = model.take_events()
    assert ("mc_wr", line, False, dirty) in events
    assert completions(events) == [(2, 9), (1, 8)]
    assert model.counts["stray"] == 0


def walk_one_bank(depth):
    model = Bime(tracker_depth=depth)
    source = 0x0000660
    lines = [page_line(source, index) for index in range(0, 64, 4)]
    for line in lines:
        hold(model, 0, READ_SHARED, line)
        hold(model, 1, READ_SHARED, line)
    model.migrate(source, 0x0000D00)
    model.run()
    return model


@case
def idle_banks_return_credits():
    model = walk_one_bank(32)
    assert len(model.outstanding) == 32
    answer_all_clean(model)
    assert model.take_events()[-1][0] == "remap"

    model = walk_one_bank(16)
    assert len(model.outstanding) == 16
    first = set(model.outstanding)
    for tag in first:
        model.respond_clean(tag)
    model.run()
    assert len(model.outstanding) == 16
    answer_all_clean(model)
    assert len(snoops(model.take_events())) == 32


def walk_holders(depth, holders_per_line, lines):
    model = Bime(tracker_depth=depth)
    source = 0x0000670
    for line in lines:
        for host in range(holders_per_line):
            hold(model, host, READ_SHARED, page_line(source, line))
    model.migrate(source, 0x0000D10)
    model.run()
    return model


@case
def walk_uses_every_entry():
    # 17 holders in bank 0, the last line with two: 16 snoops before any answer
    model = Bime(tracker_depth=16)
    source = 0x0000670
    for line in range(0, 64, 4):
        hold(model, 0, READ_SHARED, page_line(source, line))
    hold(model, 1, READ_SHARED, page_line(source, 60))
    model.migrate(source, 0x0000D10)
    model.run()
    assert len(model.outstanding) == 16
    # three holders on each line of bank 0 until 32: two rounds of 16
    for depth in (16, 32):
        model = walk_holders(depth, 3, range(0, 64, 4))
        batches = []
        while model.outstanding:
            batches.append(len(model.outstanding))
            for tag in sorted(model.outstanding):
                model.respond_clean(tag)
            model.run()
        assert batches == ([16, 16, 16] if depth == 16 else [32, 16]), batches
        assert model.take_events()[-1][0] == "remap"


@case
def mig_dst_refused_behind_held_command():
    model = Bime()
    posted = []
    for number in range(22):
        model.reg_write(REG_MIG_SRC, 0x3000 + number)
        assert model.reg_write(REG_MIG_DST, 0x4000 + number)
        if not model.reg_read(REG_MIG_DST) >> 31:
            posted.append(0x3000 + number)
        model.run()
    assert len(posted) == 21 and 0x3000 + 21 not in posted
    assert model.reg_read(REG_MIG_DST) == 1 << 31 | 0x4000 + 21
    popped = []
    for _ in range(30):
        value = model.reg_read(REG_MIG_CPL)
        if value:
            popped.append(value & 0xFFFFFFF)
        model.run()
    assert sorted(popped) == sorted(posted)
    model.reg_write(REG_MIG_DST, 0x4000 + 21)
    assert model.reg_read(REG_MIG_DST) == 0x4000 + 21
    model.cfg_reset()
    assert model.reg_read(REG_MIG_DST) == 0


@case
def request_short_of_credits_is_served():
    model = walk_one_bank(16)
    line = line_of(0x4444, 0x3, 1)
    submit(model, (0, READ_SHARED, 1, line))
    assert completions(model.take_events()) == [(0, 1)]
    submit(model, (1, READ_OWN, 2, line))
    assert snoops(model.take_events()) == []
    seen = []
    for _ in range(4):
        for tag in sorted(model.outstanding):
            model.respond_clean(tag)
        model.run()
        seen += model.take_events()
        if (0, line) in snoops(seen):
            break
    assert (0, line) in snoops(seen)
    answer_all_clean(model)
    assert (1, 2) in completions(seen + model.take_events())


# Wait queue and resets

@case
def wait_queue_holds_eight():
    model = Bime()
    line = line_of(0x88, 0x88, 2)
    hold(model, 0, READ_OWN, line)
    requests = [(1 + number % 3, READ_SHARED, number, line) for number in range(12)]
    submit(model, *requests)
    assert len(model.inflight) == 8
    assert len(model.fifo) == 4
    answer_all_clean(model)
    assert completions(model.take_events()) == [(host, ident) for host, _, ident, _ in requests]


@case
def mclk_reset_clears_and_blocks_registers():
    model = Bime()
    line = line_of(0x5, 0x5, 1)
    hold(model, 0, READ_OWN, line)
    model.respond_clean(3)
    model.reg_write(REG_MIG_SRC, 0x77)
    model.assert_mclk_reset()
    assert model.reg_read(REG_ID) == ID_VALUE
    assert model.reg_read(REG_STATUS) == 1
    assert model.reg_read(REG_ERR_STRAY) is None
    assert not model.reg_write(REG_MIG_DST, 0x1)
    assert not model.request(0, READ_SHARED, 1, line)
    model.release_mclk_reset()
    assert model.reg_read(REG_ERR_STRAY) == 0
    assert model.entry(line) is None
    assert model.reg_read(REG_MIG_SRC) == 0x77
    assert model.request(0, READ_SHARED, 1, line)
    model.run()
    assert completions(model.take_events()) == [(0, 1)]


@case
def cfg_reset_clears_command_registers():
    model = Bime()
    model.reg_write(REG_MIG_SRC, 0x12)
    model.reg_write(REG_MIG_DST, 0x34)
    model.cfg_reset()
    assert model.reg_read(REG_MIG_SRC) == 0
    assert model.reg_read(REG_MIG_DST) == 0
    assert model.reg_read(REG_STATUS) >> 6 & 0xF == 1


def main():
    passed = 0
    failed = 0
    for function in CASES:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=3)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
