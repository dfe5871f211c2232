import reed_solomon
from zipper import COLUMNS, PAYLOAD_COLUMNS, DELAYS, OVERLAP, assemble, locate

ROW_LATENCY = 64
FINAL_DISTANCE = 370
FLAG_RING = 384
PHASE_OFFSET = [1, 0, 3, 2]
WINDOW_RESET = 192
STATUS_INTERVAL_RESET = 64
INTERVAL_ARRIVAL = 8
REGISTER_DELAY = 2

# cycles after the tick through which a decode stays in flight, per outcome
LATEST_RELEASE = {"clean": 62, "corrected": 62, "miscorrected": 62, "uncorrectable": 62}
EARLIEST_RELEASE = {"clean": 17, "corrected": 53, "miscorrected": 53, "uncorrectable": 33}
MIXED_RELEASE = {"clean": 20, "corrected": 58, "miscorrected": 58, "uncorrectable": 48}
EARLIEST_OUTCOME = 15

# egress timing estimates, in core cycles
HOST_PERIOD = 1.4
FIFO_DEPTH = 16
CROSSING = 6
HEADER_LATENCY = 8
SAMPLE_MARGIN = 200


class Ambiguous(Exception):
    pass


def clamp_window(value):
    value &= 0xFF
    return min(max(value, 4), 192)


def status_word(sequence, window, interval):
    return (2 << 60) | (window << 32) | (interval << 16) | (sequence & 0xFFFF)


def flag_grant(row):
    # S(r) for the flag reads of the row's header
    reads = 16 if row < 8 else 6 if row < 18 else 5 if row < 20 else 1
    if reads == 1:
        return 4
    return reads + 6 if reads <= 10 else reads + 12


def unserved(engines, sweep):
    if engines == 4:
        return ()
    if engines == 3:
        return (3 - sweep % 4,)
    return (1, 3) if sweep % 2 == 0 else (0, 2)


def base_row(newest):
    return newest - ((newest - 1) % 4)


class Decode:
    __slots__ = ("tick", "codeword", "engine", "outcome", "symbols", "release")


class RowPacket:
    __slots__ = ("row", "header", "words", "final", "fast_start", "slow_start",
                 "fast_first", "slow_last_taken", "leave")


class StatusPacket:
    __slots__ = ("after_row", "header", "sample_earliest", "sample_latest")


class Block:
    def __init__(self, engines, release=LATEST_RELEASE, host_blocks=(), writer_blocks=()):
        self.engines = engines
        self.release = release
        self.host_blocks = sorted(host_blocks)
        self.writer_blocks = sorted(writer_blocks)

        self.accepted = []
        self.completion = []
        self.buffer = {}
        self.drops = []
        self.decodes = []
        self.stalls = []
        self.uncertain_stalls = []
        self.no_engine = []
        self.last_decode = {}
        self.egress = []

        self.window_writes = []
        self.interval_writes = []
        self.clean_since = {}
        self.release_of = {}
        self.touch_until = {}
        self.first_frame = {}
        self.newest = None
        self.samples = {}
        self.sweep = None
        self.sweep_count = 0
        self.engine_start = [-10 ** 9] * engines

        self.fast_free = 0
        self.slow_written = []
        self.slow_taken = []
        self.egress_next = 0
        self.since_status = 0
        self.row_leave = []

    # ingress

    def run(self, words, end):
        pending = 0
        state = "idle"
        row_words = []
        completions = {}
        for t in range(end):
            row = completions.pop(t, None)
            if row is not None:
                self.newest = row
                self.clean_since.pop(row, None)
            if t % 16 == 8:
                self.sample(t)
            if t % 4 == 0:
                self.tick(t)
            self.advance_egress(t)

            if pending >= len(words) or words[pending][0] > t:
                continue
            if state == "idle" and not self.row_slot_free(t):
                continue
            _, data, last = words[pending]
            pending += 1
            self.accepted.append(t)
            if state == "discard":
                if last:
                    state = "idle"
            elif state == "idle":
                kind = data >> 60
                if kind == 1:
                    if last:
                        self.drops.append(t)
                    else:
                        state = "row"
                        row_words = []
                elif kind == 2:
                    if last:
                        self.configure(t, (data >> 52) & 0xFF, data & 0xFFFFFFFF)
                    else:
                        self.drops.append(t)
                        state = "discard"
                else:
                    self.drops.append(t)
                    if not last:
                        state = "discard"
            else:
                row_words.append(data)
                if len(row_words) < COLUMNS:
                    if last:
                        self.drops.append(t)
                        state = "idle"
                elif last:
                    row = len(self.completion)
                    self.completion.append(t + ROW_LATENCY)
                    self.buffer[row] = list(row_words)
                    completions[t + ROW_LATENCY] = row
                    state = "idle"
                else:
                    self.drops.append(t)
                    state = "discard"
        self.words_accepted = pending

    def row_slot_free(self, t):
        row = len(self.completion)
        if row < FLAG_RING:
            return True
        if row - FLAG_RING >= len(self.row_leave):
            return False
        return self.row_leave[row - FLAG_RING] < t

    def configure(self, t, address, value):
        if address == 0:
            self.window_writes.append((t, clamp_window(value)))
        elif address == 1:
            self.interval_writes.append((t, value & 0xFFFF))

    def registers_at(self, cycle):
        window = WINDOW_RESET
        interval = STATUS_INTERVAL_RESET
        for accepted, value in self.window_writes:
            if accepted + REGISTER_DELAY <= cycle:
                window = value
        for accepted, value in self.interval_writes:
            if accepted + REGISTER_DELAY <= cycle:
                interval = value
        return window, interval

    def status_words(self, status, earliest, latest):
        # word 0 for every pair of values that the registers hold in a cycle from earliest to latest
        pairs = [self.registers_at(earliest)]
        changes = sorted(accepted + REGISTER_DELAY for accepted, _ in self.window_writes + self.interval_writes)
        for cycle in changes:
            if earliest < cycle <= latest:
                pair = self.registers_at(cycle)
                if pair not in pairs:
                    pairs.append(pair)
        return [status_word(status.after_row + 1, window, interval) for window, interval in pairs]

    # schedule

    def sample(self, t):
        frame = (t + 8) // 16
        window = WINDOW_RESET
        for accepted, value in self.window_writes:
            if accepted + 4 <= t:
                window = value
        previous = self.samples.get(frame - 1, (None, None))[0]
        self.samples[frame] = (self.newest, window)
        if self.newest is not None:
            low = -1 if previous is None else previous
            for row in range(low + 1, self.newest + 1):
                self.first_frame[row] = frame

    def tick(self, t):
        frame, phase = t // 16, (t % 16) // 4
        newest, window = self.samples.get(frame, (None, None))
        if newest is None:
            return
        low = max(0, newest - window + 1)
        if phase == 0:
            restart = self.sweep is None
            if not restart:
                base, start, _ = self.sweep
                j = frame - start
                restart = all(base - offset - 4 * j < low for offset in PHASE_OFFSET)
            if restart:
                self.sweep = (base_row(newest), frame, self.sweep_count)
                self.sweep_count += 1
        if self.sweep is None:
            return
        base, start, sweep = self.sweep
        n = base - PHASE_OFFSET[phase] - 4 * (frame - start)

        if phase in unserved(self.engines, sweep):
            return
        engine = next((e for e in range(self.engines) if self.engine_start[e] <= t - 16), None)
        if engine is None:
            self.no_engine.append((t, sweep, frame - start))
            return
        if n < low or n > newest:
            return
        if self.clean_since.get(n, t + 1) <= t:
            return
        blockers = [self.last_decode[n + delta] for delta in OVERLAP
                    if self.release_of.get(n + delta, -1) >= t]
        if blockers:
            self.stalls.append(t)
            if all(t > b.tick + EARLIEST_RELEASE[b.outcome] and not (b.codeword == n and b.outcome == "clean")
                   for b in blockers):
                self.uncertain_stalls.append(t)
            return

        self.engine_start[engine] = t
        self.start_decode(t, n, engine)

    def start_decode(self, t, n, engine):
        real = self.buffer[n]
        virtual = [self.buffer[n - DELAYS[c]][c] if n - DELAYS[c] >= 0 else 0 for c in range(COLUMNS)]
        result = reed_solomon.decode(assemble(real, virtual))
        symbols = 0
        if result.clean:
            outcome = "clean"
        elif not result.correctable:
            outcome = "uncorrectable"
        else:
            targets = []
            anchored = False
            for position, value in result.corrections:
                is_virtual, c, k = locate(position)
                row = n - DELAYS[c] if is_virtual else n
                other = n - DELAYS[c] if is_virtual else n + DELAYS[c]
                if other < 0 or self.clean_since.get(other, t + 1) <= t:
                    anchored = True
                targets.append((row, c, k, value))
            if anchored:
                outcome = "miscorrected"
            else:
                outcome = "corrected"
                for row, c, k, value in targets:
                    self.buffer[row][c] ^= value << (8 * k)
                    symbols += 1 if value else 0

        release = t + self.release[outcome]
        decode = Decode()
        decode.tick = t
        decode.codeword = n
        decode.engine = engine
        decode.outcome = outcome
        decode.symbols = symbols
        decode.release = release
        self.decodes.append(decode)
        if outcome == "clean":
            self.clean_since[n] = release + 1
        self.release_of[n] = max(self.release_of.get(n, -1), release)
        self.last_decode[n] = decode
        for row in [n] + [n - d for d in DELAYS]:
            if row >= 0:
                self.touch_until[row] = max(self.touch_until.get(row, -1), release)


    # egress

    def final_cycle(self, m):
        frame = self.first_frame.get(m + FINAL_DISTANCE)
        if frame is None:
            return None
        return max(16 * frame, self.touch_until.get(m, -1) + 1)

    def advance_egress(self, t):
        while True:
            m = self.egress_next
            final = self.final_cycle(m)
            if final is None or final > t:
                return
            self.send_row(m, final)
            self.egress_next += 1

    def blocked_until(self, blocks, time):
        for start, end in blocks:
            if start <= time < end:
                return end
        return time

    def slow_write(self, ready):
        index = len(self.slow_written)
        time = max(ready, self.slow_written[-1] + 1 if self.slow_written else ready)
        if index >= FIFO_DEPTH:
            time = max(time, self.slow_taken[index - FIFO_DEPTH] + 4)
        time = self.blocked_until(self.writer_blocks, time)
        taken = time + CROSSING
        if self.slow_taken:
            taken = max(taken, self.slow_taken[-1] + HOST_PERIOD)
        taken = self.blocked_until(self.host_blocks, taken)
        self.slow_written.append(time)
        self.slow_taken.append(taken)
        return time, taken

    def interval_for(self, fast_start, header_latest):
        # a row has started once its header is in the FIFO, so a later write applies from the next row
        interval = STATUS_INTERVAL_RESET
        for accepted, value in self.interval_writes:
            if accepted + INTERVAL_ARRIVAL < fast_start:
                interval = value
            elif accepted < header_latest:
                raise Ambiguous("STATUS_INTERVAL write at %d meets a row start in %d..%d"
                                % (accepted, fast_start, header_latest))
        return interval

    def send_row(self, m, final):
        packet = RowPacket()
        packet.row = m
        packet.final = final
        mask = 0
        for c in range(COLUMNS):
            if self.clean_since.get(m, final + 1) <= final or \
                    self.clean_since.get(m + DELAYS[c], final + 1) <= final:
                mask |= 1 << c
        packet.header = (1 << 60) | (mask << 45) | (m & 0xFFFF)
        packet.words = [packet.header] + self.buffer[m][:PAYLOAD_COLUMNS]

        packet.fast_start = max(final, self.fast_free)
        packet.fast_first = packet.fast_start
        self.fast_free = packet.fast_start + len(packet.words)
        first, _ = self.slow_write(final + HEADER_LATENCY)
        packet.slow_start = first
        for i in range(1, len(packet.words)):
            written, taken = self.slow_write(final + HEADER_LATENCY + i)
        packet.leave = written
        packet.slow_last_taken = taken
        self.row_leave.append(written)
        self.egress.append(packet)

        interval = self.interval_for(packet.fast_start, max(packet.slow_start, final + flag_grant(m) + 1))
        self.since_status += 1
        if interval and self.since_status >= interval:
            self.since_status = 0
            status = StatusPacket()
            status.after_row = m
            # the register fields depend on the cycle in which the header enters the FIFO, which is only bounded
            status.header = status_word(m + 1, 0, 0)
            status.sample_earliest = self.fast_free
            self.fast_free += 5
            written, _ = self.slow_write(self.slow_written[-1] + 1)
            status.sample_latest = written + SAMPLE_MARGIN
            for _ in range(4):
                self.slow_write(self.slow_written[-1] + 1)
            self.egress.append(status)
