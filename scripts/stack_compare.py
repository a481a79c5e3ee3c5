#!/usr/bin/env python3
# ============================================================================
# stack_compare.py  Verdict and model comparison of the pair's timing
# ============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^STACK (\S+) (\S+) (\S+) skew ([+-][0-9.]+) (\S+)\s+(setup|hold)\s+(\S+)$")
LIMITS = re.compile(r"^STACK (\S+) (\S+) (\S+) limits (\d+) pins over, worst slew ([0-9.]+) at (\S+)$")
GROUPS = ("sync", "scan", "scan_en", "test_mode")


def fail(message):
    sys.exit(f"stack_compare: {message}")


def read_results(paths):
    results = {}
    limits = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = LIMITS.match(line.strip())
                if match:
                    name, corner, mode, over, slew, pin = match.groups()
                    limits[(name, corner, mode)] = (int(over), float(slew), pin)
                    continue
                match = LINE.match(line.strip())
                if not match:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                name, corner, mode, skew, group, check, value = match.groups()
                if value not in ("none", "held"):
                    try:
                        value = float(value)
                    except ValueError:
                        fail(f"{path}:{number}: slack {value}")
                results[(name, corner, mode, float(skew), group, check)] = value
    if not results:
        fail(f"no results in {' '.join(paths)}")
    return results, limits


def side(results, name):
    return {key[1:]: value for key, value in results.items() if key[0] == name}


def text(value):
    return f"{value:8.3f}" if isinstance(value, float) else f"{value:>8}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--view-libraries", nargs="*", default=[])
    parser.add_argument("--binding", action="append", default=[],
                        help="MODE:GROUP,GROUP whose slack must not be negative")
    parser.add_argument("--note-ns", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results, limits = read_results(args.flat + args.model + args.view_libraries)
    flat = side(results, "flat")
    model = side(results, "model")
    kit = side(results, "flat-view-libs")
    binding = {}
    for entry in args.binding:
        mode, _, groups = entry.partition(":")
        binding[mode] = set(groups.split(","))
        unknown = binding[mode] - set(GROUPS)
        if unknown:
            fail(f"no group {' '.join(sorted(unknown))}")
    if not flat:
        fail("no flat results")

    failures = []
    notes = []
    lines = []
    header = f"{'corner':6} {'mode':5} {'skew':>6} {'group':9} {'check':5} {'flat':>8} {'model':>8} {'diff':>8}"
    if kit:
        header += f" {'flat, view libs':>15} {'libraries':>9} {'model':>8}"
    lines.append(header)

    for key in sorted(flat, key=lambda key: (key[0], key[1], key[2], GROUPS.index(key[3]), key[4])):
        corner, mode, skew, group, check = key
        value = flat[key]
        other = model.get(key, "absent")
        row = f"{corner:6} {mode:5} {skew:+6.2f} {group:9} {check:5} {text(value)} {text(other)}"
        difference = None
        if isinstance(value, float) and isinstance(other, float):
            difference = other - value
            row += f" {difference:+8.3f}"
        else:
            row += f" {'':>8}"
        if kit:
            view = kit.get(key, "absent")
            row += f" {text(view):>15}"
            if isinstance(view, float) and isinstance(value, float) and isinstance(other, float):
                row += f" {view - value:+9.3f} {other - view:+8.3f}"
        lines.append(row)

        label = f"{corner} {mode} skew {skew:+.2f} {group} {check}"
        if value == "none":
            failures.append(f"{label}: no timed path in the flat pair")
        elif value != "held" and group in binding.get(mode, set()) and value < 0.0:
            failures.append(f"{label}: flat slack {value:.3f} ns")
        if model and isinstance(value, float) and not isinstance(other, float):
            failures.append(f"{label}: flat slack {value:.3f} ns, model has {other}")
        if difference is not None and abs(difference) > args.note_ns:
            notes.append(f"{label}: model {difference:+.3f} ns against flat")

    # The joined nets of every flat session are checked against the limits
    sessions = sorted({(corner, mode) for corner, mode, _, _, _ in flat})
    limit_lines = []
    for corner, mode in sessions:
        if ("flat", corner, mode) not in limits:
            failures.append(f"{corner} {mode}: no limit check of the joined nets")
            continue
        over, slew, pin = limits[("flat", corner, mode)]
        limit_lines.append(f"STACK joined nets {corner} {mode}: {over} pins over their limits, "
                           f"worst slew {slew:.3f} ns at {pin}")
        if over:
            failures.append(f"{corner} {mode}: {over} pins of the joined nets over their limits")

    # The slack of every path between the instances moves by exactly the
    # skew, so the bounds follow from the binding slacks at each skew.
    late = []
    early = []
    for (corner, mode, skew, group, check), value in flat.items():
        if not isinstance(value, float) or group not in binding.get(mode, set()):
            continue
        if check == "hold" and skew > 0:
            late.append((skew + value, f"{group} hold, {corner} {mode}"))
        if check == "setup" and skew < 0:
            early.append((-skew + value, f"{group} setup, {corner} {mode}"))

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n\n")
        for line in limit_lines:
            out.write(line + "\n")
        if late:
            bound, reason = min(late)
            out.write(f"STACK upper clock at most {bound:.3f} ns late ({reason})\n")
        if early:
            bound, reason = min(early)
            out.write(f"STACK upper clock at most {bound:.3f} ns early ({reason})\n")
        for note in notes:
            out.write(f"STACK note {note}\n")
        for failure in failures:
            out.write(f"STACK miss {failure}\n")
        if failures:
            out.write(f"FAIL  stack-timing: {len(failures)} misses\n")
        else:
            out.write(f"PASS  stack-timing: {len(flat)} cases\n")

    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
