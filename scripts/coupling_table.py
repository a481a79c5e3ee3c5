#!/usr/bin/env python3
# ============================================================================
# coupling_table.py  Slack by class with grounded and scaled coupling
# ============================================================================

import argparse
import re
import sys

CLASSES = [
    ("coefficient", "coefficient broadcast and update"),
    ("canceller", "canceller adder trees"),
    ("sync_port", "sync bus ports"),
    ("port", "port paths"),
    ("equalizer", "equalizer"),
    ("viterbi_acs", "Viterbi ACS"),
    ("sram", "SRAM access, two-cycle read"),
    ("scan", "scan chain links"),
    ("crossing", "crossings"),
    ("reset_tree", "reset tree"),
    ("other", "other"),
    ("all", "all endpoints"),
]


def fail(message):
    print(f"FAIL  coupling: {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    head = re.match(r"COUPLING (\w+) (\w+) factor ([0-9.]+)\n", text)
    if not head:
        fail(f"{path}: no COUPLING header")
    slacks = {}
    for line in text.splitlines()[1:]:
        fields = re.match(r"SLACK (\w+)\s+(\w+)\s+([+-][0-9.]+)\s+(\d+)\s+(.*)$", line)
        if not fields:
            fail(f"{path}: unreadable line: {line}")
        check, name, slack, count, path_text = fields.groups()
        slacks[(check, name)] = (float(slack), int(count), path_text)
    return head.group(1), head.group(2), float(head.group(3)), slacks


# Factor at which a class's slack would reach zero, on the straight line
# through the two readings
def break_even(grounded, scaled, factor):
    if grounded is None or scaled is None or scaled >= 0 or grounded <= 0:
        return ""
    return f"{1.0 + (factor - 1.0) * grounded / (grounded - scaled):.2f}"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readings", nargs="+", required=True)
    parser.add_argument("--share", required=True, help="coupling and ground capacitance of each corner's file")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    readings = {}
    for path in arguments.readings:
        mode, corner, factor, slacks = read(path)
        readings[(mode, corner, factor)] = slacks

    # The files must hold couplings, or every factor reads the same.
    share_lines = []
    for line in open(arguments.share):
        fields = re.match(r"(\w+) ground ([0-9.]+) coupling ([0-9.]+) pF$", line.strip())
        if not fields:
            fail(f"{arguments.share}: unreadable line: {line.strip()}")
        corner, ground, coupling = fields.group(1), float(fields.group(2)), float(fields.group(3))
        if coupling <= 0:
            fail(f"{corner}: the parasitics hold no coupling capacitance")
        share_lines.append(f"COUPLING wires {corner}: {ground + coupling:.1f} pF, of which {coupling:.1f} pF "
                           f"({100 * coupling / (ground + coupling):.0f}%) coupling")

    modes = sorted({mode for mode, _, _ in readings}, key=lambda mode: mode != "func")
    lines = [f"Coupling exposure, {arguments.name}", ""] + share_lines + [""]
    sections = []
    for corner, check, label in (("slow", "setup", "Setup at the slow corner"), ("fast", "hold", "Hold at the fast corner")):
        factors = sorted({factor for mode, found, factor in readings if found == corner})
        if 1.0 not in factors or len(factors) != 2:
            fail(f"{corner}: need the grounded reading and one scaled reading, got factors {factors}")
        scaled_factor = [factor for factor in factors if factor != 1.0][0]
        header = ["Class"]
        for mode in modes:
            header += [f"{mode} x1", f"{mode} x{scaled_factor:g}", f"{mode} change"]
        header += ["func factor at zero"]
        rows = []
        for name, text in CLASSES:
            row = [text]
            zero = ""
            for mode in modes:
                if (mode, corner, 1.0) not in readings or (mode, corner, scaled_factor) not in readings:
                    fail(f"no {mode} {corner} reading at factor 1 and {scaled_factor:g}")
                grounded = readings[(mode, corner, 1.0)].get((check, name))
                scaled = readings[(mode, corner, scaled_factor)].get((check, name))
                if name == "all" and (grounded is None or scaled is None):
                    fail(f"{mode} {corner}: no {check} endpoint")
                if grounded is None or scaled is None:
                    row += ["", "", ""]
                    continue
                row += [f"{grounded[0]:+.3f}", f"{scaled[0]:+.3f}", f"{scaled[0] - grounded[0]:+.3f}"]
                if mode == "func":
                    zero = break_even(grounded[0], scaled[0], scaled_factor)
                lines.append(f"COUPLING {mode} {corner} {check} {name} x1 {grounded[0]:+.3f} "
                             f"x{scaled_factor:g} {scaled[0]:+.3f} at {scaled[2]}")
            rows.append(row + [zero])
        sections.append(table(f"{label}, worst slack by class (ns)", header, rows))

        # A scaled reading that equals the grounded one on every endpoint
        # means the factor never reached the timer.
        for mode in modes:
            grounded = readings[(mode, corner, 1.0)][(check, "all")][0]
            scaled = readings[(mode, corner, scaled_factor)][(check, "all")][0]
            if grounded == scaled:
                fail(f"{mode} {corner}: {check} slack {grounded:+.3f} ns at factor 1 and {scaled_factor:g}, "
                     "so the coupling was not scaled")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n\n" + "\n".join(sections))
    print("\n".join(line for line in lines if line.startswith("COUPLING wires") or " all " in line
                    or " coefficient " in line or " canceller " in line or " sync_port " in line))
    print(f"PASS  coupling readings written to {arguments.report}")


if __name__ == "__main__":
    main()
