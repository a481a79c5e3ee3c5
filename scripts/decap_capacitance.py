#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py  Supply capacitance of the kit's decap cells
# ============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

# Model corner, supply in V and temperature in C of each operating point
CORNERS = {
    "typ":  ("mos_tt", 1.20, 25),
    "slow": ("mos_ss", 1.08, 125),
    "fast": ("mos_ff", 1.32, -40),
}

LOW_HZ = 10e6
CLOCK_HZ = 160e6
HIGH_HZ = 1e9
FREQUENCIES = (LOW_HZ, CLOCK_HZ, HIGH_HZ)

TRANSISTOR = re.compile(r"^(X\S+)\s+(\S+)\s+(\S+\s+\S+\s+\S+\s+sg13_lv_[np]mos\b.*)$", re.M)


def fail(message):
    print(f"FAIL  decap_capacitance: {message}")
    sys.exit(1)


def cell_sizes(lef, cells):
    sizes = {}
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name in cells:
                sizes[name] = (float(words[1]), float(words[3]))
    for cell in cells:
        if cell not in sizes:
            fail(f"{lef}: no SIZE for {cell}")
    return sizes


def subcircuits(netlist, cells, width_scale):
    text = open(netlist).read()
    blocks = []
    for cell in cells:
        match = re.search(rf"^\.subckt {cell} VDD VSS\s*$.*?^\.ends", text, re.M | re.I | re.S)
        if match is None:
            fail(f"{netlist}: no subcircuit {cell} with pins VDD VSS")
        block = match.group(0)
        if not TRANSISTOR.search(block):
            fail(f"{netlist}: {cell} holds no transistor")
        if width_scale != 1.0:
            block = re.sub(r"\bw=([0-9.]+)(n|u)\b",
                           lambda found: f"w={float(found.group(1)) * width_scale:g}{found.group(2)}", block)
        blocks.append(block)

        # The copy takes each drain out to its own probe at the drain's
        # supply, so a probe reads the channel conductance between the two
        # ends of the gate capacitor.
        copy = re.sub(rf"^\.subckt {cell} VDD VSS", f".subckt {cell}_channel VDD VSS PROBE_VDD PROBE_VSS",
                      block, flags=re.M | re.I)
        copy = TRANSISTOR.sub(lambda found: f"{found.group(1)} PROBE_{found.group(2).upper()} {found.group(3)}", copy)
        blocks.append(copy)
    return "\n\n".join(blocks)


# One supply per cell, each with a small-signal swing of 1 V on VDD over
# grounded VSS, so a cell's admittance is minus its source current.
def deck(corner, cells, models, bodies):
    library, supply, temperature = CORNERS[corner]
    lines = [f"* decap cells at the {corner} corner, written by decap_capacitance.py",
             f".lib {models}/cornerMOSlv.lib {library}",
             f".temp {temperature}",
             "",
             bodies,
             ""]
    for index, cell in enumerate(cells):
        lines += [f"Vsupply{index} vdd{index} 0 dc {supply} ac 1",
                  f"Xcell{index} vdd{index} 0 {cell}",
                  f"Vrail{index} rail{index} 0 dc {supply}",
                  f"Vprobe_vdd{index} probe_vdd{index} 0 dc {supply} ac 1",
                  f"Vprobe_vss{index} probe_vss{index} 0 dc 0 ac 1",
                  f"Xchannel{index} rail{index} 0 probe_vdd{index} probe_vss{index} {cell}_channel"]
    lines += ["", ".control", "op"]
    for index, cell in enumerate(cells):
        lines += [f"let leakage{index} = vsupply{index}#branch",
                  f"echo DC {cell} $&leakage{index}"]
    for frequency in FREQUENCIES:
        lines.append(f"ac lin 1 {frequency:g} {frequency:g}")
        for index, cell in enumerate(cells):
            for source, name in ((f"vsupply{index}", cell), (f"vprobe_vdd{index}", f"{cell}:vdd"),
                                 (f"vprobe_vss{index}", f"{cell}:vss")):
                lines += [f"let re = real({source}#branch)",
                          f"let im = imag({source}#branch)",
                          f"echo AC {name} {frequency:g} $&re $&im"]
    lines += ["quit", ".endc", ".end", ""]
    return "\n".join(lines)


def simulate(arguments, corner, models, bodies, environment):
    path = os.path.join(arguments.out, f"decap_{corner}.sp")
    with open(path, "w") as handle:
        handle.write(deck(corner, arguments.cells, models, bodies))
    log = os.path.join(arguments.out, f"decap_{corner}.log")
    try:
        run = subprocess.run([arguments.ngspice, "-b", os.path.basename(path)], cwd=arguments.out, env=environment,
                             capture_output=True, text=True, timeout=arguments.timeout_s)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{corner}: the simulator did not finish ({error})")
    output = run.stdout + run.stderr
    with open(log, "w") as handle:
        handle.write(output)
    if run.returncode != 0:
        fail(f"{corner}: the simulator exited {run.returncode}, see {log}")
    for line in output.splitlines():
        if re.search(r"\berror\b|could not find|can't find|unknown subckt|not found|no such", line, re.I):
            fail(f"{corner}: {line.strip()} ({log})")

    found = {}
    for line in output.splitlines():
        words = line.split()
        try:
            if words[:1] == ["DC"] and len(words) == 3:
                found[(words[1], "dc")] = float(words[2])
            elif words[:1] == ["AC"] and len(words) == 5:
                found[(words[1], float(words[2]))] = complex(float(words[3]), float(words[4]))
        except ValueError:
            fail(f"{corner}: unparsed line '{line.strip()}' ({log})")
    for cell in arguments.cells:
        wanted = [(cell, "dc")] + [(name, frequency) for frequency in FREQUENCIES
                                   for name in (cell, f"{cell}:vdd", f"{cell}:vss")]
        for key in wanted:
            if key not in found:
                fail(f"{corner}: no value of {key[0]} at {key[1]} ({log})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's folder ihp-sg13g2")
    parser.add_argument("--netlist", required=True, help="the cells' transistor netlist")
    parser.add_argument("--lef", required=True, help="the cells' LEF views")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--models", help="model folder; default the kit's")
    parser.add_argument("--expect", nargs="*", default=[], help="CELL=FF at the typical corner")
    parser.add_argument("--tolerance", type=float, default=0.05, help="relative tolerance of --expect")
    parser.add_argument("--width-scale", type=float, default=1.0, help="scale of every gate width, for a planted fault")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--timeout-s", type=int, default=600)
    parser.add_argument("--out", required=True, help="run folder")
    arguments = parser.parse_args()

    kit = os.path.abspath(arguments.kit)
    models = os.path.abspath(arguments.models or os.path.join(kit, "libs.tech", "ngspice", "models"))
    os.makedirs(arguments.out, exist_ok=True)

    # The kit's start-up file loads the device models (OSDI) and finds the
    # kit from PDK_ROOT and PDK.
    shutil.copy(os.path.join(kit, "libs.tech", "ngspice", ".spiceinit"), os.path.join(arguments.out, ".spiceinit"))
    environment = dict(os.environ, PDK_ROOT=os.path.dirname(kit), PDK=os.path.basename(kit))

    sizes = cell_sizes(arguments.lef, arguments.cells)
    bodies = subcircuits(arguments.netlist, arguments.cells, arguments.width_scale)
    results = {corner: simulate(arguments, corner, models, bodies, environment) for corner in arguments.corners}

    # C is read at 160 MHz. The channel under a gate contacted at both ends
    # acts as a distributed RC line, whose series resistance is a twelfth of
    # the end-to-end resistance.
    print(f"{'cell':<16} {'corner':<6} {'V':>5} {'temp C':>6} {'area um2':>9} {'C fF':>7} {'fF/um2':>7} "
          f"{'C 1 GHz fF':>11} {'ESR ohm':>8} {'RC corner GHz':>14} {'leakage nA':>11}")
    typical = {}
    for corner in arguments.corners:
        library, supply, temperature = CORNERS[corner]
        found = results[corner]
        for cell in arguments.cells:
            width, height = sizes[cell]
            area = width * height
            capacitance = {frequency: (-found[(cell, frequency)]).imag / (2 * math.pi * frequency) * 1e15
                           for frequency in FREQUENCIES}
            conductance = sum(-found[(f"{cell}:{rail}", LOW_HZ)].real for rail in ("vdd", "vss"))
            if not all(math.isfinite(value) and value > 0 for value in list(capacitance.values()) + [conductance]):
                fail(f"{corner}: {cell} gives no positive capacitance or channel conductance")
            resistance = 1 / (12 * conductance)
            corner_ghz = 1 / (2 * math.pi * resistance * capacitance[CLOCK_HZ] * 1e-15) / 1e9
            leakage = -found[(cell, "dc")] * 1e9
            if corner == "typ":
                typical[cell] = capacitance[CLOCK_HZ]
            print(f"{cell:<16} {corner:<6} {supply:5.2f} {temperature:6d} {area:9.3f} {capacitance[CLOCK_HZ]:7.2f} "
                  f"{capacitance[CLOCK_HZ] / area:7.3f} {capacitance[HIGH_HZ]:11.2f} {resistance:8.0f} "
                  f"{corner_ghz:14.1f} {leakage:11.2f}")

    # Figures of the typical corner against the expected ones
    status = 0
    for entry in arguments.expect:
        cell, _, value = entry.partition("=")
        if cell not in typical:
            fail(f"--expect {entry}: no typical figure of {cell}")
        expected = float(value)
        if abs(typical[cell] - expected) > arguments.tolerance * expected:
            print(f"FAIL  decap_capacitance: {cell} {typical[cell]:.2f} fF, expected {expected:.2f} fF "
                  f"within {arguments.tolerance:.0%}")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
