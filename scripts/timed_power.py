#!/usr/bin/env python3
# ============================================================================
# timed_power.py  Stretch and report of the timed workload
# ============================================================================

import argparse
import hashlib
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import supply_current  # noqa: E402


def fail(message):
    print(f"FAIL  timed-power: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Stretch and runs
# ----------------------------------------------------------------------------

# The stretch starts just after the first falling clk edge of the sustained
# stretch. One run writes the activity of the whole stretch and dumps the
# first cycles of its second half, one offset wider on each side, and the
# other writes the activity of the first half.
def command_stretch(arguments):
    start, end = supply_current.stretch(arguments.config, arguments.log)
    period = arguments.period_ns
    first = math.ceil(start / period) * period + arguments.offset_ns
    if arguments.cycles % 2:
        fail(f"{arguments.cycles} cycles do not split into two equal halves")
    last = first + arguments.cycles * period
    if last > end:
        fail(f"{arguments.cycles} cycles from {first:.3f} ns run past the sustained stretch's end at {end:.1f} ns")
    middle = first + arguments.cycles // 2 * period
    if arguments.dump_cycles > arguments.cycles // 2:
        fail(f"a dump of {arguments.dump_cycles} cycles does not fit the second half")
    lines = [f"STRETCH {first:.3f} {last:.3f} {arguments.cycles} sustained {start:.1f} {end:.1f}",
             f"RUN stretch {first:.3f} {last:.3f} {round(first * 1000)} {round(last * 1000)}",
             f"RUN first {first:.3f} {middle:.3f} {round(first * 1000)} {round(middle * 1000)}",
             f"DUMP {middle:.3f} {arguments.dump_cycles} {middle - arguments.offset_ns:.3f} "
             f"{middle + arguments.dump_cycles * period + arguments.offset_ns:.3f}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(lines[0])


def read_stretch(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    found = {}
    for line in lines:
        words = line.split()
        if words[0] == "STRETCH":
            found["stretch"] = (float(words[1]), float(words[2]), int(words[3]))
            found["sustained"] = (float(words[5]), float(words[6]))
        elif words[0] == "DUMP":
            found["dump"] = (float(words[1]), int(words[2]))
    if "stretch" not in found or "dump" not in found:
        fail(f"{path}: no stretch or dump")
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def digest(path, kind):
    hasher = hashlib.new(kind)
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        fail(f"{path}: {error}")
    return hasher.hexdigest()


# Readings of one corner's power session: name to internal, switching,
# leakage and total in mW, with the share of pins annotated
def read_power(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if not lines or not lines[0].startswith("POWER ") or lines[-1] != "END":
        fail(f"{path}: no POWER header or no END line")
    readings = {}
    for line in lines[1:-1]:
        if line.startswith("LIBRARY "):
            continue
        found = re.match(r"READING (\w+) internal (\S+) switching (\S+) leakage (\S+) total (\S+) sram (\S+) mW "
                         r"annotated (\S+) of (\d+) pins from (\S+)$", line)
        if not found:
            fail(f"{path}: unreadable line: {line}")
        readings[found.group(1)] = {"internal": float(found.group(2)), "switching": float(found.group(3)),
                                    "leakage": float(found.group(4)), "total": float(found.group(5)),
                                    "sram": float(found.group(6)), "annotated": float(found.group(7)),
                                    "file": found.group(9)}
    return lines[0].split()[1], readings


# Charge of each dumped cycle from the dump's current model, cells and
# SRAMs in pC, its mean leakage current in mA, and its bins of switching
# current by tile in mA
def read_cycles(path, count):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if not lines or lines[-1] != "END":
        fail(f"{path}: no end line")
    cycles = {}
    leakage = None
    bins = []
    bin_ps = None
    for line in lines:
        if line.startswith("I "):
            bins.append([float(value) for value in line.split()[2:]])
        elif line.startswith("BIN "):
            bin_ps = float(line.split()[1])
        elif line.startswith("CYCLE "):
            found = re.match(r"CYCLE (\d+) cells (\S+) pC sram (\S+) pC transitions (\d+)$", line)
            if not found:
                fail(f"{path}: unreadable line: {line}")
            cycles[int(found.group(1))] = (float(found.group(2)), float(found.group(3)))
        elif line.startswith("LEAKAGE "):
            leakage = sum(float(value) for value in line.split()[1:])
    if sorted(cycles) != list(range(count)) or leakage is None or not bins or bin_ps is None:
        fail(f"{path}: {len(cycles)} of {count} cycles, or no leakage or bins")
    return [cycles[index] for index in range(count)], leakage, bins, bin_ps


def command_report(arguments):
    stretch = read_stretch(arguments.stretch)
    first, last, cycles = stretch["stretch"]
    dump_from, dump_cycles = stretch["dump"]
    period = arguments.period_ns
    sha = digest(arguments.layout, "sha256")
    md5 = digest(arguments.layout, "md5")
    problems = []
    lines = [f"TIMED {arguments.name}",
             f"LAYOUT def sha256 {sha} md5 {md5} {arguments.layout}",
             f"STRETCH {first:.3f} to {last:.3f} ns, {cycles} cycles, "
             f"sustained stretch {stretch['sustained'][0]:.1f} to {stretch['sustained'][1]:.1f} ns",
             f"DUMP {dump_cycles} cycles from {dump_from:.3f} ns"]
    rows = []
    for entry in arguments.corner:
        corner, power_path, cycles_path, library = entry.split("=", 1)[0], *entry.split("=", 1)[1].split(",")
        view, readings = read_power(power_path)
        missing = [name for name in ("timed", "first", "second", "window", "zero", "sustained") if name not in readings]
        if missing:
            fail(f"{power_path}: no reading of {', '.join(missing)}")
        for name, reading in readings.items():
            if reading["annotated"] < arguments.min_share:
                problems.append(f"{corner} {name}: activity on only {100 * reading['annotated']:.1f} % of the pins")
        supply = supply_current.nominal_voltage(library)
        timed = readings["timed"]["total"]
        halves = readings["first"]["total"], readings["second"]["total"]
        spread = 100.0 * (halves[1] - halves[0]) / timed
        if abs(spread) > arguments.settle_pct:
            problems.append(f"{corner}: the halves differ by {spread:+.2f} %, over {arguments.settle_pct:g} %")
        zero = readings["zero"]["total"]
        sustained = readings["sustained"]["total"]

        # The model's cycles against the timer's reading of the same dump.
        # The cells' cycles are scaled to the timer's reading, and the
        # SRAMs' are the model's, which charges each access in its cycle.
        charges, leakage, bins, bin_ps = read_cycles(cycles_path, dump_cycles)
        model_ma = [(cells + sram) / period + leakage for cells, sram in charges]
        model_mean = sum(model_ma) / len(model_ma)
        window_ma = readings["window"]["total"] / supply
        bias = window_ma / model_mean
        cells_model = [cells / period + leakage for cells, _ in charges]
        window_cells_ma = (readings["window"]["total"] - readings["window"]["sram"]) / supply
        scale = window_cells_ma / (sum(cells_model) / len(cells_model))
        cells_ma = [value * scale for value in cells_model]
        sram_ma = [sram / period for _, sram in charges]
        block_ma = [cells + sram for cells, sram in zip(cells_ma, sram_ma)]
        block_model = [cells + sram for cells, sram in zip(cells_model, sram_ma)]
        span = arguments.peak_cycles

        def peaks(series):
            means = [sum(series[index:index + span]) / span for index in range(len(series) - span + 1)]
            return sum(series) / len(series), max(means), max(series)

        heaviest = max(range(dump_cycles), key=lambda index: block_model[index])
        lines.append(f"CORNER {corner} {view} supply {supply:.2f} V")
        lines.append(f"FIGURE {view} timed {timed:.6f} zero_delay {sustained:.6f} mW")
        lines.append(f"POWER {corner} timed {timed:.3f} mW, {timed / supply:.1f} mA; halves {halves[0]:.3f} and "
                     f"{halves[1]:.3f} mW ({spread:+.2f} %)")
        lines.append(f"POWER {corner} zero-delay same stretch {zero:.3f} mW, whole sustained stretch {sustained:.3f} mW; "
                     f"timed over zero-delay {100 * (timed / zero - 1):+.1f} %")
        lines.append(f"POWER {corner} timed split internal {readings['timed']['internal']:.3f} switching "
                     f"{readings['timed']['switching']:.3f} leakage {readings['timed']['leakage']:.3f} mW, "
                     f"SRAMs {readings['timed']['sram']:.3f} mW, {readings['timed']['sram'] / supply:.1f} mA")
        lines.append(f"DUMP {corner} window {readings['window']['total']:.3f} mW, {window_ma:.1f} mA by the timer, "
                     f"{model_mean:.1f} mA by the dump's model; timer over model {100 * (bias - 1):+.1f} %, "
                     f"cells {100 * (scale - 1):+.1f} %")
        for rail, series, model in (("cells", cells_ma, cells_model), ("sram", sram_ma, sram_ma),
                                    ("block", block_ma, block_model)):
            mean, peak, top = peaks(series)
            plain_mean, plain_peak, plain_top = peaks(model)
            lines.append(f"CYCLES {corner} {rail} mean {mean:.1f} peak_{span} {peak:.1f} peak_cycle {top:.1f} mA "
                         f"(model {plain_mean:.1f} {plain_peak:.1f} {plain_top:.1f} mA)")
        lines.append(f"CYCLES {corner} heaviest {heaviest} at {dump_from + heaviest * period:.3f} ns, "
                     f"{(block_model[heaviest] - leakage) * period:.0f} pC switched by the model, mean cycle "
                     f"{(sum(block_model) / len(block_model) - leakage) * period:.0f} pC")

        # Bins of the model, leakage included: the highest of the block and
        # of one tile, and the heaviest cycle in steps of half a nanosecond
        per_cycle = round(period * 1000 / bin_ps)
        totals = [sum(row) + leakage for row in bins]
        top_tile = max(max(row) for row in bins)
        lines.append(f"BINS {corner} {bin_ps:g} ps highest block {max(totals):.1f} mA, highest tile {top_tile:.1f} mA "
                     f"(model, tiles without their leakage)")
        cycle_bins = totals[heaviest * per_cycle:(heaviest + 1) * per_cycle]
        step = round(500 / bin_ps)
        for begin in range(0, len(cycle_bins), step):
            chunk = cycle_bins[begin:begin + step]
            lines.append(f"PROFILE {corner} {begin * bin_ps / 1000:.2f} to {(begin + len(chunk)) * bin_ps / 1000:.2f} ns "
                         f"mean {sum(chunk) / len(chunk):.1f} highest {max(chunk):.1f} mA")
        rows.append((corner, timed, halves, spread, zero, sustained))

    for problem in problems:
        lines.append(f"PROBLEM {problem}")
    lines.append("END")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("TIMED", "POWER", "DUMP", "CYCLES", "BINS", "PROBLEM"))))
    if problems:
        print(f"FAIL  timed-power: {problems[0]}")
        sys.exit(1)
    print(f"PASS  timed-power: {len(rows)} corners, halves within {arguments.settle_pct:g} %")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stretch = commands.add_parser("stretch")
    stretch.add_argument("--config", required=True)
    stretch.add_argument("--log", required=True, help="log of the zero-delay workload, with its figures")
    stretch.add_argument("--period-ns", type=float, required=True)
    stretch.add_argument("--cycles", type=int, required=True)
    stretch.add_argument("--dump-cycles", type=int, required=True)
    stretch.add_argument("--offset-ns", type=float, default=0.1)
    stretch.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--stretch", required=True)
    report.add_argument("--corner", nargs="+", required=True, help="CORNER=POWER,CYCLES,LIBERTY")
    report.add_argument("--def", dest="layout", required=True)
    report.add_argument("--period-ns", type=float, required=True)
    report.add_argument("--peak-cycles", type=int, required=True)
    report.add_argument("--settle-pct", type=float, required=True)
    report.add_argument("--min-share", type=float, default=0.99)
    report.add_argument("--name", required=True)
    report.add_argument("--report", required=True)
    arguments = parser.parse_args()
    {"stretch": command_stretch, "report": command_report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
