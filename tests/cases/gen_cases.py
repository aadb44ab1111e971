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


def write_hex(name, values, digits, count):
    path = os.path.join(HERE, name)
    with open(path, "w") as handle:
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


if __name__ == "__main__":
    main()
