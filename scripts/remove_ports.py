#!/usr/bin/env python3
# ============================================================================
# remove_ports.py  Netlist copy with output ports turned into wires
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--ports":
        sys.exit("usage: remove_ports.py NETLIST COPY --ports NAME...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()

    # Module header
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"remove_ports: {source} has no port {' '.join(missing)}")
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    # Declarations become wires, so the cells that drove the ports still load a net
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {name};", text)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {name} in {source}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
