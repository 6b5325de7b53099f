#!/usr/bin/env python3
"""Self-test of the reference model."""

import os
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ssc_model import (Engine, ModelError, Sample, blend, compute_rows, error_clear_header, map_header, refill_header,
                       refill_packet, round_shift, row_sum, saturate, slot_payload, state_clear_header,
                       FLAG_FORMAT, FLAG_IN_USE, FLAG_MAP, FLAG_RANGE, ALL_FLAGS, ROWS, COLUMNS, SLOT_WORDS)
from case_script import CaseScript, ScriptError

TESTS = []
ONE = 1 << 16


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def equal(actual, wanted, what):
    if actual != wanted:
        raise AssertionError("%s: got %r, wanted %r" % (what, actual, wanted))


# Fixtures

def matrix(entries=None, fill=0):
    rows = [[fill] * COLUMNS for _ in range(ROWS)]
    for (row, column), value in (entries or {}).items():
        rows[row][column] = value
    return rows


def varied(seed):
    rows = []
    for row in range(ROWS):
        rows.append([((seed * 7919 + row * 131 + column * 17) % 2001 - 1000) for column in range(COLUMNS)])
    return rows


def load(engine, slot, coefficients, tiles=range(6)):
    for tile in tiles:
        engine.packet(refill_packet(tile, slot, coefficients))


def prepared(matrices, slots=(0, 1, 2, 3), bank=0):
    engine = Engine()
    for slot, coefficients in zip(slots, matrices):
        load(engine, slot, coefficients)
    engine.packet([map_header(bank, slots)])
    return engine


def decode_only(engine, words):
    for index, word in enumerate(words):
        engine.accept(word, index == len(words) - 1)
    engine.drain()


def direct(matrices, weights, sensors, states=(0,) * 30):
    return compute_rows(matrices, weights, tuple(sensors) + tuple(states))


SENSORS = [1000 * (i + 1) * (-1) ** i for i in range(18)]
QUARTER = (ONE // 4,) * 4


# Arithmetic

@test
def rounding_ties():
    equal(round_shift(1 << 29, 30), 1, "+0.5")
    equal(round_shift(-(1 << 29), 30), -1, "-0.5")
    equal(round_shift(3 << 29, 30), 2, "+1.5")
    equal(round_shift(-(3 << 29), 30), -2, "-1.5")
    equal(round_shift((1 << 29) - 1, 30), 0, "just under +0.5")
    equal(round_shift(-(1 << 29) + 1, 30), 0, "just under -0.5")
    equal(round_shift((1 << 29) + 1, 30), 1, "just over +0.5")
    equal(round_shift(-(1 << 29) - 1, 30), -1, "just over -0.5")


@test
def command_saturation():
    top = (1 << 19) - 1
    equal(blend([(top << 30) // ONE, 0, 0, 0], [ONE, 0, 0, 0]), top, "largest command")
    equal(blend([(((top << 1) + 1) << 29) // ONE, 0, 0, 0], [ONE, 0, 0, 0]), top, "rounds up past the top")
    equal(blend([-(1 << 19) << 14, 0, 0, 0], [ONE, 0, 0, 0]), -(1 << 19), "smallest command")
    equal(blend([(-(1 << 20) - 1) << 13, 0, 0, 0], [ONE, 0, 0, 0]), -(1 << 19), "rounds down past the bottom")
    equal(blend([(1 << 47) - 1] * 4, [(1 << 17) - 1] * 4), top, "positive overflow")
    equal(blend([-(1 << 47)] * 4, [(1 << 17) - 1] * 4), -(1 << 19), "negative overflow")


@test
def accumulator_saturation():
    big = [1 << 40] * COLUMNS
    equal(row_sum([32767] * COLUMNS, big), (1 << 47) - 1, "positive end")
    equal(row_sum([-32768] * COLUMNS, big), -(1 << 47), "negative end")

    # Saturation after every group, not only at the end
    coefficients = [0] * COLUMNS
    operands = [0] * COLUMNS
    coefficients[0] = 1
    operands[0] = 1 << 48
    coefficients[4] = -1
    operands[4] = 1 << 47
    equal(row_sum(coefficients, operands), -1, "group 1 after a saturated group 0")
    equal(saturate(1 << 47, 48), (1 << 47) - 1, "sat48 top")
    equal(saturate(-(1 << 47) - 1, 48), -(1 << 47), "sat48 bottom")


@test
def arithmetic_against_fractions():
    import random
    from fractions import Fraction
    rng = random.Random(5)
    for trial in range(300):
        scale = rng.choice([1, 1 << 10, 1 << 19])
        coefficients = [rng.randrange(-32768, 32768) for _ in range(COLUMNS)]
        operands = [rng.randrange(-scale, scale) for _ in range(COLUMNS)]
        acc = 0
        for k in range(12):
            acc += sum(coefficients[c] * operands[c] for c in range(4 * k, 4 * k + 4))
            acc = min(max(acc, -2 ** 47), 2 ** 47 - 1)
        equal(row_sum(coefficients, operands), acc, "row %d" % trial)

        sums = [rng.randrange(-2 ** 47, 2 ** 47) >> rng.randrange(0, 40) for _ in range(4)]
        weights = [rng.randrange(0, 2 ** 17) for _ in range(4)]
        exact = Fraction(sum(w * s for w, s in zip(weights, sums)), 2 ** 30)
        whole = exact.numerator // exact.denominator
        if exact - whole > Fraction(1, 2) or exact - whole == Fraction(1, 2) and exact > 0:
            whole += 1
        wanted = min(max(whole, -2 ** 19), 2 ** 19 - 1)
        equal(blend(sums, weights), wanted, "blend %d" % trial)


@test
def hand_computed_sample():
    # Row 0: 0.5 * sensor 0.  Row 1: state 0.  Row 12 (state 0): sensor 0.
    coefficients = matrix({(0, 0): 0x2000, (1, 18): 0x4000, (12, 0): 0x4000})
    engine = prepared([coefficients] * 4)

    sensors = [3] + [0] * 17
    started = engine.sample(0, 0, QUARTER, sensors)
    equal(len(started), 1, "first sample starts")
    commands = started[0][1]
    equal(commands[0], 2, "0.5 * 3 LSB rounds away from zero")
    equal(commands[1], 0, "states start at zero")
    equal(engine.states[0], 3, "next state 0")

    sensors = [-3] + [0] * 17
    commands = engine.sample(1, 0, QUARTER, sensors)[0][1]
    equal(commands[0], -2, "0.5 * -3 LSB rounds away from zero")
    equal(commands[1], 3, "state written back by the sample before")


@test
def blend_of_two_points():
    point0 = matrix({(0, 0): 0x4000})
    point1 = matrix({(0, 0): 0x2000})
    engine = prepared([point0, point1, point0, point1])
    commands = engine.sample(0, 0, (ONE // 2, ONE // 2, 0, 0), [1000] + [0] * 17)[0][1]
    equal(commands[0], 750, "(1.0 * 1000 + 0.5 * 1000) / 2")


@test
def sram_layout():
    coefficients = varied(3)
    payload = slot_payload(coefficients, 4)
    equal(len(payload), SLOT_WORDS, "payload length")
    word = payload[12 * 2 + 5]
    lane2 = (word >> 32) & 0xFFFF
    equal(lane2, coefficients[6 * 2 + 4][4 * 5 + 2] & 0xFFFF, "word 12j+k, lane i holds row 6j+t, column 4k+i")


@test
def bit_exact_against_direct_sum():
    matrices = [varied(seed) for seed in range(4)]
    engine = prepared(matrices)
    weights = (20000, 15000, 17000, 13536)
    commands = engine.sample(0, 0, weights, SENSORS)[0][1]
    outputs = direct(matrices, weights, SENSORS)
    equal(commands, tuple(outputs[:12]), "commands")
    equal(engine.states, tuple(outputs[12:]), "states")


# Packets

@test
def refill_sets_valid_on_the_last_payload_word():
    engine = Engine()
    words = refill_packet(2, 3, varied(1))
    for index, word in enumerate(words[:-1]):
        engine.accept(word, False)
    engine.drain()
    expect(not engine.slot_valid(2, 3), "not valid before the 84th word")
    engine.accept(words[-1], True)
    engine.drain()
    expect(engine.slot_valid(2, 3), "valid after the 84th word with refill_last")
    equal(engine.errors, 0, "no flag")


@test
def short_and_long_refills():
    engine = prepared([varied(i) for i in range(4)])
    load(engine, 4, varied(9))

    engine.packet(refill_packet(1, 4, varied(9))[:40])
    equal(engine.errors, FLAG_FORMAT, "short refill")
    expect(not engine.slot_valid(1, 4), "short refill leaves the slot invalid")
    engine.packet([error_clear_header()])

    engine.packet(refill_packet(3, 5, varied(9)) + [state_clear_header()])
    equal(engine.errors, FLAG_FORMAT, "long refill")
    expect(not engine.slot_valid(3, 5), "long refill leaves the slot invalid")
    expect(not engine.clear_pending, "the word after the 84th is dropped")
    engine.packet([error_clear_header()])

    engine.packet([refill_header(0, 5)])
    equal(engine.errors, FLAG_FORMAT, "refill header with refill_last")

    engine.packet([map_header(1, (0, 4, 2, 3))])
    equal(engine.errors, FLAG_FORMAT | FLAG_MAP, "map naming a slot that a short refill left invalid")


@test
def range_codes_change_no_sram_word():
    engine = prepared([varied(i) for i in range(4)])
    before = [list(tile) for tile in engine.sram]
    for tile, slot in ((6, 0), (7, 1), (0, 6), (1, 7), (7, 7)):
        engine.packet([refill_header(tile, slot)] + [0x0123456789ABCDEF] * 84)
        equal(engine.errors, FLAG_RANGE, "refill tile %d slot %d" % (tile, slot))
        engine.packet([error_clear_header()])
    equal([list(tile) for tile in engine.sram], before, "SRAM contents")
    for g in range(4):
        slots = [0, 1, 2, 3]
        slots[g] = 6 + g % 2
        engine.packet([map_header(1, slots)])
        equal(engine.errors, FLAG_RANGE, "map slot code %d in field %d" % (slots[g], g))
        engine.packet([error_clear_header()])
    equal(engine.map_valid, 1, "bank B stays invalid")


@test
def unknown_types_drop_through_refill_last():
    engine = prepared([varied(i) for i in range(4)])
    for kind in [0] + list(range(5, 16)):
        engine.packet([kind << 60, state_clear_header(), error_clear_header()])
        equal(engine.errors, FLAG_FORMAT, "type %d" % kind)
        expect(not engine.clear_pending, "words after an unknown type are dropped")
    engine.packet([error_clear_header()])
    equal(engine.errors, 0, "error clear")


@test
def one_word_packets_need_refill_last():
    engine = prepared([varied(i) for i in range(4)])
    engine.packet([state_clear_header(), 0])
    equal(engine.errors, FLAG_FORMAT, "state clear without refill_last")
    expect(not engine.clear_pending, "the state clear is dropped")
    engine.packet([error_clear_header(), error_clear_header()])
    equal(engine.errors, FLAG_FORMAT, "error clear without refill_last clears nothing")
    engine.packet([map_header(1, (0, 1, 2, 3)), 0])
    equal(engine.map_valid, 1, "map write without refill_last is dropped")


@test
def in_use_rules():
    engine = prepared([varied(i) for i in range(4)])
    load(engine, 4, varied(4))
    load(engine, 5, varied(5))
    engine.sample(0, 0, QUARTER, SENSORS)
    engine.finish()

    engine.packet(refill_packet(2, 1, varied(8)))
    equal(engine.errors, FLAG_IN_USE, "refill into a slot in use")
    expect(engine.slot_stale(2, 1), "stale bit set")
    expect(engine.slot_valid(2, 1), "slot stays valid")
    engine.packet([error_clear_header()])

    engine.packet([map_header(0, (0, 1, 2, 4))])
    equal(engine.errors, FLAG_IN_USE, "map write into the bank in use")
    engine.packet([error_clear_header()])

    engine.packet([map_header(1, (4, 4, 2, 3))])
    equal(engine.errors, FLAG_MAP, "repeated slot")
    engine.packet([error_clear_header()])
    engine.packet([map_header(1, (4, 5, 1, 3))])
    equal(engine.errors, FLAG_MAP, "stale slot")
    engine.packet([error_clear_header()])
    engine.packet(refill_packet(3, 5, varied(5))[:10])
    engine.packet([error_clear_header()])
    engine.packet([map_header(1, (4, 5, 2, 3))])
    equal(engine.errors, FLAG_MAP, "slot not valid in one tile")
    engine.packet([error_clear_header()])
    load(engine, 5, varied(5), tiles=[3])
    engine.packet([map_header(1, (4, 5, 2, 3))])
    equal(engine.errors, 0, "valid map")
    equal(engine.map_valid, 3, "both maps valid")


@test
def first_failing_check_decides():
    engine = prepared([varied(i) for i in range(4)])
    engine.sample(0, 0, QUARTER, SENSORS)
    cases = [
        ([map_header(0, (7, 1, 1, 3)), 0], FLAG_FORMAT, "format before range, in use and map"),
        ([map_header(0, (6, 1, 1, 3))], FLAG_RANGE, "range before in use and map"),
        ([map_header(0, (1, 1, 2, 3))], FLAG_IN_USE, "in use before map"),
        ([refill_header(7, 1)] + [0] * 84, FLAG_RANGE, "range before in use"),
        ([refill_header(6, 4)] + [0] * 10, FLAG_RANGE, "a refill dropped at its header raises no length flag"),
        ([refill_header(0, 2)] + [0] * 90, FLAG_IN_USE, "in use before length"),
        ([5 << 60, 0], FLAG_FORMAT, "unknown type"),
    ]
    for words, flag, what in cases:
        engine.packet(words)
        equal(engine.errors, flag, what)
        engine.packet([error_clear_header()])
        equal(engine.errors, 0, "error clear after " + what)


@test
def state_clear_acts_at_the_next_start():
    coefficients = matrix({(1, 18): 0x4000, (12, 0): 0x4000})
    engine = prepared([coefficients] * 4)
    engine.sample(0, 0, QUARTER, [500] + [0] * 17)
    engine.packet([state_clear_header()])
    engine.packet([state_clear_header()])
    equal(engine.states[0], 500, "the clear waits for the start")
    commands = engine.sample(1, 0, QUARTER, [600] + [0] * 17)[0][1]
    equal(commands[1], 0, "cleared at the start")
    commands = engine.sample(2, 0, QUARTER, [700] + [0] * 17)[0][1]
    equal(commands[1], 600, "two clears act once")


@test
def sample_waits_for_a_ready_map():
    engine = Engine()
    equal(engine.sample(0, 0, QUARTER, SENSORS), [], "no map yet")
    for slot in range(3):
        load(engine, slot, varied(slot))
    equal(engine.packet([map_header(0, (0, 1, 2, 3))]), [], "slot 3 not valid")
    equal(engine.errors, FLAG_MAP, "map write names an invalid slot")
    load(engine, 3, varied(3))
    started = engine.packet([map_header(0, (0, 1, 2, 3))])
    equal(len(started), 1, "the waiting sample starts on the map write")


@test
def compute_reset():
    engine = prepared([varied(i) for i in range(4)])
    engine.sample(0, 0, QUARTER, SENSORS)
    engine.packet([7 << 60])
    engine.reset_compute()
    equal((engine.errors, engine.valid, engine.map_valid, engine.last_bank), (0, 0, 0, None), "cleared")
    equal(engine.states, (0,) * 30, "states")
    equal(engine.sample(1, 0, QUARTER, SENSORS), [], "waits for a new map")

    # Force the bits on: the SRAM words from before the reset must still be refused.
    engine.valid = (1 << 36) - 1
    engine.map_valid = 1
    try:
        engine.start()
    except ModelError:
        return
    raise AssertionError("a sample read SRAM words from before the reset")


@test
def compute_reset_inside_and_between_packets():
    engine = Engine()
    words = refill_packet(0, 0, varied(1))
    for word in words[:30]:
        engine.accept(word, False)
    engine.drain()
    engine.reset_compute()
    for index, word in enumerate(words[30:]):
        engine.accept(word | (15 << 60), index == len(words) - 31)
    engine.drain()
    equal(engine.errors, 0, "the rest of the packet is discarded")
    engine.packet(refill_packet(0, 0, varied(1)))
    expect(engine.slot_valid(0, 0), "the next packet applies")

    engine.packet([error_clear_header()])
    engine.reset_compute()
    engine.packet(refill_packet(0, 1, varied(1)))
    expect(engine.slot_valid(0, 1), "between packets the next packet applies whole")


@test
def fabric_reset_keeps_compute_state():
    engine = prepared([varied(i) for i in range(4)])
    engine.packet([9 << 60])
    words = refill_packet(5, 4, varied(4))
    for word in words[:50]:
        engine.accept(word, False)
    engine.drain()
    engine.reset_fabric()
    equal(engine.errors, FLAG_FORMAT, "stat_error kept")
    equal(engine.map_valid, 1, "map kept")
    expect(not engine.slot_valid(5, 4), "abandoned slot invalid")
    engine.packet([error_clear_header()])
    load(engine, 4, varied(4), tiles=range(5))
    engine.packet([map_header(1, (4, 1, 2, 3))])
    equal(engine.errors, FLAG_MAP, "map naming the abandoned slot")
    commands = engine.sample(0, 0, QUARTER, SENSORS)[0][1]
    equal(commands, tuple(direct([varied(i) for i in range(4)], QUARTER, SENSORS)[:12]), "still bit-exact")


# Error clear mask

def every_flag(engine):
    engine.packet([5 << 60])
    engine.packet([map_header(1, (6, 1, 2, 3))])
    engine.packet([map_header(0, (0, 1, 2, 4))])
    engine.packet([map_header(1, (1, 1, 2, 3))])
    equal(engine.errors, ALL_FLAGS, "every flag set")


def running_engine():
    engine = prepared([varied(i) for i in range(4)])
    engine.sample(0, 0, QUARTER, SENSORS)
    return engine


@test
def error_clear_mask():
    engine = running_engine()
    for flag in (FLAG_FORMAT, FLAG_RANGE, FLAG_IN_USE, FLAG_MAP):
        every_flag(engine)
        engine.packet([error_clear_header(flag)])
        equal(engine.errors, ALL_FLAGS & ~flag, "mask %x" % flag)
    for mask in (0, ALL_FLAGS):
        every_flag(engine)
        engine.packet([error_clear_header(mask)])
        equal(engine.errors, 0, "mask %x" % mask)
    every_flag(engine)
    engine.packet([error_clear_header(FLAG_RANGE | FLAG_MAP)])
    equal(engine.errors, FLAG_FORMAT | FLAG_IN_USE, "mask a")
    engine.packet([error_clear_header(FLAG_RANGE | FLAG_MAP)])
    equal(engine.errors, FLAG_FORMAT | FLAG_IN_USE, "a clear of flags that are not set")


@test
def error_clear_reserved_bits():
    engine = running_engine()
    reserved = ((1 << 60) - 1) & ~ALL_FLAGS
    every_flag(engine)
    engine.packet([error_clear_header(FLAG_RANGE) | reserved])
    equal(engine.errors, ALL_FLAGS & ~FLAG_RANGE, "bits 59:4 ignored beside a mask")
    every_flag(engine)
    engine.packet([error_clear_header() | reserved])
    equal(engine.errors, 0, "bits 59:4 ignored beside a zero mask")
    equal(error_clear_header(0x1F), error_clear_header(ALL_FLAGS), "the mask has four bits")


@test
def error_clear_in_stream_order():
    engine = running_engine()
    decode_only(engine, [map_header(1, (1, 1, 2, 3))])
    decode_only(engine, [error_clear_header(FLAG_MAP)])
    equal(engine.errors, 0, "a clear acts on the flag of the packet ahead of it")
    decode_only(engine, [error_clear_header(FLAG_MAP)])
    decode_only(engine, [map_header(1, (1, 1, 2, 3))])
    equal(engine.errors, FLAG_MAP, "a clear never acts on the flag of the packet behind it")

    # Words queued together and decoded back to back
    words = [(map_header(1, (1, 1, 2, 3)), True), (error_clear_header(FLAG_MAP | FLAG_RANGE), True),
             (map_header(1, (7, 1, 2, 3)), True), (5 << 60, True), (error_clear_header(FLAG_FORMAT), True),
             (map_header(0, (0, 1, 2, 4)), True)]
    for data, last in words:
        engine.accept(data, last)
    engine.drain()
    equal(engine.errors, FLAG_RANGE | FLAG_IN_USE, "back to back")


@test
def error_clear_needs_refill_last():
    engine = running_engine()
    every_flag(engine)
    engine.packet([error_clear_header(FLAG_FORMAT), 0])
    equal(engine.errors, ALL_FLAGS, "a two-word error clear clears nothing")
    engine.packet([error_clear_header(FLAG_MAP)])
    engine.packet([error_clear_header(FLAG_RANGE), error_clear_header(FLAG_FORMAT)])
    equal(engine.errors, FLAG_FORMAT | FLAG_RANGE | FLAG_IN_USE, "nor does the word after it")


@test
def error_clear_pattern_in_a_payload():
    engine = running_engine()
    engine.finish()
    every_flag(engine)
    payload = [error_clear_header(mask) for mask in range(16)] * 6
    engine.packet([refill_header(3, 4)] + payload[:SLOT_WORDS])
    equal(engine.errors, ALL_FLAGS, "payload words are never decoded")
    expect(engine.slot_valid(3, 4), "the refill is complete")
    equal(engine.sram[3][4 * SLOT_WORDS + 17], error_clear_header(1), "payload word 17")


@test
def error_clear_lost_in_a_compute_reset():
    engine = running_engine()
    every_flag(engine)
    engine.accept(error_clear_header(FLAG_FORMAT), True)
    engine.accept(map_header(1, (1, 1, 2, 3)), True)
    equal(len(engine.fifo), 2, "both words wait in the FIFO")
    engine.reset_compute()
    equal(engine.fifo, [], "the reset empties the FIFO")
    equal(engine.errors, 0, "the reset clears every flag")
    engine.packet([error_clear_header(FLAG_FORMAT)])
    engine.packet([5 << 60])
    engine.packet([map_header(0, (1, 1, 2, 3))])
    equal(engine.errors, FLAG_FORMAT | FLAG_MAP, "a clear after the reset acts on nothing set after it")


# Design review findings R1 to R5

@test
def review_r1_waits_for_the_new_map():
    old = [varied(i) for i in range(6)]
    new = varied(20)
    engine = prepared(old[:4])
    load(engine, 4, old[4])
    load(engine, 5, old[5])
    engine.packet([map_header(1, (1, 4, 3, 5))])
    engine.sample(0, 0, QUARTER, SENSORS)
    engine.finish()

    engine.packet(refill_packet(0, 4, new))
    equal(engine.errors, 0, "slot 4 is free")
    equal(engine.sample(1, 1, QUARTER, SENSORS), [], "B's map-valid bit was cleared by the header")
    load(engine, 4, new, tiles=range(1, 6))
    states = engine.states
    started = engine.packet([map_header(1, (1, 4, 3, 5))])
    equal(len(started), 1, "starts on the new map")
    commands = started[0][1]
    wanted = direct([old[1], new, old[3], old[5]], QUARTER, SENSORS, states)
    equal(commands, tuple(wanted[:12]), "new map")
    stale = direct([old[1], old[4], old[3], old[5]], QUARTER, SENSORS, states)
    expect(tuple(stale[:12]) != commands, "the old map gives other commands")
    equal(engine.errors, 0, "no flag")


@test
def review_r2_stale_slot():
    engine = prepared([varied(i) for i in range(4)])
    load(engine, 4, varied(4))
    load(engine, 5, varied(5))
    engine.sample(0, 0, QUARTER, SENSORS)
    engine.packet(refill_packet(2, 1, varied(1)))
    equal(engine.errors, FLAG_IN_USE, "refill into a slot in use")
    engine.packet([error_clear_header()])
    engine.packet([map_header(1, (4, 1, 5, 3))])
    equal(engine.errors, FLAG_MAP, "map naming the stale slot")
    engine.packet([error_clear_header()])

    # Recovery: move to B without slot 1, then rewrite slot 1 and name it again
    engine.packet([map_header(1, (4, 5, 2, 3))])
    engine.sample(1, 1, QUARTER, SENSORS)
    engine.finish()
    engine.packet(refill_packet(2, 1, varied(1)))
    engine.packet([map_header(0, (0, 1, 2, 3))])
    equal(engine.errors, 0, "recovered")
    equal(len(engine.sample(2, 0, QUARTER, SENSORS)), 1, "sample on the recovered map")


@test
def review_r3_diagonal_crossing():
    engine = prepared([varied(i) for i in range(4)])
    engine.sample(0, 0, QUARTER, SENSORS)
    engine.finish()
    load(engine, 4, varied(4))
    load(engine, 5, varied(5))
    equal(engine.sample(1, 1, QUARTER, SENSORS), [], "B not written yet")
    expect(0 not in engine.banks_in_use(), "A is free once its update ended and the fill sample chose B")
    load(engine, 0, varied(6))
    started = engine.packet([map_header(1, (4, 5, 0, 3))])
    equal(engine.errors, 0, "refill of A's slot accepted")
    equal(len(started), 1, "no deadlock")


@test
def review_r4_fill_sample_bank():
    matrices = [varied(i) for i in range(6)]
    engine = prepared(matrices[:4])
    load(engine, 4, matrices[4])
    load(engine, 5, matrices[5])
    engine.packet([map_header(1, (4, 5, 2, 3))])
    engine.sample(0, 0, QUARTER, SENSORS)

    # Sample 1 selects B while sample 0 still runs, so the packets meet a waiting sample.
    engine.select(Sample(1, 1, QUARTER, SENSORS))
    decode_only(engine, refill_packet(0, 4, varied(30)))
    equal(engine.errors, FLAG_IN_USE, "refill into the fill sample's bank")
    decode_only(engine, [error_clear_header()])
    decode_only(engine, [map_header(1, (0, 1, 2, 3))])
    equal(engine.errors, FLAG_IN_USE, "map write into the fill sample's bank")
    states = engine.states
    engine.finish()
    commands = engine.start()
    wanted = direct([matrices[4], matrices[5], matrices[2], matrices[3]], QUARTER, SENSORS, states)
    equal(commands, tuple(wanted[:12]), "old B coefficients")


@test
def review_r5_no_replay_after_fabric_reset():
    coefficients = matrix({(1, 18): 0x4000, (12, 0): 0x4000})
    engine = prepared([coefficients] * 4)
    for _ in range(8):
        engine.packet([state_clear_header()])
    engine.sample(0, 0, QUARTER, [500] + [0] * 17)
    engine.finish()
    engine.reset_fabric()
    commands = engine.sample(1, 0, QUARTER, [0] * 18)[0][1]
    equal(commands[1], 500, "states survive a fabric reset")


# Order check

def small_script():
    matrices = {("p", i): varied(i) for i in range(8)}
    script = CaseScript("test", 1, lambda point: matrices[point])
    script.reset("both")
    for slot in range(4):
        for tile in range(6):
            script.packet(refill_packet(tile, slot, matrices[("p", slot)]))
    script.packet([map_header(0, (0, 1, 2, 3))])
    script.sync()
    return script, matrices


@test
def order_check_accepts_a_barrier():
    script, matrices = small_script()
    script.sample(0, QUARTER, SENSORS, points=[("p", i) for i in range(4)])
    script.settle()
    for slot in (4, 5):
        for tile in range(6):
            script.packet(refill_packet(tile, slot, matrices[("p", slot)]))
    script.settle()
    script.sample(1, QUARTER, SENSORS)
    script.select_barrier()
    for tile in range(6):
        script.packet(refill_packet(tile, 0, matrices[("p", 6)]))
    script.packet([map_header(1, (4, 5, 0, 3))])
    script.sync()
    script.check_error(0)
    script.finish()


@test
def order_check_finds_a_race():
    script, matrices = small_script()
    script.sample(0, QUARTER, SENSORS)
    script.settle()
    for slot in (4, 5):
        for tile in range(6):
            script.packet(refill_packet(tile, slot, matrices[("p", slot)]))
    script.settle()
    script.sample(1, QUARTER, SENSORS)
    for tile in range(6):
        script.packet(refill_packet(tile, 0, matrices[("p", 6)]))
    script.packet([map_header(1, (4, 5, 0, 3))])
    try:
        script.sync()
        script.finish()
    except ScriptError:
        return
    raise AssertionError("a refill racing the bank selection was not found")


@test
def order_check_finds_a_state_clear_race():
    script, _ = small_script()
    script.sample(0, QUARTER, SENSORS)
    script.sample(0, QUARTER, SENSORS)
    script.packet([state_clear_header()])
    script.sample(0, QUARTER, SENSORS)
    try:
        script.sync()
        script.finish()
    except ScriptError:
        return
    raise AssertionError("a state clear racing a start was not found")


@test
def case_states_follow_resets():
    script, _ = small_script()
    script.sample(0, QUARTER, SENSORS)
    script.sync()
    script.sample(0, QUARTER, [5] + SENSORS[1:])
    script.reset("compute", "update", 0, 12)
    script.text()
    lines = [line for line in script.states_text().splitlines() if not line.startswith("#")]
    kinds = [line.split()[0] for line in lines]
    equal(kinds, ["reset", "cut", "lost", "reset"], "entries of a reset during an update")
    states = tuple(int(word, 16) for word in lines[1].split()[2:])
    equal(len(states), 30, "states of the cut sample")
    equal(states, tuple(value & 0xFFFFF for value in script.check.states[0]), "states of the cut sample")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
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
