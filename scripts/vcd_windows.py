#!/usr/bin/env python3
# ============================================================================
# vcd_windows.py  Cut a value dump into windows of equal length
# ============================================================================

import argparse
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  vcd_windows: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--window-ns", type=float, required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder of the windows, window_NNNN.vcd")
    arguments = parser.parse_args()

    path = Path(arguments.vcd)
    if not path.is_file():
        fail(f"no {path}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("window_*.vcd"):
        old.unlink()

    # Header up to the end of the definitions
    header = []
    scale_ps = None
    with path.open() as handle:
        for line in handle:
            header.append(line)
            if line.startswith("$timescale"):
                words = line.split()
                unit = words[1] if len(words) > 2 else ""
                scale_ps = {"1ps": 1, "1": 1, "1ns": 1000, "1fs": 0.001}.get(unit, None)
                if unit == "1" and words[2] in ("ps", "ns", "fs"):
                    scale_ps = {"ps": 1, "ns": 1000, "fs": 0.001}[words[2]]
            if line.startswith("$enddefinitions"):
                break
        if scale_ps is None:
            fail(f"{path}: no time scale read")
        codes = {}
        for line in header:
            words = line.split()
            if words and words[0] == "$var":
                codes[words[3]] = words[2]

        # Values are tracked by identifier code, so that each window starts
        # with every signal's value at its start.
        values = {}
        start = round(arguments.from_ns * 1000 / scale_ps)
        length = round(arguments.window_ns * 1000 / scale_ps)
        window = -1
        body = None
        now = 0
        written = 0

        def open_window(index):
            nonlocal body
            if body is not None:
                body.write(f"#{length}\n")
                body.close()
            if index >= arguments.count:
                body = None
                return
            body = (out / f"window_{index:04d}.vcd").open("w")
            body.writelines(header)
            body.write("#0\n$dumpvars\n")
            body.writelines(value + "\n" for value in values.values())
            body.write("$end\n")

        for line in handle:
            if line.startswith("#"):
                now = int(line[1:])
                index = (now - start) // length if now >= start else -1
                while window < index and window < arguments.count:
                    window += 1
                    open_window(window)
                if window >= arguments.count:
                    break
                if body is not None and now > start + window * length:
                    body.write(f"#{now - start - window * length}\n")
                continue
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            if text[0] in "bBrR":
                code = text.split()[1]
            else:
                code = text[1:]
            values[code] = text
            if body is not None:
                body.write(text + "\n")
                written += 1
        while window < arguments.count:
            window += 1
            open_window(window)

    made = sorted(out.glob("window_*.vcd"))
    if len(made) != arguments.count:
        fail(f"{len(made)} windows of {arguments.count}: the dump ends at {now * scale_ps / 1000:.1f} ns")
    if now < start + arguments.count * length:
        fail(f"the dump ends at {now * scale_ps / 1000:.1f} ns, before the last window")
    print(f"WINDOWS {arguments.count} of {arguments.window_ns:g} ns from {arguments.from_ns:g} ns, "
          f"{len(codes)} signals, {written} changes, in {out}")


if __name__ == "__main__":
    main()
