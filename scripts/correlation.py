#!/usr/bin/env python3
# ============================================================================
# correlation.py  Flow slack against sign-off slack by check
# ============================================================================

import argparse
import glob
import json
import re
import sys

CHECKS = ("setup", "hold", "recovery", "removal")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def flow_slacks(pattern):
    slacks = {}
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"no flow timing reports match {pattern}")
    for path in files:
        for line in open(path):
            if not line.startswith("TIMING"):
                continue
            fields = re.match(r"TIMING (\w+)\s+(\w+)\s+setup WNS\s+(\S+) TNS\s+\S+\s+hold WNS\s+(\S+) TNS\s+\S+"
                              r"\s+recovery WNS\s+(\S+)\s+removal WNS\s+(\S+)$", line.strip())
            if not fields:
                sys.exit(f"{path}: unreadable line: {line.strip()}")
            mode, corner, *values = fields.groups()
            for check, value in zip(CHECKS, values):
                slacks[(mode, corner, check)] = None if value == "none" else float(value)
    return slacks


# Sign-off gives port paths as items of their own, which the flow counts
# with setup and hold.
def signoff_slacks(report):
    items = json.load(open(report))["checks"]["slack"]["items"]
    slacks = {}
    for item in items:
        fields = re.match(r"(output_)?(\w+)/(\w+)/(\w+)$", item["name"])
        value = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not fields or fields.group(2) not in CHECKS:
            continue
        if not value:
            sys.exit(f"{report}: unreadable item {item['name']}: {item['text']}")
        key = (fields.group(3), fields.group(4), fields.group(2))
        slacks[key] = min(slacks.get(key, 1e9), float(value.group(1)))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="glob of the flow's timing summaries")
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=0.025)
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    rows = []
    missing = []
    for mode in ("func", "shift"):
        for corner, name in CORNERS.items():
            for check in CHECKS:
                ours = flow.get((mode, corner, check))
                theirs = signoff.get((mode, name, check))
                if ours is None and theirs is None:
                    continue
                if ours is None or theirs is None:
                    missing.append(f"{mode} {corner} {check}: flow {ours}, sign-off {theirs}")
                    continue
                rows.append((mode, corner, check, ours, theirs, ours - theirs))
    if missing:
        sys.exit("slack on one side only:\n  " + "\n  ".join(missing))

    with open(args.out, "w") as out:
        out.write("   =====  ======  ========  =========  =========  ==========\n")
        out.write("   Mode   Corner  Check     Flow       Sign-off   Difference\n")
        out.write("   =====  ======  ========  =========  =========  ==========\n")
        for mode, corner, check, ours, theirs, difference in rows:
            mark = " *" if abs(difference) > args.limit else ""
            out.write(f"   {mode:<5}  {corner:<6}  {check:<8}  {ours:+9.3f}  {theirs:+9.3f}  {difference:+8.3f}{mark}\n")
        out.write("   =====  ======  ========  =========  =========  ==========\n")
    over = sum(1 for row in rows if abs(row[5]) > args.limit)
    print(f"CORRELATION {len(rows)} checks, {over} differ by more than {args.limit * 1000:.0f} ps")


if __name__ == "__main__":
    main()
