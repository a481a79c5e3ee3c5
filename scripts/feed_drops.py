#!/usr/bin/env python3
# ============================================================================
# feed_drops.py  Static IR drop of each instance's feed points
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)")


def fail(message):
    print(f"FAIL  feeds: {message}")
    sys.exit(1)


def read_run(side, folder):
    folder = Path(folder)
    status = folder.with_name(folder.name + ".status")
    if not status.exists() or status.read_text().strip() != "0":
        fail(f"{side}: the sign-off run did not end cleanly, see {folder}.log")
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"{side}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        fail(f"{side}: the IR check did not run")
    notes = " ".join(check.get("notes", []))
    feeds = re.findall(r"(\w+) at the (\d+) points", notes)
    drops = {}
    for item in check.get("items", []):
        net = item["name"].split("/")[-1]
        found = DROP.match(item.get("text", ""))
        if not found:
            fail(f"{side}: unreadable item {item}")
        percent, limit, millivolts, instance, x, y = found.groups()
        drops[net] = (float(percent), float(millivolts), instance, float(x), float(y), float(limit))
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{side}: drops for {sorted(drops)}, not VDD and VSS")
    return dict(feeds), drops, check["status"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--run", action="append", required=True, help="SIDE=FOLDER")
    parser.add_argument("--share-pct", type=float, required=True, help="the block's share of the limit")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    rows = []
    lines = []
    misses = []
    for entry in arguments.run:
        side, folder = entry.split("=", 1)
        feeds, drops, status = read_run(side, folder)
        if status != "pass":
            misses.append(f"{side}: the IR check failed")
        for net in ("VDD", "VSS"):
            percent, millivolts, instance, x, y, limit = drops[net]
            if net not in feeds:
                fail(f"{side}: no feed count of {net} in the check's notes")
            rows.append((side, net, feeds[net], f"{percent:.3f}", f"{millivolts:.2f}", f"{limit:g}", f"{arguments.share_pct:g}",
                         f"({x:.0f}, {y:.0f})"))
            lines.append(f"FEEDS {side} {net}: {feeds[net]} feeds, drop {percent:.3f} % ({millivolts:.2f} mV), "
                         f"limit {limit:g} %, block share {arguments.share_pct:g} %, at {instance} ({x:.1f}, {y:.1f}) um")
            if percent > arguments.share_pct:
                misses.append(f"{side} {net}: {percent:.3f} % over the block's share of {arguments.share_pct:g} %")
    header = ("Instance", "Net", "Feeds", "Drop (%)", "Drop (mV)", "Limit (%)", "Share (%)", "Worst place (um)")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    table = [f"Static IR drop by instance, {arguments.name}", "", ".. table:: Static IR drop with each instance's feeds", "",
             rule, "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    table += ["   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines + [""] + table) + "\n")
    print("\n".join(lines))
    for miss in misses:
        print(f"FEEDS miss {miss}")
    if misses:
        fail(f"{len(misses)} misses, see {arguments.report}")
    print(f"PASS  feeds: every drop within the block's share, see {arguments.report}")


if __name__ == "__main__":
    main()
