import argparse
import itertools
import sys

ROWS = 9600
COLUMNS = 15
DELAYS = [18 + 12 * c - 4 * (c % 3) for c in range(COLUMNS)]
OVERLAP = [0] + DELAYS + [-d for d in DELAYS]
WINDOW = 192
BOUNDARY_SEPARATION = 56


def shift(column, variant):
    if variant == "wrong":
        return 0
    return 4 if column >= 9 else 0


def bank(row, column, variant):
    group = (column % 4) % 3 if variant == "lanes" else column % 3
    return 8 * group + ((row + shift(column, variant)) % 8)


def address(row, column, variant):
    return 50 * (column // 3) + (row % 400) // 8


def flag_place(row, half, variant):
    if variant == "wrong":
        word = (row % 384) + 384 * half
    else:
        word = 2 * (row % 384) + half
    return word % 3, word // 3


def phase_offsets(variant):
    return [3, 2, 1, 0] if variant == "wrong" else [1, 0, 3, 2]


def base_row(newest):
    return newest - ((newest - 1) % 4)


def periodic(variant):
    for row in range(ROWS):
        for column in range(COLUMNS):
            if bank(row, column, variant) != bank((row + 8) % ROWS, column, variant):
                return "bank of row %d column %d is not periodic in 8 rows" % (row, column)
    return None


def reads_in_distinct_banks(variant):
    # decode rows match the phase modulo 4, and the bank depends on the row modulo 8
    problem = periodic(variant)
    if problem:
        return problem, 0
    cases = 0
    for cycle in range(16):
        for choice in range(16):
            reads = []
            for phase in range(4):
                column = (cycle - 4 * phase) % 16
                if column == 15:
                    continue
                row = phase + 4 * ((choice >> phase) & 1)
                reads.append((phase, "real", row, column, bank(row, column, variant)))
                virtual = (row - DELAYS[column]) % 8
                reads.append((phase, "virtual", virtual, column, bank(virtual, column, variant)))
            cases += 1
            banks = [r[4] for r in reads]
            if len(set(banks)) != len(banks):
                clash = [r for r in reads if banks.count(r[4]) > 1]
                return ("cycle %d of the frame, reads %s share a bank"
                        % (cycle, ", ".join("phase %d %s row%%8=%d column %d bank %d" % r for r in clash))), cases
    return None, cases


def codeword_spread(variant):
    worst = 0
    for n in range(ROWS):
        count = {}
        for column in range(COLUMNS):
            for row in (n, (n - DELAYS[column]) % ROWS):
                b = bank(row, column, variant)
                count[b] = count.get(b, 0) + 1
        most = max(count.values())
        worst = max(worst, most)
        if most > 3:
            b = max(count, key=count.get)
            return "codeword %d has %d words in bank %d" % (n, most, b), worst
    return None, worst


def sweep_slots(base, frames, offsets):
    for j in range(frames):
        for phase in range(4):
            yield base - offsets[phase] - 4 * j, 16 * j + 4 * phase


def separation_within_sweep(variant):
    offsets = phase_offsets(variant)
    smallest = None
    for base in range(401, 801, 4):
        slots = {}
        for row, tick in sweep_slots(base, WINDOW // 4 + 1, offsets):
            if row in slots:
                return "codeword %d appears twice in the sweep from base %d" % (row, base), smallest
            slots[row] = tick
        for row, tick in slots.items():
            for delta in DELAYS:
                other = slots.get(row + delta)
                if other is None:
                    continue
                gap = abs(other - tick)
                if smallest is None or gap < smallest[0]:
                    smallest = (gap, base, row, row + delta)
    if smallest[0] < 72:
        return ("codewords %d and %d start %d cycles apart in the sweep from base %d"
                % (smallest[2], smallest[3], smallest[0], smallest[1])), smallest
    return None, smallest


def separation_across_sweeps(variant):
    # the old sweep's last frame J-1 has phase-1 row top; at most one row completes per frame
    offsets = phase_offsets(variant)
    smallest = None
    depth = WINDOW // 4 + 2
    for top in range(201, 601, 4):
        for newest in range(top + 180, top + 200):
            low = newest - WINDOW + 1
            rows_last = [top - offsets[p] for p in range(4)]
            rows_after = [r - 4 for r in rows_last]
            if not all(r < low for r in rows_after):
                continue
            if max(rows_last) < low - 1:
                continue
            base = base_row(newest)
            old = []
            for i in range(depth):
                for phase in range(4):
                    row = top - offsets[phase] - 4 * i
                    if row >= newest - WINDOW - i:
                        old.append((row, -16 * (1 + i) + 4 * phase))
            new = []
            for j in range(depth):
                for phase in range(4):
                    row = base - offsets[phase] - 4 * j
                    if row >= low:
                        new.append((row, 16 * j + 4 * phase))
            new_rows = {}
            for row, tick in new:
                new_rows.setdefault(row, []).append(tick)
            for row, tick in old:
                for delta in OVERLAP:
                    for other in new_rows.get(row + delta, ()):
                        gap = other - tick
                        if smallest is None or gap < smallest[0]:
                            smallest = (gap, top, newest, base, row, row + delta)
    if smallest[0] < BOUNDARY_SEPARATION:
        return ("old sweep's last frame up to row %d, newest row %d, new base %d: codewords %d and %d start %d cycles apart"
                % (smallest[1], smallest[2], smallest[3], smallest[4], smallest[5], smallest[0])), smallest
    return None, smallest


def flag_map(flags, variant):
    used = {}
    for row in range(384):
        places = [flag_place(row, half, flags) for half in (0, 1)]
        if places[0][0] == places[1][0]:
            return "flag words of row %d are both in flag bank %d" % (row, places[0][0])
        for half, place in enumerate(places):
            if place[1] > 255:
                return "flag word %d of row %d has address %d" % (half, row, place[1])
            if place in used:
                return "flag word %d of row %d collides with %s" % (half, row, used[place])
            used[place] = "row %d word %d" % (row, half)
    if len(used) != 768:
        return "flag ring uses %d flag words" % len(used)
    if ROWS % 384:
        return "row numbers do not wrap on the flag ring"
    placed = {}
    for row in range(400):
        for column in range(COLUMNS):
            place = (bank(row, column, variant), address(row, column, variant))
            if not (0 <= place[0] < 24 and 0 <= place[1] < 250):
                return "row %d column %d maps outside the banks: %s" % (row, column, place)
            if place in placed:
                return "row %d column %d collides with %s" % (row, column, placed[place])
            placed[place] = "row %d column %d" % (row, column)
    if ROWS % 400:
        return "row numbers do not wrap on the data banks"
    return None


def busiest_bank(variant, window):
    # the most cycles of any window in which one data bank serves decode reads, with two phases reading in each of two
    # frames, as with two engines, over every choice of phases and row residues
    def busy(phases, residues):
        cycles = {}
        for cycle in range(16):
            for phase in phases:
                column = (cycle - 4 * phase) % 16
                if column == 15:
                    continue
                row = residues[phase]
                for place in (bank(row, column, variant), bank(row - DELAYS[column], column, variant)):
                    cycles.setdefault(place, set()).add(cycle)
        return cycles

    choices = [[phase + 4 * ((choice >> phase) & 1) for phase in range(4)] for choice in range(16)]
    pairs = list(itertools.combinations(range(4), 2))
    worst = 0
    for phases_first in pairs:
        for phases_second in pairs:
            for first in choices:
                for second in choices:
                    early = busy(phases_first, first)
                    late = busy(phases_second, second)
                    for place in range(24):
                        marks = [cycle in early.get(place, ()) for cycle in range(16)]
                        marks += [cycle in late.get(place, ()) for cycle in range(16)]
                        worst = max(worst, max(sum(marks[i:i + window]) for i in range(len(marks) - window + 1)))
    return worst


def free_after_decision(variant):
    # the fewest cycles from t + 52 to t + 62 that the decode reads leave in a bank holding words of the decode of tick
    # t, by the number of its words there. only the decodes of ticks t + 40, t + 48 and t + 56 read banks of its
    # parity then, and each may take either row residue of its phase, as after a new sweep
    fewest = {}
    for phase in range(4):
        for bit in (0, 1):
            row = phase + 4 * bit
            held = {}
            for column in range(COLUMNS):
                for place in (bank(row, column, variant), bank(row - DELAYS[column], column, variant)):
                    held[place] = held.get(place, 0) + 1
            later = [(40, (phase + 2) % 4), (48, phase), (56, (phase + 2) % 4)]
            for bits in itertools.product((0, 1), repeat=len(later)):
                busy = {}
                for (offset, other), choice in zip(later, bits):
                    other_row = other + 4 * choice
                    for column in range(COLUMNS):
                        for place in (bank(other_row, column, variant),
                                      bank(other_row - DELAYS[column], column, variant)):
                            busy.setdefault(place, set()).add(offset + column)
                for place, count in held.items():
                    free = sum(1 for cycle in range(52, 63) if cycle not in busy.get(place, ()))
                    fewest[count] = min(fewest.get(count, free), free)
    return fewest

def main():
    parser = argparse.ArgumentParser(description="enumerate the bank map, schedule and flag map properties")
    parser.add_argument("--map", choices=["spec", "wrong", "lanes"], default="spec",
                        help="wrong: s(c) = 0 for every column; lanes: bank groups by column mod 4")
    parser.add_argument("--offsets", choices=["spec", "wrong"], default="spec")
    parser.add_argument("--flags", choices=["spec", "wrong"], default="spec")
    arguments = parser.parse_args()

    failures = 0

    problem, cases = reads_in_distinct_banks(arguments.map)
    if problem:
        print("(a) FAIL reads of one cycle: %s" % problem)
        failures += 1
    else:
        print("(a) pass: the 8 reads of every cycle use 8 banks (%d cases of cycle and row residues)" % cases)

    problem, worst = codeword_spread(arguments.map)
    if problem:
        print("(b) FAIL codeword spread: %s" % problem)
        failures += 1
    else:
        print("(b) pass: every codeword of rows 0 to %d has at most %d words in a bank" % (ROWS - 1, worst))

    problem, within = separation_within_sweep(arguments.offsets)
    if problem:
        print("(c) FAIL within a sweep: %s" % problem)
        failures += 1
    else:
        print("(c) pass: sharing codewords start at least %d cycles apart within a sweep (codewords %d and %d)"
              % (within[0], within[2], within[3]))
    problem, across = separation_across_sweeps(arguments.offsets)
    if problem:
        print("(c) FAIL across a sweep boundary: %s" % problem)
        failures += 1
    else:
        print("(c) pass: sharing codewords start at least %d cycles apart across a sweep boundary at W = %d "
              "(old sweep's last frame up to row %d, newest row %d, new base %d)"
              % (across[0], WINDOW, across[1], across[2], across[3]))

    problem = flag_map(arguments.flags, arguments.map)
    if problem:
        print("(d) FAIL maps: %s" % problem)
        failures += 1
    else:
        print("(d) pass: flag words of a row in two flag banks, 384 rows on 3 x 256 flag words, "
              "400 rows on 24 x 250 data words, all without collision")

    # a figure for the write-back's share of the banks, not a property
    print("(e) figure: with two engines the decode reads take one data bank in at most %d of any 12 consecutive cycles "
          "and %d of any 6" % (busiest_bank(arguments.map, 12), busiest_bank(arguments.map, 6)))
    fewest = free_after_decision(arguments.map)
    print("(f) figure: from t + 52 to t + 62 the decode reads leave at least %s free cycles in a bank that holds "
          "words of the decode of tick t" % ", ".join("%d (%d words there)" % (fewest[count], count)
                                                    for count in sorted(fewest, reverse=True)))

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
