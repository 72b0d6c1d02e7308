#!/usr/bin/env python3
"""Bit-exact reference model of the LDEC slice and generator of the testbench cases."""

import argparse
import bisect
import math
import os
import random
import sys

SLICES = 8
LANES = 2
COLUMNS = 16
PAIRS = 8
CHANNELS = 128
GROUPS = 16
BLOCKS = 8
PROB_BITS = 12
PROB_SCALE = 1 << PROB_BITS
STATE_LOW = 1 << 16
STATE_FINAL = 0x00010000
RESIDUAL_MAX = 20
SYMBOLS = 2 * RESIDUAL_MAX + 1
BEAT_WORDS = 16
CHUNK_BEATS_MAX = 4
TABLE_ROWS = 64
DY_MIN = -48
DY_MAX = 47

STS_BITS = 1 << 1
STS_STATE = 1 << 2
STS_MV = 1 << 3
STS_REF = 1 << 4


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CDF tables

def table_row(spread, family):
    weights = []
    for magnitude in range(1, RESIDUAL_MAX + 1):
        if family == "laplace":
            weights.append(math.exp(-magnitude / spread))
        else:
            weights.append(math.exp(-0.5 * (magnitude / spread) ** 2))
    total = 1 + 2 * sum(weights)
    tail = [max(1, round(PROB_SCALE * weight / total)) for weight in weights]

    # Take the excess of a flat row out of its largest tail frequency, two slots at a time
    centre = PROB_SCALE - 2 * sum(tail)
    while centre < 2:
        largest = max(range(RESIDUAL_MAX), key=lambda index: tail[index])
        tail[largest] -= 1
        centre += 2
    return tail[::-1] + [centre] + tail


def table_spread(row):
    return 0.12 * (80 / 0.12) ** (row / (TABLE_ROWS - 1))


def default_table(family="laplace"):
    return [table_row(table_spread(row), family) for row in range(TABLE_ROWS)]


def random_table(rng):
    spreads = sorted(table_spread(row) * rng.uniform(0.8, 1.25) for row in range(TABLE_ROWS))
    return [table_row(spread, rng.choice(("laplace", "gauss"))) for spread in spreads]


def cumulative(frequencies):
    values = []
    total = 0
    for frequency in frequencies[:RESIDUAL_MAX + 1]:
        total += frequency
        values.append(total)
    return values


def pack_cdf(frequencies):
    word = 0
    for index, value in enumerate(cumulative(frequencies)):
        word |= value << (12 * index)
    return word


def unpack_cdf(word):
    return [(word >> (12 * index)) & 0xFFF for index in range(RESIDUAL_MAX + 1)]


def entropy(frequencies):
    return -sum(f / PROB_SCALE * math.log2(f / PROB_SCALE) for f in frequencies)


class Distribution:
    """Full 41-symbol view of a folded row, used by the encoder and the residual draw."""

    def __init__(self, frequencies):
        self.frequencies = frequencies
        self.starts = []
        total = 0
        for frequency in frequencies:
            self.starts.append(total)
            total += frequency

    def draw(self, rng):
        slot = rng.randrange(PROB_SCALE)
        return bisect.bisect_right(self.starts, slot) - 1 - RESIDUAL_MAX

    def start(self, residual):
        return self.starts[residual + RESIDUAL_MAX]

    def frequency(self, residual):
        return self.frequencies[residual + RESIDUAL_MAX]

    def cost(self, residual):
        return PROB_BITS - math.log2(self.frequency(residual))


# Context: gather, fusion, scale index

def scale_index(scale):
    if scale < 32:
        return scale >> 1
    if scale < 96:
        return 16 + ((scale - 32) >> 2)
    if scale < 224:
        return 32 + ((scale - 96) >> 3)
    return 48 + ((scale - 224) >> 1)


def index_scale(index):
    if index < 16:
        return 2 * index
    if index < 32:
        return 32 + 4 * (index - 16)
    if index < 48:
        return 96 + 8 * (index - 32)
    return 224 + 2 * (index - 48)


def warp(reference, rows, row, column, dx, dy):
    row0 = clamp(row + (dy >> 4), 0, rows - 1)
    row1 = clamp(row + (dy >> 4) + 1, 0, rows - 1)
    column0 = clamp(column + (dx >> 4), 0, COLUMNS - 1)
    column1 = clamp(column + (dx >> 4) + 1, 0, COLUMNS - 1)
    fx = dx & 15
    fy = dy & 15
    a = reference[row0][column0]
    b = reference[row0][column1]
    p = reference[row1][column0]
    q = reference[row1][column1]
    warped = []
    for channel in range(CHANNELS):
        h0 = a[channel] * (16 - fx) + b[channel] * fx
        h1 = p[channel] * (16 - fx) + q[channel] * fx
        warped.append((h0 * (16 - fy) + h1 * fy + 128) >> 8)
    return warped


def fuse(coefficient, hyper_mean, hyper_scale, warped):
    am = signed(coefficient, 8)
    bm = signed(coefficient >> 8, 8)
    cm = signed(coefficient >> 16, 8)
    a_s = signed(coefficient >> 24, 8)
    bs = signed(coefficient >> 32, 8)
    cs = signed(coefficient >> 40, 8)
    distance = abs(warped - hyper_mean)
    mean = clamp((am * hyper_mean + bm * warped + cm * 64 + 32) >> 6, -128, 127)
    scale = clamp((a_s * hyper_scale + bs * distance + cs * 64 + 32) >> 6, 0, 255)
    return mean, scale


def coefficient_word(am, bm, cm, a_s, bs, cs, reserved=0):
    fields = (am, bm, cm, a_s, bs, cs)
    word = 0
    for index, field in enumerate(fields):
        word |= (field & 0xFF) << (8 * index)
    return word | (reserved & 0xFFFF) << 48


# rANS decoder

def decode_symbol(state, row, mirror=4095):
    slot = state & 0xFFF
    mirrored = slot >> 11
    target = mirror - slot if mirrored else slot
    index = sum(1 for value in row[:RESIDUAL_MAX] if value <= target)
    high = row[index]
    low = row[index - 1] if index else 0
    frequency = (high - low) % PROB_SCALE
    if mirrored:
        residual = RESIDUAL_MAX - index
        offset = (slot + high) % PROB_SCALE
    else:
        residual = index - RESIDUAL_MAX
        offset = (slot - low) % PROB_SCALE
    state = (frequency * (state >> 12) + offset) % (1 << 32)
    return residual, state, slot


class Substream:
    """Words of one lane from a queued beat on, read up to the end of the chunk marked last."""

    def __init__(self, beats, start=0):
        self.beats = beats
        self.beat = start
        self.word = 0
        self.overrun = False
        self.ended = False

    def take(self):
        if self.ended or self.beat >= len(self.beats):
            if not self.ended:
                raise ValueError("substream ends without a chunk marked last")
            self.overrun = True
            return 0
        words, last = self.beats[self.beat]
        value = words[self.word]
        self.word += 1
        if self.word == BEAT_WORDS:
            self.word = 0
            self.beat += 1
            self.ended = last
        return value

    def current(self):
        # The current beat is the one that held the last word taken, even when
        # that word ended it
        return self.beat if self.word else self.beat - 1

    def ends_clean(self):
        if self.overrun:
            return False
        return self.beats[self.current()][1]

    def kept(self):
        """First beat that stays queued for the lane's next job."""
        return self.current() + 1


class LaneDecoder:
    def __init__(self, substream, mirror=4095):
        self.substream = substream
        self.mirror = mirror
        self.states = [self.take_state(), self.take_state()]
        self.count = 0
        self.mirrored_top = 0
        self.last_take = -1

    def take_state(self):
        high = self.substream.take()
        return (high << 16) | self.substream.take()

    def decode(self, row):
        parity = self.count & 1
        residual, state, slot = decode_symbol(self.states[parity], row, self.mirror)
        if state < STATE_LOW:
            state = ((state << 16) | self.substream.take()) % (1 << 32)
            self.last_take = self.count
        self.states[parity] = state
        self.count += 1
        if slot == PROB_SCALE - 1:
            self.mirrored_top += 1
        return residual

    def flags(self):
        flags = 0
        if not self.substream.ends_clean():
            flags |= STS_BITS
        if any(state != STATE_FINAL for state in self.states):
            flags |= STS_STATE
        return flags


# rANS encoder

def encode_lane(symbols, final=(STATE_FINAL, STATE_FINAL)):
    """symbols: (start, frequency) in decode order; returns the lane's words."""
    states = list(final)
    words = []
    for number in reversed(range(len(symbols))):
        start, frequency = symbols[number]
        state = states[number & 1]
        if state >= (frequency << (32 - PROB_BITS)):
            words.append(state & 0xFFFF)
            state >>= 16
        state = ((state // frequency) << PROB_BITS) + state % frequency + start
        states[number & 1] = state

    # Flush B first, so that the decoder reads A = {w0, w1} and B = {w2, w3}
    first, second = states
    words += [second & 0xFFFF, second >> 16, first & 0xFFFF, first >> 16]
    words.reverse()
    return words


def chunk_lengths(beats, policy, rng, last_min=1):
    lengths = []
    remaining = beats
    while remaining:
        if policy == "random":
            length = rng.randint(1, CHUNK_BEATS_MAX)
        else:
            length = CHUNK_BEATS_MAX
        length = min(length, remaining)
        lengths.append(length)
        remaining -= length
    if lengths[-1] < last_min and len(lengths) > 1:
        total = lengths[-2] + lengths[-1]
        lengths[-2:] = [total - last_min, last_min]
    return lengths


def pack_beat(words):
    beat = 0
    for index, word in enumerate(words):
        beat |= word << (16 * index)
    return beat


def unpack_beat(beat):
    return [(beat >> (16 * index)) & 0xFFFF for index in range(BEAT_WORDS)]


def make_chunks(words, lane, lengths, header_junk=None):
    padded = words + [0] * (-len(words) % BEAT_WORDS)
    beats = [pack_beat(padded[index:index + BEAT_WORDS]) for index in range(0, len(padded), BEAT_WORDS)]
    assert sum(lengths) == len(beats)
    lines = []
    position = 0
    for number, length in enumerate(lengths):
        last = number == len(lengths) - 1
        header = lane | length << 8 | int(last) << 11
        if header_junk is not None:
            header |= header_junk.getrandbits(244) << 12
        lines.append(header)
        lines += beats[position:position + length]
        position += length
    return lines


def payload_positions(lines):
    """Line numbers of the payload beats, and of the headers, of one lane's chunks."""
    payload = []
    headers = []
    position = 0
    while position < len(lines):
        headers.append(position)
        length = (lines[position] >> 8) & 7
        payload += range(position + 1, position + 1 + length)
        position += 1 + length
    return payload, headers


def parse_chunks(lines, stop_at_last=True):
    """Payload beats of one lane up to its marked chunk, as (words, marked last beat)."""
    beats = []
    position = 0
    while position < len(lines):
        header = lines[position]
        length = (header >> 8) & 7
        last = (header >> 11) & 1
        if not 1 <= length <= CHUNK_BEATS_MAX:
            raise ValueError("chunk header with length %d" % length)
        payload = lines[position + 1:position + 1 + length]
        if len(payload) != length:
            raise ValueError("chunk cut short in the file")
        for index, beat in enumerate(payload):
            beats.append((unpack_beat(beat), bool(last) and index == length - 1))
        position += 1 + length
        if last and stop_at_last:
            break
    return beats


# Slice decoder

def decode_slice(slice_number, rows, tables, coefficients, motion, hyper, fills, lane_lines, mirror=4095,
                 substreams=None):
    """Runs one job of one slice from its port beats; returns (latent beats, flags, lane decoders)."""
    flags = 0

    # Reference rows
    reference = [[[0] * CHANNELS for _ in range(COLUMNS)] for _ in range(rows)]
    for number, (tag, data) in enumerate(fills[:64 * rows]):
        row = number // 64
        if (tag >> 3) & 7 != row % 8:
            flags |= STS_REF
            continue
        beat = (tag >> 6) & 63
        column = beat >> 2
        for word in range(4):
            group = 4 * (beat & 3) + word
            value = data >> (64 * word)
            for channel in range(8):
                reference[row][column][8 * group + channel] = signed(value >> (8 * channel), 8)

    if substreams is None:
        substreams = [Substream(parse_chunks(lane_lines[lane])) for lane in range(LANES)]
    lanes = [LaneDecoder(substream, mirror) for substream in substreams]
    rows_cdf = [[unpack_cdf(word) for word in table] for table in tables]

    beats = []
    for row in range(rows):
        for pair in range(PAIRS):
            latents = []
            for lane in range(LANES):
                column = 2 * pair + lane
                word = motion[row * COLUMNS + column]
                if word & 15 != column or (word >> 4) & 0xFF != row & 0xFF:
                    flags |= STS_MV
                dx = signed(word >> 16, 10)
                dy = signed(word >> 26, 10)
                if not DY_MIN <= dy <= DY_MAX:
                    flags |= STS_MV
                    dy = clamp(dy, DY_MIN, DY_MAX)
                warped = warp(reference, rows, row, column, dx, dy)

                position = []
                for channel in range(CHANNELS):
                    group = channel >> 3
                    symbol = 8 * lane + (channel & 7)
                    field = hyper[(row * PAIRS + pair) * GROUPS + group] >> (16 * symbol)
                    mean, scale = fuse(coefficients[channel], signed(field, 8), (field >> 8) & 0xFF, warped[channel])
                    residual = lanes[lane].decode(rows_cdf[lane][scale_index(scale)])
                    position.append(clamp(residual + mean, -128, 127))
                latents.append(position)

            for block in range(BLOCKS):
                data = 0
                for byte in range(16):
                    data |= (latents[0][16 * block + byte] & 0xFF) << (8 * byte)
                    data |= (latents[1][16 * block + byte] & 0xFF) << (8 * (byte + 16))
                tag = slice_number | (row & 0xFF) << 3 | pair << 11 | block << 14
                beats.append((tag, data))

    for lane in lanes:
        flags |= lane.flags()
    return beats, flags, lanes


# Stimulus generation

def position_contexts(reference, rows, motion_vectors, hyper_values, coefficients):
    """Fused (mean, scale index) of every symbol, keyed [row][column] -> per channel list."""
    contexts = []
    for row in range(rows):
        line = []
        for column in range(COLUMNS):
            dx, dy = motion_vectors[row][column]
            warped = warp(reference, rows, row, column, dx, dy)
            values = []
            for channel in range(CHANNELS):
                hyper_mean, hyper_scale = hyper_values[row][column][channel]
                mean, scale = fuse(coefficients[channel], hyper_mean, hyper_scale, warped[channel])
                values.append((mean, scale_index(scale)))
            line.append(values)
        contexts.append(line)
    return contexts


class SliceStimulus:
    def __init__(self):
        self.motion = []
        self.hyper = []
        self.fills = []
        self.lanes = [[], []]
        self.latents = {}
        self.symbols = [[], []]
        self.words = [[], []]
        self.chunks = [0, 0]
        self.contexts = [[], []]


def smooth_reference(rng, rows, amplitude, noise):
    phases = [(rng.uniform(0, 6.3), rng.uniform(0.1, 0.6), rng.uniform(0.1, 0.6)) for _ in range(CHANNELS)]
    reference = []
    for row in range(rows):
        line = []
        for column in range(COLUMNS):
            values = []
            for phase, row_rate, column_rate in phases:
                value = amplitude * math.sin(phase + row_rate * row + column_rate * column)
                values.append(clamp(round(value + rng.gauss(0, noise)), -128, 127))
            line.append(values)
        reference.append(line)
    return reference


def random_reference(rng, rows):
    return [[[rng.randint(-128, 127) for _ in range(CHANNELS)] for _ in range(COLUMNS)] for _ in range(rows)]


def motion_word(slice_number, row, column, dx, dy, junk=0):
    return column | (row & 0xFF) << 4 | slice_number << 12 | (dx & 0x3FF) << 16 | (dy & 0x3FF) << 26 | junk


class Case:
    def __init__(self, name, rows, slices, seed):
        self.name = name
        self.rows = rows
        self.slices = slices
        self.rng = random.Random(seed)
        self.tables = [default_table(), default_table()]
        self.coefficients = []
        self.stimulus = {}
        self.chunk_policy = "four"
        self.junk = False
        self.exact = True
        self.flags_intended = {}

    # Per-case choices, overridden by the cases below

    def make_coefficients(self):
        rng = self.rng
        words = []
        for channel in range(CHANNELS):
            words.append(coefficient_word(rng.randint(36, 52), rng.randint(12, 28), rng.randint(-2, 2),
                                          rng.randint(56, 72), rng.randint(4, 12), rng.randint(-2, 2)))
        return words

    def make_reference(self, slice_number):
        return smooth_reference(self.rng, self.rows, 50, 4)

    def make_motion(self, slice_number):
        rng = self.rng
        base_dx = rng.randint(-40, 40)
        base_dy = rng.randint(-20, 20)
        vectors = []
        for row in range(self.rows):
            line = []
            for column in range(COLUMNS):
                dx = base_dx + round(6 * math.sin(0.4 * column + row)) + rng.randint(-2, 2)
                dy = clamp(base_dy + round(5 * math.cos(0.3 * column + 0.5 * row)) + rng.randint(-2, 2), DY_MIN, DY_MAX)
                line.append((dx, dy))
            vectors.append(line)
        return vectors

    def make_hyper(self, slice_number, warped_rows):
        rng = self.rng
        base = [rng.randint(24, 52) for _ in range(CHANNELS)]
        hyper = []
        for row in range(self.rows):
            line = []
            for column in range(COLUMNS):
                warped = warped_rows[row][column]
                values = []
                for channel in range(CHANNELS):
                    mean = clamp(warped[channel] + rng.randint(-4, 4), -128, 127)
                    scale = clamp(base[channel] + rng.randint(-6, 6), 0, 255)
                    values.append((mean, scale))
                line.append(values)
            hyper.append(line)
        return hyper

    def draw_residual(self, slice_number, lane, distribution, number):
        return distribution.draw(self.rng)

    def chunk_last_min(self, slice_number, lane):
        return 1

    def fill_order(self):
        return list(range(64))

    # Generation

    def generate(self):
        rng = self.rng
        self.coefficients = self.make_coefficients()
        distributions = [[Distribution(row) for row in table] for table in self.tables]
        for slice_number in self.slices:
            stimulus = SliceStimulus()
            reference = self.make_reference(slice_number)
            vectors = self.make_motion(slice_number)
            warped_rows = [[warp(reference, self.rows, row, column, *vectors[row][column]) for column in range(COLUMNS)]
                           for row in range(self.rows)]
            hyper = self.make_hyper(slice_number, warped_rows)
            contexts = position_contexts(reference, self.rows, vectors, hyper, self.coefficients)

            # Port beats
            for row in range(self.rows):
                for column in range(COLUMNS):
                    junk = (rng.getrandbits(28) << 36 | rng.getrandbits(1) << 15) if self.junk else 0
                    stimulus.motion.append(motion_word(slice_number, row, column, *vectors[row][column], junk))
                for pair in range(PAIRS):
                    for group in range(GROUPS):
                        beat = 0
                        for symbol in range(16):
                            column = 2 * pair + (symbol >> 3)
                            mean, scale = hyper[row][column][8 * group + (symbol & 7)]
                            beat |= ((scale & 0xFF) << 8 | (mean & 0xFF)) << (16 * symbol)
                        stimulus.hyper.append(beat)
                for beat in self.fill_order():
                    column = beat >> 2
                    data = 0
                    for word in range(4):
                        group = 4 * (beat & 3) + word
                        for channel in range(8):
                            data |= (reference[row][column][8 * group + channel] & 0xFF) << (64 * word + 8 * channel)
                    tag = slice_number | (row % 8) << 3 | beat << 6
                    stimulus.fills.append((tag, data))

            # Residuals and intended latents
            intended = {}
            for row in range(self.rows):
                for pair in range(PAIRS):
                    for lane in range(LANES):
                        column = 2 * pair + lane
                        for channel in range(CHANNELS):
                            mean, index = contexts[row][column][channel]
                            distribution = distributions[lane][index]
                            number = len(stimulus.symbols[lane])
                            residual = self.draw_residual(slice_number, lane, distribution, number)
                            stimulus.symbols[lane].append((distribution.start(residual), distribution.frequency(residual)))
                            stimulus.contexts[lane].append(((row, column, channel), mean, distribution))
                            intended[row, column, channel] = clamp(residual + mean, -128, 127)
            stimulus.latents = intended

            # Substreams
            for lane in range(LANES):
                words = encode_lane(stimulus.symbols[lane])
                beats = -(-len(words) // BEAT_WORDS)
                lengths = chunk_lengths(beats, self.chunk_policy, rng, self.chunk_last_min(slice_number, lane))
                stimulus.words[lane] = words
                stimulus.chunks[lane] = len(lengths)
                stimulus.lanes[lane] = make_chunks(words, 2 * slice_number + lane, lengths, rng if self.junk else None)
            self.stimulus[slice_number] = stimulus
        self.damage()

    def damage(self):
        pass

    def expected_beats(self, slice_number):
        stimulus = self.stimulus[slice_number]
        beats = []
        for row in range(self.rows):
            for pair in range(PAIRS):
                for block in range(BLOCKS):
                    data = 0
                    for byte in range(16):
                        for lane in range(LANES):
                            latent = stimulus.latents[row, 2 * pair + lane, 16 * block + byte]
                            data |= (latent & 0xFF) << (8 * (byte + 16 * lane))
                    beats.append((slice_number | row << 3 | pair << 11 | block << 14, data))
        return beats

    def cdf_words(self):
        return [[pack_cdf(row) for row in table] for table in self.tables]

    def decode(self, slice_number, mirror=4095, substreams=None):
        stimulus = self.stimulus[slice_number]
        if substreams is not None:
            substreams = [substream or Substream(parse_chunks(stimulus.lanes[lane]))
                          for lane, substream in enumerate(substreams)]
        return decode_slice(slice_number, self.rows, self.cdf_words(), self.coefficients, stimulus.motion,
                            stimulus.hyper, stimulus.fills, stimulus.lanes, mirror, substreams)


# The cases

class RandomCase(Case):
    def __init__(self):
        super().__init__("random", 3, range(SLICES), 101)
        self.tables = [random_table(self.rng), random_table(self.rng)]
        self.chunk_policy = "random"
        self.junk = True

    def make_coefficients(self):
        rng = self.rng
        words = []
        for channel in range(CHANNELS):
            if channel % 4 == 0:
                words.append(rng.getrandbits(64))
            else:
                words.append(coefficient_word(rng.randint(-80, 100), rng.randint(-80, 100), rng.randint(-20, 20),
                                              rng.randint(-40, 127), rng.randint(-40, 60), rng.randint(-30, 60),
                                              rng.getrandbits(16)))
        return words

    def make_reference(self, slice_number):
        return random_reference(self.rng, self.rows)

    def make_motion(self, slice_number):
        rng = self.rng
        return [[(rng.randint(-512, 511) if rng.random() < 0.3 else rng.randint(-64, 64), rng.randint(DY_MIN, DY_MAX))
                 for _ in range(COLUMNS)] for _ in range(self.rows)]

    def make_hyper(self, slice_number, warped_rows):
        rng = self.rng
        return [[[(rng.randint(-128, 127), rng.randint(0, 255)) for _ in range(CHANNELS)] for _ in range(COLUMNS)]
                for _ in range(self.rows)]

    def fill_order(self):
        order = list(range(64))
        self.rng.shuffle(order)
        return order


class WorkloadCase(Case):
    def __init__(self):
        super().__init__("workload", 6, range(SLICES), 202)


class MotionCase(Case):
    def __init__(self):
        super().__init__("motion", 8, range(SLICES), 303)

    def make_motion(self, slice_number):
        rng = self.rng
        vectors = []
        for row in range(self.rows):
            line = []
            for column in range(COLUMNS):
                # Even row turns end row y reading y-3 and start row y+1 reading y+4, the newest fill.
                # Odd turns do the reverse.
                if column >= 12:
                    dy = DY_MIN if row % 2 == 0 else DY_MAX
                elif column < 4:
                    dy = DY_MAX if row % 2 == 1 else DY_MIN
                else:
                    dy = rng.choice((DY_MIN, DY_MAX, rng.randint(DY_MIN, DY_MAX)))
                if column < 2:
                    dx = rng.choice((-512, -16 * column - 16 + rng.randint(0, 15), -16 * column - 1, -1, -3))
                elif column >= COLUMNS - 2:
                    dx = rng.choice((511, 16 * (COLUMNS - 1 - column) + rng.randint(0, 15), 1, 7, 16 * (COLUMNS - column)))
                else:
                    dx = rng.choice((-512, 511, -16 * column + rng.randint(-16, 0),
                                     16 * (COLUMNS - 1 - column) + rng.randint(0, 15), rng.randint(-40, 40)))
                line.append((dx, dy))
            vectors.append(line)
        return vectors


class StarveCase(Case):
    SLOW_SLICE = 3

    def __init__(self):
        super().__init__("starve", 2, range(SLICES), 404)
        entropies = [entropy(row) for row in self.tables[0]]
        self.sparse_index = min(range(TABLE_ROWS), key=lambda index: abs(entropies[index] - 0.22))
        self.dense_index = 20

    def make_hyper(self, slice_number, warped_rows):
        if slice_number != self.SLOW_SLICE:
            return super().make_hyper(slice_number, warped_rows)

        # Hyperprior mean equal to the warped latent makes the distance 0, so the scale is the hyperprior scale
        hyper = []
        for row in range(self.rows):
            line = []
            for column in range(COLUMNS):
                index = self.sparse_index if column % 2 == 0 else self.dense_index
                line.append([(value, index_scale(index)) for value in warped_rows[row][column]])
            hyper.append(line)
        return hyper

    def make_coefficients(self):
        rng = self.rng
        return [coefficient_word(rng.randint(36, 52), rng.randint(12, 28), rng.randint(-2, 2), 64, rng.randint(4, 12), 0)
                for _ in range(CHANNELS)]

    def draw_residual(self, slice_number, lane, distribution, number):
        if slice_number != self.SLOW_SLICE or lane == 0:
            return distribution.draw(self.rng)

        # Residuals far from the row's own statistics, so the lane costs about 8 bits a symbol
        choices = [residual for residual in range(-RESIDUAL_MAX, RESIDUAL_MAX + 1)
                   if 7 <= distribution.cost(residual) <= 9]
        return self.rng.choice(choices)


class R10Case(Case):
    def __init__(self):
        super().__init__("r10", 1, [0], 505)
        self.top_rows = [index for index in range(TABLE_ROWS) if self.tables[1][index][-1] == 1]

    def make_hyper(self, slice_number, warped_rows):
        rng = self.rng
        hyper = []
        for column in range(COLUMNS):
            values = []
            for value in warped_rows[0][column]:
                values.append((clamp(value, -100, 80), index_scale(rng.choice(self.top_rows))))
            hyper.append(values)
        return [hyper]

    def make_coefficients(self):
        return [coefficient_word(32, 32, 0, 64, 0, 0) for _ in range(CHANNELS)]

    def draw_residual(self, slice_number, lane, distribution, number):
        if number % 5 == 0:
            return RESIDUAL_MAX
        if number % 13 == 0:
            return -RESIDUAL_MAX
        return distribution.draw(self.rng)


class CorruptCase(Case):
    def __init__(self):
        super().__init__("corrupt", 1, [0, 1], 606)

    def damage(self):
        # Flip a bit in the final payload beat. An earlier flip could end the lane before its last chunk
        # and leave beats that no job takes.
        lines = self.stimulus[1].lanes[0]
        position = len(lines) - 1
        lines[position] ^= 1 << 5


class TruncatedCase(Case):
    def __init__(self):
        super().__init__("truncated", 1, [0], 707)

    def chunk_last_min(self, slice_number, lane):
        return 2

    def damage(self):
        lines = self.stimulus[0].lanes[0]
        _, headers = payload_positions(lines)
        header = lines[headers[-1]]
        length = (header >> 8) & 7
        lines[headers[-1]] = header & ~(7 << 8) | (length - 1) << 8
        del lines[-1]


class TruncatedAllCase(Case):
    """Every lane of the eight slices: the final chunk is one payload beat shorter but still marked last, so
    each lane reads zeros after it."""

    def __init__(self):
        super().__init__("truncated_all", 1, range(SLICES), 708)

    def chunk_last_min(self, slice_number, lane):
        return 2

    def damage(self):
        for number in self.slices:
            for lane in range(LANES):
                lines = self.stimulus[number].lanes[lane]
                _, headers = payload_positions(lines)
                header = lines[headers[-1]]
                length = (header >> 8) & 7
                lines[headers[-1]] = header & ~(7 << 8) | (length - 1) << 8
                del lines[-1]


class EarlyCase(Case):
    def __init__(self):
        super().__init__("early", 2, range(SLICES), 909)


class EarlyNextCase(Case):
    """One row on slice 0 after the early case, on the same tables and coefficients."""

    def __init__(self):
        super().__init__("early_next", 1, [0], 910)

    def make_coefficients(self):
        return EarlyCase().make_coefficients()


class LaneEndCase(Case):
    """Lane 0 of slices 0 to 3 ends its needed words on word 15 of a beat that is not marked last, followed by
    one more beat, the only payload beat of a chunk marked last. The lane takes its last word while decoding
    symbol 1023 on slices 0 and 1, and at or before symbol 1000 on slices 2 and 3.

    A lane that ends in state 0x00010000 can take no word with its last symbol, so on slices 0 and 1 state B
    is encoded from a high final value instead, and those slices also end with the STATE flag."""

    LAST_TAKE = {0: (1023, 1023), 1: (1023, 1023), 2: (0, 1000), 3: (0, 1000)}
    QUIET_FROM = 990

    def __init__(self):
        super().__init__("lane_end", 1, range(4), 808)
        self.flags_intended = {number: STS_BITS | (STS_STATE if self.LAST_TAKE[number][0] else 0)
                               for number in self.slices}
        self.attempts = {}

    def damage(self):
        for number in self.slices:
            self.fit_lane(number)

    def fit_lane(self, number):
        stimulus = self.stimulus[number]
        contexts = stimulus.contexts[0]
        low, high = self.LAST_TAKE[number]
        rng = random.Random(1000 * self.rng.randrange(1 << 20) + number)
        final = (STATE_FINAL, 0x8000_0000 | rng.getrandbits(31)) if low else (STATE_FINAL, STATE_FINAL)
        for attempt in range(1, 5000):
            # Where the last word must come early, the tail takes the most likely residual, which costs little
            residuals = []
            for symbol, (_, _, distribution) in enumerate(contexts):
                if low == high and symbol == low:
                    residuals.append(rng.choice((-RESIDUAL_MAX, RESIDUAL_MAX)))
                elif high < self.QUIET_FROM <= symbol:
                    residuals.append(0)
                else:
                    residuals.append(distribution.draw(rng))
            symbols = [(distribution.start(residual), distribution.frequency(residual))
                       for residual, (_, _, distribution) in zip(residuals, contexts)]
            words = encode_lane(symbols, final)
            if len(words) % BEAT_WORDS:
                continue
            beats = [(words[index:index + BEAT_WORDS], index + BEAT_WORDS == len(words))
                     for index in range(0, len(words), BEAT_WORDS)]
            decoder = LaneDecoder(Substream(beats))
            for _, _, distribution in contexts:
                decoder.decode(cumulative(distribution.frequencies))
            if low <= decoder.last_take <= high:
                break
        else:
            raise ValueError("no substream fits lane 0 of slice %d" % number)
        self.attempts[number] = attempt

        stimulus.symbols[0] = symbols
        stimulus.words[0] = words
        for residual, (key, mean, _) in zip(residuals, contexts):
            stimulus.latents[key] = clamp(residual + mean, -128, 127)

        # Needed words in unmarked chunks, then the extra chunk marked last
        lane = 2 * number
        lengths = chunk_lengths(len(words) // BEAT_WORDS, self.chunk_policy, self.rng)
        lines = make_chunks(words, lane, lengths)
        _, headers = payload_positions(lines)
        lines[headers[-1]] &= ~(1 << 11)
        lines += [lane | 1 << 8 | 1 << 11, pack_beat([self.rng.getrandbits(16) for _ in range(BEAT_WORDS)])]
        stimulus.lanes[0] = lines
        stimulus.chunks[0] = len(lengths) + 1


class LaneNextCase(Case):
    """The next job of slices 0 to 3 after the lane end case, on the same tables and coefficients. Its first
    chunk is not marked last, so that it can follow the lane end case's needed words in place of the extra
    chunk."""

    def __init__(self):
        super().__init__("lane_next", 1, range(4), 809)

    def make_coefficients(self):
        return LaneEndCase().make_coefficients()


class LaneTailCase(Case):
    """Every lane of the eight slices ends its needed words on word 15 of a beat that is not marked last, and
    takes that word at or before symbol LAST_TAKE. One more chunk of a single beat, marked last, follows. When
    that chunk is held back, the lane's last symbols take no word while none is queued. Every slice ends with
    BITS. On the same tables and coefficients as the lane end case."""

    LAST_TAKE = 1000
    QUIET_FROM = 990

    def __init__(self):
        super().__init__("lane_tail", 1, range(SLICES), 811)
        self.attempts = {}
        self.last_takes = {}
        self.flags_intended = {number: STS_BITS for number in self.slices}

    def make_coefficients(self):
        return LaneEndCase().make_coefficients()

    def damage(self):
        for number in self.slices:
            for lane in range(LANES):
                self.fit_lane(number, lane)

    def fit_lane(self, number, lane):
        stimulus = self.stimulus[number]
        contexts = stimulus.contexts[lane]
        rng = random.Random(1000 * self.rng.randrange(1 << 20) + 2 * number + lane)
        for attempt in range(1, 5000):
            # The tail takes the most likely residual, which costs little
            residuals = [0 if symbol >= self.QUIET_FROM else distribution.draw(rng)
                         for symbol, (_, _, distribution) in enumerate(contexts)]
            symbols = [(distribution.start(residual), distribution.frequency(residual))
                       for residual, (_, _, distribution) in zip(residuals, contexts)]
            words = encode_lane(symbols)
            if len(words) % BEAT_WORDS:
                continue
            beats = [(words[index:index + BEAT_WORDS], index + BEAT_WORDS == len(words))
                     for index in range(0, len(words), BEAT_WORDS)]
            decoder = LaneDecoder(Substream(beats))
            for _, _, distribution in contexts:
                decoder.decode(cumulative(distribution.frequencies))
            if 0 <= decoder.last_take <= self.LAST_TAKE:
                break
        else:
            raise ValueError("no substream fits lane %d of slice %d" % (lane, number))
        self.attempts[number, lane] = attempt
        self.last_takes[number, lane] = decoder.last_take

        stimulus.symbols[lane] = symbols
        stimulus.words[lane] = words
        for residual, (key, mean, _) in zip(residuals, contexts):
            stimulus.latents[key] = clamp(residual + mean, -128, 127)

        # Needed words in unmarked chunks, then the extra chunk marked last
        lengths = chunk_lengths(len(words) // BEAT_WORDS, self.chunk_policy, self.rng)
        lines = make_chunks(words, 2 * number + lane, lengths)
        _, headers = payload_positions(lines)
        lines[headers[-1]] &= ~(1 << 11)
        lines += [(2 * number + lane) | 1 << 8 | 1 << 11,
                  pack_beat([self.rng.getrandbits(16) for _ in range(BEAT_WORDS)])]
        stimulus.lanes[lane] = lines
        stimulus.chunks[lane] = len(lengths) + 1


CASES = (RandomCase, WorkloadCase, MotionCase, StarveCase, R10Case, CorruptCase, TruncatedCase, EarlyCase,
         EarlyNextCase, LaneEndCase, LaneNextCase, LaneTailCase, TruncatedAllCase)


# Case files

def hex_lines(values, digits):
    return ["%0*x" % (digits, value) for value in values] or ["0" * digits]


def case_files(case, results):
    mask = sum(1 << number for number in case.slices)
    files = {}
    lane_counts = [0] * (SLICES * LANES)
    for number in case.slices:
        for lane in range(LANES):
            lane_counts[2 * number + lane] = len(case.stimulus[number].lanes[lane])
    status = [results[number][1] if number in results else 0 for number in range(SLICES)]
    beats = sum(len(results[number][0]) for number in case.slices)
    params = [case.rows, mask] + lane_counts + [beats, 0] + status + [int(case.exact)]
    files["params.hex"] = hex_lines(params, 8)
    for lane, words in enumerate(case.cdf_words()):
        files["cdf%d.hex" % lane] = hex_lines(words, 64)
    files["coef.hex"] = hex_lines(case.coefficients, 16)
    for number in range(SLICES):
        stimulus = case.stimulus.get(number)
        motion = stimulus.motion if stimulus else []
        hyper = stimulus.hyper if stimulus else []
        fills = [tag << 256 | data for tag, data in stimulus.fills] if stimulus else []
        latents = [tag << 256 | data for tag, data in results[number][0]] if stimulus else []
        files["mv_%d.hex" % number] = hex_lines(motion, 16)
        files["hyp_%d.hex" % number] = hex_lines(hyper, 64)
        files["ref_%d.hex" % number] = hex_lines(fills, 67)
        files["lat_%d.hex" % number] = hex_lines(latents, 69)
        for lane in range(LANES):
            lines = stimulus.lanes[lane] if stimulus else []
            files["bits_%02d.hex" % (2 * number + lane)] = hex_lines(lines, 64)
    return files


def write_case(directory, case, files):
    path = os.path.join(directory, case.name)
    os.makedirs(path, exist_ok=True)
    for name, lines in sorted(files.items()):
        with open(os.path.join(path, name), "w") as handle:
            handle.write("// generated by model/ldec_model.py %s, do not edit\n" % case.name)
            handle.write("\n".join(lines) + "\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in (raw.strip() for raw in handle) if line and not line.startswith("//")]


def verify_case(path):
    """Decodes a case from its files alone and compares with its expected files; returns error lines."""
    params = read_hex(os.path.join(path, "params.hex"))
    if len(params) != 29:
        return ["params.hex has %d values" % len(params)]
    rows, mask = params[0], params[1]
    tables = [read_hex(os.path.join(path, "cdf%d.hex" % lane)) for lane in range(LANES)]
    coefficients = read_hex(os.path.join(path, "coef.hex"))
    errors = []
    if any(len(table) != TABLE_ROWS for table in tables) or len(coefficients) != CHANNELS:
        errors.append("table or coefficient file has the wrong length")
    beats = 0
    for number in range(SLICES):
        def load(kind):
            return read_hex(os.path.join(path, "%s_%d.hex" % (kind, number)))
        lanes = [read_hex(os.path.join(path, "bits_%02d.hex" % (2 * number + lane))) for lane in range(LANES)]
        if not mask >> number & 1:
            continue
        lanes = [lines[:params[2 + 2 * number + lane]] for lane, lines in enumerate(lanes)]
        fills = [(value >> 256, value & ((1 << 256) - 1)) for value in load("ref")]
        latents, flags, _ = decode_slice(number, rows, tables, coefficients, load("mv"), load("hyp"), fills, lanes)
        expected = load("lat")
        got = [tag << 256 | data for tag, data in latents]
        beats += len(got)
        if params[28] and got != expected:
            errors.append("slice %d: latent beats differ from lat_%d.hex" % (number, number))
        if flags != params[20 + number]:
            errors.append("slice %d: flags 0x%x, params.hex says 0x%x" % (number, flags, params[20 + number]))
    if beats != params[18]:
        errors.append("%d latent beats, params.hex says %d" % (beats, params[18]))
    return errors


def build_case(case_class):
    case = case_class()
    case.generate()
    results = {}
    for number in case.slices:
        results[number] = case.decode(number)
    return case, results


def report_case(case, results, files):
    size = sum(sum(len(line) + 1 for line in lines) for lines in files.values())
    print("%s: ROWS %d, slices %s, %.0f kB" % (case.name, case.rows, "".join(str(n) for n in case.slices), size / 1000))
    for number in case.slices:
        stimulus = case.stimulus[number]
        latents, flags, lanes = results[number]
        cells = []
        for lane in range(LANES):
            symbols = len(stimulus.symbols[lane])
            cells.append("lane %d %.2f bit/symbol %d chunks, last word at symbol %d" %
                         (lane, 16 * len(stimulus.words[lane]) / symbols, stimulus.chunks[lane], lanes[lane].last_take))
        extra = ""
        if flags:
            extra += ", flags 0x%02x" % flags
        top = sum(lane.mirrored_top for lane in lanes)
        if top:
            extra += ", slot 4095 %d times" % top
        print("  slice %d: %s%s" % (number, ", ".join(cells), extra))


def check_lane_end(end, end_results, following, following_results):
    """Decodes the lane end case without its extra chunk, and then with the following case's chunks in its place
    and the following job from the beat that the first job left queued; returns the number of problems."""
    problems = 0
    for number in end.slices:
        stimulus = end.stimulus[number]
        lines = stimulus.lanes[0][:-2]
        chain = parse_chunks(lines + following.stimulus[number].lanes[0], stop_at_last=False)
        first = Substream(chain)
        outcomes = [
            ("without its extra chunk", end.decode(number, substreams=[Substream(parse_chunks(lines)), None]),
             end_results[number]),
            ("followed by the next job's chunks", end.decode(number, substreams=[first, None]), end_results[number]),
        ]
        kept = first.kept()
        outcomes.append(("as the next job from the kept beat",
                         following.decode(number, substreams=[Substream(chain, kept), None]),
                         following_results[number]))
        for what, (latents, flags, _), (want_latents, want_flags, _) in outcomes:
            if latents != want_latents or flags != want_flags:
                print("%s: slice %d decodes differently %s (flags 0x%x)" % (end.name, number, what, flags))
                problems += 1
        if kept != len(parse_chunks(lines, stop_at_last=False)):
            print("%s: slice %d keeps beat %d, not the next job's first" % (end.name, number, kept))
            problems += 1
        if following.stimulus[number].lanes[0][0] >> 11 & 1:
            print("%s: slice %d lane 0 starts with a chunk marked last" % (following.name, number))
            problems += 1
    return problems


def command_cases(arguments):
    failures = 0
    built = {}
    for case_class in CASES:
        case, results = build_case(case_class)
        built[case.name] = case, results
        for number in case.slices:
            latents, flags, _ = results[number]
            intended = case.expected_beats(number)
            if case.name in ("corrupt", "truncated", "truncated_all"):
                wrong = sum(1 for got, want in zip(latents, intended) if got != want)
                print("%s: slice %d decodes %d of %d beats differently from the clean stream" %
                      (case.name, number, wrong, len(intended)))
            elif latents != intended or flags != case.flags_intended.get(number, 0):
                print("%s: slice %d does not decode to its intended latents and flags (flags 0x%x)" %
                      (case.name, number, flags))
                failures += 1
        if case.name == "lane_next":
            problems = check_lane_end(*built["lane_end"], case, results)
            if not problems:
                print("lane_next: decodes from the beat that lane_end leaves queued on lane 0 of slices 0 to 3")
            failures += problems
        if case.name == "lane_tail":
            takes = sorted(case.last_takes.values())
            if len(takes) != SLICES * LANES or takes[-1] > case.LAST_TAKE:
                print("lane_tail: a lane takes its last word after symbol %d" % case.LAST_TAKE)
                failures += 1
            else:
                print("lane_tail: the 16 lanes take their last word, word 15 of a beat, at symbols %d to %d"
                      % (takes[0], takes[-1]))
            for number in case.slices:
                shortened = [Substream(parse_chunks(case.stimulus[number].lanes[lane][:-2])) for lane in range(LANES)]
                if case.decode(number, substreams=shortened)[:2] != results[number][:2]:
                    print("lane_tail: slice %d decodes differently without its extra chunks" % number)
                    failures += 1
        if case.name == "r10":
            wrong, _, _ = case.decode(0, mirror=4096)
            differing = sum(1 for got, want in zip(wrong, results[0][0]) if got != want)
            print("r10: a decoder mirroring at 4096 - slot differs in %d of %d beats" % (differing, len(wrong)))
            if not differing:
                failures += 1
        files = case_files(case, results)
        write_case(arguments.directory, case, files)
        report_case(case, results, files)
        for error in verify_case(os.path.join(arguments.directory, case.name)):
            print("%s: %s" % (case.name, error))
            failures += 1
    if failures:
        print("FAIL: %d problems" % failures)
        return 1
    print("PASS: %d cases written to %s" % (len(CASES), arguments.directory))
    return 0


def command_verify(arguments):
    failures = 0
    for case_class in CASES:
        name = case_class().name
        path = os.path.join(arguments.directory, name)
        if not os.path.isdir(path):
            print("%s: missing" % name)
            failures += 1
            continue
        errors = verify_case(path)
        for error in errors:
            print("%s: %s" % (name, error))
        failures += len(errors)
        print("%s: %s" % (name, "differs" if errors else "matches"))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


# Self-check

def random_stream(rng, table_distributions, length):
    rows = []
    residuals = []
    for _ in range(length):
        index = rng.randrange(TABLE_ROWS)
        distribution = table_distributions[index]
        if rng.random() < 0.05:
            residual = rng.choice((-RESIDUAL_MAX, RESIDUAL_MAX))
        else:
            residual = distribution.draw(rng)
        rows.append(index)
        residuals.append(residual)
    return rows, residuals


def command_check(arguments):
    rng = random.Random(arguments.seed)
    mirror = 4096 if arguments.fault == "mirror" else 4095
    mismatches = 0
    symbols = 0
    top_slots = 0
    for stream in range(arguments.streams):
        table = random_table(rng) if stream % 2 else default_table(rng.choice(("laplace", "gauss")))
        distributions = [Distribution(row) for row in table]
        cdf_rows = [cumulative(row) for row in table]
        rows, residuals = random_stream(rng, distributions, rng.randint(1, 3000))
        words = encode_lane([(distributions[index].start(residual), distributions[index].frequency(residual))
                             for index, residual in zip(rows, residuals)])
        beats = -(-len(words) // BEAT_WORDS)
        lines = make_chunks(words, stream % 16, chunk_lengths(beats, "random", rng))
        if arguments.fault == "flip":
            payload, _ = payload_positions(lines)
            word = rng.randrange(len(words))
            lines[payload[word // BEAT_WORDS]] ^= 1 << (16 * (word % BEAT_WORDS) + rng.randrange(16))

        decoder = LaneDecoder(Substream(parse_chunks(lines)), mirror)
        decoded = [decoder.decode(cdf_rows[index]) for index in rows]
        flags = decoder.flags()
        symbols += len(rows)
        top_slots += decoder.mirrored_top
        if decoded != residuals or flags:
            first = next((number for number, pair in enumerate(zip(decoded, residuals)) if pair[0] != pair[1]), None)
            print("stream %d: %d symbols, first mismatch at %s, flags 0x%x" % (stream, len(rows), first, flags))
            mismatches += 1
    print("%d streams, %d symbols, slot 4095 decoded %d times" % (arguments.streams, symbols, top_slots))
    if not top_slots:
        print("FAIL: slot 4095 never occurred")
        return 1
    if mismatches:
        print("FAIL: %d of %d streams mismatch" % (mismatches, arguments.streams))
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="LDEC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="generate every testbench case")
    cases.add_argument("directory")
    verify = commands.add_parser("verify", help="decode the case files and compare with their expected files")
    verify.add_argument("directory")
    check = commands.add_parser("check", help="encode and decode random streams")
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--streams", type=int, default=200)
    check.add_argument("--fault", choices=("mirror", "flip"),
                       help="inject a known fault, which the check must then report")
    arguments = parser.parse_args()
    handler = {"cases": command_cases, "verify": command_verify, "check": command_check}[arguments.command]
    sys.exit(handler(arguments))


if __name__ == "__main__":
    main()
