POLYNOMIAL = 0x11D

EXP = [0] * 512
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def divide(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def inverse(a):
    return divide(1, a)


def alpha(exponent):
    return EXP[exponent % 255]


def evaluate(polynomial, x):
    # coefficients in ascending degree
    result = 0
    for coefficient in reversed(polynomial):
        result = multiply(result, x) ^ coefficient
    return result


def poly_multiply(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= multiply(a, b)
    return result


def degree(polynomial):
    for index in range(len(polynomial) - 1, -1, -1):
        if polynomial[index]:
            return index
    return -1


def solve(matrix, vector):
    # gaussian elimination over GF(2^8); returns None when singular
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inverse(rows[column][column])
        rows[column] = [multiply(scale, x) for x in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [x ^ multiply(factor, y) for x, y in zip(rows[r], rows[column])]
    return [rows[i][size] for i in range(size)]
