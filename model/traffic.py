import random

import reed_solomon
import zipper
from field import alpha, multiply
from zipper import COLUMNS, PAYLOAD_COLUMNS, DELAYS, real_position, virtual_position

ROW_HEADER = 1 << 60
CYCLES_PER_ROW_AT_52 = 22.4


def config_word(address, value):
    return (2 << 60) | ((address & 0xFF) << 52) | (value & 0xFFFFFFFF)


def align_end(cycle):
    # last word of a row in a cycle a with a mod 16 = 8
    return cycle + (8 - cycle) % 16


class Stream:
    def __init__(self, seed, rows):
        self.random = random.Random(seed)
        self.encoder = zipper.Encoder()
        for _ in range(rows):
            self.encoder.encode([self.random.getrandbits(64) for _ in range(PAYLOAD_COLUMNS)])
        self.rows = self.encoder.rows
        self.errors = {}
        self.count = [0] * (rows + 200)

    def codewords_of(self, row, column):
        return row, row + DELAYS[column]

    def add(self, row, column, symbol, value):
        if value == 0:
            return
        key = (row, column)
        mask = self.errors.get(key, 0)
        was = (mask >> (8 * symbol)) & 0xFF
        self.errors[key] = mask ^ (value << (8 * symbol))
        now = was ^ value
        change = (now != 0) - (was != 0)
        for n in self.codewords_of(row, column):
            self.count[n] += change

    def random_errors(self, rate, rows, limit=None):
        rng = self.random
        for row in rows:
            for column in range(COLUMNS):
                for symbol in range(8):
                    if rng.random() >= rate:
                        continue
                    if limit is not None and any(self.count[n] >= limit for n in self.codewords_of(row, column)):
                        continue
                    if (self.errors.get((row, column), 0) >> (8 * symbol)) & 0xFF:
                        continue
                    self.add(row, column, symbol, rng.randrange(1, 256))

    def garbage_word(self, row, column):
        for symbol in range(8):
            if not (self.errors.get((row, column), 0) >> (8 * symbol)) & 0xFF:
                self.add(row, column, symbol, self.random.randrange(1, 256))

    def clear(self, rows):
        for key in [k for k in self.errors if k[0] in rows]:
            mask = self.errors[key]
            for symbol in range(8):
                value = (mask >> (8 * symbol)) & 0xFF
                if value:
                    self.add(key[0], key[1], symbol, value)

    def add_codeword_pattern(self, n, pattern):
        # pattern indexed by codeword position; virtual positions land on earlier rows
        for position, value in enumerate(pattern):
            if not value:
                continue
            is_virtual, column, symbol = zipper.locate(position)
            row = n - DELAYS[column] if is_virtual else n
            if row < 0:
                raise ValueError("pattern of codeword %d reaches row %d" % (n, row))
            self.add(row, column, symbol, value)

    def received(self, row):
        return [self.rows[row][c] ^ self.errors.get((row, c), 0) for c in range(COLUMNS)]

    def error_symbols(self):
        return sum(1 for mask in self.errors.values() for k in range(8) if (mask >> (8 * k)) & 0xFF)


class Schedule:
    def __init__(self, origin=0):
        self.items = []
        self.cursor = origin
        self.delay = 0

    def packet(self, words, at=None):
        start = self.cursor if at is None else max(self.cursor, at)
        for i, (data, last) in enumerate(words):
            self.items.append((start + i, data, last))
        self.cursor = start + len(words)
        return start

    def row(self, received, ideal_end, pauses=None):
        # pauses maps a word of the packet (1 for column 0) to the idle cycles before it
        pauses = pauses or {}
        idle = sum(pauses.values())
        end = align_end(max(int(-(-ideal_end // 1)), self.cursor + COLUMNS + idle))
        words = [(ROW_HEADER, False)] + [(received[c], c == COLUMNS - 1) for c in range(COLUMNS)]
        cycle = end - COLUMNS - idle
        for i, (data, last) in enumerate(words):
            cycle += pauses.get(i, 0)
            self.items.append((cycle, data, last))
            cycle += 1
        self.cursor = cycle
        return end

    def config(self, address, value, at=None):
        return self.packet([(config_word(address, value), True)], at)


def paced_rows(schedule, stream, first, count, start_end, spacing, before=None, pauses=None):
    # rows first..first+count-1; before(index) may place packets ahead of a row, pauses(index) pauses inside it
    ends = []
    for i in range(count):
        row = first + i
        if before is not None:
            before(row, schedule)
        ends.append(schedule.row(stream.received(row), start_end + spacing * i + schedule.delay,
                                 pauses(row) if pauses is not None else None))
    return ends


def stuck_words(x, cycle):
    a, e, b, f = cycle
    return [(x, a), (x, b), (x + DELAYS[a], e), (x + DELAYS[b], f)]


def stuck_codewords(x, cycle):
    a, e, b, f = cycle
    return [x, x + DELAYS[a], x + DELAYS[b], x + DELAYS[a] + DELAYS[e]]


def weight_17_pattern(rng, errors, others):
    positions = errors + others
    fixed = rng.randrange(1, 256)
    word = reed_solomon.weight_codeword(positions, fixed)
    if any(word[p] == 0 for p in positions):
        raise ValueError("codeword of weight below 17")
    return [word[p] if p in errors else 0 for p in range(reed_solomon.LENGTH)], word


def perturbed_syndromes(rng, positions, first_zero=True):
    # syndromes of errors at the positions, with S0 changed so that the decode is rejected
    values = [rng.randrange(1, 256) for _ in positions]
    syndrome = [0] * reed_solomon.PARITY
    for i in range(reed_solomon.PARITY):
        for p, y in zip(positions, values):
            syndrome[i] ^= multiply(y, alpha(i * p))
    if first_zero and syndrome[0]:
        syndrome[0] = 0
    else:
        syndrome[0] ^= rng.randrange(1, 256)
    return syndrome


def real_positions(columns):
    return [real_position(c, k) for c in columns for k in range(8)]


def virtual_positions(columns):
    return [virtual_position(c, k) for c in columns for k in range(8)]
