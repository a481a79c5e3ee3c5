#!/usr/bin/env python3
# ============================================================================
# coupling_table.py  Slack gate with grounded and scaled coupling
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

# Checks of each corner. Every role counts toward the gate.
CHECKS = {"slow": ("setup", "recovery"), "fast": ("hold", "removal")}


def fail(message):
    print(f"FAIL  coupling: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------------

# Each key (check, class) holds its worst slack, endpoint count, worst path,
# negative count, their summed slack and the worst endpoints.
def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no reading {path} ({error.strerror}), so its session failed or did not run")
    lines = text.splitlines()
    head = re.match(r"COUPLING (\w+) (\w+) factor ([0-9.]+)$", lines[0]) if lines else None
    if not head:
        fail(f"{path}: no COUPLING header")
    end = re.match(r"COUPLING end (\d+) paths$", lines[-1])
    if not end:
        fail(f"{path}: no end line, so its session stopped while writing")
    keys = {}
    for line in lines[1:-1]:
        slack_line = re.match(r"SLACK (\w+)\s+(\w+)\s+([+-][0-9.]+)\s+(\d+)\s+(.*)$", line)
        negative_line = re.match(r"NEGATIVE (\w+)\s+(\w+)\s+(\d+)\s+([+-][0-9.]+)$", line)
        worst_line = re.match(r"WORST (\w+)\s+(\w+)\s+([+-][0-9.]+)\s+(.*)$", line)
        if slack_line:
            check, name, slack, count, path_text = slack_line.groups()
            keys[(check, name)] = {"slack": float(slack), "count": int(count), "path": path_text,
                                   "negative": None, "sum": None, "worst": []}
        elif negative_line and (negative_line.group(1), negative_line.group(2)) in keys:
            entry = keys[(negative_line.group(1), negative_line.group(2))]
            entry["negative"], entry["sum"] = int(negative_line.group(3)), float(negative_line.group(4))
        elif worst_line and (worst_line.group(1), worst_line.group(2)) in keys:
            keys[(worst_line.group(1), worst_line.group(2))]["worst"].append(
                (float(worst_line.group(3)), worst_line.group(4)))
        else:
            fail(f"{path}: unreadable line: {line}")

    # Each path counts once under all and once in its class, and the classes
    # must add up to the paths that the session found.
    checks = {check for check, _ in keys}
    for check in checks:
        if (check, "all") not in keys:
            fail(f"{path}: {check} has classes but no 'all' line")
        classes = sum(entry["count"] for (found, name), entry in keys.items()
                      if found == check and name not in ("all", "sync_port"))
        if classes != keys[(check, "all")]["count"]:
            fail(f"{path}: {check} classes hold {classes} paths, 'all' holds {keys[(check, 'all')]['count']}")
    if sum(keys[(check, "all")]["count"] for check in checks) != int(end.group(1)):
        fail(f"{path}: the checks hold other than the {end.group(1)} paths of the end line")
    for key, entry in keys.items():
        if entry["negative"] is None or not entry["worst"]:
            fail(f"{path}: {key[0]} {key[1]} has no NEGATIVE or WORST line")
        if entry["worst"][0][0] != entry["slack"]:
            fail(f"{path}: {key[0]} {key[1]} worst endpoint differs from its slack")
    return head.group(1), head.group(2), float(head.group(3)), keys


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
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-factor", type=float, required=True)
    parser.add_argument("--hold-factor", type=float, required=True)
    parser.add_argument("--share", required=True, help="coupling and ground capacitance of each corner's file")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    readings = {}
    for path in arguments.readings:
        mode, corner, factor, keys = read(path)
        if (mode, corner, factor) in readings:
            fail(f"{path}: a second {mode} {corner} reading at factor {factor:g}")
        readings[(mode, corner, factor)] = keys

    # The files must hold couplings, or every factor reads the same.
    share_lines = []
    try:
        share_text = open(arguments.share).read().splitlines()
    except OSError as error:
        fail(f"{arguments.share}: {error.strerror}")
    for line in share_text:
        fields = re.match(r"(\w+) ground ([0-9.]+) coupling ([0-9.]+) pF$", line.strip())
        if not fields:
            fail(f"{arguments.share}: unreadable line: {line.strip()}")
        corner, ground, coupling = fields.group(1), float(fields.group(2)), float(fields.group(3))
        if coupling <= 0:
            fail(f"{corner}: the parasitics hold no coupling capacitance")
        share_lines.append(f"COUPLING wires {corner}: {ground + coupling:.1f} pF, of which {coupling:.1f} pF "
                           f"({100 * coupling / (ground + coupling):.0f}%) coupling")
    if len(share_lines) != 2:
        fail(f"{arguments.share}: need the slow and the fast corner, got {len(share_lines)} lines")

    # Every mode needs both readings of each corner, and nothing else.
    bound = {"slow": arguments.setup_factor, "fast": arguments.hold_factor}
    expected = {(mode, corner, factor) for mode in arguments.modes for corner in bound
                for factor in (1.0, bound[corner])}
    if set(readings) != expected:
        missing = sorted(expected - set(readings))
        extra = sorted(set(readings) - expected)
        fail(f"readings do not match the bound: missing {missing}, unexpected {extra}")

    modes = arguments.modes
    lines = [f"Coupling gate, {arguments.name}", ""] + share_lines + [""]
    sections = []
    for corner, check, label in (("slow", "setup", "Setup at the slow corner"), ("fast", "hold", "Hold at the fast corner")):
        scaled_factor = bound[corner]
        header = ["Class"]
        for mode in modes:
            header += [f"{mode} x1", f"{mode} x{scaled_factor:g}", f"{mode} change"]
        header += ["func factor at zero"]
        rows = []
        for name, text in CLASSES:
            row = [text]
            zero = ""
            for mode in modes:
                grounded = readings[(mode, corner, 1.0)].get((check, name))
                scaled = readings[(mode, corner, scaled_factor)].get((check, name))
                if name == "all" and (grounded is None or scaled is None):
                    fail(f"{mode} {corner}: no {check} endpoint")
                if grounded is None or scaled is None:
                    row += ["", "", ""]
                    continue
                row += [f"{grounded['slack']:+.3f}", f"{scaled['slack']:+.3f}",
                        f"{scaled['slack'] - grounded['slack']:+.3f}"]
                if mode == "func":
                    zero = break_even(grounded["slack"], scaled["slack"], scaled_factor)
                lines.append(f"COUPLING {mode} {corner} {check} {name} x1 {grounded['slack']:+.3f} "
                             f"x{scaled_factor:g} {scaled['slack']:+.3f} at {scaled['path']}")
            rows.append(row + [zero])
        sections.append(table(f"{label}, worst slack by class (ns)", header, rows))

        # A scaled reading that equals the grounded one on every endpoint
        # means the factor never reached the timer.
        for mode in modes:
            grounded = readings[(mode, corner, 1.0)][(check, "all")]["slack"]
            scaled = readings[(mode, corner, scaled_factor)][(check, "all")]["slack"]
            if grounded == scaled:
                fail(f"{mode} {corner}: {check} slack {grounded:+.3f} ns at factor 1 and {scaled_factor:g}, "
                     "so the coupling was not scaled")

    # ------------------------------------------------------------------------
    # Gate
    # ------------------------------------------------------------------------

    # An item is a check in a mode. It fails on any negative endpoint in
    # either reading of its corner.
    failed = []
    worst_rows = []
    for mode in modes:
        for corner in ("slow", "fast"):
            for check in CHECKS[corner]:
                for factor in (1.0, bound[corner]):
                    keys = readings[(mode, corner, factor)]
                    if (check, "all") in keys and keys[(check, "all")]["negative"]:
                        failed.append((f"coupling/{check}/{mode}", factor, keys[(check, "all")]))
                keys = readings[(mode, corner, bound[corner])]
                for name, _ in CLASSES:
                    found = keys.get((check, name))
                    if not found or name == "all":
                        continue
                    for slack, path_text in found["worst"]:
                        worst_rows.append([mode, check, name, f"{slack:+.3f}", path_text])

    # Negative endpoints and their summed slack under the bound, by class
    header = ["Class"]
    for mode in modes:
        header += [f"{mode} setup x{bound['slow']:g}", f"{mode} hold x{bound['fast']:g}"]
    rows = []
    for name, text in CLASSES:
        row = [text]
        for mode in modes:
            for corner, check in (("slow", "setup"), ("fast", "hold")):
                found = readings[(mode, corner, bound[corner])].get((check, name))
                row.append("" if not found else
                           f"{found['negative']}, {found['sum']:+.3f}" if found["negative"] else "0")
        rows.append(row)
    sections.append(table("Negative endpoints under the bound and their summed slack (ns)", header, rows))
    sections.append(table("Worst endpoints of each class under the bound (ns)",
                          ["Mode", "Check", "Class", "Slack", "Path"], worst_rows))

    items = {}
    for item, factor, entry in failed:
        items.setdefault(item, []).append((factor, entry))
    gate_lines = []
    for item, found in items.items():
        for factor, entry in found:
            gate_lines.append(f"COUPLING fail {item} x{factor:g}: {entry['negative']} of {entry['count']} endpoints "
                              f"negative, total {entry['sum']:+.3f} ns, worst {entry['slack']:+.3f} ns "
                              f"at {entry['path']}")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines + [""] + gate_lines) + "\n\n" + "\n".join(sections))
    print("\n".join(line for line in lines if line.startswith("COUPLING wires") or " all " in line
                    or " coefficient " in line or " canceller " in line or " sync_port " in line))
    print("\n".join(gate_lines))

    worst_setup = min(readings[(mode, "slow", bound["slow"])][("setup", "all")]["slack"] for mode in modes)
    worst_hold = min(readings[(mode, "fast", bound["fast"])][("hold", "all")]["slack"] for mode in modes)
    summary = (f"setup x{bound['slow']:g} {worst_setup:+.3f} ns, hold x{bound['fast']:g} {worst_hold:+.3f} ns, "
               f"{' and '.join(modes)}, report {arguments.report}")
    if items:
        print(f"FAIL  coupling: negative slack under the bound in {', '.join(items)}; {summary}")
        sys.exit(1)
    print(f"PASS  coupling: every endpoint positive under the bound; {summary}")


if __name__ == "__main__":
    main()
