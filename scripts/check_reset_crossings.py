#!/usr/bin/env python3
# ============================================================================
# check_reset_crossings.py  Reset-domain crossings of a flat netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

# Clock, enable and output pins of the kit's clock gates
CLOCK_GATES = {
    "sg13g2_slgcp_1": ("CLK", ("GATE", "SCE"), "GCLK"),
}

# Clock pins of the macros; every other input is sampled by them
MACROS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ("A_CLK", "A_BIST_CLK"),
}

# Register pins by role, for the word-level types that proc leaves
REGISTERS = {
    "$dff":    {"clock": "CLK", "data": ("D",),                  "async": ()},
    "$dffe":   {"clock": "CLK", "data": ("D", "EN"),             "async": ()},
    "$adff":   {"clock": "CLK", "data": ("D",),                  "async": ("ARST",)},
    "$adffe":  {"clock": "CLK", "data": ("D", "EN"),             "async": ("ARST",)},
    "$aldff":  {"clock": "CLK", "data": ("D",),                  "async": ("ALOAD", "AD")},
    "$aldffe": {"clock": "CLK", "data": ("D", "EN"),             "async": ("ALOAD", "AD")},
    "$dffsr":  {"clock": "CLK", "data": ("D",),                  "async": ("SET", "CLR")},
    "$dffsre": {"clock": "CLK", "data": ("D", "EN"),             "async": ("SET", "CLR")},
    "$sdff":   {"clock": "CLK", "data": ("D", "SRST"),           "async": ()},
    "$sdffe":  {"clock": "CLK", "data": ("D", "SRST", "EN"),     "async": ()},
    "$sdffce": {"clock": "CLK", "data": ("D", "SRST", "EN"),     "async": ()},
}

# Gates that techmap leaves
GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
    "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            raise CheckError(f"no module {top} in {path}")
        module = design["modules"][top]

        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.gate_outputs = {}
        self.elements = {}
        self.clock_gates = {}
        self.ports = {}
        self.names = self.bit_names(module["netnames"])
        self.register_bits = self.named_bits(module["netnames"])

        # Ports
        for name, port in module["ports"].items():
            self.ports[name] = port["direction"]
            for bit in port["bits"]:
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.set_driver(bit, ("port", name))
                elif port["direction"] == "output":
                    self.loads[bit].append(("port", name))
                else:
                    raise CheckError(f"port {name} is {port['direction']}")

        # Cells
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                self.add_gate(name, cell)
            elif kind in REGISTERS:
                self.add_register(name, cell)
            elif kind in CLOCK_GATES:
                clock, enables, gated = CLOCK_GATES[kind]
                self.clock_gates[name] = {"clock": pins[clock][0], "enables": [pins[pin][0] for pin in enables],
                                          "gated": pins[gated][0]}
                self.loads[pins[clock][0]].append(("gate_clock", name))
                for pin in enables:
                    self.loads[pins[pin][0]].append(("gate_enable", name))
                self.set_driver(pins[gated][0], ("gated", name))
            elif kind in MACROS:
                self.add_macro(name, cell)
            else:
                raise CheckError(f"cell {name} of type {kind} has no role in this check")

    @staticmethod
    def bit_names(netnames):
        names = {}
        for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str) or bit in names:
                    continue
                index = offset + (width - 1 - position if upto else position)
                names[bit] = name if width == 1 else f"{name}[{index}]"
        return names

    # Bits of every net by the net's own name, which is the name of the
    # register that drives it
    @staticmethod
    def named_bits(netnames):
        bits = {}
        for name, net in netnames.items():
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                index = offset + (width - 1 - position if upto else position)
                bits[(name, bit)] = name if width == 1 else f"{name}[{index}]"
        return bits

    def set_driver(self, bit, driver):
        if isinstance(bit, str):
            raise CheckError(f"constant {bit} driven by {driver}")
        if bit in self.driver:
            raise CheckError(f"net {self.names.get(bit, bit)} has two drivers")
        self.driver[bit] = driver

    def add_gate(self, name, cell):
        inputs = []
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                inputs.extend(bits)
            else:
                for bit in bits:
                    self.set_driver(bit, ("gate", name))
                    self.gate_outputs[name] = bit
        self.gates[name] = inputs
        for bit in inputs:
            self.loads[bit].append(("gate", name))

    def add_register(self, name, cell):
        roles = REGISTERS[cell["type"]]
        pins = cell["connections"]
        width = len(pins["Q"])
        base = name[len("$driver$"):] if name.startswith("$driver$") else name
        for index in range(width):
            element = (name, index)
            q = pins["Q"][index]
            label = self.register_bits.get((base, q)) or self.names.get(q) or f"{base}[{index}]"
            self.elements[element] = {
                "label": label,
                "register": True,
                "clock": pins[roles["clock"]][0],
                "data": [(pin, self.pick(pins[pin], index)) for pin in roles["data"]],
                "async": [self.pick(pins[pin], index) for pin in roles["async"]],
                "outputs": [q],
            }
            self.set_driver(q, ("element", element))
            self.loads[pins[roles["clock"]][0]].append(("clock", element))
            for pin, bit in self.elements[element]["data"]:
                self.loads[bit].append(("data", element, pin))
            for bit in self.elements[element]["async"]:
                self.loads[bit].append(("async", element))

    @staticmethod
    def pick(bits, index):
        return bits[index] if len(bits) > 1 else bits[0]

    def add_macro(self, name, cell):
        clocks = MACROS[cell["type"]]
        pins = cell["connections"]
        data = []
        outputs = []
        for pin, bits in pins.items():
            if pin in clocks:
                continue
            if cell["port_directions"][pin] == "input":
                data.extend((pin, bit) for bit in bits)
            else:
                outputs.extend(bits)
        element = (name, None)
        self.elements[element] = {
            "label": name,
            "register": False,
            "clock": pins[clocks[0]][0],
            "data": data,
            "async": [],
            "outputs": outputs,
        }
        self.loads[pins[clocks[0]][0]].append(("clock", element))
        for pin, bit in data:
            self.loads[bit].append(("data", element, pin))
        for bit in outputs:
            self.set_driver(bit, ("element", element))


# ============================================================================
# Analysis
# ============================================================================

class Crossings:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clocks = {element: self.clock_roots(info["clock"]) for element, info in netlist.elements.items()}
        self.gated = self.gated_elements()
        self.resets = self.reset_sets()
        self.ports = sorted(set().union(*self.resets.values())) if self.resets else []
        self.effective = self.effective_sets()
        self.changing = {}

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------

    def clock_roots(self, bit):
        roots = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None:
                raise CheckError(f"clock net {self.netlist.names.get(bit, bit)} has no driver")
            if driver[0] == "port":
                roots.add(driver[1])
            elif driver[0] == "gate":
                stack.extend(self.netlist.gates[driver[1]])
            elif driver[0] == "gated":
                stack.append(self.netlist.clock_gates[driver[1]]["clock"])
            else:
                roots.add(self.netlist.elements[driver[1]]["label"])
        return frozenset(roots)

    def gated_elements(self):
        gated = {}
        for name, gate in self.netlist.clock_gates.items():
            elements = set()
            stack = [gate["gated"]]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                for load in self.netlist.loads.get(bit, []):
                    if load[0] == "gate":
                        stack.append(self.netlist.gate_outputs[load[1]])
                    elif load[0] == "gate_clock":
                        stack.append(self.netlist.clock_gates[load[1]]["gated"])
                    elif load[0] == "clock":
                        elements.add(load[1])
            gated[name] = elements
        return gated

    # ------------------------------------------------------------------------
    # Reset sets
    # ------------------------------------------------------------------------

    # A register's set holds every input port whose assertion reaches its
    # asynchronous pins through logic or through other registers' asynchronous
    # pins, so a reset synchronizer's output carries its input port.
    def reset_sets(self):
        resets = {element: frozenset() for element in self.netlist.elements}
        while True:
            changed = False
            memo = {}
            for element, info in self.netlist.elements.items():
                ports = frozenset().union(*[self.async_sources(bit, resets, memo) for bit in info["async"]])
                if ports != resets[element]:
                    resets[element] = ports
                    changed = True
            if not changed:
                return resets

    def async_sources(self, bit, resets, memo):
        if isinstance(bit, str):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        driver = self.netlist.driver.get(bit)
        if driver is None:
            raise CheckError(f"net {self.netlist.names.get(bit, bit)} at an asynchronous pin has no driver")
        if driver[0] == "port":
            result = frozenset([driver[1]])
        elif driver[0] == "gate":
            result = frozenset().union(*[self.async_sources(input_bit, resets, memo)
                                         for input_bit in self.netlist.gates[driver[1]]])
        elif driver[0] == "element":
            result = resets[driver[1]]
        else:
            raise CheckError(f"clock gate {driver[1]} drives an asynchronous pin")
        memo[bit] = result
        return result

    # ------------------------------------------------------------------------
    # Effective sets of registers without reset
    # ------------------------------------------------------------------------

    # A register or macro without asynchronous reset takes the resets that
    # every one of its readers has. Its value, upset when one of them is
    # asserted, is then read only by logic held in that reset, and is no worse
    # than its value after power-up. An output port counts as a reader with
    # no reset, because the check does not know the logic behind it.
    def effective_sets(self):
        everything = frozenset(self.ports)
        readers = {}
        for element, info in self.netlist.elements.items():
            if not self.resets[element]:
                readers[element] = self.readers(info["outputs"])
        self.reader_sets = readers
        effective = {element: (everything if element in readers else self.resets[element])
                     for element in self.netlist.elements}
        while True:
            changed = False
            for element, reached in readers.items():
                ports = everything
                for reader in reached:
                    ports = ports & effective.get(reader, frozenset())
                if ports != effective[element]:
                    effective[element] = ports
                    changed = True
            if not changed:
                return effective

    def readers(self, bits):
        reached = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            for load in self.netlist.loads.get(bit, []):
                if load[0] == "gate":
                    stack.append(self.netlist.gate_outputs[load[1]])
                elif load[0] in ("data", "async"):
                    reached.add(load[1])
                elif load[0] == "gate_enable":
                    reached.update(self.gated[load[1]])
                elif load[0] == "port":
                    reached.add(load)
        return reached

    # ------------------------------------------------------------------------
    # Nets that a reset changes at once
    # ------------------------------------------------------------------------

    def changed_by(self, bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in self.changing:
            return self.changing[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.changing:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise CheckError(f"net {self.netlist.names.get(current, current)} has no driver")
            if driver[0] == "port":
                self.changing[current] = frozenset([driver[1]]) if driver[1] in self.ports else frozenset()
            elif driver[0] == "element":
                self.changing[current] = self.resets[driver[1]]
            elif driver[0] == "gated":
                self.changing[current] = frozenset()
            else:
                inputs = [input_bit for input_bit in self.netlist.gates[driver[1]] if not isinstance(input_bit, str)]
                pending = [input_bit for input_bit in inputs if input_bit not in self.changing]
                if pending and not expanded:
                    stack.append((current, True))
                    stack.extend((input_bit, False) for input_bit in pending)
                elif pending:
                    raise CheckError(f"combinational loop through {self.netlist.names.get(current, current)}")
                else:
                    self.changing[current] = frozenset().union(*[self.changing[input_bit] for input_bit in inputs])
        return self.changing[bit]

    def sources(self, bit, ports):
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if not (self.changed_by(bit) & ports):
                continue
            driver = self.netlist.driver[bit]
            if driver[0] == "port":
                found.add((driver[1], None))
            elif driver[0] == "element":
                found.add((self.netlist.elements[driver[1]]["label"], driver[1]))
            elif driver[0] == "gate":
                stack.extend(self.netlist.gates[driver[1]])
        return found

    # ------------------------------------------------------------------------
    # Synchronizer first stage
    # ------------------------------------------------------------------------

    # The data input comes straight from a register or port, and the output
    # goes only to the data input of one register on the same clock.
    def first_stage(self, element, pin, bit):
        info = self.netlist.elements[element]
        if not info["register"] or pin != "D":
            return False
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] not in ("element", "port"):
            return False
        others = [other for name, other in info["data"] if name != "D"]
        if any(self.changed_by(other) for other in others):
            return False
        loads = self.netlist.loads.get(info["outputs"][0], [])
        if len(loads) != 1 or loads[0][0] != "data" or loads[0][2] != "D":
            return False
        second = loads[0][1]
        return self.netlist.elements[second]["register"] and self.clocks[second] == self.clocks[element]

    # ------------------------------------------------------------------------
    # Crossings
    # ------------------------------------------------------------------------

    def find(self):
        crossings = []
        synchronizers = []
        targets = []
        for element, info in self.netlist.elements.items():
            for pin, bit in info["data"]:
                targets.append((element, pin, bit, None))
        for name, gate in self.netlist.clock_gates.items():
            for bit in gate["enables"]:
                for element in self.gated[name]:
                    targets.append((element, "enable", bit, name))

        for element, pin, bit, gate in targets:
            ports = self.changed_by(bit) - self.effective[element]
            if not ports:
                continue
            if gate is None and self.first_stage(element, pin, bit):
                synchronizers.append((element, bit))
                continue
            for label, source in self.sources(bit, ports):
                source_ports = self.resets[source] if source else frozenset([label])
                crossings.append({
                    "source": label,
                    "source_ports": source_ports & ports,
                    "target": self.netlist.elements[element]["label"],
                    "element": element,
                    "clock": self.clocks[element],
                    "target_ports": self.effective[element],
                    "own_reset": bool(self.resets[element]),
                    "through": f"clock gate {gate}" if gate else pin,
                })
        return crossings, synchronizers


# ============================================================================
# Report
# ============================================================================

def register_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def ports_text(ports):
    return " ".join(sorted(ports)) if ports else "none"


def write_report(path, top, ties, netlist, analysis, crossings, synchronizers):
    registers = [element for element, info in netlist.elements.items() if info["register"]]
    lines = [
        f"Reset-domain crossings of {top}",
        "",
        f"Ties          {ports_text(ties)}",
        f"Reset ports   {ports_text(analysis.ports)}",
        f"Registers     {len(registers)} bits",
        f"Macros        {len(netlist.elements) - len(registers)}",
        f"Clock gates   {len(netlist.clock_gates)}",
        "",
    ]

    # Register bits by clock and reset set
    domains = defaultdict(int)
    for element in registers:
        domains[(ports_text(analysis.clocks[element]), ports_text(analysis.resets[element]))] += 1
    lines.append("Register bits by clock and reset ports")
    lines.append(f"  {'clock':<12} {'reset ports':<20} {'bits':>6}")
    for (clock, ports), count in sorted(domains.items()):
        lines.append(f"  {clock:<12} {ports:<20} {count:>6}")
    lines.append("")

    # Synchronizers
    lines.append(f"Synchronizer first stages: {len(synchronizers)}")
    for element, bit in sorted(synchronizers, key=lambda item: netlist.elements[item[0]]["label"]):
        driver = netlist.driver[bit]
        source = driver[1] if driver[0] == "port" else netlist.elements[driver[1]]["label"]
        source_ports = frozenset([driver[1]]) if driver[0] == "port" else analysis.resets[driver[1]]
        lines.append(f"  {netlist.elements[element]['label']:<44} clock {ports_text(analysis.clocks[element]):<6} "
                     f"resets {ports_text(analysis.resets[element]):<10} from {source} ({ports_text(source_ports)})")
    lines.append("")

    # Crossings, one line per pair of registers
    groups = defaultdict(lambda: {"bits": set(), "sources": set()})
    for crossing in crossings:
        key = (register_name(crossing["source"]), ports_text(crossing["source_ports"]),
               register_name(crossing["target"]), ports_text(crossing["clock"]),
               ports_text(crossing["target_ports"]) + ("" if crossing["own_reset"] else " (readers)"),
               crossing["through"])
        groups[key]["bits"].add(crossing["target"])
        groups[key]["sources"].add(crossing["source"])
    pairs = {(key[0], key[2]) for key in groups}
    lines.append(f"Crossings: {len(pairs)} register pairs on {len(groups)} paths, "
                 f"{len({c['target'] for c in crossings})} target bits")
    if groups:
        header = ("source", "resets", "target", "clock", "target resets", "through", "bits")
        rows = [key + (str(len(value["bits"])),) for key, value in sorted(groups.items())]
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            lines.append("  " + "  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    lines.append("")

    # Readers that make a register without reset a target
    lacking = defaultdict(set)
    for crossing in crossings:
        if crossing["own_reset"]:
            continue
        for reader in analysis.reader_sets[crossing["element"]]:
            if reader[0] == "port":
                name, ports = f"port {reader[1]}", frozenset()
            else:
                name, ports = register_name(netlist.elements[reader]["label"]), analysis.effective[reader]
            if crossing["source_ports"] - ports:
                lacking[register_name(crossing["target"])].add((name, ports_text(ports)))
    if lacking:
        lines.append("Readers of the targets without reset that lack the source's reset")
        for target in sorted(lacking):
            lines.append(f"  {target}")
            for name, ports in sorted(lacking[target]):
                lines.append(f"    {name:<44} {ports}")
        lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(pairs)


# Each line names a target register and the reason why its crossings stand
def read_accepted(path):
    accepted = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise CheckError(f"{path}:{number}: no reason for {fields[0]}")
        accepted[fields[0]] = fields[1]
    if not accepted:
        raise CheckError(f"{path}: no entry")
    return accepted


def write_accepted(path, accepted, taken, unused):
    if not accepted:
        return
    lines = ["", "Accepted targets"]
    for target, reason in sorted(accepted.items()):
        sources = sorted({register_name(c["source"]) for c in taken if register_name(c["target"]) == target})
        lines.append(f"  {target}: {reason}")
        lines.append(f"    {len(sources)} sources: {' '.join(sources) if sources else 'none, unused'}")
    with open(path, "a") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ties", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", nargs="*", metavar="SOURCE:TARGET",
                        help="pass only when exactly these register pairs cross")
    parser.add_argument("--accepted", help="file of target registers whose crossings a written reason accepts")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        if not netlist.elements:
            raise CheckError("no registers in the netlist")
        analysis = Crossings(netlist)
        if not analysis.ports:
            raise CheckError("no asynchronous reset in the netlist")
        crossings, synchronizers = analysis.find()
        accepted = read_accepted(arguments.accepted) if arguments.accepted else {}
        taken = [c for c in crossings if register_name(c["target"]) in accepted]
        crossings = [c for c in crossings if register_name(c["target"]) not in accepted]
        unused = sorted(set(accepted) - {register_name(c["target"]) for c in taken})
        pairs = write_report(arguments.report, arguments.top, arguments.ties, netlist, analysis,
                             crossings, synchronizers)
        write_accepted(arguments.report, accepted, taken, unused)
    except (CheckError, OSError, KeyError, ValueError, RecursionError) as error:
        print(f"FAIL  check-rdc: {type(error).__name__}: {error}")
        return 2

    registers = sum(1 for info in netlist.elements.values() if info["register"])
    summary = (f"{pairs} crossing register pairs, {len(synchronizers)} synchronizers, {registers} register bits, "
               f"reset ports {ports_text(analysis.ports)}")

    # Planted crossings
    if arguments.expect is not None:
        expected = set(arguments.expect)
        found = {f"{register_name(c['source'])}:{register_name(c['target'])}" for c in crossings}
        for pair in sorted(found - expected):
            print(f"unexpected crossing {pair}")
        for pair in sorted(expected - found):
            print(f"missing crossing {pair}")
        if found != expected:
            print(f"FAIL  check-rdc-fault: {summary}, see {arguments.report}")
            return 1
        print(f"PASS  check-rdc-fault: {len(found)} planted crossings reported and no other, {summary}")
        return 0

    if accepted:
        summary += f", {len({(register_name(c['source']), register_name(c['target'])) for c in taken})} pairs accepted"
    if unused:
        print(f"FAIL  check-rdc: accepted targets without a crossing: {' '.join(unused)}")
    if pairs:
        print(f"FAIL  check-rdc: {summary}, see {arguments.report}")
    if unused or pairs:
        return 1
    print(f"PASS  check-rdc: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
