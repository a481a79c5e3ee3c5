#!/usr/bin/env python3
# ============================================================================
# liberty_power.py  Sign-off's and the timed power figures of one layout
# ============================================================================

import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  liberty power: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Prints TIMED, the timed and zero-delay figures in mW and the layout's DEF
# checksum, or NONE and the reason why the timed report has no figure for
# this layout at this corner. A report that is there but can't be read fails.
def timed(arguments):
    report = Path(arguments.timed)
    if not report.is_file():
        print(f"NONE no timed report {report}")
        return
    lines = report.read_text().splitlines()
    if not lines or lines[-1] != "END":
        fail(f"{report}: no end line")
    layouts = [line.split() for line in lines if line.startswith("LAYOUT def sha256 ")]
    figures = [line.split() for line in lines if line.startswith(f"FIGURE {arguments.corner} ")]
    if len(layouts) != 1:
        fail(f"{report} names {len(layouts)} layouts")
    try:
        layout = digest(arguments.layout)
    except OSError as error:
        fail(f"{arguments.layout}: {error}")
    if layouts[0][3] != layout:
        print(f"NONE the timed report {report} is of another layout than {arguments.layout}")
        return
    if len(figures) != 1 or len(figures[0]) != 7 or figures[0][2] != "timed" or figures[0][4] != "zero_delay":
        fail(f"{report}: no figure line of the corner {arguments.corner}")
    try:
        values = float(figures[0][3]), float(figures[0][5])
    except ValueError:
        fail(f"{report}: unreadable figure line of the corner {arguments.corner}")
    print(f"TIMED {values[0]:.6f} {values[1]:.6f} {layout}")


# Prints SIGNOFF, the figure in mW and the layout's DEF checksum, or NONE
# and the reason why sign-off has no figure for this layout at this corner.
# A report that is there but can't be read fails.
def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="sign-off's report.json")
    source.add_argument("--timed", help="the timed workload's report")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout under check")
    parser.add_argument("--corner", required=True, help="corner that the figure must be of")
    arguments = parser.parse_args()
    if arguments.timed:
        timed(arguments)
        return

    report = Path(arguments.report)
    if not report.is_file():
        print(f"NONE no sign-off report {report}")
        return
    try:
        data = json.loads(report.read_text())
        layouts = {name: value for name, value in data["inputs"].items() if name.endswith(".def")}
        items = {item["name"]: item for item in data["checks"]["power"]["items"]}
        figure = float(data["figures"]["power_mw"])
        status = data["checks"]["power"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report}: {error!r}")

    if len(layouts) != 1:
        fail(f"{report} names {len(layouts)} DEF files")
    try:
        layout = digest(arguments.layout)
    except OSError as error:
        fail(f"{arguments.layout}: {error}")
    if next(iter(layouts.values())) != layout:
        print(f"NONE sign-off's report {report} is of another layout than {arguments.layout}")
        return
    if status != "pass":
        print(f"NONE sign-off's power check of this layout did not pass ({status})")
        return
    total = items.get("total", {}).get("text", "")
    if f"corner {arguments.corner}" not in total:
        fail(f"{report}: the power figure is not of the corner {arguments.corner}: {total}")
    print(f"SIGNOFF {figure:.6f} {layout}")


if __name__ == "__main__":
    main()
