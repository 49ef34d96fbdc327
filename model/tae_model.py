#!/usr/bin/env python3
# ============================================================================
# tae_model.py
# Bit-exact reference model of the attention engine
# ============================================================================

import argparse
import math
import random
import sys
from dataclasses import dataclass, field

HEADS        = 4
CHANNELS     = 32
TILE_QUERIES = 16
GROUP_KEYS   = 16

KIND_HEADER = 0
KIND_KEY    = 1
KIND_VALUE  = 2
KIND_QUERY  = 3
KIND_GATE   = 4

RECORD_LOAD     = 0x1
RECORD_BIAS     = 0x2
RECORD_RESULT   = 0x3
RECORD_SETTINGS = 0x4
RECORD_END      = 0xF

VECTOR_SEED = 20261


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def round_half_up(value):
    return math.floor(value + 0.5)


def exp_exact(fraction):
    return 2.0 ** (14 + fraction / 256)


def gate_exact(gate):
    return 32768 / (1 + math.exp(-gate / 16))


EXP_TABLE = [round_half_up(exp_exact(f)) for f in range(256)]
GATE_TABLE = {g: min(round_half_up(gate_exact(g)), 32767) for g in range(-128, 128)}


# ----------------------------------------------------------------------------
# Rows and settings
# ----------------------------------------------------------------------------

@dataclass
class Settings:
    gate_enable: int = 1
    score_scale: int = 0x1000
    bias_scale: int = 0x40

    @property
    def control(self):
        return self.gate_enable & 1


@dataclass
class Row:
    mode: int
    keys: list
    values: list
    queries: list
    gates: list
    bias: list
    filler: int = 0
    label: str = ""
    settings: Settings = field(default_factory=Settings)

    @property
    def key_count(self):
        return len(self.keys[0])

    @property
    def query_count(self):
        return len(self.queries[0])


def random_int8(rng, extreme=False):
    if extreme and rng.random() < 0.75:
        return rng.choice((-128, -127, -1, 0, 1, 126, 127))
    return rng.randrange(-128, 128)


def random_row(rng, mode, key_count, query_count, extreme=False, label=""):
    def matrix(rows):
        return [[[random_int8(rng, extreme) for _ in range(CHANNELS)] for _ in range(rows)]
                for _ in range(HEADS)]

    bias = [[[random_int8(rng, extreme) for _ in range(key_count)] for _ in range(query_count)]
            for _ in range(HEADS)]
    return Row(mode=mode, keys=matrix(key_count), values=matrix(key_count),
               queries=matrix(query_count), gates=matrix(query_count), bias=bias,
               filler=rng.getrandbits(32), label=label)


# ----------------------------------------------------------------------------
# STATUS register
# ----------------------------------------------------------------------------

STATUS_BUSY       = 0x1
STATUS_LOAD_ERROR = 0x2
STATUS_BIAS_ERROR = 0x4
STATUS_ERRORS     = STATUS_LOAD_ERROR | STATUS_BIAS_ERROR


class Status:
    """Framing error bits and their clear, one call per event in event order.

    A clear written to STATUS waits in the ring domain, is taken by the next
    settings copy (shadow load) and acts on the clk edge that captures that
    copy. An error found on that edge stays set.
    """

    def __init__(self):
        self.errors = 0
        self.pending = 0
        self.shadow = 0

    def ring_write(self, value):
        self.pending |= value & STATUS_ERRORS

    def shadow_load(self):
        self.shadow = self.pending
        self.pending = 0

    def core_edge(self, found=0, capture=False):
        clear = self.shadow if capture else 0
        self.errors = (self.errors & ~clear) | (found & STATUS_ERRORS)

    def core_reset(self):
        self.errors = 0

    def ring_reset(self):
        self.pending = 0

    def read(self, busy=0):
        return self.errors | (busy & STATUS_BUSY)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def saturate(shift):
    return min(shift, 31)


def sat16(value):
    return max(-32768, min(32767, value))


def scaled_score(query, key, bias, settings):
    score = sum(q * k for q, k in zip(query, key))
    return ((score * settings.score_scale) >> 16) + bias * settings.bias_scale


def attend(row, head, index, settings, first_key=0, end_key=None):
    """y[0..31], m and l of one query and head, over keys first_key to end_key - 1."""
    end_key = row.key_count if end_key is None else end_key
    query = row.queries[head][index]
    maximum = 0
    total = 0
    accumulators = [0] * CHANNELS
    for key in range(first_key, end_key):
        x = scaled_score(query, row.keys[head][key], row.bias[head][index][key], settings)
        integer = x >> 8
        fraction = x & 255
        if key == first_key:
            new_max = integer
            rise = 0
        else:
            new_max = max(maximum, integer)
            rise = new_max - maximum
        weight = EXP_TABLE[fraction] >> saturate(new_max - integer)
        value = row.values[head][key]
        if key == first_key:
            total = weight
            accumulators = [weight * v for v in value]
        else:
            total = (total >> saturate(rise)) + weight
            accumulators = [(a >> saturate(rise)) + weight * v for a, v in zip(accumulators, value)]
        maximum = new_max

    reciprocal = (1 << 40) // total
    outputs = []
    for channel in range(CHANNELS):
        normalized = sat16((accumulators[channel] * reciprocal) >> 32)
        if settings.gate_enable:
            normalized = (normalized * GATE_TABLE[row.gates[head][index][channel]]) >> 15
        outputs.append(normalized)
    return outputs, maximum, total


# ----------------------------------------------------------------------------
# Stream encoders
# ----------------------------------------------------------------------------

def pack_bytes(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word


def pack_bytes_16(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def filler_byte(row, *indices):
    mixed = row.filler
    for index in indices:
        mixed = (mixed * 0x9E3779B1 + index + 0x7F4A7C15) & 0xFFFFFFFF
        mixed ^= mixed >> 15
    return mixed & 0xFF


def header_word(row):
    return (row.mode & 1) | ((row.key_count - 1) << 8) | ((row.query_count - 1) << 16)


def load_beats(row):
    """(tdata, tuser, tlast) of every load beat of a row."""
    beats = [(header_word(row), KIND_HEADER)]
    for key in range(row.key_count):
        for kind, source in ((KIND_KEY, row.keys), (KIND_VALUE, row.values)):
            for pair in range(2):
                data = pack_bytes(source[2 * pair][key] + source[2 * pair + 1][key])
                beats.append((data, kind | (pair << 3)))
    for index in range(row.query_count):
        for kind, source in ((KIND_QUERY, row.queries), (KIND_GATE, row.gates)):
            for pair in range(2):
                data = pack_bytes(source[2 * pair][index] + source[2 * pair + 1][index])
                beats.append((data, kind | (pair << 3)))
    last = len(beats) - 1
    return [(data, user, int(number == last)) for number, (data, user) in enumerate(beats)]


def tile_query_count(row, tile):
    return min(TILE_QUERIES, row.query_count - TILE_QUERIES * tile)


def tile_count(row):
    return (row.query_count + TILE_QUERIES - 1) // TILE_QUERIES


def group_count(row):
    return (row.key_count + GROUP_KEYS - 1) // GROUP_KEYS


def bias_byte(row, head, query, key):
    """Bias byte on the stream. Lanes past the key or query count carry filler."""
    if query < row.query_count and key < row.key_count:
        return row.bias[head][query][key]
    return filler_byte(row, head, query, key)


def bias_beats(row):
    """(tdata, tuser, tlast) of every bias beat of a row."""
    beats = [(header_word(row), 1)]
    for tile in range(tile_count(row)):
        base = TILE_QUERIES * tile
        for head in range(HEADS):
            if row.mode == 0:
                for query in range(tile_query_count(row, tile)):
                    for group in range(group_count(row)):
                        lanes = [bias_byte(row, head, base + query, GROUP_KEYS * group + i)
                                 for i in range(GROUP_KEYS)]
                        beats.append((pack_bytes(lanes), 0))
            else:
                for key in range(row.key_count):
                    lanes = [bias_byte(row, head, base + i, key) for i in range(TILE_QUERIES)]
                    beats.append((pack_bytes(lanes), 0))
    last = len(beats) - 1
    return [(data, user, int(number == last)) for number, (data, user) in enumerate(beats)]


def tile_words(row, head, tile):
    """Bias buffer image of one head's tile: 256 words, None where nothing is written."""
    words = [None] * 256
    base = TILE_QUERIES * tile
    if row.mode == 0:
        for query in range(tile_query_count(row, tile)):
            for group in range(group_count(row)):
                lanes = [bias_byte(row, head, base + query, GROUP_KEYS * group + i)
                         for i in range(GROUP_KEYS)]
                words[query * 16 + group] = pack_bytes(lanes)
        return words

    # Corner turn: one word per query slot after every 16 keys, missing keys zero
    for group in range(group_count(row)):
        keys = range(GROUP_KEYS * group, min(GROUP_KEYS * (group + 1), row.key_count))
        for query in range(TILE_QUERIES):
            lanes = [0] * GROUP_KEYS
            for key in keys:
                lanes[key - GROUP_KEYS * group] = bias_byte(row, head, base + query, key)
            words[query * 16 + group] = pack_bytes(lanes)
    return words


def result_beats(row, settings):
    """(tdata, tuser, tlast) of every result beat of a row."""
    beats = []
    for index in range(row.query_count):
        for head in range(HEADS):
            outputs, maximum, total = attend(row, head, index, settings)
            for beat in range(4):
                beats.append((pack_bytes_16(outputs[8 * beat:8 * beat + 8]), head, 0))
            statistics = ((maximum & 0xFFFF) | (total << 16) | (index << 40)
                          | ((row.mode & 1) << 56))
            beats.append((statistics, head | 4, 1))
    return beats



# ----------------------------------------------------------------------------
# Vector file
# ----------------------------------------------------------------------------

def vector_rows():
    rng = random.Random(VECTOR_SEED)
    rows = [
        random_row(rng, 0, 20, 18, label="starting node"),
        random_row(rng, 1, 17, 5, label="ending node"),
        random_row(rng, 0, 33, 3, extreme=True, label="starting node, extreme data"),
        random_row(rng, 1, 1, 17, label="ending node, one key"),
    ]
    rows[1].settings = Settings(gate_enable=0, score_scale=0x2A31, bias_scale=0x17)
    rows[2].settings = Settings(gate_enable=1, score_scale=0xFFFF, bias_scale=0xFF)
    rows[3].settings = Settings(gate_enable=1, score_scale=0x0003, bias_scale=0x01)
    return rows


def record(kind, data, user=0, last=0):
    return f"{(kind << 28) | (user << 4) | last:08x} {data:x}"


def write_vectors(path):
    lines = [
        f"// Generated by model/tae_model.py --write {path} (seed {VECTOR_SEED})",
        "// Every line is a record word and a data word.",
        "// Record word: [31:28] 1 load, 2 bias, 3 result, 4 settings, 15 end; [7:4] tuser; [0] tlast",
        "// Settings data: [15:0] CONTROL, [31:16] SCORE_SCALE, [47:32] BIAS_SCALE",
    ]
    for number, row in enumerate(vector_rows()):
        settings = row.settings
        lines.append(f"// row {number}: {row.label}, {row.key_count} keys x {row.query_count} "
                     f"queries, CONTROL 0x{settings.control:04x}, SCORE_SCALE "
                     f"0x{settings.score_scale:04x}, BIAS_SCALE 0x{settings.bias_scale:04x}")
        lines.append(record(RECORD_SETTINGS, settings.control | (settings.score_scale << 16)
                            | (settings.bias_scale << 32)))
        lines.extend(record(RECORD_LOAD, *beat) for beat in load_beats(row))
        lines.extend(record(RECORD_BIAS, *beat) for beat in bias_beats(row))
        lines.extend(record(RECORD_RESULT, *beat) for beat in result_beats(row, settings))
    lines.append(record(RECORD_END, 0))
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Differences from floating point in LSB of y (1/256). The weights are
# truncated to 14 bits, so the error grows with the square root of the key
# count.
WORST_TOLERANCE = 32
RMS_TOLERANCE   = 6


def float_attention(row, head, index, settings, first_key, end_key):
    scores = [scaled_score(row.queries[head][index], row.keys[head][key],
                           row.bias[head][index][key], settings) / 256
              for key in range(first_key, end_key)]
    top = max(scores)
    weights = [2.0 ** (score - top) for score in scores]
    total = sum(weights)
    outputs = []
    for channel in range(CHANNELS):
        mean = sum(w * row.values[head][first_key + j][channel] for j, w in enumerate(weights))
        value = 256 * mean / total
        if settings.gate_enable:
            value /= 1 + math.exp(-row.gates[head][index][channel] / 16)
        outputs.append(value)
    return outputs


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")


def check_tables(checker):
    checker.expect(EXP_TABLE[0] == 16384, f"E(0) is {EXP_TABLE[0]}")
    checker.expect(EXP_TABLE[255] == 32679, f"E(255) is {EXP_TABLE[255]}")
    checker.expect(GATE_TABLE[0] == 16384, f"G(0) is {GATE_TABLE[0]}")
    checker.expect(all(0 < value < 32768 for value in GATE_TABLE.values()), "G out of 15 bits")

    # Entries well clear of a rounding boundary give the same table in any double arithmetic
    margins = [abs((exp_exact(f) % 1) - 0.5) for f in range(256)]
    margins += [abs((gate_exact(g) % 1) - 0.5) for g in range(-128, 128)]
    checker.expect(min(margins) > 1e-6, f"table entry within {min(margins):.2e} of a boundary")


def check_against_float(checker, rng):
    worst = 0
    squares = 0
    count = 0
    cases = [
        (Settings(1, 0x1000, 0x40), False, 64),
        (Settings(0, 0x1000, 0x40), False, 256),
        (Settings(0, 0x0800, 0x20), False, 48),
        (Settings(1, 0xFFFF, 0xFF), True, 40),
        (Settings(0, 0x0000, 0x00), False, 256),
    ]
    for settings, extreme, key_count in cases:
        row = random_row(rng, 0, key_count, 4, extreme=extreme)
        for head in range(HEADS):
            for index in range(row.query_count):
                outputs, maximum, total = attend(row, head, index, settings)
                checker.expect(16384 <= total < (1 << 23), f"l = {total} out of range")
                checker.expect(-4096 <= maximum < 4096, f"m = {maximum} out of 13 bits")
                reference = float_attention(row, head, index, settings, 0, key_count)
                for value, exact in zip(outputs, reference):
                    worst = max(worst, abs(value - exact))
                    squares += (value - exact) ** 2
                    count += 1
    rms = math.sqrt(squares / count)
    checker.expect(worst <= WORST_TOLERANCE and rms <= RMS_TOLERANCE,
                   f"softmax differs from floating point by {worst:.2f} LSB, rms {rms:.2f}")
    print(f"softmax against floating point: worst {worst:.2f} LSB, rms {rms:.2f} LSB "
          f"(tolerance {WORST_TOLERANCE} and {RMS_TOLERANCE})")


def merge(segments):
    """Merge (y, m, l) of key segments with weights l * 2^(m - 14)."""
    top = max(maximum for _, maximum, _ in segments)
    weights = [total * 2.0 ** (maximum - top) for _, maximum, total in segments]
    combined = sum(weights)
    outputs = [sum(w * outputs[c] for w, (outputs, _, _) in zip(weights, segments)) / combined
               for c in range(CHANNELS)]
    return outputs, top, combined


def check_segment_merge(checker, rng):
    worst = 0
    for gate_enable in (0, 1):
        settings = Settings(gate_enable, 0x1000, 0x40)
        row = random_row(rng, 0, 96, 3)
        for head in range(HEADS):
            for index in range(row.query_count):
                whole, maximum, total = attend(row, head, index, settings)
                cut = rng.randrange(1, row.key_count)
                parts = [attend(row, head, index, settings, 0, cut),
                         attend(row, head, index, settings, cut, row.key_count)]
                merged, merged_max, merged_total = merge(parts)
                checker.expect(merged_max == maximum, "merged max differs")
                checker.expect(abs(merged_total - total) <= 2 + total * 1e-3,
                               f"merged sum {merged_total:.1f} against {total}")
                for value, reference in zip(merged, whole):
                    worst = max(worst, abs(value - reference))
    checker.expect(worst <= WORST_TOLERANCE, f"segment merge differs by {worst:.2f} LSB")
    print(f"segment merge against one segment: worst {worst:.2f} LSB "
          f"(tolerance {WORST_TOLERANCE})")


def check_streams(checker, rng):
    for mode, key_count, query_count in ((0, 20, 18), (1, 17, 5), (1, 250, 33), (0, 1, 1)):
        row = random_row(rng, mode, key_count, query_count)
        beats = load_beats(row)
        checker.expect(len(beats) == 1 + 4 * key_count + 4 * query_count, "load beat count")
        checker.expect([last for _, _, last in beats].count(1) == 1 and beats[-1][2] == 1,
                       "load tlast")

        beats = bias_beats(row)
        groups = group_count(row)
        expected = 1 + sum(HEADS * (tile_query_count(row, tile) * groups if mode == 0 else key_count)
                           for tile in range(tile_count(row)))
        checker.expect(len(beats) == expected, "bias beat count")
        checker.expect(beats[0][1] == 1 and beats[-1][2] == 1, "bias header or tlast")

        # Every used bias byte is read back from the tile image at qi * 16 + kg, lane key % 16
        for head in range(HEADS):
            for tile in range(tile_count(row)):
                words = tile_words(row, head, tile)
                for query in range(tile_query_count(row, tile)):
                    for key in range(key_count):
                        word = words[query * 16 + key // 16]
                        lane = (word >> (8 * (key % 16))) & 0xFF
                        expected_byte = row.bias[head][TILE_QUERIES * tile + query][key] & 0xFF
                        checker.expect(lane == expected_byte, "tile image byte")
                if mode == 1 and key_count % 16:
                    last_word = words[(key_count // 16)]
                    checker.expect(last_word >> (8 * (key_count % 16)) == 0, "corner-turn zero fill")

        results = result_beats(row, Settings())
        checker.expect(len(results) == 20 * query_count, "result beat count")
        checker.expect(all(user == (number // 5) % 4 | (4 if number % 5 == 4 else 0)
                           for number, (_, user, _) in enumerate(results)), "result tuser")


def check_status_clear(checker):
    def expect(status, value, case):
        checker.expect(status.read() == value, f"STATUS {status.read():#06x} after {case}")

    def with_errors(found=STATUS_ERRORS):
        status = Status()
        status.core_edge(found)
        return status

    for value, left in ((0x0002, 0x4), (0x0004, 0x2), (0x0006, 0x0), (0xFFF9, 0x6),
                        (0xFFFB, 0x4), (0xFFFD, 0x2), (0x0001, 0x6)):
        status = with_errors()
        status.ring_write(value)
        status.shadow_load()
        status.core_edge(capture=True)
        expect(status, left, f"a write of {value:#06x}")

    status = with_errors()
    status.ring_write(0x0002)
    status.shadow_load()
    status.core_edge(STATUS_LOAD_ERROR, capture=True)
    expect(status, 0x6, "an error on the capture edge")

    status = Status()
    status.ring_write(0x0006)
    status.shadow_load()
    status.core_edge(capture=True)
    status.core_edge(STATUS_LOAD_ERROR)
    status.shadow_load()
    status.core_edge(capture=True)
    expect(status, 0x2, "a clear of 0 bits and a later settings copy")

    status = with_errors()
    status.ring_write(0x0002)
    status.ring_write(0x0004)
    status.shadow_load()
    status.core_edge(capture=True)
    status.core_edge(STATUS_LOAD_ERROR)
    status.shadow_load()
    status.core_edge(capture=True)
    expect(status, 0x2, "two writes merged into one copy")

    status = with_errors()
    status.ring_write(0x0006)
    status.core_reset()
    status.shadow_load()
    status.core_edge(capture=True)
    status.core_edge(STATUS_BIAS_ERROR)
    expect(status, 0x4, "a core reset with a clear in flight")

    status = with_errors()
    status.ring_write(0x0006)
    status.ring_reset()
    status.shadow_load()
    status.core_edge(capture=True)
    expect(status, 0x6, "a ring reset before the shadow load")

    status = with_errors()
    status.ring_write(0x0006)
    status.shadow_load()
    status.ring_reset()
    status.core_edge(capture=True)
    expect(status, 0x0, "a ring reset after the shadow load")


def selftest():
    checker = Checker()
    rng = random.Random(7)
    check_tables(checker)
    check_against_float(checker, rng)
    check_segment_merge(checker, rng)
    check_streams(checker, rng)
    check_status_clear(checker)
    print("selftest failed" if checker.failures else "selftest passed")
    return 1 if checker.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Ionian-TAE reference model")
    parser.add_argument("--write", metavar="PATH", help="write the testbench vector file")
    parser.add_argument("--selftest", action="store_true", help="check the model's properties")
    arguments = parser.parse_args()
    status = 0
    if arguments.selftest:
        status = selftest()
    if arguments.write:
        count = write_vectors(arguments.write)
        print(f"wrote {count} lines to {arguments.write}")
    if not (arguments.selftest or arguments.write):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
