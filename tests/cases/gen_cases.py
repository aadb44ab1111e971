#!/usr/bin/env python3
# Test programs and descriptors for the top testbench

import os
import random

HERE = os.path.dirname(os.path.abspath(__file__))

READ = 0
WRITE = 1


def descriptor(base, log_slices, lane, width, rng):
    reserved = rng.randrange(256)
    return (base & 0x1FFF) | (log_slices << 13) | (lane << 15) | (width << 18) | (reserved << 20)


# The reserved bits [19:11] steer the testbench's operand generator:
# [13:11] mode, [17:14] distance, [19:18] data pattern. Modes: 0 a sub-bank
# unused by the last five operations, 1 the word of the operation `distance`
# earlier, 2 that operation's sub-bank in another row, 3 any word. Patterns:
# 0 distinct data, 1 zeros, 2 ones.
def entry(kind, memory, rng, slice_index=None, mode=0, distance=0, pattern=0, end=0):
    if slice_index is None:
        slice_index = rng.randrange(8)
    value = kind | (memory << 1) | (slice_index << 7) | (end << 10)
    value |= (mode << 11) | (distance << 14) | (pattern << 18)
    value |= rng.randrange(1 << 12) << 20
    return value


def build_descriptors(rng):
    table = [0] * 64

    # Region of one-slice memories sharing words at 0x100
    table[0] = descriptor(0x100, 0, 0, 3, rng)
    table[8] = descriptor(0x100, 0, 0, 2, rng)
    table[9] = descriptor(0x100, 0, 4, 2, rng)
    table[10] = descriptor(0x100, 0, 6, 2, rng)
    for index, lane in enumerate([0, 2, 4, 6]):
        table[16 + index] = descriptor(0x100, 0, lane, 1, rng)
    table[20] = descriptor(0x100, 0, 7, 1, rng)
    for lane in range(8):
        table[24 + lane] = descriptor(0x100, 0, lane, 0, rng)

    # Two-slice region
    table[1] = descriptor(0x840, 1, 0, 3, rng)
    table[11] = descriptor(0x840, 1, 2, 2, rng)
    table[21] = descriptor(0x840, 1, 3, 1, rng)
    table[32] = descriptor(0x840, 1, 5, 0, rng)

    # Four-slice region
    table[2] = descriptor(0x1234, 2, 0, 3, rng)
    table[12] = descriptor(0x1234, 2, 4, 2, rng)
    table[22] = descriptor(0x1234, 2, 1, 1, rng)
    table[33] = descriptor(0x1234, 2, 6, 0, rng)

    # Eight-slice region that wraps past the top word
    table[3] = descriptor(0x1FE0, 3, 0, 3, rng)
    table[13] = descriptor(0x1FE0, 3, 0, 2, rng)
    table[34] = descriptor(0x1FE0, 3, 2, 0, rng)

    # Other memories
    table[4] = descriptor(0x0A00, 0, 0, 3, rng)
    table[5] = descriptor(0x0A00, 0, 3, 3, rng)
    table[6] = descriptor(0x1800, 1, 0, 3, rng)
    table[7] = descriptor(0x0333, 2, 0, 3, rng)
    for index in list(range(14, 16)) + [23] + list(range(35, 64)):
        log_slices = rng.randrange(4)
        table[index] = descriptor(rng.randrange(8192), log_slices, rng.randrange(8), rng.randrange(4), rng)
    return table


def log_slices_of(table, memory):
    return (table[memory] >> 13) & 3


def mark_last_read(program, end):
    for index in range(end - 1, -1, -1):
        if program[index] & 1 == READ:
            program[index] |= 1 << 10
            return


def build_workload(table, rng):
    memories = [m for m in range(64) if log_slices_of(table, m) <= 2]
    program = []
    for _ in range(1024):
        kind = rng.choice([READ, WRITE])
        program.append(entry(kind, rng.choice(memories), rng))
    program[0] = entry(READ, 0, rng, slice_index=0)
    for end in (1, 37, 100, 1024):
        mark_last_read(program, end)
    return program


def build_hazards(rng):
    program = []

    def add(kind, memory, mode=0, distance=0, pattern=0):
        program.append(entry(kind, memory, rng, slice_index=0, mode=mode, distance=distance, pattern=pattern))

    # Narrow write and three reads of its sub-bank in other rows. The bench
    # sends these beats with gaps, so that the second read waits alone on the
    # busy sub-bank when the third arrives behind it.
    add(WRITE, 24)
    add(READ, 4)
    add(READ, 5, 2, 2)
    add(READ, 4, 2, 1)
    add(READ, 5, 2, 1)
    add(READ, 6)

    # Narrow write, then read of its word
    add(WRITE, 24)
    add(READ, 0, 1, 1)

    # Narrow write, then narrow write of its word
    add(WRITE, 25)
    add(WRITE, 26, 1, 1)

    # Narrow write, superseding full write, read
    add(WRITE, 27)
    add(WRITE, 0, 1, 1)
    add(READ, 16, 1, 2)

    # Full write of ones, narrow write that clears a byte, read
    add(WRITE, 0, 0, 0, 2)
    add(WRITE, 24, 1, 1, 1)
    add(READ, 0, 1, 1)

    # Narrow write, other sub-bank, read of its word
    add(WRITE, 8)
    add(READ, 9)
    add(READ, 0, 1, 2)

    # Narrow write, three others, read of its word
    add(WRITE, 16)
    add(READ, 4)
    add(READ, 5)
    add(READ, 6)
    add(READ, 0, 1, 4)

    # Narrow writes two cycles apart to one word
    add(WRITE, 17)
    add(WRITE, 0)
    add(READ, 1)
    add(READ, 2)
    add(WRITE, 28, 1, 4)
    add(READ, 0, 1, 5)

    # Same-sub-bank pairs
    add(READ, 4)
    add(READ, 5, 2, 1)
    add(WRITE, 4)
    add(WRITE, 5, 2, 1)
    add(WRITE, 29)
    add(WRITE, 30, 2, 1)
    add(READ, 1)
    add(READ, 2)
    add(READ, 31, 2, 4)

    # Full write then read, and two halves of one word
    add(WRITE, 0)
    add(READ, 0, 1, 1)
    add(WRITE, 8)
    add(WRITE, 9, 1, 1)
    add(READ, 0, 1, 1)
    add(WRITE, 18, 0, 0, 2)
    add(WRITE, 19, 1, 1, 1)
    add(READ, 0, 1, 1)
    add(READ, 10, 1, 2)
    add(READ, 20, 1, 3)

    # Mixed traffic on the shared region
    region = [0, 8, 9, 10, 16, 17, 18, 19, 20] + list(range(24, 32))
    while len(program) < 64:
        kind = rng.choice([READ, WRITE])
        mode = rng.choice([0, 1, 1, 2, 3])
        add(kind, rng.choice(region), mode, rng.randrange(1, 5), rng.choice([0, 0, 1, 2]))
    mark_last_read(program, 64)
    mark_last_read(program, 61)
    return program


def build_backpressure(table, rng):
    memories = list(range(0, 35))
    program = []
    for _ in range(48):
        kind = READ if rng.random() < 0.7 else WRITE
        mode = rng.choice([0, 0, 0, 1, 3])
        program.append(entry(kind, rng.choice(memories), rng, mode=mode, distance=rng.randrange(1, 6)))
    mark_last_read(program, 48)
    return program


def build_basic(table, rng):
    memories = [0, 1, 2, 3, 8, 9, 12, 16, 19, 21, 24, 27, 32, 34]
    program = []
    for index in range(24):
        kind = WRITE if index % 3 != 2 else READ
        mode = rng.choice([0, 1, 3])
        program.append(entry(kind, rng.choice(memories), rng, mode=mode, distance=rng.randrange(1, 4)))
    for end in (5, 9, 12, 17, 23, 24):
        mark_last_read(program, end)
    return program


# Short program for the head register test; None stands for a write of memory 0
def build_head(memories, rng):
    program = []
    for memory in memories:
        if memory is None:
            program.append(entry(WRITE, 0, rng, mode=rng.choice([0, 3])))
        else:
            program.append(entry(READ, memory, rng, mode=rng.choice([0, 3])))
    mark_last_read(program, len(program))
    return program


# Directed cases from the counterexamples of the Murphi models. A directed
# entry takes its operand offset from bits [31:20] (mode 4), so that every
# operation lands on a chosen word of the region at REGION_BASE.
DIRECTED = 4
REGION_BASE = 0x100
FULL_MEMORY = 0
NARROW_MEMORY = 24
IDLE = 15
NO_TAG = 0
FORWARD = 1
SUPERSEDE = 2
DISTINCT = 0
ZEROS = 1
ONES = 2


def word(sub_bank, row):
    return row * 32 + sub_bank


def directed_entry(kind, memory, target, pattern=DISTINCT):
    offset = target - REGION_BASE
    assert 0 <= offset < 4096
    return kind | (memory << 1) | (DIRECTED << 11) | (pattern << 18) | (offset << 20)


# One operation of a directed case, with the outcome that the bench checks
def op(kind, target, cycle=None, lane=0, tag=NO_TAG, pair=0, busy=0, narrow=False, pattern=DISTINCT):
    memory = NARROW_MEMORY if narrow else FULL_MEMORY
    return {"entry": directed_entry(kind, memory, target, pattern), "cycle": cycle, "lane": lane, "tag": tag,
            "pair": pair, "busy": busy, "read": kind == READ}


# Expectation word: [19:16] cycles after the previous beat was taken before
# this beat is offered (15: once the engine is idle), [15:12] case, [11:8]
# issue cycle plus 2, [7] lane, [6:5] tag, [4] read due on the link 7 cycles
# after issue, [3:2] cycles waited in IR1 behind the same sub-bank, [1:0]
# cycles waited on a busy sub-bank.
def expectation(operation, release, case):
    value = release << 16
    if case:
        value |= case << 12
        value |= (operation["cycle"] + 2) << 8
        value |= operation["lane"] << 7
        value |= operation["tag"] << 5
        value |= int(operation["read"]) << 4
        value |= operation["pair"] << 2
        value |= operation["busy"]
    return value


# Add beats of two operations, each with its release and the case that it belongs to
def add_beats(program, expect, case, schedule):
    for release, first, second in schedule:
        for position, operation in enumerate((first, second)):
            program.append(operation["entry"])
            expect.append(expectation(operation, release if position == 0 else 0, case))


def build_counterexamples():
    program = []
    expect = []

    def beats(case, schedule):
        add_beats(program, expect, case, schedule)

    def run_case(case, sub_bank, row, schedule):
        w = word(0, row)
        s0r1 = word(0, row + 1)
        s1r0 = word(sub_bank, row)
        s1r1 = word(sub_bank, row + 1)

        # Write every word of the case with known data
        beats(0, [(IDLE, op(WRITE, w), op(WRITE, s1r0)), (1, op(WRITE, s0r1), op(WRITE, s1r1))])

        beats(case, schedule(w, s0r1, s1r0, s1r1))

        # Read back the words that the case wrote
        beats(0, [(IDLE, op(READ, w), op(READ, s1r0))])

    # Forward tag: the read of W in cycle 1 takes the merge from the write
    # buffer. A read of S1R1 in cycle -1 holds the read of S1R0 back one cycle
    # (same sub-bank), so that the read of W issues alone.
    run_case(1, 1, 16, lambda w, s0r1, s1r0, s1r1: [
        (IDLE, op(READ, s1r1, -1), op(READ, s1r0, 0, pair=1)),
        (1, op(WRITE, w, 0, 1, narrow=True), op(READ, w, 1, tag=FORWARD)),
    ])

    # Supersede: the 64-bit write of W in cycle 1 must survive the narrow
    # write's write-back in cycle 4, as the read of W in cycle 5 shows.
    run_case(2, 9, 20, lambda w, s0r1, s1r0, s1r1: [
        (IDLE, op(READ, s1r0, 0), op(WRITE, w, 0, 1, narrow=True)),
        (1, op(READ, s1r0, 1), op(WRITE, w, 1, 1, tag=SUPERSEDE)),
        (4, op(READ, w, 5), op(READ, s1r0, 5, 1)),
    ])

    # Scoreboard: the read of S1R0 offered in cycle 2 meets the write-back
    # slot of the narrow write from cycle 0 and issues in cycle 3.
    run_case(3, 25, 24, lambda w, s0r1, s1r0, s1r1: [
        (IDLE, op(READ, s0r1, 0), op(WRITE, s1r0, 0, 1, narrow=True)),
        (2, op(READ, w, 2), op(READ, s1r0, 3, busy=1)),
    ])

    # Scoreboard across banks: S1 is in another bank partition of the same
    # side. The narrow write of S1R0 offered in cycle 3 waits for the
    # write-back of cycle 1 and issues alone in cycle 4.
    run_case(4, 16, 28, lambda w, s0r1, s1r0, s1r1: [
        (IDLE, op(READ, w, 0), op(WRITE, s1r0, 0, 1)),
        (1, op(READ, w, 1), op(WRITE, s1r0, 1, 1, narrow=True)),
        (2, op(WRITE, w, 3, narrow=True), op(WRITE, s1r0, 4, busy=1, narrow=True)),
    ])

    # Return latency: two reads issued together are on the link in cycle 7.
    run_case(5, 16, 32, lambda w, s0r1, s1r0, s1r1: [
        (IDLE, op(READ, w, 0), op(READ, s1r0, 0, 1)),
    ])

    # Record narrow flag: the 64-bit write of W in cycle 2 follows a 64-bit
    # write of W, and takes no supersede tag. A read of S0R1 in cycle -1 holds
    # the read of W back one cycle, so that the last write issues alone.
    run_case(6, 16, 36, lambda w, s0r1, s1r0, s1r1: [
        (IDLE, op(READ, s0r1, -1), op(READ, w, 0, pair=1)),
        (1, op(WRITE, s1r0, 0, 1, narrow=True), op(READ, s1r0, 1, tag=FORWARD)),
        (1, op(WRITE, w, 1, 1), op(WRITE, w, 2)),
    ])

    mark_last_read(program, len(program))
    return program, expect


# Supersede on both lanes at once, in each sub-bank of a partition. Case k
# takes sub-bank k of two partitions, A on lane 0 and B on lane 1. Narrow
# writes of A and B in cycle 0 are followed in cycle 1 by 64-bit writes of
# zeros and ones, which must survive the write-backs in cycle 4 (reads in
# cycle 5). The same follows in cycles 6 and 7 with the patterns swapped, so
# that every data bit of each lane's supersede path is seen at 0 and at 1.
def build_supersedes():
    program = []
    expect = []
    for sub_bank in range(8):
        case = sub_bank + 1
        partition = sub_bank % 4
        row = 48 + 2 * sub_bank
        a = word(8 * partition + sub_bank, row)
        b = word(8 * ((partition + 1) % 4) + sub_bank, row)

        # Write both words with known data
        add_beats(program, expect, 0, [(IDLE, op(WRITE, a), op(WRITE, b))])

        add_beats(program, expect, case, [
            (IDLE, op(WRITE, a, 0, narrow=True), op(WRITE, b, 0, 1, narrow=True)),
            (1, op(WRITE, a, 1, tag=SUPERSEDE, pattern=ZEROS), op(WRITE, b, 1, 1, tag=SUPERSEDE, pattern=ONES)),
            (4, op(READ, a, 5), op(READ, b, 5, 1)),
            (1, op(WRITE, a, 6, narrow=True), op(WRITE, b, 6, 1, narrow=True)),
            (1, op(WRITE, a, 7, tag=SUPERSEDE, pattern=ONES), op(WRITE, b, 7, 1, tag=SUPERSEDE, pattern=ZEROS)),
            (4, op(READ, a, 11), op(READ, b, 11, 1)),
        ])
    mark_last_read(program, len(program))
    return program, expect


# Dependent cluster: the write of each pass takes the last read of the pass
# before plus one, so the bench sends the third operand of a pass alone.
def build_dependent():
    counter = word(3, 40)
    other = word(12, 41)
    program = [directed_entry(WRITE, FULL_MEMORY, counter), directed_entry(READ, FULL_MEMORY, other),
               directed_entry(READ, FULL_MEMORY, counter)]
    mark_last_read(program, len(program))
    return program


# Stop and start: the first program writes and reads back four words, and
# the second reads the words of the first program's last pass by distance.
def build_stop_first(rng):
    program = []
    for memory in (0, 9, 0, 8):
        program.append(entry(WRITE, 0, rng, slice_index=0, mode=0))
        program.append(entry(READ, memory, rng, slice_index=0, mode=1, distance=1))
    mark_last_read(program, len(program))
    return program


def build_stop_second(rng):
    program = [
        entry(READ, 0, rng, slice_index=0, mode=1, distance=2),
        entry(READ, 9, rng, slice_index=0, mode=1, distance=5),
        entry(READ, 0, rng, slice_index=0, mode=1, distance=8),
        entry(READ, 8, rng, slice_index=0, mode=1, distance=11),
        entry(WRITE, 0, rng, slice_index=0, mode=0),
        entry(READ, 10, rng, slice_index=0, mode=1, distance=1),
    ]
    mark_last_read(program, len(program))
    return program


# End-of-cycle flag: a read of the word that the last write of the pass
# before wrote, then 20 writes; optionally bit 10 on some writes too
def build_last_write(rng, flag_writes):
    memories = [1, 2, 4, 5, 6, 7, 11, 12, 21, 24, 27, 32, 33]
    program = [entry(READ, 0, rng, slice_index=0, mode=1, distance=1)]
    for index in range(20):
        memory = 0 if index == 19 else rng.choice(memories)
        end = 1 if flag_writes and (index % 6 == 5 or index == 19) else 0
        program.append(entry(WRITE, memory, rng, slice_index=0 if memory == 0 else None, end=end))
    mark_last_read(program, len(program))
    return program


def build_writes_only(rng):
    program = [entry(WRITE, memory, rng) for memory in (1, 4, 12, 24, 33, 6)]
    program[-1] |= 1 << 10
    return program


def write_hex(name, values, digits, count):
    path = os.path.join(HERE, name)
    with open(path, "w") as handle:
        handle.write("// Generated by tests/cases/gen_cases.py; do not edit\n")
        for index in range(count):
            value = values[index] if index < len(values) else 0
            handle.write(f"{value:0{digits}x}\n")
    print(f"wrote {name}")


def main():
    rng = random.Random(20261219)
    table = build_descriptors(rng)
    write_hex("descriptors.hex", table, 7, 64)
    write_hex("workload.prog.hex", build_workload(table, rng), 8, 1024)
    write_hex("hazards.prog.hex", build_hazards(rng), 8, 64)
    write_hex("backpressure.prog.hex", build_backpressure(table, rng), 8, 48)
    write_hex("basic.prog.hex", build_basic(table, rng), 8, 24)
    write_hex("head_long.prog.hex", build_head([8, 9, 12, None, 2], rng), 8, 5)
    write_hex("head_short.prog.hex", build_head([19, 21], rng), 8, 2)
    program, expect = build_counterexamples()
    write_hex("counterexamples.prog.hex", program, 8, len(program))
    write_hex("counterexamples.expect.hex", expect, 5, len(expect))

    # Cases of the second review, from their own seed so that the files above stay as they were
    rng = random.Random(20261220)
    write_hex("dependent.prog.hex", build_dependent(), 8, 3)
    write_hex("stop_first.prog.hex", build_stop_first(rng), 8, 8)
    write_hex("stop_second.prog.hex", build_stop_second(rng), 8, 6)
    write_hex("last_write.prog.hex", build_last_write(rng, False), 8, 21)
    write_hex("write_flag.prog.hex", build_last_write(rng, True), 8, 21)
    write_hex("writes_only.prog.hex", build_writes_only(rng), 8, 6)

    # Supersede sweep
    program, expect = build_supersedes()
    write_hex("supersedes.prog.hex", program, 8, len(program))
    write_hex("supersedes.expect.hex", expect, 5, len(expect))


if __name__ == "__main__":
    main()
