#!/usr/bin/env python3
"""Write the testbench programs and their expected operands into tests/cases/."""

import argparse
import random
from pathlib import Path

from vrf_model import (
    BURST_GAPS, BURST_NO_GAPS, ENABLE_RESET, FULL_MASK, GROUPS, LANES, OP_AMBIGUOUS,
    OP_BURST, OP_CONSUMER, OP_DROPPED, OP_FAIRNESS, OP_IDLE_CONSUMER, OP_ISOLATED, OP_LATENCY,
    OP_NO_STALL, OP_POSITION, OP_SPACING, OP_STRICT, OP_WINDOW, REGISTERS, RESET_OFFER,
    RESET_RANDOM_INPUTS, RESET_RING_ACCESS, RING_BACKGROUND, RING_EXACT_STALLS, RING_HAZARD_EXACT,
    RING_HAZARD_NONZERO, RING_NO_SHIFT, RING_PRECEDENCE, RING_READ, RING_RELEASE, RING_SETTLE,
    RING_SLOTS_NONZERO, RING_SLOTS_ZERO, RING_UPDATE, STEP_ARM_BUFFER, STEP_BOTH_RESET,
    STEP_CAPTURE_RING_RESET, STEP_CHECK_BUFFER, STEP_CHECK_BURST, STEP_CORE_RESET, STEP_DRAIN,
    STEP_POWER_UP_READ, STEP_RANDOM_INPUTS, STEP_RING, STEP_RING_RESET, STEP_RING_RESET_SWEEP,
    STEP_RING_WAIT, STEP_TRANSFER_RESET, STEP_WAIT, THRESHOLD_RESET, Model, Program, config_word,
)

COMMAND = "python3 model/generate_cases.py"
BANKS = 4
DEFAULTS = config_word(THRESHOLD_RESET, ENABLE_RESET)
NEVER = 127


def random_row(rng):
    return [rng.getrandbits(32) for _ in range(LANES)]


def quadrant_mask(rng):
    """A lane mask whose 8-lane slices are each empty, full or partial."""
    mask = 0
    for quadrant in range(4):
        kind = rng.randrange(3)
        if kind == 0:
            slice_bits = 0
        elif kind == 1:
            slice_bits = 0xFF
        else:
            slice_bits = rng.randrange(1, 0xFF)
        mask |= slice_bits << (8 * quadrant)
    return mask


def enable_without(*groups):
    enable = ENABLE_RESET
    for group in groups:
        enable &= ~(1 << group)
    return enable


def initialize(program, groups, registers):
    """Zero-source ops give every register a defined value, groups in turn."""
    for register in registers:
        for group in groups:
            program.op(group, (), register)


def readback(program, groups, registers):
    """Three-source ops with an empty mask read every register once."""
    registers = list(registers)
    for first in range(0, len(registers), 3):
        for group in groups:
            program.op(group, registers[first:first + 3], 0, mask=0)


def stream(program, rng, count, registers, sources=3, flags=0, start_group=0):
    """Full-rate ops of all groups in turn, with random registers."""
    for index in range(count):
        group = (start_group + index) % GROUPS
        program.op(group, rng.sample(registers, sources), rng.choice(registers), flags=flags)


def ring(program, flags, new_config=0, expected=0):
    return program.step(STEP_RING, flags, new_config, expected)


def burst(program, rng, returns, expect, register_base=24, disabled=()):
    """Zero-source ops at full rate with a few returns offered beside them.

    The ops take the banks in turn and skip disabled groups, so that every
    empty issue slot in the burst went to a return.
    """
    # The burst starts on empty queues, since a backlog in one bank queue
    # would hold the op port back. Returns offered once ops have run for a
    # rotation of writes find no free write slot, so they stay held unless
    # the threshold takes issue slots.
    program.step(STEP_DRAIN, 4)
    for index in range(48):
        bank = index % BANKS
        groups = [group for group in range(bank, GROUPS, BANKS) if group not in disabled]
        if index == 16:
            start = len(program.ops)
            for count in range(returns):
                program.ret(rng.randrange(GROUPS), register_base + count % 8, FULL_MASK, random_row(rng),
                            min_ops=start)
        program.op(groups[(index // BANKS) % len(groups)], (), index % 8, flags=OP_BURST if index >= 16 else 0)
    program.step(STEP_DRAIN, 40)
    program.step(STEP_CHECK_BURST, expect)


# runs

def workload():
    rng = random.Random(1)
    program = Program("workload")
    ring(program, RING_UPDATE | RING_SETTLE, config_word(NEVER, ENABLE_RESET))
    window_registers = list(range(24))
    initialize(program, range(GROUPS), window_registers)
    start = len(program.ops)
    targets = [(group, register) for group in range(GROUPS) for register in range(24, 32)]
    rng.shuffle(targets)
    for group, register in targets:
        program.ret(group, register, FULL_MASK, random_row(rng), min_ops=start)
    stream(program, rng, 1200, window_registers, flags=OP_WINDOW)
    readback(program, range(GROUPS), range(REGISTERS))
    return program


def latency():
    rng = random.Random(2)
    program = Program("latency")
    # Banks in turn, five cycles apart, so that each op takes the first slot
    # it can even with one collector entry and no slot is left empty while an
    # op waits. The hazard count read below is then the pairs' alone.
    for register in range(4):
        for group in range(GROUPS):
            program.op(group, (), register, delay=4)
    for index in range(64):
        group = index % GROUPS
        count = 3 if index % 4 else 1 + index % 3
        program.op(group, rng.sample(range(4), count), rng.randrange(4),
                   flags=OP_LATENCY | OP_ISOLATED | OP_POSITION,
                   delay=rng.randrange(3), position=(index // GROUPS + group) % 4)

    # Pairs of one bank, the second offered 1 to 4 cycles behind the first,
    # which starts at each rotation position on an idle pipeline. A second op
    # that reads or overwrites the first one's destination waits for that
    # write and leaves four rotations later, after three empty slots. Any
    # other leaves in the next rotation. The first op waits out the writes of
    # the pair before it.
    pairs = [
        # first: sources, destination, mask; second: sources, destination, spare fields,
        # group offset; distance in cycles
        (((0,), 2, FULL_MASK), ((1,), 2, None, 0), 16),
        (((), 2, FULL_MASK), ((2,), 3, None, 0), 16),
        (((), 2, FULL_MASK), ((0, 2), 3, None, 0), 16),
        (((), 2, FULL_MASK), ((0, 1, 2), 3, None, 0), 16),
        (((), 2, 0x00FF00F0), ((1, 2), 3, None, 0), 16),
        (((2,), 3, FULL_MASK), ((0,), 2, None, 0), 4),
        (((), 2, 0), ((2, 1, 0), 3, None, 0), 4),
        (((), 2, FULL_MASK), ((0,), 3, (2, 2), 0), 4),
        (((), 2, FULL_MASK), ((2, 1, 0), 2, None, 4), 4),
    ]
    stalls = 0
    index = 0
    for first, second, distance in pairs:
        for position in range(4):
            for delay in range(4):
                group = index % GROUPS
                index += 1
                sources, destination, mask = first
                program.op(group, sources, destination, mask, flags=OP_ISOLATED | OP_POSITION,
                           delay=12, position=position)
                sources, destination, spare, offset = second
                program.op((group + offset) % GROUPS, sources, destination, spare=spare,
                           flags=OP_SPACING, delay=delay, position=distance)
                if distance == 16:
                    stalls += 3
    program.step(STEP_DRAIN, 20)
    ring(program, RING_READ | RING_EXACT_STALLS | RING_HAZARD_EXACT | RING_SLOTS_ZERO | stalls << 16,
         0, DEFAULTS)

    # Collector fairness. Banks 0 and 2 are kept full of ready three-source
    # ops, and one or two ops of bank 1 (then bank 3) come after every eight
    # of theirs. With one collector entry every slot of the bank between them
    # follows an issue, so only the fairness rule lets its ops through. Each
    # bank takes its four groups in turn, so no op waits for a write.
    counts = [0] * BANKS

    def next_group(bank):
        counts[bank] += 1
        return bank + BANKS * (counts[bank] % 4)

    for target in (1, 3):
        program.step(STEP_DRAIN, 4)
        for index in range(24):
            for turn in range(8):
                program.op(next_group(2 * (turn % 2)), rng.sample(range(4), 3), rng.randrange(4))
            for _ in range(1 + index % 2):
                program.op(next_group(target), rng.sample(range(4), 3), rng.randrange(4), flags=OP_FAIRNESS)
    program.step(STEP_DRAIN, 20)

    # At a threshold of 1 a single held return takes issue slots, which the
    # read compares with the empty slots the bench saw.
    single = config_word(1, ENABLE_RESET)
    ring(program, RING_UPDATE | RING_SETTLE, single)
    start = len(program.ops)
    program.ret(5, 20, FULL_MASK, random_row(rng), min_ops=start + 20)
    stream(program, rng, 60, range(4))
    program.step(STEP_DRAIN, 20)

    # The two slots a ready op gives to returns count from its own first
    # slot. Q leaves on an idle pipeline, eight returns of its bank arrive
    # right behind it, and P comes four rotations after Q. The returns drain
    # in the free write slots before P, and P still gives up exactly two
    # slots, so its operands leave 24 cycles after Q's.
    program.op(1, (), 0, flags=OP_ISOLATED | OP_POSITION, delay=16, position=0)
    start = len(program.ops)
    for register in range(8, 16):
        program.ret(1 + BANKS * (register % 4), register, FULL_MASK, random_row(rng), min_ops=start)
    program.op(5, (2,), 3, flags=OP_SPACING, delay=15, position=24, min_returns=len(program.returns))
    program.step(STEP_DRAIN, 20)
    ring(program, RING_READ | RING_EXACT_STALLS | RING_SLOTS_NONZERO, 0, single)
    return program


def merge():
    rng = random.Random(3)
    program = Program("merge")
    registers = list(range(16))
    initialize(program, range(GROUPS), range(12))
    for register in range(12, 16):
        for group in range(GROUPS):
            program.ret(group, register, FULL_MASK, random_row(rng))

    for index in range(480):
        if rng.random() < 0.25:
            mask = rng.choice([quadrant_mask(rng), quadrant_mask(rng), FULL_MASK, 0x0000FFFF, 0x00FF00FF])
            program.ret(rng.randrange(GROUPS), rng.choice(registers), mask, random_row(rng),
                        delay=rng.choice([0, 0, 0, 1, 3]))
        else:
            count = rng.choice([0, 1, 1, 2, 2, 3, 3, 3])
            mask = rng.choice([quadrant_mask(rng), quadrant_mask(rng), quadrant_mask(rng),
                               FULL_MASK, 0, 0xFF00FF00])
            program.op(rng.randrange(GROUPS), rng.sample(registers, count), rng.choice(registers), mask,
                       delay=rng.choice([0, 0, 0, 0, 1, 2]))
    readback(program, range(GROUPS), registers)
    return program


def hazard():
    rng = random.Random(4)
    program = Program("hazard")
    initialize(program, range(GROUPS), range(16))
    background = list(range(8, 16))

    # back-to-back dependent ops of one group, and of two groups of one bank
    for group in (0, 5, 10, 15):
        for _ in range(10):
            program.op(group, rng.sample(range(4), rng.randrange(4)), rng.randrange(4),
                       rng.choice([FULL_MASK, quadrant_mask(rng)]))
    for _ in range(24):
        group = rng.choice((2, 6))
        program.op(group, rng.sample(range(4), rng.randrange(1, 4)), rng.randrange(4),
                   rng.choice([FULL_MASK, quadrant_mask(rng)]))
    for group in (3, 7):
        program.op(group, (1,), 2)          # WAR: reads r1 before the write below
        program.op(group, (), 1)
        program.op(group, (2, 1), 1)        # RAW on both, WAW on r1
        program.op(group, (), 1, 0x0F0F0F0F)

    # Split-mask returns T1 and T2 to one register, with another return of
    # the bank between them, while ops fill every issue slot so that they stay
    # held. A reader and a writer of the register come either between T1 and
    # T2 or after both, where the reader must see both and T2 must not land
    # on the writer.
    scenes = [
        (4, 5, 0x0000FFFF, 0xFFFF0000, 8, "between", False),
        (9, 3, 0x00FF00FF, 0xFF00FF00, 1, "between", True),
        (14, 6, 0x000000FF, 0xFFFFFF00, 2, "between", False),
        (3, 7, 0x0F0F0F0F, 0xF0F0F0F0, 11, "between", True),
        (4, 5, 0x0000FFFF, 0xFFFF0000, 8, "after", False),
        (13, 2, 0xFF00FF00, 0x00FF00FF, 5, "after", True),
        (10, 4, 0x00FFFF00, 0xFF0000FF, 6, "after", False),
        (7, 1, 0x33333333, 0xCCCCCCCC, 15, "after", True),
    ]
    for group, register, first_mask, second_mask, other_group, place, writer_first in scenes:
        other = 6 if register != 6 else 7
        stream(program, rng, 12, background)
        program.ret(group, register, first_mask, random_row(rng))
        program.ret(other_group, register, FULL_MASK, random_row(rng))
        if place == "after":
            program.ret(group, register, second_mask, random_row(rng))
        stream(program, rng, 6, background)
        if writer_first:
            program.op(group, (register, 0), register, 0x3C3C3C3C)
            program.op(group, (register,), other)
        else:
            program.op(group, (register,), other)
            program.op(group, (register, 1, 2), register)
        program.ret(other_group, 7, FULL_MASK, random_row(rng))
        stream(program, rng, 5, background)
        if place == "between":
            program.ret(group, register, second_mask, random_row(rng))
        stream(program, rng, 8, background)
        program.op(group, (register, 0, 1), 2)
        stream(program, rng, 16, background)

    # an op reading a return that is still in the texture input register,
    # accepted in the same cycle or one cycle later, through slot A, B or C
    # and after streams of every length mod 4
    scenes = [(1, 4, False), (6, 5, True), (11, 4, True), (12, 3, False)]
    readers = [(scene, (scene[1], 0), 8) for scene in scenes]
    readers += [(scene, (0, scene[1]), 8 + index) for index, scene in enumerate(scenes)]
    readers += [(scene, (1, 0, scene[1]), 8 + index) for index, scene in enumerate(scenes + scenes)]
    for (group, register, strict), sources, length in readers:
        stream(program, rng, length, background)
        ops_before = len(program.ops)
        program.ret(group, register, rng.choice([FULL_MASK, quadrant_mask(rng)]), random_row(rng),
                    min_ops=ops_before)
        program.op(group, sources, 1, flags=OP_STRICT if strict else 0)
        program.op(group, (register,), register, quadrant_mask(rng))
    stream(program, rng, 8, background)

    # a return right behind an op that reads or writes its register
    for group, register in ((2, 2), (7, 3), (8, 1), (13, 0)):
        program.op(group, (register, 3), 0)
        program.ret(group, register, quadrant_mask(rng), random_row(rng))
        program.op(group, (1,), register, 0xFFFF00FF)
        program.ret(group, register, 0x00FFFF00, random_row(rng))
        program.op(group, (register,), 3)
        stream(program, rng, 6, background)

    # An op accepted with a return that it reads, deciding from the op input
    # register while the return still stands in the texture input register.
    # K, in bank 0, sets the cycle: the return follows it at once, and the op
    # of bank 1 comes with it at the position that decides at the next edge.
    for register, sources in ((20, (20,)), (21, (0, 21)), (22, (1, 0, 22))):
        program.step(STEP_DRAIN, 4)
        program.op(4, (), 16, flags=OP_ISOLATED | OP_POSITION, delay=40, position=0)
        program.ret(9, register, FULL_MASK, random_row(rng), min_ops=len(program.ops))
        program.op(9, sources, 2)

    readback(program, range(GROUPS), range(16))
    return program


def buffer():
    rng = random.Random(5)
    program = Program("buffer")
    ring(program, RING_UPDATE | RING_SETTLE, config_word(NEVER, ENABLE_RESET))
    busy = list(range(8))
    initialize(program, range(GROUPS), busy)

    # 64 returns held while ops keep every issue slot. They come every other
    # cycle, so that the port idles once at every fill level.
    program.step(STEP_ARM_BUFFER)
    start = len(program.ops)
    for _ in range(80):
        program.ret(rng.randrange(GROUPS), rng.randrange(16, 24), rng.choice([FULL_MASK, quadrant_mask(rng)]),
                    random_row(rng), min_ops=start, delay=1)
    stream(program, rng, 300, busy)
    program.step(STEP_DRAIN, 100)
    program.step(STEP_CHECK_BUFFER)
    ring(program, RING_READ | RING_EXACT_STALLS | RING_SLOTS_ZERO | RING_UPDATE | RING_SETTLE,
         config_word(8, ENABLE_RESET), config_word(NEVER, ENABLE_RESET))

    # past the threshold returns take issue slots
    start = len(program.ops)
    for _ in range(40):
        program.ret(rng.randrange(GROUPS), rng.randrange(24, 32), FULL_MASK, random_row(rng), min_ops=start)
    stream(program, rng, 160, busy, flags=OP_BURST)
    program.step(STEP_DRAIN, 100)
    program.step(STEP_CHECK_BURST, BURST_GAPS)
    ring(program, RING_READ | RING_EXACT_STALLS | RING_SLOTS_NONZERO | RING_UPDATE | RING_SETTLE,
         config_word(NEVER, ENABLE_RESET), config_word(8, ENABLE_RESET))

    # consumers of held returns at full load, one return at a time, behind
    # older returns of every bank that nothing reads yet
    for index in range(24):
        program.ret(index % GROUPS, 16 + index // GROUPS, FULL_MASK, random_row(rng))
    stream(program, rng, 48, busy)
    for index in range(16):
        group = (5 * index) % GROUPS
        register = 24 + index % 8
        program.ret(group, register, rng.choice([FULL_MASK, quadrant_mask(rng)]), random_row(rng),
                    min_ops=len(program.ops))
        stream(program, rng, 24, busy, start_group=(group - 24) % GROUPS)
        program.op(group, (register,) + tuple(rng.sample(busy, 2)), rng.choice(busy), flags=OP_CONSUMER)
        stream(program, rng, 40, busy, start_group=group + 1)

    # Every buffer entry in turn. Each step holds one more return F to one
    # register of bank 0, whose issue slots ops always take, so the Fs stay
    # held. Before it a return R to another bank comes right behind an op O
    # that reads its register and waits in the queue, and R takes the next
    # entry. O must see the old row. In the next rotation an op P, accepted
    # just in time to decide from the op input register, reads R through slot
    # A, B or C and waits for it to drain. P's bank gets no other op while P
    # waits. A group's ops come four rotations apart and the others never
    # touch registers 0 to 3 or 8 to 15, so only the returns hold an op back.
    def background(bank):
        group = bank + BANKS * (turn // BANKS % BANKS)
        program.op(group, (rng.randrange(4),), 4 + rng.randrange(4), delay=gap)

    def queue_bank_0(count):
        # ops that write nothing and touch only registers 0 to 3, so that bank 0
        # keeps a queue across the waits for P's slot
        for _ in range(count):
            program.op(BANKS * rng.randrange(4), (rng.randrange(4),), rng.randrange(4), 0)

    program.step(STEP_DRAIN, 100)
    initialize(program, range(GROUPS), range(8, 16))
    stream(program, rng, 8, range(4, 8))
    queue_bank_0(2)
    turn = 0
    gap = 0
    for index in range(64):
        group = rng.choice([g for g in range(GROUPS) if g % BANKS])
        reader_bank = group % BANKS
        register = 8 + index % 8
        stage = 0
        while stage < 3:
            bank = turn % BANKS
            if bank != reader_bank:
                background(bank)
                gap = 0
            elif stage == 0:
                program.op(group, (register,), 0, 0, flags=OP_POSITION, position=1, delay=gap)
                program.ret(group, register, rng.choice([FULL_MASK, quadrant_mask(rng)]), random_row(rng))
                program.ret(0, 16, FULL_MASK, random_row(rng))
                gap = 0
                stage = 1
            elif stage == 1:
                program.op(group, ((register, 2), (2, register), (3, 2, register))[index % 3], 1,
                           flags=OP_POSITION, position=0, delay=gap)
                gap = 0
                stage = 2
                wait = turn + 16
                queue_bank_0(2)
            elif turn < wait:
                gap += 1
            else:
                stage = 3
                continue
            turn += 1
    program.step(STEP_DRAIN, 300)

    # An arrival held back by drain reads. 62 returns are held behind a full op
    # stream, and once it stops they drain one per cycle. A return R that
    # arrives then takes entry 62 and waits in the texture input register
    # while the drains go on, and an op P right behind it waits for R. R must
    # reach the SRAM before its own drain read.
    start = len(program.ops)
    pairs = [(group, register) for group in range(GROUPS) for register in range(16, 24)]
    rng.shuffle(pairs)
    for group, register in pairs[:62]:
        program.ret(group, register, FULL_MASK, random_row(rng), min_ops=start + 20)
    stream(program, rng, 90, busy)
    group = rng.randrange(GROUPS)
    program.ret(group, 24, rng.choice([FULL_MASK, quadrant_mask(rng)]), random_row(rng), delay=30)
    program.op(group, (24, 0, 1), 2)
    program.step(STEP_DRAIN, 300)

    # Consumer of the return in entry 40. Forty returns that nothing reads are
    # held behind a full op stream and fill entries 0 to 39, so the consumer's
    # return takes entry 40. It drains into the write slot that the consumer's
    # first empty slot frees, and the consumer must issue in the first slot A
    # after that write, which keeps it at 4 lost slots.
    start = len(program.ops)
    rng.shuffle(pairs)
    for group, register in pairs[:40]:
        program.ret(group, register, FULL_MASK, random_row(rng), min_ops=start + 20)
    stream(program, rng, 80, busy)
    # the consumer's group in its turn after both streams
    group = (80 + 24) % GROUPS
    program.ret(group, 25, FULL_MASK, random_row(rng), min_ops=len(program.ops))
    stream(program, rng, 24, busy, start_group=group - 24)
    program.op(group, (25,) + tuple(rng.sample(busy, 2)), rng.choice(busy), flags=OP_CONSUMER)
    stream(program, rng, 40, busy, start_group=group + 1)
    program.step(STEP_DRAIN, 300)

    # A return to a register whose last return drained while entry 54 was the
    # next free one. 54 returns are held behind a full op stream, the last to
    # register 26 of its group. With the port idle they all drain, and only
    # then does the second return to that register come, into entry 54, with a
    # reader right behind it. Nothing else is held for the register, so the
    # return drains and the reader leaves.
    start = len(program.ops)
    rng.shuffle(pairs)
    held = pairs[:53] + [(rng.randrange(GROUPS), 26)]
    for group, register in held:
        program.ret(group, register, FULL_MASK, random_row(rng), min_ops=start + 20)
    stream(program, rng, 100, busy)
    program.step(STEP_DRAIN, 300)
    group = held[-1][0]
    program.ret(group, 26, rng.choice([FULL_MASK, quadrant_mask(rng)]), random_row(rng))
    program.op(group, (26, 0, 1), 2)
    program.step(STEP_DRAIN, 100)

    # Consumers whose returns arrive while held returns drain one per cycle.
    # 60 returns are held behind a stream that takes every issue slot. Once it
    # stops they drain into the free write slots, one per cycle from about 20
    # cycles after its last op. A return R of group 4 comes 20 cycles after
    # that op, and another of group 6 about 15 cycles later, each with a reader
    # one cycle behind it that heads its bank's queue. Each R must drain first,
    # so its reader loses at most 4 slots.
    start = len(program.ops)
    pairs = [(group, register) for group in range(GROUPS) for register in range(16, 32)
             if (group, register) not in ((4, 31), (6, 30))]
    rng.shuffle(pairs)
    for group, register in pairs[:60]:
        program.ret(group, register, FULL_MASK, random_row(rng), min_ops=start + 20)
    stream(program, rng, 120, busy)
    for group, register, wait in ((4, 31, 20), (6, 30, 14)):
        program.step(STEP_WAIT, wait)
        program.ret(group, register, FULL_MASK, random_row(rng))
        program.op(group, (register,) + tuple(rng.sample(busy, 2)), rng.choice(busy),
                   flags=OP_STRICT | OP_IDLE_CONSUMER)
    program.step(STEP_DRAIN, 300)
    readback(program, range(GROUPS), range(REGISTERS))
    return program


def ring_run():
    rng = random.Random(6)
    program = Program("ring")
    busy = list(range(8))
    initialize(program, range(GROUPS), busy)
    program.step(STEP_DRAIN, 20)
    first = config_word(NEVER, enable_without(2, 7, 9, 12))
    ring(program, RING_READ | RING_EXACT_STALLS | RING_SLOTS_ZERO | RING_UPDATE | RING_SETTLE,
         first, DEFAULTS)

    # disabled groups are dropped and never hold the port
    for index in range(160):
        program.op(rng.randrange(GROUPS), rng.sample(busy, rng.randrange(4)), rng.choice(busy),
                   delay=rng.choice([0, 0, 1]))
    program.step(STEP_DRAIN, 20)
    for index in range(24):
        group = (2, 7, 9, 12)[index % 4]
        program.op(group, rng.sample(busy, 3), rng.choice(busy),
                   flags=OP_NO_STALL | (OP_ISOLATED if index == 0 else 0))

    # A dropped op takes no place in its bank's queue. Three ops of one group
    # wait there behind the group's write, three cycles apart, and an op of a
    # disabled group of the bank comes right after them. The op offered in the
    # next cycle, of another bank, must be taken at once.
    for waiting, disabled, other in ((8, 12, 1), (5, 9, 6), (6, 2, 3), (3, 7, 4)):
        program.step(STEP_DRAIN, 20)
        program.op(waiting, (), 1)
        for register in range(1, 4):
            program.op(waiting, (register,), register + 1, delay=2)
        program.op(disabled, (0,), 5)
        program.op(other, (0,), 5, flags=OP_NO_STALL)

    # a chain of dependent ops in one group holds its bank and fills the queue
    for index in range(10):
        program.op(6, (index % 8, (index + 1) % 8), (index + 1) % 8)
    stream(program, rng, 40, busy)

    # a full texture buffer stalls the texture port
    start = len(program.ops)
    for _ in range(72):
        program.ret(rng.randrange(GROUPS), rng.randrange(16, 24), FULL_MASK, random_row(rng), min_ops=start)
    stream(program, rng, 150, busy)
    program.step(STEP_DRAIN, 100)

    # read the counters and load the next enables into the chain only
    second = config_word(4, enable_without(5, 9, 12))
    ring(program, RING_READ | RING_EXACT_STALLS | RING_HAZARD_NONZERO | RING_SLOTS_ZERO, second, first)

    # Dependent ops of group 5, accepted before the update that disables the
    # group, still wait in bank 1 when it lands and must complete.
    for index in range(3):
        program.op(1, (index % 4, (index + 1) % 4), (index + 1) % 4)
    for index in range(5):
        program.op(5, (index % 4, (index + 1) % 4), (index + 1) % 4)
    ring(program, RING_UPDATE | RING_NO_SHIFT | RING_RELEASE | RING_SETTLE, second)
    for index in range(16):
        group = (2, 5, 7, 5)[index % 4]
        program.op(group, (index % 8, 3), index, mask=0, flags=OP_AMBIGUOUS, delay=7)
    program.step(STEP_WAIT, 0)

    # new enables, threshold 4
    start = len(program.ops)
    for _ in range(24):
        program.ret(rng.randrange(GROUPS), rng.randrange(24, 32), FULL_MASK, random_row(rng), min_ops=start)
    for index in range(120):
        program.op(index % GROUPS, rng.sample(busy, 3), rng.choice(busy))
    program.step(STEP_DRAIN, 100)
    ring(program, RING_READ | RING_EXACT_STALLS | RING_HAZARD_NONZERO | RING_SLOTS_NONZERO, 0, second)

    # precedence of capture, update and shift
    third = config_word(THRESHOLD_RESET, ENABLE_RESET)
    ring(program, RING_PRECEDENCE | RING_UPDATE, third, second)
    stream(program, rng, 48, busy)
    readback(program, range(GROUPS), range(REGISTERS))
    program.step(STEP_DRAIN, 40)
    ring(program, RING_READ | RING_EXACT_STALLS, 0, third)
    return program


def reset_core():
    rng = random.Random(7)
    program = Program("reset_core")
    busy = list(range(8))
    low = config_word(0, enable_without(3, 12))
    high = config_word(NEVER, ENABLE_RESET)
    ring(program, RING_UPDATE | RING_SETTLE, low)
    initialize(program, range(GROUPS), busy)
    for index in range(120):
        program.op(rng.randrange(GROUPS), rng.sample(busy, rng.randrange(4)), rng.choice(busy))
        if index % 4 == 0:
            program.ret(rng.randrange(GROUPS), rng.choice(busy), quadrant_mask(rng), random_row(rng))

    # reset in mid-traffic; the next op and return are offered through it
    program.step(STEP_CORE_RESET, 4, RESET_OFFER, 2)
    program.op(0, (), 0)
    program.ret(1, 0, FULL_MASK, random_row(rng))
    initialize(program, range(GROUPS), busy)
    program.op(3, (0,), 1)
    program.op(12, (0,), 1)
    burst(program, rng, 12, BURST_GAPS, disabled=(3, 12))
    stream(program, rng, 48, busy)
    readback(program, range(GROUPS), busy)

    # a core reset at every ring cycle of a transfer that follows an update
    for offset in range(10):
        config = high if offset % 2 == 0 else low
        program.step(STEP_TRANSFER_RESET, 1, config, offset | rng.randrange(10) << 16)
        initialize(program, range(GROUPS), range(2))
        program.op(3, (0, 1), 1)
        program.op(12, (1,), 0)
        burst(program, rng, 12, BURST_NO_GAPS if config == high else BURST_GAPS,
              disabled=() if config == high else (3, 12))
    readback(program, range(GROUPS), range(2))
    program.step(STEP_DRAIN, 40)
    ring(program, RING_READ | RING_EXACT_STALLS, 0, low)
    return program


def reset_ring():
    rng = random.Random(8)
    program = Program("reset_ring")
    busy = list(range(8))
    low = config_word(0, enable_without(3, 12))
    other = config_word(NEVER, enable_without(9))

    # Power-up from a random state: a capture two ring cycles after the ring
    # leaves reset must read zero counters.
    program.step(STEP_POWER_UP_READ, 2)
    ring(program, RING_UPDATE | RING_SETTLE, low)
    initialize(program, range(GROUPS), busy)
    program.op(3, (0,), 1)
    burst(program, rng, 12, BURST_GAPS, disabled=(3, 12))

    # A ring reset while a ring access is under way and core traffic runs on
    # groups whose enable does not change. The first ring cycle after it
    # reads the reset values and writes other.
    ring(program, RING_READ | RING_BACKGROUND)
    stream(program, rng, 40, busy)
    program.step(STEP_RING_RESET, 4, RESET_OFFER | RESET_RING_ACCESS, other)
    quiet = [group for group in range(GROUPS) if group not in (3, 9, 12)]
    for index in range(200):
        program.op(quiet[index % len(quiet)], rng.sample(busy, 3), rng.choice(busy))
    program.step(STEP_DRAIN, 20)
    program.op(3, (0, 2), 1)
    program.op(12, (1,), 2)
    burst(program, rng, 12, BURST_NO_GAPS, disabled=(9,))
    program.step(STEP_RING_WAIT)
    program.op(9, (0,), 3)
    program.op(3, (1,), 3)
    stream(program, rng, 32, busy)
    program.step(STEP_DRAIN, 20)

    # a ring reset at every ring cycle of a transfer that follows an update
    for offset in range(10):
        config = low if offset % 2 == 0 else other
        program.step(STEP_TRANSFER_RESET, 0, config, offset | rng.randrange(10) << 16)
        program.op(3, (0, 1), 2)
        program.op(9, (2,), 1)
        program.op(12, (1, 2), 0)
        burst(program, rng, 12, BURST_NO_GAPS, register_base=16)
    readback(program, range(GROUPS), range(REGISTERS))
    program.step(STEP_DRAIN, 40)
    ring(program, RING_READ, 0, DEFAULTS)

    # ring reset in capture mode, where it bypasses the synchronizer
    program.step(STEP_CAPTURE_RING_RESET)

    # Ring resets asserted part-way through a ring cycle, each with ring_out
    # high, while a chain of dependent ops of group 6 keeps op_stall rising.
    # After 12 of them a capture follows 0 to 11 ring cycles after the first
    # acting edge, and 12 more sit at other offsets without a read. The bench
    # offers the ops itself, so the sweep ends the run.
    program.step(STEP_RING_RESET_SWEEP, 12, 12, 6 << 8 | 31)
    return program


def reset_both():
    rng = random.Random(9)
    program = Program("reset_both")
    busy = list(range(8))

    # random inputs on a random start, then both resets at their minimum
    # length with the inputs still random
    program.step(STEP_RANDOM_INPUTS, 40)
    program.step(STEP_BOTH_RESET, 4, RESET_OFFER | RESET_RANDOM_INPUTS | RESET_RING_ACCESS, 4)
    program.op(2, (), 0)
    program.ret(6, 0, FULL_MASK, random_row(rng))
    program.step(STEP_RING_WAIT)
    initialize(program, range(GROUPS), busy)
    burst(program, rng, 12, BURST_NO_GAPS)
    for index in range(100):
        program.op(rng.randrange(GROUPS), rng.sample(busy, rng.randrange(4)), rng.choice(busy),
                   quadrant_mask(rng))
        if index % 3 == 0:
            program.ret(rng.randrange(GROUPS), rng.choice(busy), quadrant_mask(rng), random_row(rng))
    readback(program, range(GROUPS), busy)

    # both again in mid-traffic with a ring access under way, the core reset
    # the longer of the two
    ring(program, RING_UPDATE | RING_SETTLE, config_word(0, enable_without(6)))
    ring(program, RING_READ | RING_BACKGROUND)
    stream(program, rng, 30, busy, sources=0)
    for index in range(20):
        program.ret(rng.randrange(GROUPS), 8 + index % 8, FULL_MASK, random_row(rng))
    program.step(STEP_BOTH_RESET, 50, RESET_OFFER | RESET_RING_ACCESS, 4)
    program.op(1, (), 0)
    program.ret(5, 0, FULL_MASK, random_row(rng))
    program.step(STEP_RING_WAIT)
    initialize(program, range(GROUPS), busy)
    program.op(6, (0,), 1)
    burst(program, rng, 12, BURST_NO_GAPS)

    # a core reset from a random traffic state
    ring(program, RING_UPDATE | RING_SETTLE, config_word(0, enable_without(6)))
    for index in range(60):
        program.op(rng.randrange(GROUPS), rng.sample(busy, rng.randrange(4)), rng.choice(busy),
                   quadrant_mask(rng))
        if index % 2 == 0:
            program.ret(rng.randrange(GROUPS), rng.choice(busy), quadrant_mask(rng), random_row(rng))
    program.step(STEP_CORE_RESET, 4, RESET_OFFER, rng.randrange(12))
    program.op(6, (), 0, flags=OP_DROPPED)
    initialize(program, range(GROUPS), busy)
    burst(program, rng, 12, BURST_GAPS, disabled=(6,))
    stream(program, rng, 48, busy)
    readback(program, range(GROUPS), busy)
    program.step(STEP_DRAIN, 40)
    ring(program, RING_READ | RING_EXACT_STALLS, 0, config_word(0, enable_without(6)))
    return program


RUNS = [workload, latency, merge, hazard, buffer, ring_run, reset_core, reset_ring, reset_both]


# files

def hex_line(value, bits):
    return f"{value:0{bits // 4}x}"


def row_value(lanes):
    value = 0
    for lane, word in enumerate(lanes):
        value |= (word or 0) << (32 * lane)
    return value


def defined_lanes(lanes):
    return sum(1 << lane for lane, word in enumerate(lanes) if word is not None)


def write_program(program, folder):
    program.finish()
    Model().run(program)
    name = program.name
    header = f"// {COMMAND}\n"
    # Source fields beyond the count get registers of their own, since the
    # block must not read them.
    spare_rng = random.Random(name)

    op_lines = []
    expect_lines = []
    for op in program.ops:
        expect_index = len(expect_lines)
        checks = [0, 0, 0]
        for slot, lanes in enumerate(op.operands):
            checks[slot] = defined_lanes(lanes)
            expect_lines.append(hex_line(row_value(lanes), 1024))
        spare = list(op.spare or ()) + [spare_rng.randrange(REGISTERS) for _ in range(3)]
        sources = (list(op.sources) + spare)[:3]
        word = (op.flags << 240 | op.delay << 224 | op.returns_before << 208 | expect_index << 192
                | op.position << 184 | op.group << 176 | len(op.sources) << 168
                | sources[0] << 160 | sources[1] << 152 | sources[2] << 144 | op.destination << 136
                | op.mask << 96 | checks[0] << 64 | checks[1] << 32 | checks[2])
        op_lines.append(hex_line(word, 256))

    return_lines = []
    texture_lines = []
    for ret in program.returns:
        word = ret.delay << 96 | ret.ops_before << 80 | ret.group << 72 | ret.register << 64 | ret.mask << 32
        return_lines.append(hex_line(word, 128))
        texture_lines.append(hex_line(row_value(ret.data), 1024))

    step_lines = []
    for step in program.steps:
        word = (step.action << 120 | step.op_gate << 104 | step.return_gate << 88
                | (step.arg0 & 0xFFFFFF) << 64 | (step.arg1 & 0xFFFFFFFF) << 32 | (step.arg2 & 0xFFFFFFFF))
        step_lines.append(hex_line(word, 128))

    limits = {"ops": (len(op_lines), 8192), "returns": (len(return_lines), 1024),
              "expected rows": (len(expect_lines), 8192), "steps": (len(step_lines), 512)}
    for what, (count, limit) in limits.items():
        if count > limit:
            raise ValueError(f"{name}: {count} {what}, the testbench holds {limit}")

    for suffix, lines in (("ops", op_lines), ("expect", expect_lines), ("returns", return_lines),
                          ("texture", texture_lines), ("steps", step_lines)):
        (folder / f"{name}.{suffix}.hex").write_text(header + "".join(line + "\n" for line in lines))
    dropped = sum(1 for op in program.ops if op.flags & OP_DROPPED)
    print(f"{name}: {len(op_lines)} ops ({dropped} dropped), {len(return_lines)} returns, "
          f"{len(step_lines)} steps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        program = run()
        if arguments.runs and program.name not in arguments.runs:
            continue
        write_program(program, folder)


if __name__ == "__main__":
    main()
