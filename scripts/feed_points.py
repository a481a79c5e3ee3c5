#!/usr/bin/env python3
# ============================================================================
# feed_points.py  Sign-off configuration with an instance's supply feeds
# ============================================================================

import argparse
import re
import sys
import tomllib

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"feed_points: {message}")


# Upright straps of each supply net on the layer, as (x, y low, y high) in um
def read_straps(path, layer, nets):
    units = None
    height = None
    straps = {net: [] for net in nets}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif height is None and line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                height = (numbers[3] - numbers[1]) / units
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                found = STRIPE.search(line)
                if found and net in straps and found.group(1) == layer:
                    x0, y0, x1, y1 = (float(value) / units for value in found.groups()[2:])
                    if x0 == x1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if units is None or height is None:
        fail(f"{path}: no units or die area")
    for name, found in straps.items():
        if not found:
            fail(f"{path}: no {layer} strap on {name}")
    return height, straps


# The chip's straps stand at first + k * pitch in chip coordinates. An
# instance whose origin is at offset sees them at those heights less offset.
def feeds(straps, first, pitch, offset, layer):
    points = {}
    for net, found in straps.items():
        rows = []
        for x, low, high in sorted(found):
            k = 0
            while first + k * pitch - offset <= high:
                y = first + k * pitch - offset
                if y >= low:
                    rows.append([layer, round(x, 3), round(y, 3)])
                k += 1
        points[net] = sorted(rows, key=lambda row: (row[2], row[1]))
    return points


def toml_list(rows):
    lines = []
    for start in range(0, len(rows), 3):
        lines.append("  " + ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in rows[start:start + 3]))
    return "[\n" + ",\n".join(lines) + "\n]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--first-um", type=float, required=True)
    parser.add_argument("--pitch-um", type=float, required=True)
    parser.add_argument("--instance", type=int, default=0, help="instances below this one in the stack")
    parser.add_argument("--files", nargs="*", default=[], help="KEY=PATH entries of [files]")
    parser.add_argument("--compare", action="store_true", help="fail unless the feeds equal the configuration's")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    height, straps = read_straps(arguments.def_file, arguments.layer, arguments.nets)
    offset = arguments.instance * height
    points = feeds(straps, arguments.first_um, arguments.pitch_um, offset, arguments.layer)

    text = open(arguments.config).read()
    config = tomllib.loads(text)
    if arguments.compare:
        given = config.get("power", {}).get("sources", {})
        for net in arguments.nets:
            ours = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in points[net])
            theirs = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in given.get(net, []))
            if ours != theirs:
                fail(f"{net}: {len(ours)} feeds from the layout differ from the {len(theirs)} of {arguments.config}")
        print(f"FEEDS instance {arguments.instance} equal to {arguments.config}")

    # The copy keeps every table but the sources, which it writes anew, and
    # the files, which point at the layout under analysis.
    start = re.search(r"^\[power\.sources\]\s*$", text, re.M)
    if not start:
        fail(f"{arguments.config}: no [power.sources] table")
    end = re.search(r"^\[", text[start.end():], re.M)
    rest = text[start.end() + end.start():] if end else ""
    copy = text[:start.start()] + "[power.sources]\n"
    for net in arguments.nets:
        copy += f"{net} = {toml_list(points[net])}\n"
    copy += rest
    for entry in arguments.files:
        key, path = entry.split("=", 1)
        copy, count = re.subn(rf'^{key}\s*=\s*".*"$', f'{key} = "{path}"', copy, count=1, flags=re.M)
        if count != 1:
            fail(f"{arguments.config}: no {key} under [files]")
    tomllib.loads(copy)

    for net in arguments.nets:
        heights = sorted({y for _, _, y in points[net]})
        print(f"FEEDS instance {arguments.instance} {net}: {len(points[net])} points on {len(straps[net])} straps, "
              f"y = {', '.join(f'{y:.2f}' for y in heights)} um")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(copy)


if __name__ == "__main__":
    main()
