from field import EXP, LOG, alpha, multiply, divide, evaluate, poly_multiply, degree, solve

LENGTH = 240
PARITY = 16
T = 8

GENERATOR = [1]
for root in range(PARITY):
    GENERATOR = poly_multiply(GENERATOR, [alpha(root), 1])


def _syndrome_table():
    # entry [position][value] packs the 16 syndrome terms of one symbol, S_i in byte i
    table = []
    for position in range(LENGTH):
        row = [0] * 256
        for value in range(1, 256):
            packed = 0
            for i in range(PARITY):
                packed |= EXP[(LOG[value] + i * position) % 255] << (8 * i)
            row[value] = packed
        table.append(row)
    return table


SYNDROME_TABLE = _syndrome_table()


def packed_syndromes(received):
    packed = 0
    table = SYNDROME_TABLE
    for position, value in enumerate(received):
        if value:
            packed ^= table[position][value]
    return packed


def unpack(packed):
    return [(packed >> (8 * i)) & 0xFF for i in range(PARITY)]


def parity(received):
    # remainder of the message part (degrees 16 and up) divided by the generator
    remainder = list(received[PARITY:])
    message = [0] * PARITY + remainder
    for top in range(LENGTH - 1, PARITY - 1, -1):
        coefficient = message[top]
        if coefficient == 0:
            continue
        for i in range(PARITY + 1):
            message[top - PARITY + i] ^= multiply(coefficient, GENERATOR[i])
    return message[:PARITY]


def berlekamp_massey(syndrome):
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            discrepancy ^= multiply(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = divide(discrepancy, last_discrepancy)
        updated = list(locator)
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= multiply(factor, previous[i])
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


class Decode:
    __slots__ = ("clean", "correctable", "corrections", "length", "locator_degree", "roots")

    def __init__(self):
        self.clean = False
        self.correctable = False
        self.corrections = []
        self.length = 0
        self.locator_degree = 0
        self.roots = 0


def decode(received):
    result = Decode()
    packed = packed_syndromes(received)
    if packed == 0:
        result.clean = True
        return result
    return decode_syndromes(unpack(packed), result)


def decode_syndromes(syndrome, result=None):
    if result is None:
        result = Decode()
    locator, length = berlekamp_massey(syndrome)
    result.length = length
    result.locator_degree = degree(locator)
    if length > T or result.locator_degree != length:
        return result
    locator = locator[:T + 1]
    evaluator = [0] * PARITY
    for i in range(PARITY):
        if syndrome[i]:
            for j in range(min(T, PARITY - 1 - i) + 1):
                evaluator[i + j] ^= multiply(syndrome[i], locator[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, T + 1)]
    corrections = []
    for position in range(LENGTH):
        inverse_root = alpha(-position)
        if evaluate(locator, inverse_root) == 0:
            slope = evaluate(derivative, inverse_root)
            if slope == 0:
                # only a repeated root has no slope, and it leaves too few roots to correct
                corrections.append((position, 0))
                continue
            numerator = multiply(alpha(position), evaluate(evaluator, inverse_root))
            corrections.append((position, divide(numerator, slope)))
    result.roots = len(corrections)
    if result.roots != result.locator_degree:
        return result
    result.correctable = True
    result.corrections = corrections
    return result


def weight_codeword(positions, fixed_value=1):
    # codeword supported on len(positions) = 17 positions, first one fixed
    unknown = positions[1:]
    matrix = [[alpha(i * p) for p in unknown] for i in range(PARITY)]
    vector = [multiply(fixed_value, alpha(i * positions[0])) for i in range(PARITY)]
    values = solve(matrix, vector)
    if values is None:
        raise ValueError("singular system")
    word = [0] * LENGTH
    word[positions[0]] = fixed_value
    for p, v in zip(unknown, values):
        word[p] = v
    return word


def pattern_for_syndromes(positions, target):
    # error values on 16 positions that give the 16 target syndromes
    matrix = [[alpha(i * p) for p in positions] for i in range(PARITY)]
    values = solve(matrix, target)
    if values is None:
        raise ValueError("singular system")
    pattern = [0] * LENGTH
    for p, v in zip(positions, values):
        pattern[p] = v
    return pattern
