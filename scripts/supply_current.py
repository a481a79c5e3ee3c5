#!/usr/bin/env python3
# ============================================================================
# supply_current.py  Workload window and supply current by rail
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL  supply-current: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Workload of the sign-off configuration
# ----------------------------------------------------------------------------

def power_table(config):
    try:
        table = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{config}: {error}")
    power = table.get("power")
    if not power or "workload" not in power:
        fail(f"{config}: no [power] workload")
    return power


# The run whose name is the workload's, as the bench names its runs, with
# the first clock's period last
def command_workload(arguments):
    power = power_table(arguments.config)
    design = json.loads(Path(arguments.design).read_text())
    runs = design["bench"]["plusargs"]
    wanted = power["workload"]
    chosen = [run for run in runs if ",".join(word.lstrip("+") for word in run.split()) == wanted]
    if not chosen and wanted.startswith("+"):
        chosen = [wanted]
    if len(chosen) != 1:
        fail(f"the workload {wanted} names {len(chosen)} runs of the bench")
    period = design["clocks"][0]["period_ns"]
    print(f"{chosen[0]} +period_ns={period}")


# Start and end of the stretch in ns, from the figures that the run printed
def stretch(config, log):
    power = power_table(config)
    try:
        text = Path(log).read_text()
    except OSError as error:
        fail(f"{log}: {error}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{log}: the workload did not pass")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)$", text, re.M))
    bounds = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if isinstance(value, (int, float)):
            bounds.append(float(value))
        elif value in figures:
            bounds.append(float(figures[value]))
        else:
            fail(f"{log}: no figure {value} for [power] {key}")
    if bounds[1] <= bounds[0]:
        fail(f"the stretch ends at {bounds[1]} ns, before its start at {bounds[0]} ns")
    return bounds


# The stretch, and the dump of cycles about its middle, which starts just
# after a falling clk edge. Printed in ns, the stretch again in ps, and the
# dump's bounds one offset wider.
def command_window(arguments):
    start, end = stretch(arguments.config, arguments.log)
    period = arguments.period_ns
    middle = (start + end) / 2
    first = math.ceil(middle / period) * period + arguments.offset_ns
    last = first + arguments.cycles * period
    if last > end:
        fail(f"{arguments.cycles} cycles from {first:.1f} ns run past the stretch's end at {end:.1f} ns")
    print(f"{start:.1f} {end:.1f} {first:.3f} {last:.3f} {round(start * 1000)} {round(end * 1000)} "
          f"{first - arguments.offset_ns:.3f} {last + arguments.offset_ns:.3f}")


# ----------------------------------------------------------------------------
# Current by rail
# ----------------------------------------------------------------------------

def read_power(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if not lines or not lines[0].startswith("CURRENT "):
        fail(f"{path}: no CURRENT header")
    sustained = None
    windows = []
    for line in lines[1:]:
        found = re.match(r"(SUSTAINED|WINDOW\s+(\d+)) cells (\S+) sram (\S+) annotated (\S+)$", line)
        if not found:
            fail(f"{path}: unreadable line: {line}")
        row = (float(found.group(3)), float(found.group(4)), float(found.group(5)))
        if found.group(1) == "SUSTAINED":
            sustained = row
        else:
            if int(found.group(2)) != len(windows):
                fail(f"{path}: window {found.group(2)} out of order")
            windows.append(row)
    if sustained is None:
        fail(f"{path}: no reading of the sustained stretch")
    return sustained, windows


def nominal_voltage(library):
    try:
        text = Path(library).read_text(errors="replace")
    except OSError as error:
        fail(f"{library}: {error}")
    found = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not found:
        fail(f"{library}: no nom_voltage")
    return float(found.group(1))


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def command_table(arguments):
    stretch_start, stretch_end = stretch(arguments.config, arguments.log)
    lines = [f"Supply current, {arguments.name}", "",
             f"CURRENT stretch {stretch_start:.1f} to {stretch_end:.1f} ns, cycles from {arguments.window_from_ns:.3f} ns, "
             f"{arguments.cycles} of {arguments.cycle_ns:g} ns, peak over 1 and {arguments.peak_cycles} cycles", ""]
    sections = []
    rails = (("cells", "Cells, VDD and VSS"), ("sram", "SRAMs, VDD! with VDDARRAY!, and VSS!"), ("block", "Block, VDD and VSS pins"))
    for entry in arguments.power:
        corner, path = entry.split("=", 1)
        library = dict(item.split("=", 1) for item in arguments.library)[corner]
        volts = nominal_voltage(library)
        sustained, windows = read_power(path)
        if len(windows) != arguments.cycles:
            fail(f"{corner}: {len(windows)} windows, not {arguments.cycles}")
        for name, share in [("sustained stretch", sustained[2])] + [(f"window {index}", row[2]) for index, row in enumerate(windows)]:
            if share < arguments.min_share:
                fail(f"{corner} {name}: activity on only {100 * share:.1f}% of the pins")

        def series(rail):
            if rail == "cells":
                return [row[0] for row in windows]
            if rail == "sram":
                return [row[1] for row in windows]
            return [row[0] + row[1] for row in windows]

        rows = []
        for rail, text in rails:
            values = series(rail)
            whole = {"cells": sustained[0], "sram": sustained[1], "block": sustained[0] + sustained[1]}[rail]
            width = arguments.peak_cycles
            spans = [sum(values[index:index + width]) / width for index in range(len(values) - width + 1)]
            if not spans:
                fail(f"{corner}: fewer cycles than the {width}-cycle window")
            worst = max(range(len(values)), key=lambda index: values[index])
            figures = [whole, sum(values) / len(values), max(spans), values[worst]]
            milliamps = [1000 * watts / volts for watts in figures]
            rows.append([text] + [f"{value:.1f}" for value in milliamps])
            lines.append(f"CURRENT {corner} {volts:.2f} V {rail}: stretch {milliamps[0]:.1f} mA, cycles {milliamps[1]:.1f} mA, "
                         f"peak {arguments.peak_cycles * arguments.cycle_ns:g} ns {milliamps[2]:.1f} mA, "
                         f"peak cycle {milliamps[3]:.1f} mA (window {worst}), "
                         f"charge of the peak cycle {milliamps[3] * arguments.cycle_ns:.0f} pC")
        header = ["Rail", "Stretch average", "Cycle average", f"Peak, {arguments.peak_cycles * arguments.cycle_ns:g} ns",
                  "Peak cycle"]
        sections.append(table(f"Supply current at the {corner} corner, {volts:.2f} V (mA)", header, rows))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n\n" + "\n".join(sections))
    print("\n".join(line for line in lines if line.startswith("CURRENT ")))
    print(f"PASS  supply-current written to {arguments.report}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    workload = commands.add_parser("workload")
    workload.add_argument("--config", required=True)
    workload.add_argument("--design", default="design.json")
    window = commands.add_parser("window")
    window.add_argument("--config", required=True)
    window.add_argument("--log", required=True)
    window.add_argument("--period-ns", type=float, required=True)
    window.add_argument("--cycles", type=int, required=True)
    window.add_argument("--offset-ns", type=float, default=0.1)
    summary = commands.add_parser("table")
    summary.add_argument("--config", required=True)
    summary.add_argument("--log", required=True)
    summary.add_argument("--power", nargs="+", required=True, help="CORNER=FILE")
    summary.add_argument("--library", nargs="+", required=True, help="CORNER=LIBERTY, for its nominal voltage")
    summary.add_argument("--cycles", type=int, required=True)
    summary.add_argument("--cycle-ns", type=float, required=True)
    summary.add_argument("--peak-cycles", type=int, required=True)
    summary.add_argument("--window-from-ns", type=float, required=True)
    summary.add_argument("--min-share", type=float, default=0.95)
    summary.add_argument("--name", required=True)
    summary.add_argument("--report", required=True)
    arguments = parser.parse_args()
    {"workload": command_workload, "window": command_window, "table": command_table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
