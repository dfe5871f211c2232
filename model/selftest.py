import argparse
import random
import sys

import block
import reed_solomon
import traffic
import zipper
from field import alpha, degree
from reed_solomon import LENGTH, PARITY

failures = []
passes = []


def check(condition, text):
    print("%s %s" % ("pass" if condition else "FAIL", text))
    (passes if condition else failures).append(text)


def random_codeword(rng):
    word = [rng.randrange(256) for _ in range(LENGTH)]
    word[:PARITY] = reed_solomon.parity(word)
    return word


def corrupt(rng, word, count):
    received = list(word)
    for position in rng.sample(range(LENGTH), count):
        received[position] ^= rng.randrange(1, 256)
    return received


def apply(received, result):
    fixed = list(received)
    for position, value in result.corrections:
        fixed[position] ^= value
    return fixed


def test_decoder(rng, trials):
    for errors in range(0, 9):
        good = 0
        for _ in range(trials):
            word = random_codeword(rng)
            received = corrupt(rng, word, errors)
            result = reed_solomon.decode(received)
            if errors == 0:
                good += result.clean
            else:
                good += result.correctable and apply(received, result) == word and \
                    len(result.corrections) == errors
        check(good == trials, "%d errors: %d of %d codewords decode back" % (errors, good, trials))
    for errors in (9, 10, 12, 16, 40):
        flagged = 0
        for _ in range(trials):
            received = corrupt(rng, random_codeword(rng), errors)
            result = reed_solomon.decode(received)
            flagged += not result.correctable and not result.clean
        check(flagged >= 0.98 * trials, "%d errors: %d of %d codewords flagged uncorrectable" % (errors, flagged, trials))


def test_rejected_syndromes(rng):
    syndrome = [0] + [1] * (PARITY - 1)
    locator, length = reed_solomon.berlekamp_massey(syndrome)
    result = reed_solomon.decode_syndromes(syndrome)
    check(locator[:2] == [1, 1] and degree(locator) == 1 and length == 2 and not result.correctable,
          "S0 = 0, S1..S15 = 1 gives Lambda = 1 + x, L = 2 and is uncorrectable")
    for errors in (1, 2, 3, 5, 7):
        rejected = 0
        for _ in range(50):
            positions = rng.sample(range(LENGTH), errors)
            syndrome = traffic.perturbed_syndromes(rng, positions, first_zero=False)
            result = reed_solomon.decode_syndromes(syndrome)
            rejected += (not result.correctable and result.length == errors + 1
                         and result.locator_degree == errors)
        check(rejected == 50, "%d errors with S0 changed: L = %d, deg Lambda = %d, uncorrectable in %d of 50"
              % (errors, errors + 1, errors, rejected))


def test_weight_17(rng):
    good = 0
    for _ in range(20):
        positions = rng.sample(range(LENGTH), 17)
        word = reed_solomon.weight_codeword(positions, rng.randrange(1, 256))
        good += reed_solomon.packed_syndromes(word) == 0 and sum(1 for v in word if v) == 17
    check(good == 20, "weight-17 codewords on 17 chosen positions: %d of 20" % good)


def test_encoder(rng):
    stream = traffic.Stream(rng.randrange(1 << 30), 420)
    clean = all(reed_solomon.packed_syndromes(stream.encoder.codeword(n)) == 0 for n in range(420))
    check(clean, "zipper encoder: codewords 0 to 419 have zero syndromes")
    parity_degrees = sorted(zipper.real_position(c, k) for c in (13, 14) for k in range(8))
    check(parity_degrees == list(range(16)), "parity columns 13 and 14 sit at degrees 15 to 0")


def simulate(engines, stream, rows, release=block.LATEST_RELEASE, window=None):
    schedule = traffic.Schedule()
    if window is not None:
        schedule.config(0, window, 0)
    traffic.paced_rows(schedule, stream, 0, rows, 24, traffic.CYCLES_PER_ROW_AT_52)
    model = block.Block(engines, release)
    model.run(schedule.items, schedule.items[-1][0] + 2000)
    return model


def test_block(rng):
    rows = 430
    stream = traffic.Stream(11, rows)
    stream.random_errors(0.03, range(rows), limit=8)
    payloads = {}
    for engines in (2, 3, 4):
        model = simulate(engines, stream, rows)
        packets = [p for p in model.egress if isinstance(p, block.RowPacket)]
        exact = all(p.words[1:] == stream.rows[p.row][:zipper.PAYLOAD_COLUMNS] for p in packets)
        check(len(packets) == rows - 370 and exact,
              "ENGINES = %d: rows 0 to %d leave with the transmitted payload" % (engines, rows - 371))
        confirmed = all((p.header >> 45) & 0x7FFF == 0x7FFF for p in packets)
        check(confirmed, "ENGINES = %d: every column of every row confirmed" % engines)
        payloads[engines] = model
        served = {}
        for d in model.decodes:
            served.setdefault(d.codeword, 0)
            served[d.codeword] += 1
        check(all(d.engine < engines for d in model.decodes), "ENGINES = %d: decodes use engines 0 to %d"
              % (engines, engines - 1))
        starts = {}
        clash = False
        for d in model.decodes:
            if d.tick - starts.get(d.engine, -100) < 16:
                clash = True
            starts[d.engine] = d.tick
        check(not clash, "ENGINES = %d: an engine starts at most one decode in 16 cycles" % engines)
        wrong_row = [d for d in model.decodes if d.codeword % 4 != (d.tick % 16) // 4]
        check(not wrong_row, "ENGINES = %d: every decode's row matches its tick's phase" % engines)

    garbage = traffic.Stream(13, 300)
    garbage.random_errors(0.2, range(300))
    busy = simulate(3, garbage, 300, window=20)
    misplaced = [e for e in busy.no_engine if not (e[1] % 4 == 0 and e[2] == 0 and e[0] % 16 == 0)]
    check(busy.no_engine and not misplaced,
          "ENGINES = 3: a served tick finds no free engine only in phase 0 of the first frame of a "
          "sweep whose unserved phase moved from 0 to 3 (%d such ticks)" % len(busy.no_engine))

    small = simulate(3, stream, rows, window=4)
    check(len(small.stalls) > 0, "WINDOW = 4 forces overlap stalls (%d)" % len(small.stalls))
    packets = [p for p in small.egress if isinstance(p, block.RowPacket)]
    check(len(packets) == rows - 370, "WINDOW = 4: rows 0 to %d leave" % (rows - 371))


def test_anchor(rng):
    rows = 430
    stream = traffic.Stream(12, rows)
    target = 5
    errors = traffic.real_positions([12, 13, 14])[:9]
    others = traffic.virtual_positions([0])
    pattern, _ = traffic.weight_17_pattern(rng, errors, others)
    stream.add_codeword_pattern(target, pattern)
    model = simulate(3, stream, rows)
    outcomes = [d.outcome for d in model.decodes if d.codeword == target]
    check(outcomes and outcomes[0] == "miscorrected",
          "a false correction of codeword %d on virtual words before row 0 is discarded (%s)"
          % (target, ", ".join(outcomes[:4])))
    packets = [p for p in model.egress if isinstance(p, block.RowPacket)]
    exact = all(p.words[1:] == stream.rows[p.row][:zipper.PAYLOAD_COLUMNS] for p in packets)
    check(exact, "the rows leave with the transmitted payload after the discarded correction")


def test_base_rows():
    expected = {0: -3, 1: 1, 2: 1, 4: 1, 5: 5, 8: 5, 9: 9}
    check(all(block.base_row(n) == b for n, b in expected.items()), "sweep base is the largest row <= N with B mod 4 = 1")
    check(block.unserved(3, 0) == (3,) and block.unserved(3, 3) == (0,) and block.unserved(2, 1) == (0, 2),
          "unserved phases follow the sweep number")
    check([block.clamp_window(v) for v in (0, 3, 4, 100, 192, 193, 255, 0x1C0)] == [4, 4, 4, 100, 192, 192, 192, 192],
          "WINDOW values below 4 act as 4 and above 192 as 192")


def break_decoder(name):
    original = reed_solomon.decode_syndromes

    if name == "degree-rule":
        def skip_degree_rule(syndrome, result=None):
            result = original(syndrome, result)
            if not result.correctable and result.length <= 8:
                locator, _ = reed_solomon.berlekamp_massey(syndrome)
                result.correctable = True
                result.corrections = [(p, 1) for p in range(LENGTH)
                                      if reed_solomon.evaluate(locator, alpha(-p)) == 0]
            return result
        reed_solomon.decode_syndromes = skip_degree_rule
    elif name == "forney":
        def shifted_values(syndrome, result=None):
            result = original(syndrome, result)
            result.corrections = [(p, reed_solomon.multiply(v, alpha(p))) for p, v in result.corrections]
            return result
        reed_solomon.decode_syndromes = shifted_values


def main():
    parser = argparse.ArgumentParser(description="check the reference model against its encoder")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--break", dest="fault", choices=["degree-rule", "forney"],
                        help="run with a deliberately broken decoder, which must fail")
    arguments = parser.parse_args()
    if arguments.fault:
        break_decoder(arguments.fault)
    rng = random.Random(2024)

    test_decoder(rng, arguments.trials)
    test_rejected_syndromes(rng)
    test_weight_17(rng)
    test_encoder(rng)
    test_base_rows()
    test_block(rng)
    test_anchor(rng)

    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
