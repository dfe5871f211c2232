import argparse
import os
import sys

import block
import reed_solomon
import traffic
import zipper
from block import Block, RowPacket, LATEST_RELEASE, EARLIEST_RELEASE, MIXED_RELEASE, EARLIEST_OUTCOME, FINAL_DISTANCE
from traffic import Schedule, Stream, CYCLES_PER_ROW_AT_52

VARIANTS = [("latest", LATEST_RELEASE), ("earliest", EARLIEST_RELEASE), ("mixed", MIXED_RELEASE)]
FULL = 0xFFFFFFFF
COUNTERS = ["decodes started", "clean", "corrected", "corrected symbols", "miscorrected", "uncorrectable",
            "overlap stalls"]
DRAIN = 2500
CUT_MARGIN = 200
MAX_PAIRS = 4


class Run:
    def __init__(self, name, engines, description):
        self.name = name
        self.engines = engines
        self.description = description
        self.epochs = []
        self.event = (0, 0)
        self.kind = None
        self.error_rate = ""
        self.status = "bounded"
        self.require = {}
        self.streams = []
        self.checks = []
        self.model = Block
        self.cut_egress = False
        self.more_events = []
        self.registers = None

    def host_blocks(self):
        start, length = self.event
        if self.kind == "backpressure":
            return [(start, start + length)]
        if self.kind == "host_reset":
            return [(start, start + length + 16)]
        return []

    def writer_blocks(self):
        start, length = self.event
        if self.kind == "host_reset":
            return [(start, start + length + 16)]
        return []


# simulation

def simulate(run, release):
    blocks = []
    for index, (origin, items, until) in enumerate(run.epochs):
        words = [(cycle - origin, data, last) for cycle, data, last in items]
        model = run.model(run.engines, release, run.host_blocks(), run.writer_blocks())
        if until is None:
            last_offer = max(cycle for cycle, _, _ in words)
            model.run(words, last_offer + DRAIN + run.event[1])
            if model.words_accepted != len(words):
                raise RuntimeError("%s: %d of %d words accepted" % (run.name, model.words_accepted, len(words)))
        else:
            model.run(words, until - origin)
            if model.egress and not run.cut_egress:
                raise RuntimeError("%s: egress before the core reset" % run.name)
        if run.kind != "backpressure" and any(a != c for a, (c, _, _) in zip(model.accepted, words)):
            raise RuntimeError("%s: the model holds an ingress word, so the egress would stall ingress"
                               % run.name)
        blocks.append(model)
    return blocks


def egress_signature(model):
    result = []
    for packet in model.egress:
        if isinstance(packet, RowPacket):
            result.append(("row", packet.row, tuple(packet.words)))
        else:
            result.append(("status", packet.after_row, packet.header))
    return result


def count_bounds(model, earliest, latest):
    low = [0] * 7
    high = [0] * 7
    for d in model.decodes:
        if d.tick < earliest:
            low[0] += 1
        if d.tick <= latest:
            high[0] += 1
        index = {"clean": 1, "corrected": 2, "miscorrected": 4, "uncorrectable": 5}[d.outcome]
        if d.tick + block.LATEST_RELEASE[d.outcome] < earliest:
            low[index] += 1
            if d.outcome == "corrected":
                low[3] += d.symbols
        if d.tick + EARLIEST_OUTCOME <= latest:
            high[index] += 1
            if d.outcome == "corrected":
                high[3] += d.symbols
    for t in model.stalls:
        if t < earliest:
            low[6] += 1
        if t <= latest:
            high[6] += 1
    # a stall that an earlier release would have turned into a decode
    slack = sum(1 for t in model.uncertain_stalls if t <= latest)
    for index in (0, 1, 2, 4, 5):
        high[index] += slack
    high[3] += 8 * slack
    low[6] -= sum(1 for t in model.uncertain_stalls if t < earliest)
    return low, high


def status_bounds(run, results):
    primary = results["latest"][-1]
    statuses = [p for p in primary.egress if not isinstance(p, RowPacket)]
    bounds = []
    for i, status in enumerate(statuses):
        low = [FULL] * 7
        high = [0] * 7
        for name, _ in VARIANTS:
            model = results[name][-1]
            other = [p for p in model.egress if not isinstance(p, RowPacket)][i]
            l, h = count_bounds(model, other.sample_earliest, other.sample_latest)
            low = [min(a, b) for a, b in zip(low, l)]
            high = [max(a, b) for a, b in zip(high, h)]
        low = [max(0, x) for x in low]
        drops = [t for t in primary.drops]
        near = [t for t in drops if status.sample_earliest - 8 <= t <= status.sample_latest + 8]
        if near:
            raise RuntimeError("%s: a dropped packet at %d meets status sampling" % (run.name, near[0]))
        dropped = sum(1 for t in drops if t < status.sample_earliest)
        if run.status == "loose":
            low = [0] * 7
            high = [FULL] * 7
        elif run.status == "window":
            low = [0, 0, 0, 0, 0, 0, 1]
            high = [FULL, FULL, FULL, FULL, 0, 0, FULL]
        bounds.append((low, high, dropped))
    return bounds


def register_pairs(word):
    return (word >> 32) & 0xFF, (word >> 16) & 0xFFFF


def register_bounds(run, results):
    # word 0 over every cycle in which any release timing lets the status header enter the FIFO
    statuses = {name: [p for p in results[name][-1].egress if not isinstance(p, RowPacket)] for name, _ in VARIANTS}
    bounds = []
    for i in range(len(statuses["latest"])):
        earliest = min(statuses[name][i].sample_earliest for name, _ in VARIANTS)
        latest = max(statuses[name][i].sample_latest for name, _ in VARIANTS)
        words = []
        for name, _ in VARIANTS:
            for word in results[name][-1].status_words(statuses[name][i], earliest, latest):
                if word not in words:
                    words.append(word)
        if len(words) > MAX_PAIRS:
            raise RuntimeError("%s: status packet %d allows %d register pairs, more than the %d that registers.mem holds"
                               % (run.name, i, len(words), MAX_PAIRS))
        bounds.append(words)
    pairs = [[register_pairs(word) for word in words] for words in bounds]
    if run.registers is not None and pairs != run.registers:
        raise RuntimeError("%s: the status packets allow the register pairs %s, not %s" % (run.name, pairs, run.registers))
    return bounds


def maybe_missing(run, results):
    if run.kind != "host_reset":
        return set()
    start, length = run.event
    rows = set()
    for name, _ in VARIANTS:
        for packet in results[name][-1].egress:
            if not isinstance(packet, RowPacket):
                continue
            if packet.fast_first <= start + 8 and packet.slow_last_taken >= start - 4:
                rows.add(packet.row)
    return rows


# files

def cut_epoch_packets(run, results, index):
    # row packets of an epoch that a core reset ends; those near the reset may be cut or lost
    origin, _, until = run.epochs[index]
    packets = {}
    for name, _ in VARIANTS:
        for packet in results[name][index].egress:
            if not isinstance(packet, RowPacket):
                raise RuntimeError("%s: a status packet before the core reset at %d" % (run.name, until))
            if packets.setdefault(packet.row, packet).words != packet.words:
                raise RuntimeError("%s: row %d differs between release timings" % (run.name, packet.row))
    certain = {p.row for p in results["latest"][index].egress if p.final < until - origin - CUT_MARGIN}
    lines = []
    for row in sorted(packets):
        packet = packets[row]
        extra = 0 if row in certain else 8
        for i, word in enumerate(packet.words):
            flags = extra | (4 if i == 0 else 0) | (1 if i == len(packet.words) - 1 else 0)
            lines.append("%02x%016x" % (flags, word))
    return lines, len(packets), len(packets) - len(certain)


def write_run(run, results, folder):
    primary = results["latest"][-1]
    missing = maybe_missing(run, results)
    bounds = status_bounds(run, results)
    registers = register_bounds(run, results)

    ingress = []
    for origin, items, _ in run.epochs:
        for cycle, data, last in items:
            ingress.append("%08x%02x%016x" % (cycle, 1 if last else 0, data))
    ingress.append("%08x%02x%016x" % (0, 0x80, 0))

    egress = []
    run.cut_rows = (0, 0)
    for index in range(len(run.epochs) - 1):
        lines, rows, uncertain = cut_epoch_packets(run, results, index)
        egress += lines
        run.cut_rows = (run.cut_rows[0] + rows, run.cut_rows[1] + uncertain)
    for packet in primary.egress:
        if isinstance(packet, RowPacket):
            extra = 8 if packet.row in missing else 0
            for i, word in enumerate(packet.words):
                flags = extra | (4 if i == 0 else 0) | (1 if i == len(packet.words) - 1 else 0)
                egress.append("%02x%016x" % (flags, word))
        else:
            if packet.after_row in missing or packet.after_row + 1 in missing:
                raise RuntimeError("%s: a status packet meets the host reset" % run.name)
            egress.append("%02x%016x" % (4, packet.header))
            for i in range(4):
                egress.append("%02x%016x" % (2 | (1 if i == 3 else 0), 0))
    egress.append("%02x%016x" % (0x80, 0))

    status = []
    for low, high, dropped in bounds:
        for a, b in zip(low, high):
            status.append("%08x%08x" % (a, b))
        status.append("%08x%08x" % (dropped, dropped))

    pairs = []
    for words in registers:
        fields = [(word >> 16) & 0xFFFFFF for word in words] + [0] * (MAX_PAIRS - len(words))
        pairs.append("%02x" % len(words) + "".join("%06x" % field for field in fields))
    pairs.append("%02x" % 0x80 + "0" * 6 * MAX_PAIRS)

    control = [len(ingress), len(egress), len(bounds), run.engines, 0, run.event[0], run.event[1],
               len(run.more_events)]
    for cycle, length in run.more_events:
        control += [cycle, length]

    os.makedirs(folder, exist_ok=True)
    for name, lines in (("ingress.mem", ingress), ("egress.mem", egress), ("status.mem", status),
                        ("registers.mem", pairs), ("run.mem", ["%08x" % v for v in control])):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return bounds, missing, registers


def outcome_counts(models):
    counts = {"clean": 0, "corrected": 0, "miscorrected": 0, "uncorrectable": 0}
    symbols = 0
    decodes = 0
    stalls = 0
    for model in models:
        for d in model.decodes:
            counts[d.outcome] += 1
            symbols += d.symbols
        decodes += len(model.decodes)
        stalls += len(model.stalls)
    return decodes, counts, symbols, stalls


def check_requirements(run, results):
    decodes, counts, symbols, stalls = outcome_counts(results["latest"])
    for key, minimum in run.require.items():
        value = stalls if key == "stalls" else counts[key]
        if value < minimum:
            raise RuntimeError("%s: the model counts %d %s, below the %d the run is built for"
                               % (run.name, value, key, minimum))


def generate(run, folder):
    results = {name: simulate(run, release) for name, release in VARIANTS}
    reference = egress_signature(results["latest"][-1])
    for name, _ in VARIANTS[1:]:
        if egress_signature(results[name][-1]) != reference:
            raise RuntimeError("%s: the egress depends on when decodes release (%s release differs)"
                               % (run.name, name))
    check_requirements(run, results)
    for check in run.checks:
        for name, _ in VARIANTS:
            check(results[name][-1], name)
    bounds, missing, registers = write_run(run, results, folder)
    return summarize(run, results, bounds, missing, registers)


def summarize(run, results, bounds, missing, registers):
    models = results["latest"]
    primary = models[-1]
    decodes, counts, symbols, stalls = outcome_counts(models)
    rows = [p for p in primary.egress if isinstance(p, RowPacket)]
    last_offer = max(cycle for _, items, _ in run.epochs for cycle, _, _ in items)
    completed = sum(len(m.completion) for m in models)
    spread = {}
    for name, _ in VARIANTS:
        d, c, s, st = outcome_counts(results[name])
        spread[name] = (d, st)
    uncertain = sum(len(m.uncertain_stalls) for m in models)
    return {
        "name": run.name,
        "description": run.description,
        "rows": completed,
        "egress rows": len(rows),
        "status packets": len(bounds),
        "last offer": last_offer,
        "error rate": run.error_rate,
        "error symbols": sum(s.error_symbols() for s in run.streams),
        "decodes": decodes,
        "counts": counts,
        "symbols": symbols,
        "stalls": stalls,
        "uncertain": uncertain,
        "spread": spread,
        "drops": sum(len(m.drops) for m in models),
        "event": run.event,
        "missing": len(missing),
        "unconfirmed": sum(1 for p in rows if (p.header >> 45) & 0x7FFF != 0x7FFF),
        "passes": decodes / completed if completed else 0.0,
        "registers": registers,
    }


# runs

def paced(schedule, stream, rows, first_end=24, spacing=CYCLES_PER_ROW_AT_52, before=None):
    return traffic.paced_rows(schedule, stream, 0, rows, first_end, spacing, before)


def run_smoke(engines):
    run = Run("smoke", engines, "Rows at 50 Gb/s with a few single errors and a status packet every 16 rows.")
    stream = Stream(101, 440)
    stream.random_errors(0.001, range(440), limit=2)
    schedule = Schedule()
    schedule.config(1, 16, 0)
    paced(schedule, stream, 440, spacing=23.3)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.error_rate = "The symbol error rate is 1e-3, with at most 2 errors in a codeword."
    return run


def run_workload(engines):
    run = Run("workload", engines, "Sustained rows at 52 Gb/s with random symbol errors, the power workload.")
    rows = 800
    stream = Stream(202, rows)
    stream.random_errors(0.02, range(rows))
    schedule = Schedule()
    paced(schedule, stream, rows)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.error_rate = "The symbol error rate is 2e-2."
    return run


def limited(stream, rate, rows):
    stream.random_errors(rate, rows, limit=8)


class WordRecorder(Block):
    # the words that each decode corrects, in decode order
    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.corrected_words = []

    def start_decode(self, t, n, engine):
        virtual = [self.buffer[n - d][c] if n - d >= 0 else 0 for c, d in enumerate(block.DELAYS)]
        result = reed_solomon.decode(zipper.assemble(self.buffer[n], virtual))
        super().start_decode(t, n, engine)
        words = set()
        if self.decodes[-1].outcome == "corrected":
            for position, value in result.corrections:
                if value:
                    words.add(zipper.locate(position)[:2])
        self.corrected_words.append(words)


def flag_bank(n, is_virtual, column):
    # flag bank of the row whose clean bit checks a correction of codeword n
    row = n - block.DELAYS[column] if is_virtual else n + block.DELAYS[column]
    return (2 * (row % block.FLAG_RING) + (1 if column >= 8 else 0)) % 3


def flag_load_targets(engines, items, rows, bank):
    # codewords whose first decode comes before that of every partner of 8 of its words checked in the bank
    model = Block(engines)
    model.run(items, max(cycle for cycle, _, _ in items) + DRAIN)
    first = {}
    for d in model.decodes:
        first.setdefault(d.codeword, d.tick)
    targets = {}
    for n in rows:
        if n not in first:
            continue
        words = []
        for column, delay in enumerate(block.DELAYS):
            for is_virtual, partner in ((False, n + delay), (True, n - delay)):
                if partner < 0 or flag_bank(n, is_virtual, column) != bank:
                    continue
                if first.get(partner, first[n] + 1) > first[n]:
                    words.append((is_virtual, column))
        if len(words) >= 8:
            targets[n] = words[:8]
    return targets


def expect_flag_load(targets, bank):
    def check(model, variant):
        for n in targets:
            index = next(i for i, d in enumerate(model.decodes) if d.codeword == n)
            words = model.corrected_words[index]
            if len(words) != 8 or any(flag_bank(n, v, c) != bank for v, c in words):
                raise RuntimeError("the first decode of codeword %d corrects %s (%s release)"
                                   % (n, sorted(words), variant))
    return check


FLAG_LOAD_ROWS = 340
FLAG_LOAD_BANK = 0


def run_correctable(engines):
    run = Run("correctable", engines, "Rows 0 to 339 back to back, in which the first decode of every codeword "
              "that allows it corrects exactly 8 words whose anchor checks fall in flag bank 0, then 480 rows at "
              "52 Gb/s with dense random errors, kept to at most 8 in every codeword so that every decode "
              "corrects whatever the order.")
    rows = FLAG_LOAD_ROWS + 480
    stream = Stream(303, rows)
    schedule = Schedule()
    schedule.config(1, 16, 0)
    ends = traffic.paced_rows(schedule, stream, 0, FLAG_LOAD_ROWS, 24, 16)
    traffic.paced_rows(schedule, stream, FLAG_LOAD_ROWS, rows - FLAG_LOAD_ROWS, ends[-1] + CYCLES_PER_ROW_AT_52,
                       CYCLES_PER_ROW_AT_52)

    targets = flag_load_targets(engines, schedule.items, range(FLAG_LOAD_ROWS), FLAG_LOAD_BANK)
    rng = stream.random
    for n, words in targets.items():
        for is_virtual, column in words:
            row = n - block.DELAYS[column] if is_virtual else n
            stream.add(row, column, rng.randrange(8), rng.randrange(1, 256))
    limited(stream, 0.035, range(FLAG_LOAD_ROWS, rows))
    schedule = Schedule()
    schedule.config(1, 16, 0)
    ends = traffic.paced_rows(schedule, stream, 0, FLAG_LOAD_ROWS, 24, 16)
    traffic.paced_rows(schedule, stream, FLAG_LOAD_ROWS, rows - FLAG_LOAD_ROWS, ends[-1] + CYCLES_PER_ROW_AT_52,
                       CYCLES_PER_ROW_AT_52)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.model = WordRecorder
    run.error_rate = ("Besides %d codewords with 8 errors checked in flag bank 0, the symbol error rate is 3.5e-2 "
                      "from row %d on, with at most 8 errors in a codeword." % (len(targets), FLAG_LOAD_ROWS))
    run.require = {"corrected": 400}
    run.checks = [expect_flag_load(targets, FLAG_LOAD_BANK)]
    return run


def expect_outcomes(codewords, allowed, first=None):
    def check(model, variant):
        for n in codewords:
            outcomes = [d.outcome for d in model.decodes if d.codeword == n]
            if not outcomes:
                raise RuntimeError("codeword %d is never decoded (%s release)" % (n, variant))
            if first is not None and outcomes[0] != first:
                raise RuntimeError("codeword %d first decodes %s, not %s (%s release)"
                                   % (n, outcomes[0], first, variant))
            if allowed is not None and any(o not in allowed for o in outcomes):
                raise RuntimeError("codeword %d decodes %s (%s release)" % (n, outcomes, variant))
    return check


def run_uncorrectable(engines):
    run = Run("uncorrectable", engines, "Four sets of garbage words, from rows 12, 60, 90 and 110, each on "
              "four words that close a cycle of shared codewords, so that the four codewords of each set stay "
              "uncorrectable, and codeword 40 with 10 errors that its neighbours later correct.")
    rows = 520
    stream = Stream(404, rows)
    limited(stream, 0.005, range(rows))
    stuck = []
    for x, cycle in ((12, (0, 1, 1, 0)), (60, (0, 2, 1, 1)), (90, (1, 2, 2, 1)), (110, (0, 4, 1, 3))):
        for row, column in traffic.stuck_words(x, cycle):
            stream.garbage_word(row, column)
        stuck += traffic.stuck_codewords(x, cycle)
    transient = 40
    stream.clear(range(transient, transient + 1))
    rng = stream.random
    for column in range(10):
        stream.add(transient, column, rng.randrange(8), rng.randrange(1, 256))
    schedule = Schedule()
    schedule.config(1, 16, 0)
    paced(schedule, stream, rows)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.error_rate = "Besides the sets, the symbol error rate is 5e-3, with at most 8 errors in a codeword."
    run.require = {"uncorrectable": 50}
    run.checks = [expect_outcomes(stuck, {"uncorrectable"}), expect_outcomes([transient], None, "uncorrectable")]
    return run


def run_anchor(engines):
    run = Run("anchor", engines, "Nine errors lead the decoder to a codeword at distance 8 whose other "
              "symbols lie on anchored words. These are virtual words of rows before row 0 for codewords 5 and "
              "12, words of clean codewords for codeword 150, and one anchored word among seven unanchored "
              "ones for codeword 200. Every such decode must be discarded as miscorrected.")
    rows = 520
    stream = Stream(505, rows)
    rng = stream.random
    cases = [
        (5, traffic.real_positions([12, 13, 14])[:9], traffic.virtual_positions([0])),
        (12, traffic.real_positions([9, 10, 11])[2:11],
         [traffic.virtual_position(c, (3 * c) % 8) for c in (0, 2, 4, 6, 8, 10, 12, 14)]),
        (150, traffic.real_positions([9, 10, 11, 12, 13, 14])[::5][:9],
         [traffic.virtual_position(c, k) for c in (3, 4, 5, 6, 7, 8) for k in (1, 6)][:8]),
        (200, traffic.real_positions([9, 10, 11, 12, 13, 14])[::5][:9],
         traffic.real_positions([9, 10, 11, 12, 13, 14])[3::5][:7] + [traffic.virtual_position(4, 3)]),
    ]
    targets = []
    for n, errors, others in cases:
        pattern, _ = traffic.weight_17_pattern(rng, errors, others)
        stream.add_codeword_pattern(n, pattern)
        targets.append(n)
    schedule = Schedule()
    schedule.config(1, 16, 0)
    paced(schedule, stream, rows)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.error_rate = "There are no errors beyond the four patterns."
    run.require = {"miscorrected": 4}
    run.checks = [expect_outcomes(targets, None, "miscorrected")]
    return run


def expect_rejected(cases):
    def check(model, variant):
        for n, length, degree in cases:
            if not any(d.codeword == n for d in model.decodes):
                raise RuntimeError("codeword %d is never decoded (%s release)" % (n, variant))
            real = model.buffer[n]
            virtual = [model.buffer[n - d][c] if n - d >= 0 else 0 for c, d in enumerate(block.DELAYS)]
            result = block.reed_solomon.decode(block.assemble(real, virtual))
            if result.correctable or result.length != length or result.locator_degree != degree:
                raise RuntimeError("codeword %d ends with L = %d and deg Lambda = %d (%s release)"
                                   % (n, result.length, result.locator_degree, variant))
    return check


def run_syndrome(engines):
    run = Run("syndrome", engines, "Codewords whose syndromes no pattern of 8 or fewer errors gives stay in "
              "place because garbage holds the rows that share their words. Codeword 20 has S0 = 0 with S1 to "
              "S15 = 1, codeword 50 has S0 = 0 with the other syndromes of one error on a payload symbol, and "
              "codewords 80 and 100 have the syndromes of three and seven errors with S0 changed, the second "
              "with L = 8. A decoder that applied the locator would change the payload of rows 50, 80 and 100.")
    rows = 520
    stream = Stream(606, rows)
    rng = stream.random
    cycle = (0, 1, 1, 0)
    positions = traffic.real_positions([0, 1])
    designs = [
        (20, [0] + [1] * 15, 2, 1),
        (50, None, 2, 1),
        (80, None, 4, 3),
        (100, None, 8, 7),
    ]
    stuck = []
    cases = []
    for x, syndrome, length, degree in designs:
        if syndrome is None:
            errors = rng.sample(positions, degree)
            syndrome = traffic.perturbed_syndromes(rng, errors, first_zero=(degree == 1))
        pattern = block.reed_solomon.pattern_for_syndromes(positions, syndrome)
        stream.add_codeword_pattern(x, pattern)
        for row, column in traffic.stuck_words(x, cycle)[2:]:
            stream.garbage_word(row, column)
        stuck += traffic.stuck_codewords(x, cycle)
        cases.append((x, length, degree))
    schedule = Schedule()
    schedule.config(1, 16, 0)
    paced(schedule, stream, rows)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.error_rate = "There are no errors beyond the four patterns and their garbage words."
    run.require = {"uncorrectable": 50}
    run.checks = [expect_outcomes(stuck, {"uncorrectable"}), expect_rejected(cases)]
    return run


def run_window(engines):
    run = Run("window", engines, "WINDOW = 4 from cycle 0, WINDOW = 8 from row 100 and WINDOW = 192 again "
              "from row 160, with errors kept to at most 8 in a codeword. The short windows repeat the same "
              "codewords and force overlap stalls, and the full window afterwards settles every row.")
    rows = 460
    stream = Stream(707, rows)
    limited(stream, 0.02, range(rows))

    def before(row, schedule):
        if row == 100:
            schedule.config(0, 8)
        elif row == 160:
            schedule.config(0, 192)

    schedule = Schedule()
    schedule.config(0, 4, 0)
    paced(schedule, stream, rows, before=before)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.error_rate = "The symbol error rate is 2e-2, with at most 8 errors in a codeword."
    run.status = "window"
    run.require = {"stalls": 10}
    return run


def run_backpressure(engines):
    run = Run("backpressure", engines, "The host holds egr_ready low for 1,500 core cycles while rows keep "
              "arriving at 52 Gb/s, so the egress backs up and ing_ready falls between packets.")
    rows = 520
    stream = Stream(808, rows)
    limited(stream, 0.01, range(rows))
    schedule = Schedule()
    ends = paced(schedule, stream, rows)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.kind = "backpressure"
    run.event = (ends[400] + 64, 1500)
    run.error_rate = "The symbol error rate is 1e-2, with at most 8 errors in a codeword."
    run.status = "loose"
    run.checks = [expect_stalled_ingress(schedule.items)]
    return run


def expect_stalled_ingress(items):
    def check(model, variant):
        late = sum(1 for (cycle, _, _), accepted in zip(items, model.accepted) if accepted > cycle)
        if late == 0:
            raise RuntimeError("the model never holds an ingress word (%s release)" % variant)
    return check


def run_core_reset(engines):
    run = Run("core_reset", engines, "Rows 0 to 149 with WINDOW = 50 and STATUS_INTERVAL = 16, a core reset "
              "in the middle of row 150, and a new stream of 460 rows whose first header is offered in cycle 0 "
              "after the reset, under the reset values of both registers. A 3-cycle core reset then falls inside "
              "the egress row packet of row 46 of that stream, which must end in zero words, and a third stream "
              "of 460 rows starts in cycle 0 after it.")
    before = Stream(909, 151)
    limited(before, 0.01, range(151))
    schedule = Schedule()
    schedule.config(0, 50, 0)
    schedule.config(1, 16)
    traffic.paced_rows(schedule, before, 0, 151, 24, CYCLES_PER_ROW_AT_52)
    cut = len(schedule.items) - 16 + 8
    reset = schedule.items[cut][0]
    length = 40
    origin = reset + length + 2

    after = Stream(910, 460)
    limited(after, 0.01, range(460))
    second = restarted_rows(after, 460)
    run.epochs.append((0, schedule.items[:cut], reset))

    # a short reset while egress sends a row packet
    short = origin + SHORT_RESET_AT
    short_length = 3
    run.epochs.append((origin, [(cycle + origin, data, last) for cycle, data, last in second.items
                                if cycle + origin < short], short))
    restart = short + short_length + 2
    last = Stream(911, 460)
    limited(last, 0.01, range(460))
    third = restarted_rows(last, 460)
    run.epochs.append((restart, [(cycle + restart, data, last) for cycle, data, last in third.items], None))
    run.streams += [before, after, last]
    run.kind = "core_reset"
    run.cut_egress = True
    run.event = (reset, length)
    run.more_events = [(short, short_length)]
    run.error_rate = "The symbol error rate is 1e-2, with at most 8 errors in a codeword."
    return run


# cycle of the second stream at which the short reset falls inside the egress row packet of its row 46
SHORT_RESET_AT = 9440


def restarted_rows(stream, rows):
    # the first header is offered in cycle 0 after the reset
    schedule = Schedule()
    first = stream.received(0)
    schedule.packet([(traffic.ROW_HEADER, False)] + [(first[c], c == 14) for c in range(15)], 0)
    traffic.paced_rows(schedule, stream, 1, rows - 1, 24 + CYCLES_PER_ROW_AT_52, CYCLES_PER_ROW_AT_52)
    return schedule


def run_host_reset(engines):
    run = Run("host_reset", engines, "Rows at 52 Gb/s with a host reset of 150 core cycles while rows leave "
              "egress. Decoding goes on, and the rows in the egress FIFO at the reset are lost.")
    rows = 520
    stream = Stream(1010, rows)
    limited(stream, 0.01, range(rows))
    schedule = Schedule()
    ends = paced(schedule, stream, rows)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.kind = "host_reset"
    run.event = (ends[462] + 64 + 10, 150)
    run.error_rate = "The symbol error rate is 1e-2, with at most 8 errors in a codeword."
    return run


def late_clean(stream, codewords):
    # nine errors, fixed only by codewords n + 126 and n + 134, which arrive when n is near the window's end
    rng = stream.random
    for n in codewords:
        for column, count in ((9, 8), (10, 1)):
            for symbol in rng.sample(range(8), count):
                stream.add(n, column, symbol, rng.randrange(1, 256))


def expect_clean_in_flight(codewords):
    def check(model, variant):
        for n in codewords:
            frame = model.first_frame.get(n + FINAL_DISTANCE - block.DELAYS[-1])
            first = min((d for d in model.decodes if d.codeword == n and d.outcome == "clean"),
                        key=lambda d: d.tick, default=None)
            if frame is None or first is None or not first.tick <= 16 * frame <= first.release:
                raise RuntimeError("codeword %d is not first found clean in flight as row %d may become final "
                                   "(%s release)" % (n, n - block.DELAYS[-1], variant))
            if any(d.outcome == "clean" for d in model.decodes if d.codeword == n and d.tick < first.tick):
                raise RuntimeError("codeword %d is clean before (%s release)" % (n, variant))
    return check


def expect_confirmed_late(codewords):
    # row n - 178 shows column 14 confirmed only through codeword n, and the late decodes take every tick of 64 cycles
    def check(model, variant):
        headers = {p.row: p.header for p in model.egress if isinstance(p, RowPacket)}
        ticks = set()
        for n in codewords:
            x = n - block.DELAYS[-1]
            if x not in headers or not (headers[x] >> (45 + 14)) & 1:
                raise RuntimeError("row %d does not show column 14 confirmed (%s release)" % (x, variant))
            if any(d.outcome == "clean" for d in model.decodes if d.codeword == x):
                raise RuntimeError("codeword %d is clean, so row %d shows nothing of codeword %d" % (x, x, n))
            ticks.add(min(d.tick for d in model.decodes if d.codeword == n and d.outcome == "clean") % 64)
        missing = sorted(set(range(0, 64, 4)) - ticks)
        if missing:
            raise RuntimeError("no late clean decode at ticks %s of 64 cycles (%s release)" % (missing, variant))
    return check


def run_finality(engines):
    run = Run("finality", engines, "Rows at 50 Gb/s in which 16 codewords are first found clean by their last decode, "
              "at the end of the window, which is still in flight when row n - 178 could otherwise become final. "
              "The 16 decodes start at the 16 ticks of the 64-cycle pattern, one at each, which five gaps of 8 to 56 "
              "cycles between rows bring about. Garbage words keep each codeword n - 178 uncorrectable, so the "
              "confirmed mask of row n - 178 shows whether egress waited. Every seventh row packet pauses for 6 to 8 cycles before one of its words.")
    rows = 1900
    gaps = {358: 8, 492: 40, 600: 32, 1299: 40, 1350: 56}
    # late codewords with the columns of the garbage cycle that holds row n - 178; two use columns 3 and 4, since
    # columns 0 and 1 would hold a partner of an earlier late codeword
    late = [(218, (0, 1, 1, 0)), (274, (0, 1, 1, 0)), (301, (0, 1, 1, 0)), (386, (0, 1, 1, 0)), (413, (0, 1, 1, 0)),
            (695, (0, 1, 1, 0)), (751, (0, 1, 1, 0)), (892, (0, 1, 1, 0)), (948, (0, 1, 1, 0)), (1033, (0, 1, 1, 0)),
            (1116, (0, 1, 1, 0)), (1170, (3, 4, 4, 3)), (1311, (3, 4, 4, 3)), (1367, (0, 1, 1, 0)),
            (1508, (0, 1, 1, 0)), (1649, (0, 1, 1, 0))]
    codewords = [n for n, _ in late]
    stream = Stream(1313, rows)
    late_clean(stream, codewords)
    stuck = []
    for n, cycle in late:
        x = n - block.DELAYS[-1]
        for row, column in traffic.stuck_words(x, cycle):
            stream.garbage_word(row, column)
        stuck += traffic.stuck_codewords(x, cycle)
    # random errors last, so that the limit of 8 counts the planted ones
    limited(stream, 0.002, range(rows))

    def before(row, schedule):
        schedule.delay += gaps.get(row, 0)

    def pauses(row):
        if row % 7 != 3:
            return None
        return {2 + (row // 7) % 13: 6 + row % 3}

    schedule = Schedule()
    schedule.config(1, 16, 0)
    traffic.paced_rows(schedule, stream, 0, rows, 56, 23.3, before=before, pauses=pauses)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.error_rate = ("Besides the nine errors of each late codeword and the garbage words, the symbol error rate is "
                      "2e-3, with at most 8 errors in a codeword.")
    run.checks = [expect_clean_in_flight(codewords), expect_confirmed_late(codewords),
                  expect_outcomes(stuck, {"uncorrectable"})]
    return run


def run_wrap(engines):
    run = Run("wrap", engines, "9,700 rows at 52 Gb/s, through the wrap of row numbers at 9,600, with random errors "
              "kept to at most 8 in a codeword.")
    rows = 9700
    stream = Stream(1414, rows)
    limited(stream, 0.005, range(rows))
    schedule = Schedule()
    paced(schedule, stream, rows)
    run.epochs.append((0, schedule.items, None))
    run.streams.append(stream)
    run.error_rate = "The symbol error rate is 5e-3, with at most 8 errors in a codeword."
    return run


MALFORMED = [
    ("a type 0 header with ing_last", [(0x0 << 60, True)]),
    ("a type 3 packet of 4 words", [(0x3 << 60, False), (1, False), (2, False), (3, True)]),
    ("a row packet with ing_last on its 10th word", [(1 << 60, False)] + [(i, i == 8) for i in range(9)]),
    ("a row packet of 17 words", [(1 << 60, False)] + [(i, i == 15) for i in range(16)]),
    ("a configuration write of 2 words", [(traffic.config_word(0, 4), False), (0, True)]),
    ("a row header with ing_last", [(1 << 60, True)]),
]


# STATUS_INTERVAL = 65535 is accepted this many cycles after the last word of ingress row 465, once the header of
# egress row 95 can be in the FIFO and before its status header can enter it
TIGHT_WRITE = 82


def run_config(engines):
    run = Run("config", engines, "Configuration writes and malformed packets between rows: STATUS_INTERVAL "
              "= 16 at cycle 0, six malformed packets from row 40 on, a write to an unused address, WINDOW = "
              "100 accepted exactly 4 cycles before the window is sampled, WINDOW = 40 accepted 3 cycles "
              "before, and WINDOW = 300, of which the register takes 44. While rows leave, each between two "
              "status packets, come WINDOW = 2 (acting as 4), WINDOW = 200 (acting as 192), a configuration "
              "write of 2 words followed by a write to address 0x80, neither of which changes a register, and "
              "WINDOW = 147. STATUS_INTERVAL = 65535 is accepted after the header of egress row 95 has entered "
              "the FIFO and before its status header can, so that status packet still follows row 95 and "
              "carries the new value. STATUS_INTERVAL = 12, below the count of rows since that status packet, "
              "and then STATUS_INTERVAL = 0 come in pauses of the rows.")
    rows = 520
    stream = Stream(1111, rows)
    limited(stream, 0.01, range(rows))

    def pause(schedule, address, value):
        # a pause in the rows leaves egress idle, so the write meets no row start
        schedule.cursor += 160
        schedule.config(address, value)
        schedule.cursor += 160
        schedule.delay += 320

    def before(row, schedule):
        if 40 <= row < 40 + len(MALFORMED):
            schedule.packet(MALFORMED[row - 40][1])
        elif row == 60:
            schedule.config(7, 99)
        elif row == 120:
            schedule.config(0, 100, schedule.cursor + (4 - schedule.cursor) % 16)
        elif row == 200:
            schedule.config(0, 40, schedule.cursor + (5 - schedule.cursor) % 16)
        elif row == 300:
            schedule.config(0, 300)
        elif row == 402:
            schedule.config(0, 2)
        elif row == 418:
            schedule.config(0, 200)
        elif row == 434:
            schedule.packet([(traffic.config_word(0, 8), False), (0, True)])
            schedule.config(0x80, 19)
        elif row == 450:
            schedule.config(0, 147)
        elif row == 466:
            schedule.config(1, 0xFFFF, schedule.cursor - 1 + TIGHT_WRITE)
            schedule.cursor += 160
            schedule.delay += 240
        elif row == 481:
            pause(schedule, 1, 12)
        elif row == 502:
            pause(schedule, 1, 0)

    schedule = Schedule()
    schedule.config(1, 16, 0)
    paced(schedule, stream, rows, before=before)
    items = schedule.items
    run.epochs.append((0, items, None))
    run.streams.append(stream)
    run.error_rate = "The symbol error rate is 1e-2, with at most 8 errors in a codeword."
    run.checks = [expect_drops(len(MALFORMED) + 1)]
    run.registers = [[(44, 16)], [(4, 16)], [(192, 16)], [(192, 16)], [(147, 16)], [(147, 0xFFFF)], [(147, 12)],
                     [(147, 12)]]
    return run


def expect_drops(count):
    def check(model, variant):
        if len(model.drops) != count:
            raise RuntimeError("the model drops %d packets, not %d (%s release)" % (len(model.drops), count, variant))
    return check


RUNS = {
    "smoke": run_smoke,
    "workload": run_workload,
    "correctable": run_correctable,
    "uncorrectable": run_uncorrectable,
    "anchor": run_anchor,
    "window": run_window,
    "backpressure": run_backpressure,
    "core_reset": run_core_reset,
    "host_reset": run_host_reset,
    "config": run_config,
    "syndrome": run_syndrome,
    "finality": run_finality,
}


# runs too long for sign-off, written only when named
LONG_RUNS = {
    "wrap": run_wrap,
}


def write_readme(summaries, engines, path):
    lines = []
    heading = "Test vectors"
    lines += [heading, "=" * len(heading), ""]
    lines += [
        "The folders below are generated by ``python3 model/gen_cases.py`` (also ``make -C model cases``) "
        "from the reference model, for ENGINES = %d. The generator uses fixed seeds, so running it again "
        "reproduces every file byte for byte. Do not edit the files by hand." % engines,
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
        handle.write(README_BODY)
        handle.write(run_table(summaries))


README_BODY = """
Files
=====

Every run has a folder with five files of plain hexadecimal lines for ``$readmemh``, read from the
project's root as ``tests/cases/<run>/<file>``. Cycle numbers count clk_core cycles from cycle 0 as the
specification defines it.

=============  ========================================================================================
file           content
=============  ========================================================================================
ingress.mem    one word a line, 26 digits: cycle (32 bits), flags (8 bits), data (64 bits). Flag bit 0
               is ing_last. The cycle is the earliest in which the bench offers the word. The last line
               has flag bit 7 set and carries no word.
egress.mem     one expected egress word a line, 18 digits: flags (8 bits), data (64 bits). Flag bit 0 is
               egr_last, bit 1 marks status words 1 to 4 (compared against status.mem), bit 2 a header,
               bit 3 a word that a host reset may lose, and bit 7 the end of the list. Bits 39..16 of a
               status header are 0 here, since registers.mem gives them.
status.mem     eight lines for each status packet in egress order: the bounds of decodes started, clean,
               corrected, corrected symbols, miscorrected, uncorrectable and overlap stalls, then the
               dropped-packet count, each as lower (32 bits) and upper (32 bits). The received counter
               must lie within the bounds, and for dropped packets the two are equal.
registers.mem  one line for each status packet in egress order, 26 digits: the number of allowed pairs
               (8 bits, 1 to 4), then four pairs of WINDOW (8 bits) and STATUS_INTERVAL (16 bits), the
               unused ones 0. Bits 39..32 and 31..16 of the status header must equal one of the pairs.
               The last line has bit 7 of its first byte set and carries no pair.
run.mem        32-bit words: ingress lines, egress lines (both counting the end-of-list line), status
               packets, ENGINES, the first row sequence number, the cycle of the mid-run event, its
               length in cycles and the number of further events of the same kind, followed by the
               cycle and length of each further event.
=============  ========================================================================================

Rows are placed so that the last word of every row is offered in a cycle a with a mod 16 = 8, and the
words of a packet in consecutive cycles, except where the finality run pauses inside a row packet.

Mid-run events
==============

==============  ==============================================================================================
run             event at run.mem word 5 (cycle R) for word 6 (length L) cycles
==============  ==============================================================================================
backpressure    egr_ready is low from core cycle R for L core cycles. Payload is compared, status is not.
core_reset      rst_core_n falls between the edges of cycle R and rises between the edges of cycle R + L. The
                model takes cycle R + L + 2 of the continuous count as the new cycle 0 and offers the first
                word after the reset in that cycle. Words of the packet cut by the reset are not listed. A
                further reset of 3 cycles falls inside an egress row packet. Rows that may still be on their
                way to the host at that reset carry flag bit 3, and the bench takes the first packet of the
                restarted core after them.
host_reset      rst_host_n falls at about core cycle R and rises L core cycles later. Rows that can be in the
                egress FIFO then carry flag bit 3 on every word, and the bench aligns on the row sequence
                number of the next header it sees.
==============  ==============================================================================================

Status bounds
=============

The model runs every case three times, with each decode released (no longer in flight) at its tick plus
62 cycles, at the earliest that its outcome allows (17 for clean, 33 for uncorrectable, 53 for the
others), and at values between the two (20, 48 and 58). The payload of every run is the same in all
three, which the generator checks. A status header is taken to enter the egress FIFO no earlier than 14
cycles after its row becomes final and no later than a drain model of the host at 1.0 GHz allows, plus
200 cycles, since egress reads have the lowest priority at the banks and wait behind the write-back. The lower bound counts events that all three runs place before the earliest sampling cycle,
the upper bound those that any of them places by the latest. An outcome counts between 15 and 62 cycles
after its tick. An overlap stall whose blocking decode could already have released under the earliest
release is counted as a possible decode in the upper bounds. In the window run only the payload, the
absence of miscorrected and uncorrectable decodes and a nonzero stall count are bounded, and in the
backpressure run only the dropped count.

A configuration write changes its register 2 cycles after it is accepted. For each status packet,
registers.mem lists every pair of WINDOW and STATUS_INTERVAL values that the registers hold in some cycle
from the earliest to the latest sampling cycle of any of the three runs, in the order in which they
occur. A write accepted after the latest sampling cycle of one status packet and at least 2 cycles
before the earliest of the next therefore leaves the next with a single pair, and the bench checks
it exactly. The pairs are checked in every run, the backpressure run included. A STATUS_INTERVAL write
applies to a row packet when it is accepted more than 8 cycles before the row can start. It does not
apply when it is accepted in or after the latest cycle in which the row's header can enter the FIFO,
taken as 8 or S(r) + 1 cycles after the row is final, whichever is later, and later while the FIFO is
full. The generator fails on a write between the two.

The wrap run (``python3 model/gen_cases.py --only wrap --output FOLDER``, also ``make bench-wrap``) is not
written here, since its 9,700 rows take 8 MB of vectors. It is the same kind of run as workload, at a symbol
error rate of 5e-3 with at most 8 errors in a codeword, and passes the wrap of row numbers at 9,600.

"""


def register_text(registers):
    if not registers:
        return ""
    names = [" or ".join("(%d, %d)" % register_pairs(word) for word in words) for words in registers]
    if len(set(names)) == 1 and len(registers[0]) == 1:
        window, interval = register_pairs(registers[0][0])
        return (" Word 0 of every status packet carries WINDOW = %d and STATUS_INTERVAL = %d."
                % (window, interval))
    return (" Word 0 of the status packets carries (WINDOW, STATUS_INTERVAL) = %s, in egress order."
            % ", ".join(names))


def run_table(summaries):
    lines = ["Runs", "====", ""]
    header = ("run", "rows", "egress rows", "status", "last offer", "decodes", "clean", "corrected",
              "symbols", "miscorrected", "uncorrectable", "stalls")
    table = [header]
    for s in summaries:
        table.append((s["name"], str(s["rows"]), str(s["egress rows"]), str(s["status packets"]),
                      str(s["last offer"]), str(s["decodes"]), str(s["counts"]["clean"]),
                      str(s["counts"]["corrected"]), str(s["symbols"]), str(s["counts"]["miscorrected"]),
                      str(s["counts"]["uncorrectable"]), str(s["stalls"])))
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table[1:]:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append("The counts are those of the model with the latest release, over the whole run including "
                 "the decodes after the last status packet. Rows counts completed rows, and last offer is "
                 "the cycle of the last ingress word.")
    lines.append("")
    for s in summaries:
        lines.append(s["name"])
        lines.append("-" * len(s["name"]))
        lines.append("")
        lines.append(s["description"])
        lines.append("")
        uncertain = s["uncertain"]
        text = ("%s The run has %d erroneous symbols and %.2f passes per codeword. Overlap stalls range from "
                "%d to %d over the three release timings, and %s of the latest-release run could be %s under "
                "an earlier release."
                % (s["error rate"], s["error symbols"], s["passes"],
                   min(v[1] for v in s["spread"].values()), max(v[1] for v in s["spread"].values()),
                   "no stall" if uncertain == 0 else "%d stall%s" % (uncertain, "s" if uncertain > 1 else ""),
                   "a decode" if uncertain <= 1 else "decodes"))
        if s["drops"]:
            text += " The ingress drops %d packets." % s["drops"]
        if s["unconfirmed"]:
            text += " %d egress rows have a confirmed mask with a column not set." % s["unconfirmed"]
        if s["missing"]:
            text += " %d rows may be lost to the host reset." % s["missing"]
        text += register_text(s["registers"])
        lines.append(text)
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the bench's test vectors from the reference model")
    parser.add_argument("--engines", type=int, default=2, choices=[2, 3, 4])
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("--only", nargs="*", help="runs to write (all by default)")
    arguments = parser.parse_args()

    names = arguments.only or list(RUNS)
    summaries = []
    for name in names:
        run = dict(RUNS, **LONG_RUNS)[name](arguments.engines)
        summary = generate(run, os.path.join(arguments.output, name))
        summaries.append(summary)
        print("%-14s rows %4d  egress %4d  status %2d  decodes %5d  clean %5d  corrected %5d  "
              "miscorrected %3d  uncorrectable %4d  stalls %3d (uncertain %d)"
              % (name, summary["rows"], summary["egress rows"], summary["status packets"], summary["decodes"],
                 summary["counts"]["clean"], summary["counts"]["corrected"], summary["counts"]["miscorrected"],
                 summary["counts"]["uncorrectable"], summary["stalls"], summary["uncertain"]))
    if not arguments.only:
        write_readme(summaries, arguments.engines, os.path.join(arguments.output, "README.rst"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
