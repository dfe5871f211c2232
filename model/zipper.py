import reed_solomon

COLUMNS = 15
PAYLOAD_COLUMNS = 13
DELAYS = [18 + 12 * c - 4 * (c % 3) for c in range(COLUMNS)]
OVERLAP = sorted(set([0] + DELAYS + [-d for d in DELAYS]))


def real_position(column, symbol):
    return 119 - 8 * column - symbol


def virtual_position(column, symbol):
    return 239 - 8 * column - symbol


def locate(position):
    # (virtual, column, symbol) of a codeword position
    if position < 120:
        return False, (119 - position) // 8, (119 - position) % 8
    return True, (239 - position) // 8, (239 - position) % 8


def assemble(real_words, virtual_words):
    received = bytearray(240)
    for c in range(COLUMNS):
        received[112 - 8 * c:120 - 8 * c] = real_words[c].to_bytes(8, "big")
        received[232 - 8 * c:240 - 8 * c] = virtual_words[c].to_bytes(8, "big")
    return received


def word_of(symbols):
    return int.from_bytes(bytes(symbols), "little")


class Encoder:
    def __init__(self):
        self.rows = []

    def virtual_words(self, n):
        return [self.rows[n - DELAYS[c]][c] if n - DELAYS[c] >= 0 else 0 for c in range(COLUMNS)]

    def encode(self, payload):
        n = len(self.rows)
        real = list(payload) + [0, 0]
        received = assemble(real, self.virtual_words(n))
        check = reed_solomon.parity(received)
        # degrees 15..8 are column 13 and degrees 7..0 column 14
        real[13] = word_of([check[15 - k] for k in range(8)])
        real[14] = word_of([check[7 - k] for k in range(8)])
        self.rows.append(real)
        return real

    def codeword(self, n, rows=None):
        rows = self.rows if rows is None else rows
        virtual = [rows[n - DELAYS[c]][c] if n - DELAYS[c] >= 0 else 0 for c in range(COLUMNS)]
        return assemble(rows[n], virtual)
