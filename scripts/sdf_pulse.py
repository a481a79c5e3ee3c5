#!/usr/bin/env python3
# ============================================================================
# sdf_pulse.py  Pulse limits on every cell path of an SDF file
# ============================================================================

import argparse
import re
import sys

VALUE = re.compile(r"\((-?[0-9.eE+-]*):(-?[0-9.eE+-]*):(-?[0-9.eE+-]*)\)")


def fail(message):
    print(f"FAIL  sdf_pulse: {message}")
    sys.exit(1)


# Each delay of an IOPATH becomes the triple of SDF 3.0: the delay, then
# the pulse reject and error limits, both the given share of that delay.
# A pulse shorter than the reject limit is filtered, so a share of 100 is
# the inertial default and 0 passes every pulse as a transport delay would.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--percent", type=float, required=True, help="reject and error limit in % of each delay")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    share = arguments.percent / 100.0

    def limited(found):
        values = [found.group(index) for index in (1, 2, 3)]
        scaled = ":".join(f"{float(value) * share:.4f}" if value else "" for value in values)
        return f"({found.group(0)} ({scaled}) ({scaled}))"

    paths = 0
    try:
        with open(arguments.sdf) as source, open(arguments.out, "w") as out:
            for line in source:
                if "(IOPATH " in line:
                    line, count = VALUE.subn(limited, line)
                    paths += count > 0
                out.write(line)
    except OSError as error:
        fail(str(error))
    if not paths:
        fail(f"{arguments.sdf}: no IOPATH with a delay")
    print(f"SDF {paths} cell paths with pulse limits of {arguments.percent:g} % of their delay")


if __name__ == "__main__":
    main()
