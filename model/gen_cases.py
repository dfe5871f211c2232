import argparse
import os
import sys

import block
import traffic
from block import Block, RowPacket, LATEST_RELEASE, EARLIEST_RELEASE, MIXED_RELEASE, EARLIEST_OUTCOME
from traffic import Schedule, Stream, CYCLES_PER_ROW_AT_52

VARIANTS = [("latest", LATEST_RELEASE), ("earliest", EARLIEST_RELEASE), ("mixed", MIXED_RELEASE)]
FULL = 0xFFFFFFFF
COUNTERS = ["decodes started", "clean", "corrected", "corrected symbols", "miscorrected", "uncorrectable",
            "overlap stalls"]
DRAIN = 2500


class Run:
    def __init__(self, name, engines, description):
        self.name = name
        self.engines = engines
        self.description = description
        self.epochs = []
        self.event = (0, 0)
        self.kind = None
        self.error_rate = "none"
        self.status = "bounded"
        self.require = {}
        self.streams = []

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
        model = Block(run.engines, release, run.host_blocks(), run.writer_blocks())
        if until is None:
            last_offer = max(cycle for cycle, _, _ in words)
            model.run(words, last_offer + DRAIN + run.event[1])
            if model.words_accepted != len(words):
                raise RuntimeError("%s: %d of %d words accepted" % (run.name, model.words_accepted, len(words)))
        else:
            model.run(words, until - origin)
            if model.egress:
                raise RuntimeError("%s: egress before the core reset" % run.name)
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

def write_run(run, results, folder):
    primary = results["latest"][-1]
    missing = maybe_missing(run, results)
    bounds = status_bounds(run, results)

    ingress = []
    for origin, items, _ in run.epochs:
        for cycle, data, last in items:
            ingress.append("%08x%02x%016x" % (cycle, 1 if last else 0, data))
    ingress.append("%08x%02x%016x" % (0, 0x80, 0))

    egress = []
    status_index = 0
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
            status_index += 1
    egress.append("%02x%016x" % (0x80, 0))

    status = []
    for low, high, dropped in bounds:
        for a, b in zip(low, high):
            status.append("%08x%08x" % (a, b))
        status.append("%08x%08x" % (dropped, dropped))

    control = [len(ingress), len(egress), len(bounds), run.engines, 0, run.event[0], run.event[1], 0]

    os.makedirs(folder, exist_ok=True)
    for name, lines in (("ingress.mem", ingress), ("egress.mem", egress), ("status.mem", status),
                        ("run.mem", ["%08x" % v for v in control])):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return bounds, missing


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
    bounds, missing = write_run(run, results, folder)
    return summarize(run, results, bounds, missing)


def summarize(run, results, bounds, missing):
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
    run.error_rate = "1e-3 (at most 2 errors in a codeword)"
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
    run.error_rate = "2e-2"
    return run


RUNS = {
    "smoke": run_smoke,
    "workload": run_workload,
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

Every run has a folder with four files of plain hexadecimal lines for ``$readmemh``, read from the
project's root as ``tests/cases/<run>/<file>``. Cycle numbers count clk_core cycles from cycle 0 as the
specification defines it.

===========  ==========================================================================================
file         content
===========  ==========================================================================================
ingress.mem  one word a line, 26 digits: cycle (32 bits), flags (8 bits), data (64 bits). Flag bit 0 is
             ing_last. The cycle is the earliest in which the bench offers the word. The last line has
             flag bit 7 set and carries no word.
egress.mem   one expected egress word a line, 18 digits: flags (8 bits), data (64 bits). Flag bit 0 is
             egr_last, bit 1 marks status words 1 to 4 (compared against status.mem), bit 2 a header,
             bit 3 a word that a host reset may lose, and bit 7 the end of the list.
status.mem   eight lines for each status packet in egress order: the bounds of decodes started, clean,
             corrected, corrected symbols, miscorrected, uncorrectable and overlap stalls, then the
             dropped-packet count, each as lower (32 bits) and upper (32 bits). The received counter
             must lie within the bounds, and for dropped packets the two are equal.
run.mem      eight 32-bit words: ingress lines, egress lines (both counting the end-of-list line),
             status packets, ENGINES, the first row sequence number, the cycle of the mid-run event,
             its length in cycles, and 0.
===========  ==========================================================================================

Rows are placed so that the last word of every row is offered in a cycle a with a mod 16 = 8, and the
words of a packet in consecutive cycles.

Mid-run events
==============

==============  ==============================================================================================
run             event at run.mem word 5 (cycle R) for word 6 (length L) cycles
==============  ==============================================================================================
backpressure    egr_ready is low from core cycle R for L core cycles. Payload is compared, status is not.
core_reset      rst_core_n falls between the edges of cycle R and rises between the edges of cycle R + L. The
                model takes cycle R + L + 2 of the continuous count as the new cycle 0 and offers the first
                word after the reset in that cycle. Words of the packet cut by the reset are not listed.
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
64 cycles. The lower bound counts events that all three runs place before the earliest sampling cycle,
the upper bound those that any of them places by the latest. An outcome counts between 15 and 62 cycles
after its tick. An overlap stall whose blocking decode could already have released under the earliest
release is counted as a possible decode in the upper bounds. In the window run only the payload, the
absence of miscorrected and uncorrectable decodes and a nonzero stall count are bounded, and in the
backpressure run only the dropped count.

"""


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
        text = ("Symbol error rate %s, %d erroneous symbols. Passes per codeword %.2f. Overlap stalls "
                "range from %d to %d over the three release timings, and %d stalls of the latest-release "
                "run could be decodes under an earlier release."
                % (s["error rate"], s["error symbols"], s["passes"],
                   min(v[1] for v in s["spread"].values()), max(v[1] for v in s["spread"].values()),
                   s["uncertain"]))
        if s["drops"]:
            text += " The ingress drops %d packets." % s["drops"]
        if s["unconfirmed"]:
            text += " %d egress rows have a confirmed mask with a column not set." % s["unconfirmed"]
        if s["missing"]:
            text += " %d rows may be lost to the host reset." % s["missing"]
        lines.append(text)
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the bench's test vectors from the reference model")
    parser.add_argument("--engines", type=int, default=3, choices=[2, 3, 4])
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("--only", nargs="*", help="runs to write (all by default)")
    arguments = parser.parse_args()

    names = arguments.only or list(RUNS)
    summaries = []
    for name in names:
        run = RUNS[name](arguments.engines)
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
