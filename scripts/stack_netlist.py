#!/usr/bin/env python3
# ============================================================================
# stack_netlist.py  Top netlist of two abutted instances
# ============================================================================

import argparse
import re
import sys

# North output of the lower instance and the south input it meets
ABUTTED = {
    "sync_out": "sync_in",
    "scan_out": "scan_in",
    "scan_en_out": "scan_en",
    "test_mode_out": "test_mode",
}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)


def fail(message):
    sys.exit(f"stack_netlist: {message}")


def read_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"\bmodule\s+{module}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not header:
        fail(f"{path}: no module {module}")
    order = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for direction, high, low, name in DECLARATION.findall(header.group(2)):
        ports[name] = (direction, None if high == "" else (int(high), int(low)))
    missing = [name for name in order if name not in ports]
    if missing:
        fail(f"{path}: no declaration of {' '.join(missing)}")
    return [(name, *ports[name]) for name in order]


def width_text(width):
    return "" if width is None else f"[{width[0]}:{width[1]}] "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.macro)
    by_name = {name: (direction, width) for name, direction, width in ports}
    for north, south in ABUTTED.items():
        if north not in by_name or south not in by_name:
            fail(f"{args.macro} lacks {north} or {south}")
        if by_name[north][0] != "output" or by_name[south][0] != "input":
            fail(f"{north} must be an output and {south} an input")
        if by_name[north][1] != by_name[south][1]:
            fail(f"{north} and {south} differ in width")

    # Connections: the lower instance keeps the macro's port names at the
    # top, so the mode constraints apply to it unchanged. The upper one's
    # own ports get a suffix, and the chain's far ends keep their names.
    south_of = {south: north for north, south in ABUTTED.items()}
    top_ports = []
    wires = []
    lower = {}
    upper = {}
    for name, direction, width in ports:
        top_ports.append((name, direction, width))
        lower[name] = name
        upper[name] = name
        if name in ABUTTED:
            wires.append((f"{name}_abutted", width))
            lower[name] = f"{name}_abutted"
        elif name in south_of:
            upper[name] = f"{south_of[name]}_abutted"
        else:
            upper[name] = f"{name}_upper"
            top_ports.append((f"{name}_upper", direction, width))

    lines = [
        "// " + "=" * 76,
        f"// {args.out.rsplit('/', 1)[-1]}  Two abutted instances, written by scripts/stack_netlist.py",
        "// " + "=" * 76,
        "",
        f"module {args.top} (",
        ",\n".join(f"  {name}" for name, _, _ in top_ports),
        ");",
        "",
    ]
    for name, direction, width in top_ports:
        lines.append(f"  {direction} {width_text(width)}{name};")
    lines.append("")
    for name, width in wires:
        lines.append(f"  wire {width_text(width)}{name};")
    for instance, connections in (("u_lower", lower), ("u_upper", upper)):
        lines.append("")
        lines.append(f"  {args.macro} {instance} (")
        lines.append(",\n".join(f"    .{name}({connections[name]})" for name, _, _ in ports))
        lines.append("  );")
    lines.append("")
    lines.append("endmodule")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"stack_netlist: {args.top} with {len(top_ports)} ports, "
          f"{sum(1 if width is None else width[0] - width[1] + 1 for _, width in wires)} abutted bits")


if __name__ == "__main__":
    main()
