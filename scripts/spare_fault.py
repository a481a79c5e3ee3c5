#!/usr/bin/env python3
# ============================================================================
# spare_fault.py  Netlist copy with a clocked spare left unstitched
# ============================================================================

import argparse
import re
import sys

RETIMED_NET = "spare_fault_retimed"
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")


def fail(message):
    sys.exit(f"spare_fault: {message}")


def statement(text, name):
    escaped = re.escape(name)
    pattern = rf"^\s*(sg13g2_\w+)\s+({escaped}|\\{escaped})\s*\((.*?)\)\s*;"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        fail(f"no instance {name}")
    return match


# An escaped name ends at white space, so it keeps one before the bracket
def pin_text(pins):
    return ",\n    ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in pins.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spare", required=True)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Spare register
    spare = statement(text, args.spare)
    if not spare.group(1).startswith("sg13g2_sdf"):
        fail(f"{args.spare} is a {spare.group(1)}, no scan flop")

    # First scan flop of the unit with a clock and an output
    register = None
    flop = re.compile(rf"^\s*(sg13g2_sdf\w+)\s+(\\{re.escape(args.unit)}\.\S+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in flop.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("CLK") and pins.get("Q") and pins.get("RESET_B"):
            register = match
            break
    if register is None:
        fail(f"no scan flop of {args.unit} with a clock, reset and output")
    register_pins = dict(PIN.findall(register.group(3)))
    output = register_pins["Q"]

    # The unit's register now drives the spare, which takes over its output
    # net on the same clock leaf and reset. Scan data and scan enable stay
    # tied, so the spare is on no chain, and the next flop's scan data moves
    # to the register's new output, so the chain still shifts as before.
    spare_pins = dict(PIN.findall(spare.group(3)))
    spare_pins.update(CLK=register_pins["CLK"], D=RETIMED_NET, RESET_B=register_pins["RESET_B"], Q=output)
    register_pins["Q"] = RETIMED_NET

    edits = sorted([
        (register.start(3), register.end(3), pin_text(register_pins)),
        (spare.start(3), spare.end(3), pin_text(spare_pins)),
    ], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]

    scan_data = re.compile(rf"\.SCD\(\s*{re.escape(output)}\s*\)")
    text, moved = scan_data.subn(f".SCD({RETIMED_NET})", text)
    if moved == 0:
        fail(f"no scan data pin on {output}")

    first_cell = re.search(r"^\s*sg13g2_", text, re.M)
    text = text[:first_cell.start()] + f" wire {RETIMED_NET};\n" + text[first_cell.start():]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"spare_fault: {args.spare} retimes {output} of {register.group(2).lstrip(chr(92))}, "
          f"CLK on {spare_pins['CLK']}, {moved} scan data pin moved")


if __name__ == "__main__":
    main()
