#!/usr/bin/env python3
# ============================================================================
# saif_pins.py  Net activity of a flat netlist given to its pins
# ============================================================================

import argparse
import re
import sys

FIELD = re.compile(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)")
STATEMENT = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def fail(message):
    print(f"FAIL  saif_pins: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Activity of every net of the scope: name, then T0, T1, TX and TC
def read_saif(path, scope):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration:
        fail(f"{path}: no DURATION")
    nets = {}
    depth = 0
    path_names = []
    inside_net = False
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            path_names.append(stripped.split(None, 1)[1].strip())
            continue
        if stripped == "(NET":
            inside_net = True
            continue
        if stripped == ")":
            if inside_net:
                inside_net = False
            elif path_names:
                path_names.pop()
            continue
        if inside_net and "/".join(path_names) == scope:
            name, _, rest = stripped[1:].partition(" (")
            fields = dict((key, int(value)) for key, value in FIELD.findall("(" + rest))
            if "TC" not in fields:
                fail(f"{path}: unreadable net line {stripped}")
            nets[name.replace("\\", "")] = [fields.get("T0", 0), fields.get("T1", 0), fields.get("TX", 0), fields["TC"]]
    if not nets:
        fail(f"{path}: no net under {scope}")
    return int(duration.group(1)), nets


# Cells and their connections of the netlist's one module. A bus pin
# takes a concatenation, most significant bit first.
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = []
    for statement in text.split(";"):
        found = STATEMENT.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        cells.append((found.group(1), plain(found.group(2)), connections(found.group(3))))
    if not cells:
        fail(f"{path}: no cell")
    return cells


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-Fxz]+|[.(){},;]")


def connections(text):
    tokens = [token.strip() for token in TOKEN.findall(text)]
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
            pin = tokens[index + 1]
            index += 3
            nets = []
            depth = 1
            while index < len(tokens) and depth:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in "{},":
                    nets.append(plain(token))
                index += 1
            if len(nets) == 1:
                result.append((pin, nets[0]))
            else:
                for bit, net in enumerate(reversed(nets)):
                    result.append((f"{pin}[{bit}]", net))
        else:
            index += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--from-saif", required=True, help="activity from the window's start to the run's end")
    parser.add_argument("--until-saif", help="activity from the window's end to the run's end, or of the "
                        "window's first part, taken off")
    parser.add_argument("--scope", required=True, help="the design's instance path, such as tb/dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    duration, nets = read_saif(arguments.from_saif, arguments.scope)
    if arguments.until_saif:
        tail, tail_nets = read_saif(arguments.until_saif, arguments.scope)
        if set(tail_nets) != set(nets):
            fail("the two files name different nets")
        if tail >= duration:
            fail(f"the file taken off lasts {tail} against {duration}")
        duration -= tail
        for name, values in nets.items():
            nets[name] = [a - b for a, b in zip(values, tail_nets[name])]
            if min(nets[name]) < 0:
                fail(f"{name}: less activity in the window than in the file taken off")

    cells = read_netlist(arguments.netlist)
    pins = 0
    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "saif_pins.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    scope = arguments.scope.split("/")
    for name in scope:
        lines.append(f"(INSTANCE {name}")
    lines.append("(NET")
    for name, (t0, t1, tx, tc) in sorted(nets.items()):
        lines.append(f"({saif_name(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
    lines.append(")")
    for cell_type, instance, connections in cells:
        body = []
        for pin, net in connections:
            if net not in nets:
                if not re.match(r"\d+'[bh]", net):
                    missing.add(net)
                continue
            t0, t1, tx, tc = nets[net]
            body.append(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
            pins += 1
        if body:
            lines += [f"(INSTANCE {saif_name(instance)}", "(NET"] + body + [")", ")"]
    lines += [")"] * len(scope) + [")"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"SAIF {len(nets)} nets, {len(cells)} cells, {pins} pins over {duration / 1000:.1f} ns, "
          f"{len(missing)} nets without activity")
    for name in sorted(missing)[:5]:
        print(f"SAIF no activity on {name}")


if __name__ == "__main__":
    main()
