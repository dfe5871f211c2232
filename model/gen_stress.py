import argparse
import os
import sys
from collections import namedtuple

import zipper
from traffic import Stream, ROW_HEADER, config_word, weight_17_pattern
from zipper import COLUMNS, DELAYS, real_position, virtual_position

STATUS_INTERVAL_ADDRESS = 1
FINAL_DISTANCE = 370
ERROR_BLOCK = 250
PACKET_WORDS = 16
STATUS_WORDS = 5
HOST_PERIOD_NS = 1.0
CORE_PERIOD_NS = 0.714
BUDGET_MARGIN = 20000
WORDS = [(is_virtual, column) for is_virtual in (False, True) for column in range(COLUMNS)]

# spacing is the least number of cycles from one row header to the next, 0 for the port's full rate.
# ready is the host's share of egress cycles in percent. clean is the number of leading rows without errors, and
# columns the real words of every later row that carry one error each. the triple shape adds words of the other
# columns, drawn for each row, up to 8
Load = namedtuple("Load", "seed rows spacing ready interval rates gap shape clean columns", defaults=(0, ()))

# few seeds of the full and paced shapes break the flight bound on release 2.1, and these were picked as two that do.
# the triple and sparse seeds were picked as ones that break it at two, three and four engines on the RTL of commit
# 1843c41, and the close seed as one that breaks it at two and four, since no seed of 256 broke it at three there
LOADS = {
    "full": Load(8103, 2400, 0, 97, 2, (0.03, 0.045), (7, 15), "miscorrection"),
    "paced": Load(8207, 2400, 26, 97, 2, (0.04, 0.06), (7, 15), "miscorrection"),
    "banked": Load(9300, 2400, 0, 97, 2, (), None, "banked"),
    "columns": Load(9400, 1592, 0, 97, 2, (), None, "eight-word", 392, tuple(range(7, 15))),
    "shared": Load(9500, 1592, 0, 97, 2, (), None, "eight-word", 392, (2, 5, 8, 10, 11, 12, 13, 14)),
    "triple": Load(8140, 1592, 37, 97, 2, (), None, "triple", 392, (0, 3, 6)),
    "sparse": Load(8202, 1592, 40, 97, 2, (), None, "triple", 392, (0, 3, 6)),
    "close": Load(8311, 1592, 26, 97, 2, (), None, "triple", 392, (0, 3, 6)),
}


def word_position(is_virtual, column, symbol):
    return virtual_position(column, symbol) if is_virtual else real_position(column, symbol)


def miscorrection(rng):
    # a weight-17 codeword split into 9 errors and 8 positions that the decoder takes as corrections
    while True:
        words = rng.sample(WORDS, 8)
        others = [word_position(v, c, rng.randrange(8)) for v, c in words]
        taken = {word_position(v, c, k) for v, c in words for k in range(8)}
        errors = rng.sample([p for p in range(240) if p not in taken], 9)
        try:
            pattern, _ = weight_17_pattern(rng, errors, others)
        except ValueError:
            continue
        return pattern


def banked_columns(rng):
    # real columns k, k + 3 and k + 6 of a row share a data bank, so 8 words fill two such banks and part of a third
    groups = [[k, k + 3, k + 6] for k in range(3)]
    rng.shuffle(groups)
    return groups[0] + groups[1] + rng.sample(groups[2], 2)


def build(load):
    stream = Stream(load.seed, load.rows)
    rng = stream.random
    targets = []

    # every d(c) is 2 modulo 4, so no codeword holds errors of two rows that are 0 or 1 modulo 4, and the 8 errors of
    # each such row stay correctable
    if load.shape == "banked":
        for n in range(load.rows):
            if n % 4 in (0, 1):
                for column in banked_columns(rng):
                    stream.add(n, column, rng.randrange(8), rng.randrange(1, 256))
                targets.append(n)

    # the clean rows fill the buffer, so the rows with errors arrive at the rate that egress allows
    if load.shape == "eight-word":
        for n in range(load.clean, load.rows):
            for column in load.columns:
                stream.add(n, column, rng.randrange(8), rng.randrange(1, 256))
            targets.append(n)

    # columns 0, 3 and 6 of a row share a data bank, and the other 5 words are drawn for each row
    if load.shape == "triple":
        others = [c for c in range(COLUMNS) if c not in load.columns]
        for n in range(load.clean, load.rows):
            for column in list(load.columns) + rng.sample(others, 8 - len(load.columns)):
                stream.add(n, column, rng.randrange(8), rng.randrange(1, 256))
            targets.append(n)

    # miscorrections first, so that random errors fall around them
    if load.shape == "miscorrection":
        n = max(DELAYS) + rng.randint(*load.gap)
        while n < load.rows:
            stream.add_codeword_pattern(n, miscorrection(rng))
            targets.append(n)
            n += rng.randint(*load.gap)

    if load.rates:
        for index, first in enumerate(range(0, load.rows, ERROR_BLOCK)):
            rate = load.rates[index % len(load.rates)]
            stream.random_errors(rate, range(first, min(load.rows, first + ERROR_BLOCK)))

    words = [(config_word(STATUS_INTERVAL_ADDRESS, load.interval), True)]
    for row in range(load.rows):
        received = stream.received(row)
        words.append((ROW_HEADER, False))
        words += [(received[c], c == COLUMNS - 1) for c in range(COLUMNS)]
    return words, stream, targets


def budget(load):
    # twice the time of the slower of ingress and egress at the host's share
    row_words = zipper.PAYLOAD_COLUMNS + 1 + STATUS_WORDS / load.interval
    egress = row_words * HOST_PERIOD_NS / (load.ready / 100) / CORE_PERIOD_NS
    per_row = max(load.spacing, PACKET_WORDS, egress)
    return int(2 * per_row * load.rows) + BUDGET_MARGIN


def write(load, folder):
    words, stream, targets = build(load)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "ingress.mem"), "w") as handle:
        for data, last in words:
            handle.write("%01x%016x\n" % (int(last), data))

    # rows leave once 370 newer rows have completed
    rows_out = load.rows - FINAL_DISTANCE
    settings = [len(words), load.spacing, load.ready, budget(load), rows_out, rows_out // load.interval]
    with open(os.path.join(folder, "load.mem"), "w") as handle:
        for value in settings:
            handle.write("%08x\n" % value)
    return words, stream, targets


def main():
    parser = argparse.ArgumentParser(description="write the ingress words of a stress load for the stress bench")
    parser.add_argument("--load", required=True, choices=sorted(LOADS))
    parser.add_argument("--output", required=True, help="folder for ingress.mem and load.mem")
    parser.add_argument("--seed", type=int, help="another seed of the errors, in place of the load's own")
    arguments = parser.parse_args()

    load = LOADS[arguments.load]
    if arguments.seed is not None:
        load = load._replace(seed=arguments.seed)
    words, stream, targets = write(load, arguments.output)
    print("%s: %d rows, %d words, spacing %d, host ready %d%%, %d error symbols, %d %s codewords"
          % (arguments.load, load.rows, len(words), load.spacing, load.ready, stream.error_symbols(),
             len(targets), load.shape))
    return 0


if __name__ == "__main__":
    sys.exit(main())
