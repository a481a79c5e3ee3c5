#!/usr/bin/env python3
# ============================================================================
# droop_current.py  Supply current by tile from a timed value dump
# ============================================================================

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL  droop_current: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_groups(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                # One token a value: the kit's files leave the semicolon off
                # some quoted conditions.
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value
            elif position < len(tokens) and tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(name, []).append(arguments)
            else:
                position += 1
        return node

    root = group()
    libraries = [child for child in root["groups"] if child["kind"] == "library"]
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


class Table:
    def __init__(self, group):
        attributes = group["attributes"]
        self.first = numbers(attributes["index_1"][0]) if "index_1" in attributes else []
        self.second = numbers(attributes["index_2"][0]) if "index_2" in attributes else []
        values = numbers(sum(attributes["values"], []))
        if self.second:
            width = len(self.second)
            self.values = [values[row * width:(row + 1) * width] for row in range(len(self.first))]
        else:
            self.values = values

    def at(self, slew, load):
        if not self.first:
            return self.values[0]
        if not self.second:
            return interpolate(self.first, self.values, slew)
        rows = [interpolate(self.second, row, load) for row in self.values]
        return interpolate(self.first, rows, slew)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def read_cells(paths):
    cells = {}
    for path in paths:
        library = liberty_groups(path)
        for cell in library["groups"]:
            if cell.get("kind") != "cell":
                continue
            name = cell["arguments"][0]
            record = {"leakage": float(cell["attributes"].get("cell_leakage_power", 0)), "pins": {}}
            pins = []
            for child in cell["groups"]:
                if child["kind"] == "pin":
                    pins.append(child)
                elif child["kind"] == "bus":
                    pins += [grand for grand in child["groups"] if grand["kind"] == "pin"]
            for pin in pins:
                for pin_name in expand(pin["arguments"][0]):
                    power = []
                    for child in pin["groups"]:
                        if child["kind"] != "internal_power":
                            continue
                        tables = {table["kind"]: Table(table) for table in child["groups"]
                                  if table["kind"] in ("rise_power", "fall_power")}
                        power.append((child["attributes"].get("related_pin"), child["attributes"].get("when"), tables))
                    transition = {}
                    for child in pin["groups"]:
                        if child["kind"] != "timing":
                            continue
                        for table in child["groups"]:
                            if table["kind"] in ("rise_transition", "fall_transition"):
                                transition.setdefault(table["kind"], []).append(Table(table))
                    record["pins"][pin_name] = {
                        "direction": pin["attributes"].get("direction", "").strip('"'),
                        "capacitance": float(pin["attributes"].get("capacitance", 0)),
                        "power": power,
                        "transition": transition}
            cells[name] = record
        if not cells:
            fail(f"{path}: no cell")
    return cells


def expand(name):
    found = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if not found:
        return [name]
    base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


# A when condition over the instance's pins, or None where a pin's value is
# unknown
COMPILED = {}


def condition(expression, values):
    if expression not in COMPILED:
        text = re.sub(r"\b([A-Za-z_]\w*(?:\[\d+\])?)", lambda found: f"v({found.group(1)!r})", expression)
        text = text.replace("!", " not ").replace("&", " and ").replace("*", " and ").replace("|", " or ")
        COMPILED[expression] = compile(text.replace("+", " or ").strip(), "<when>", "eval")

    def v(pin):
        value = values(pin)
        if value is None:
            raise KeyError(pin)
        return value

    try:
        return bool(eval(COMPILED[expression], {"v": v}))
    except KeyError:
        return None


# ----------------------------------------------------------------------------
# Netlist, placement and wires
# ----------------------------------------------------------------------------

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    instances = {}
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(text):
        connections = {}
        for pin, net in re.findall(r"\.(\w+(?:\[\d+\])?)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", found.group(3)):
            if net:
                connections[pin] = plain(net)
        instances[plain(found.group(2))] = (found.group(1), connections)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_placement(path):
    placement = {}
    die = None
    units = 1000.0
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in values[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if ";" in line:
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
                    if found:
                        placement[plain(found.group(1))] = (found.group(2), int(found.group(3)) / units,
                                                            int(found.group(4)) / units)
                    pending = ""
    if die is None or not placement:
        fail(f"{path}: no die area or no placed component")
    return die, placement


def read_sizes(lef):
    sizes = {}
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_spef_caps(path):
    names = {}
    caps = {}
    unit = 1.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
                if line.startswith("*D_NET"):
                    words = line.split()
                    net = names.get(words[1], words[1])
                    caps[plain(net)] = float(words[2]) * unit
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if not caps:
        fail(f"{path}: no net")
    return caps


# ----------------------------------------------------------------------------
# Value dump
# ----------------------------------------------------------------------------

def read_vcd(path, start_ps, end_ps):
    codes = defaultdict(list)
    scale = None
    depth = 0
    scopes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]).replace("$end", "").strip()
                found = re.match(r"(\d+)\s*(fs|ps|ns)", text)
                if not found:
                    fail(f"{path}: time scale '{text}' not read")
                scale = int(found.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[found.group(2)]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width = int(words[2])
                name = plain(words[4])
                if width == 1:
                    codes[words[3]].append([name])
                else:
                    found = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not found:
                        fail(f"{path}: vector {name} without a range")
                    high, low = int(found.group(1)), int(found.group(2))
                    step = -1 if high >= low else 1
                    codes[words[3]].append([f"{name}[{index}]" for index in range(high, low + step, step)])
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            fail(f"{path}: no time scale")

        values = {}
        initial = None
        events = []
        now = 0.0
        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                now = int(line[1:]) * scale
                if now > end_ps:
                    break
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            if code not in codes:
                continue
            for names in codes[code]:
                bits = value.rjust(len(names), "0" if value[0] in "01" else value[0])[-len(names):]
                for name, bit in zip(names, bits):
                    if now <= start_ps:
                        values[name] = bit
                    else:
                        if initial is None:
                            initial = dict(values)
                        old = values.get(name)
                        if bit != old:
                            events.append((now, name, old, bit))
                            values[name] = bit
        if initial is None:
            fail(f"{path}: no change after {start_ps} ps")
        if now < end_ps:
            fail(f"{path}: the dump ends at {now:.0f} ps, before {end_ps:.0f} ps")
    return initial, events


# ----------------------------------------------------------------------------
# Charge of each transition
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--supply-v", type=float, required=True)
    parser.add_argument("--from-ns", type=float, required=True, help="start of the first cycle")
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--bin-ps", type=float, default=50)
    parser.add_argument("--slew-ns", type=float, default=0.15, help="input slew at which energy tables are read")
    parser.add_argument("--sram-pulse-ns", type=float, default=1.0, help="time over which an access draws its charge")
    parser.add_argument("--tiles", type=int, nargs=2, default=(8, 6), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--capacitance", help="rail capacitance of each cell type in fF, which the droop needs")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, help="current of each tile and bin")
    arguments = parser.parse_args()

    supply = arguments.supply_v
    cells = read_cells(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    die, placement = read_placement(arguments.layout)
    sizes = {}
    for lef in arguments.lef:
        sizes.update(read_sizes(lef))
    caps = read_spef_caps(arguments.spef)

    # Tiles over the die, by each cell's centre
    columns, rows = arguments.tiles
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    def tile_of(instance):
        cell, x, y = placement[instance]
        size = sizes.get(cell, (0, 0))
        column = min(int((x + size[0] / 2 - die[0]) / width), columns - 1)
        row = min(int((y + size[1] / 2 - die[1]) / height), rows - 1)
        return row * columns + column

    missing = [name for name in instances if name not in placement]
    if missing:
        fail(f"{len(missing)} instances of the netlist are not placed, such as {missing[0]}")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    physical = {cell for cell in unknown if re.match(r"sg13g2_(decap|fill)_", cell)}
    if set(unknown) - physical:
        fail(f"no Liberty view of {sorted(set(unknown) - physical)[:3]}")

    # Drivers and loads of each net
    drivers = {}
    loads = defaultdict(list)
    for instance, (cell, connections) in instances.items():
        if cell in physical:
            continue
        for pin, net in connections.items():
            record = cells[cell]["pins"].get(pin)
            if record is None:
                continue
            if record["direction"] == "output":
                drivers[net] = (instance, pin)
            elif record["direction"] == "input":
                loads[net].append((instance, pin))

    load_cap = {net: caps.get(net, 0.0) + sum(cells[instances[instance][0]]["pins"][pin]["capacitance"]
                                               for instance, pin in pins)
                for net, pins in loads.items()}
    for net in drivers:
        load_cap.setdefault(net, caps.get(net, 0.0))

    # Energy and duration of one output transition, rise and fall, averaged
    # over the arcs
    output_energy = {}
    duration = {}
    for net, (instance, pin) in drivers.items():
        cell = instances[instance][0]
        record = cells[cell]["pins"][pin]
        energy = []
        for edge in ("rise_power", "fall_power"):
            readings = [tables[edge].at(arguments.slew_ns, load_cap[net]) for _, _, tables in record["power"]
                        if edge in tables]
            energy.append(max(sum(readings) / len(readings), 0.0) if readings else 0.0)
        output_energy[net] = energy
        times = []
        for edge in ("rise_transition", "fall_transition"):
            readings = [table.at(arguments.slew_ns, load_cap[net]) for table in record["transition"].get(edge, [])]
            times.append(max(sum(readings) / len(readings), 0.0) * 1000 if readings else arguments.slew_ns * 1000)
        duration[net] = times

    start_ps = arguments.from_ns * 1000
    period_ps = arguments.period_ns * 1000
    end_ps = start_ps + arguments.cycles * period_ps
    initial, events = read_vcd(arguments.vcd, start_ps, end_ps)
    known = set(initial)
    unmatched = [net for net in drivers if net not in known]
    if len(unmatched) > 0.01 * len(drivers):
        fail(f"{len(unmatched)} of {len(drivers)} driven nets are not in the dump, such as {unmatched[0]}")

    bins = int(round(arguments.cycles * period_ps / arguments.bin_ps))
    tiles = columns * rows
    charge = [[0.0] * tiles for _ in range(bins)]
    sram_charge = [[0.0] * tiles for _ in range(bins)]
    per_cycle = defaultdict(lambda: [0.0, 0.0, 0])

    # A transition draws its charge evenly from its start to its end, and
    # each bin takes the share that falls into it.
    def add(grid, begin_ps, length_ps, tile, coulombs):
        length_ps = max(length_ps, 1.0)
        first = (begin_ps - start_ps) / arguments.bin_ps
        last = (begin_ps + length_ps - start_ps) / arguments.bin_ps
        index = math.floor(first)
        while index < last:
            overlap = min(index + 1, last) - max(index, first)
            if 0 <= index < bins:
                grid[index][tile] += coulombs * overlap / (last - first)
            index += 1

    values = dict(initial)
    tile_cache = {}

    def tile(instance):
        if instance not in tile_cache:
            tile_cache[instance] = tile_of(instance)
        return tile_cache[instance]

    for time_ps, net, old, new in events:
        values[net] = new
        if old not in ("0", "1") or new not in ("0", "1"):
            continue
        rising = new == "1"
        cycle = int((time_ps - start_ps) / period_ps)
        length = duration[net][0 if rising else 1] if net in duration else arguments.slew_ns * 1000
        begin = time_ps - length / 2
        if net in drivers:
            instance, _ = drivers[net]
            energy = output_energy[net][0 if rising else 1]
            coulombs = energy * 1e-12 / supply + (load_cap[net] * 1e-12 * supply if rising else 0.0)
            add(charge, begin, length, tile(instance), coulombs)
            per_cycle[cycle][0] += coulombs
            per_cycle[cycle][2] += 1

        # Input pins that draw energy of their own, clock pins above all
        for instance, pin in loads.get(net, ()):
            cell, connections = instances[instance]
            power = cells[cell]["pins"][pin]["power"]
            if not power:
                continue
            edge = "rise_power" if rising else "fall_power"

            def pin_value(name, connections=connections):
                level = values.get(connections.get(name, ""), None)
                return {"1": True, "0": False}.get(level)

            # The tables whose condition holds, else the default table
            chosen = []
            default = []
            for related, when, tables in power:
                if edge not in tables or (related and related.strip('"') != pin):
                    continue
                if not when:
                    default.append(tables[edge].at(arguments.slew_ns, 0.0))
                elif condition(when, pin_value):
                    chosen.append(tables[edge].at(arguments.slew_ns, 0.0))
            chosen = chosen or default
            if not chosen:
                continue
            energy = sum(chosen) / len(chosen)
            coulombs = max(energy, 0.0) * 1e-12 / supply
            if cell.startswith("RM_IHPSG13"):
                add(sram_charge, time_ps, arguments.sram_pulse_ns * 1000, tile(instance), coulombs)
                per_cycle[cycle][1] += coulombs
            else:
                add(charge, begin, length, tile(instance), coulombs)
                per_cycle[cycle][0] += coulombs

    # Leakage by tile, a steady current
    leakage = [0.0] * tiles
    for instance, (cell, _) in instances.items():
        if cell in cells:
            leakage[tile(instance)] += cells[cell]["leakage"] * (1e-9 if cell.startswith("RM_IHPSG13") else 1e-12) / supply

    # Capacitance by tile: the cells as measured, and the wires of nets held
    # at 1 at the start of the window, which charge the rails through their
    # drivers' pull-up transistors
    measured = {}
    try:
        for line in open(arguments.capacitance) if arguments.capacitance else []:
            words = line.split()
            if words and not words[0].startswith("#"):
                measured[words[0]] = float(words[1])
    except (OSError, ValueError, IndexError) as error:
        fail(f"{arguments.capacitance}: {error}")
    parts = {kind: [0.0] * tiles for kind in ("logic", "decap", "sram", "wire")} if arguments.capacitance else {}
    for instance, (cell, _, _) in placement.items() if arguments.capacitance else []:
        if cell not in measured:
            fail(f"{arguments.capacitance}: no capacitance of {cell}")
        kind = "sram" if cell.startswith("RM_IHPSG13") else "decap" if cell.startswith("sg13g2_decap") else "logic"
        if instance in instances or kind == "decap" or measured[cell] == 0:
            parts[kind][tile(instance)] += measured[cell]
    for net, (instance, _) in drivers.items() if arguments.capacitance else []:
        if initial.get(net) == "1":
            parts["wire"][tile(instance)] += caps.get(net, 0.0) * 1000

    # Currents in mA
    with open(arguments.out, "w") as handle:
        handle.write(f"# {arguments.name}\n")
        handle.write(f"TILES {columns} {rows} {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n")
        handle.write(f"BIN {arguments.bin_ps:g} ps FROM {start_ps:.1f} ps PERIOD {period_ps:.1f} ps CYCLES {arguments.cycles}\n")
        handle.write("LEAKAGE " + " ".join(f"{value * 1e3:.6f}" for value in leakage) + "\n")
        for kind, values in parts.items():
            handle.write(f"CAPACITANCE {kind} " + " ".join(f"{value:.2f}" for value in values) + "\n")
        for index in range(bins):
            seconds = arguments.bin_ps * 1e-12
            row = [(charge[index][column] + sram_charge[index][column]) / seconds * 1e3
                   for column in range(tiles)]
            handle.write(f"I {index} " + " ".join(f"{value:.4f}" for value in row) + "\n")
        for cycle in sorted(per_cycle):
            if 0 <= cycle < arguments.cycles:
                cells_charge, sram, count = per_cycle[cycle]
                handle.write(f"CYCLE {cycle} cells {cells_charge * 1e12:.1f} pC sram {sram * 1e12:.1f} pC "
                             f"transitions {count}\n")
        handle.write("END\n")

    # Summary
    seconds = arguments.bin_ps * 1e-12
    totals = [sum(charge[index]) + sum(sram_charge[index]) for index in range(bins)]
    static = sum(leakage)
    peak = max(range(bins), key=lambda index: totals[index])
    cycle_charges = [sum(totals[index] for index in range(bins)
                         if int(index * arguments.bin_ps / period_ps) == cycle) for cycle in range(arguments.cycles)]
    heaviest = max(range(arguments.cycles), key=lambda cycle: cycle_charges[cycle])
    print(f"CURRENT {arguments.name}: {arguments.cycles} cycles from {arguments.from_ns:.1f} ns, "
          f"{len(events)} changes, {arguments.bin_ps:g} ps bins, {columns} x {rows} tiles")
    print(f"CURRENT mean {(sum(totals) / (bins * seconds) + static) * 1e3:.1f} mA, "
          f"leakage {static * 1e3:.1f} mA, peak bin {(totals[peak] / seconds + static) * 1e3:.1f} mA "
          f"at {(start_ps + peak * arguments.bin_ps) / 1000:.2f} ns")
    print(f"CURRENT heaviest cycle {heaviest}: {cycle_charges[heaviest] * 1e12:.0f} pC switched, "
          f"mean cycle {sum(cycle_charges) / len(cycle_charges) * 1e12:.0f} pC")


if __name__ == "__main__":
    main()
