import argparse
import os
import sys

from traffic import Stream, ROW_HEADER, config_word
from zipper import COLUMNS

STATUS_INTERVAL_ADDRESS = 1
RESET_INTERVAL = 64
FINAL_DISTANCE = 370
BUDGET_MARGIN = 20000


def main():
    parser = argparse.ArgumentParser(description="write the ingress words of a host stall load for the stall bench")
    parser.add_argument("--output", required=True, help="folder for ingress.mem and load.mem")
    parser.add_argument("--rows", type=int, default=800)
    parser.add_argument("--seed", type=int, default=4101)
    parser.add_argument("--rate", type=float, default=1e-2, help="symbol error rate")
    parser.add_argument("--limit", type=int, default=8, help="most errors in one codeword")
    parser.add_argument("--interval", type=int, help="STATUS_INTERVAL written ahead of the rows")
    arguments = parser.parse_args()

    stream = Stream(arguments.seed, arguments.rows)
    stream.random_errors(arguments.rate, range(arguments.rows), limit=arguments.limit)

    words = []
    interval = RESET_INTERVAL
    if arguments.interval is not None:
        interval = arguments.interval
        words.append((config_word(STATUS_INTERVAL_ADDRESS, interval), True))
    for row in range(arguments.rows):
        received = stream.received(row)
        words.append((ROW_HEADER, False))
        words += [(received[c], c == COLUMNS - 1) for c in range(COLUMNS)]

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "ingress.mem"), "w") as handle:
        for data, last in words:
            handle.write("%01x%016x\n" % (int(last), data))

    # rows leave once 370 newer rows have completed
    rows_out = arguments.rows - FINAL_DISTANCE
    status_out = rows_out // interval if interval else 0
    budget = 3 * 24 * arguments.rows + BUDGET_MARGIN
    with open(os.path.join(arguments.output, "load.mem"), "w") as handle:
        for value in (len(words), budget, rows_out, status_out):
            handle.write("%08x\n" % value)
    print("stall load: %d rows, %d words, %d error symbols, STATUS_INTERVAL %d"
          % (arguments.rows, len(words), stream.error_symbols(), interval))
    return 0


if __name__ == "__main__":
    sys.exit(main())
