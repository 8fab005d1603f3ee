#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced from scan_in to scan_out through
the scan flops' SCD pins and through the partitions. The include it writes
for the shift testbench is generated and never committed. Exits 1 on a
chain fault, 2 when an input can't be read or parsed."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
PLAIN_STORAGE = re.compile(r"^sg13g2_(df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SPARE = re.compile(r"^spare_g\d+_[a-z]+\d+$")
CLOCK_INDEX = {"clk_core": 0, "hclk": 1, "rxclk0": 2, "rxclk1": 3, "rxclk2": 4, "rxclk3": 5}
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][\w]+)|(\d+)|([()\[\]{},;.:#=])",
                   re.S)


class Unreadable(Exception):
    pass


class Fault(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error


def tokens(path):
    text = read(path)
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.group(1):
            found.append(("name", match.group(1)))
        elif match.group(2):
            found.append(("name", match.group(2)))
        elif match.group(3):
            found.append(("const", match.group(3)))
        elif match.group(4):
            found.append(("int", match.group(4)))
        elif match.group(5):
            found.append(("punct", match.group(5)))
    if position != len(text):
        raise Unreadable(f"{path}: cannot read the end of the file")
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, value=None):
        kind, text = self.peek()
        if kind == "end" or (value is not None and text != value):
            raise Unreadable(f"{self.path}: expected '{value}' before '{text}'")
        self.position += 1
        return text

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        text = self.peek()[1]
        if text == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if self.peek()[0] == "const":
            value = self.take()
            width, digits = value.split("'")
            if digits[0] not in "bB":
                raise Unreadable(f"{self.path}: constant {value} is not binary")
            digits = digits[1:].replace("_", "").rjust(int(width), "0")
            return [f"<const {digit}>" for digit in digits]
        if self.peek()[0] != "name":
            raise Unreadable(f"{self.path}: unexpected '{text}' in a connection")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width = self.range()
            while True:
                name = self.take()
                if width:
                    module.ranges[name] = width
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
            return
        if self.peek()[0] != "name" or keyword in ("assign", "always", "initial", "reg", "parameter"):
            raise Unreadable(f"{self.path}: unparsed statement at '{keyword}' in {module.name}")
        instance = Instance(self.take(), None)
        if self.peek()[1] == "#":
            raise Unreadable(f"{self.path}: parameters on an instance of {instance.cell}")
        instance.name = self.take()
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance


def model_directions(paths):
    """Pin directions of the kit's cells, from their Verilog models."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\w+\s*:\s*\w+\s*\])?\s*([\w\s,]+);",
                                                 match.group(2)):
                for name in names.split(","):
                    pins[name.strip()] = (kind, width)
            directions[match.group(1)] = pins
    return directions


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.graphs = {}

    def pin_bits(self, instance, pin):
        """Names of the bits of an instance pin, in the order of its connection."""
        bits = instance.pins[pin]
        if len(bits) == 1:
            return [pin]
        sub = self.modules.get(instance.cell)
        if sub and pin in sub.ranges:
            return sub.bits(pin)
        return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]

    def direction(self, instance, pin):
        sub = self.modules.get(instance.cell)
        if sub:
            direction = sub.directions.get(pin)
        else:
            direction = self.cells.get(instance.cell, {}).get(pin, (None,))[0]
        if direction is None:
            raise Unreadable(f"no direction for pin {pin} of {instance.cell} ({instance.name})")
        return direction

    def graph(self, name):
        if name in self.graphs:
            return self.graphs[name]
        module = self.modules[name]
        drivers = {}
        loads = {}
        outputs = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    drivers[bit] = ("port", bit)
                else:
                    outputs.setdefault(bit, []).append(bit)
        for instance in module.instances.values():
            if instance.cell not in self.modules and instance.cell not in self.cells:
                raise Unreadable(f"{instance.name}: no model of {instance.cell}")
            for pin, nets in instance.pins.items():
                direction = self.direction(instance, pin)
                for bit, net in zip(self.pin_bits(instance, pin), nets):
                    if direction == "output":
                        if net in drivers:
                            raise Fault(f"{name}: net {net} has two drivers")
                        drivers[net] = (instance, bit)
                    else:
                        loads.setdefault(net, []).append((instance, bit))
        self.graphs[name] = (drivers, loads, outputs)
        return self.graphs[name]


def output_net(instance, pin="X"):
    for name in (pin, "Y", "X", "GCLK"):
        if name in instance.pins:
            return instance.pins[name][0]
    raise Fault(f"{instance.name} has no output")


def forward(design, module, net, parity, seen=None):
    """Scan loads of a net through buffers and inverters: SCD pins, scan_in pins
    of partitions and scan_out ports."""
    drivers, loads, outputs = design.graph(module)
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    for bit in outputs.get(net, []):
        if bit.startswith("scan_out["):
            found.append(("out", bit, parity))
    for instance, pin in loads.get(net, []):
        if BUFFER.match(instance.cell):
            found += forward(design, module, output_net(instance), parity, seen)
        elif INVERTER.match(instance.cell):
            found += forward(design, module, output_net(instance, "Y"), parity ^ 1, seen)
        elif SCAN_FLOP.match(instance.cell) and pin == "SCD":
            found.append(("flop", instance, parity))
        elif instance.cell in design.modules and pin.startswith("scan_in["):
            found.append(("part", (instance, pin), parity))
    return found


def backward(design, module, net, through_gates):
    """Port behind a net through buffers, inverters and, for clocks, clock
    gates; returns (port, parity) or (None, description)."""
    drivers, _, _ = design.graph(module)
    parity = 0
    for _ in range(200):
        driver = drivers.get(net)
        if driver is None:
            return None, f"undriven net {net}"
        if driver[0] == "port":
            return driver[1], parity
        instance, pin = driver
        if BUFFER.match(instance.cell):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.cell):
            net = instance.pins["A"][0]
            parity ^= 1
        elif CLOCK_GATE.match(instance.cell) and through_gates:
            net = instance.pins["CLK"][0]
        else:
            return None, f"{instance.cell} {instance.name}"
    return None, f"no port within 200 cells of {net}"


def trace(design, module, start):
    """Walks one chain from the net of a scan_in bit; returns its members,
    the end port, its parity and its clock ports."""
    members = []
    clocks = set()
    parity = 0
    net = start
    while True:
        sinks = forward(design, module, net, 0)
        if len(sinks) != 1:
            where = members[-1] if members else f"{module} {start}"
            names = ", ".join(describe(sink) for sink in sinks) or "nothing"
            raise Fault(f"after {where}: chain continues into {names}")
        kind, target, step = sinks[0]
        parity ^= step
        if kind == "out":
            return members, target, parity, clocks
        if kind == "flop":
            enable, how = backward(design, module, target.pins["SCE"][0], False)
            if enable != "scan_en" or how != 0:
                raise Fault(f"{target.name}: SCE reaches {enable or how}{' inverted' if how == 1 else ''}, "
                            "not scan_en")
            clock, how = backward(design, module, target.pins["CLK"][0], True)
            if clock is None:
                raise Fault(f"{target.name}: CLK reaches {how}, not a clock port")
            if how != 0:
                raise Fault(f"{target.name}: clocked on the falling edge of {clock}")
            clocks.add(clock)
            members.append(target.name.lstrip("\\"))
            net = output_net(target, "Q")
            continue
        instance, pin = target
        inner = design.modules[instance.cell]
        try:
            inner_members, end, inner_parity, inner_clocks = trace(design, inner.name, pin)
        except Fault as error:
            raise Fault(f"in {instance.name.lstrip(chr(92))}, {error}") from error
        if end.replace("scan_out", "scan_in") != pin:
            raise Fault(f"{instance.name}: chain entering at {pin} leaves at {end}")
        enable, how = backward(design, module, instance.pins["scan_en"][0], False)
        if enable != "scan_en" or how != 0:
            raise Fault(f"{instance.name}: scan_en pin reaches {enable or how}{' inverted' if how == 1 else ''}")
        for clock in inner_clocks:
            outer, how = backward(design, module, instance.pins[clock][0], True)
            if outer is None:
                raise Fault(f"{instance.name}: {clock} pin reaches {how}")
            if how != 0:
                raise Fault(f"{instance.name}: {clock} pin takes {outer} inverted")
            clocks.add(outer)
        members += [f"{instance.name.lstrip(chr(92))}.{name}" for name in inner_members]
        parity ^= inner_parity
        bits = design.pin_bits(instance, "scan_out")
        net = instance.pins["scan_out"][bits.index(end)]


def describe(sink):
    kind, target, _ = sink
    if kind == "flop":
        return target.name.lstrip("\\")
    if kind == "part":
        return f"{target[0].name}.{target[1]}"
    return target


def report_chains(path):
    chains = {}
    current = None
    for line in read(path).splitlines():
        header = re.match(r"chain (\d+) clock (\S+) in \S+ out \S+ flops (\d+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "members": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["members"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise Unreadable(f"{path}: unparsed line '{line}'")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE, the flow's chain list")
    parser.add_argument("--expect-clock", action="append", default=[], help="CHAIN=PORT")
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            modules.update(Parser(path).modules())
        design = Design(modules, model_directions(arguments.model))
        if arguments.top not in modules:
            raise Unreadable(f"no module {arguments.top} in the netlists")
        reports = {}
        for entry in arguments.report:
            name, path = entry.split("=", 1)
            reports[name] = report_chains(path)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    expected = {int(chain): port for chain, port in (entry.split("=") for entry in arguments.expect_clock)}
    results = []
    traced = {}
    top = modules[arguments.top]
    for chain in range(arguments.chains):
        try:
            if f"scan_in[{chain}]" not in top.bits("scan_in"):
                raise Fault(f"{arguments.top} has no scan_in[{chain}]")
            members, end, parity, clocks = trace(design, arguments.top, f"scan_in[{chain}]")
            if end != f"scan_out[{chain}]":
                raise Fault(f"leaves at {end}")
            if len(clocks) != 1:
                raise Fault(f"spans clocks {' '.join(sorted(clocks))}")
            clock = clocks.pop()
            if chain in expected and expected[chain] != clock:
                raise Fault(f"clocked by {clock}, expected {expected[chain]}")
            if clock not in CLOCK_INDEX:
                raise Fault(f"clock {clock} has no testbench clock")
            traced[chain] = members
            results.append((chain, len(members), clock, parity, "ok"))
        except (Fault, Unreadable) as error:
            results.append((chain, 0, "-", 0, f"FAIL {error}"))

    # every scan flop of the hierarchy on exactly one chain
    on_chains = [name for members in traced.values() for name in members]
    everywhere = scan_flops(design, arguments.top, "")
    left_out = sorted(set(everywhere) - set(on_chains))
    twice = len(on_chains) - len(set(on_chains))
    coverage = f"{len(everywhere)} scan flops, {len(set(on_chains))} on the traced chains"
    plain = plain_storage(design, arguments.top, "")
    if plain:
        coverage += f", FAIL {len(plain)} flops or latches without scan (first {plain[:3]})"
    if len(traced) == arguments.chains and (left_out or twice):
        coverage += f", FAIL {len(left_out)} on no chain (first {left_out[:3]}), {twice} on two"

    # the flow's lists, each chain found whole and in order in a traced one
    listed_results = []
    for name, listed in reports.items():
        for number, entry in listed.items():
            places = []
            for chain, members in traced.items():
                found = find_listed(members, entry["members"])
                if found is not None:
                    places.append(chain)
            if entry["length"] != len(entry["members"]):
                result = f"FAIL {len(entry['members'])} flops listed under a header of {entry['length']}"
            elif not places:
                result = "FAIL not found whole and in order in any traced chain"
            else:
                result = "ok, in traced chain " + " ".join(str(chain) for chain in places)
            listed_results.append((f"{name} {number}", entry["length"], entry["clock"], result))

    print(f"{'chain':<8}{'length':>8}  {'clock':<10}{'inverted':<10}result")
    for chain, length, clock, parity, result in results:
        print(f"{chain:<8}{length:>8}  {clock:<10}{'yes' if parity else 'no':<10}{result}")
    print()
    print(coverage)
    if listed_results:
        print()
        print(f"{'listed':<20}{'length':>8}  {'clock':<10}result")
        for listed, length, clock, result in listed_results:
            print(f"{listed:<20}{length:>8}  {clock:<10}{result}")

    with open(arguments.include, "w") as handle:
        handle.write("// generated by scripts/trace_scan_chains.py from the netlists\n")
        handle.write(f"localparam int CHAINS = {arguments.chains};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(r[1]) for r in results))
        handle.write("localparam int CHAIN_CLOCK [CHAINS] = '{%s};\n"
                     % ", ".join(str(CLOCK_INDEX.get(r[2], 0)) for r in results))
        handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(r[3]) for r in results))
    failed = [r for r in results if r[4] != "ok"] + [r for r in listed_results if r[3].startswith("FAIL")]
    failed += ["coverage"] if "FAIL" in coverage else []
    return 1 if failed else 0


def scan_flops(design, module, prefix):
    found = []
    for instance in design.modules[module].instances.values():
        if SCAN_FLOP.match(instance.cell):
            found.append(prefix + instance.name.lstrip("\\"))
        elif instance.cell in design.modules:
            found += scan_flops(design, instance.cell, prefix + instance.name.lstrip("\\") + ".")
    return found


def plain_storage(design, module, prefix):
    """Flops and latches without scan; spare flops, whose clock is tied off, stay off the chains."""
    found = []
    for instance in design.modules[module].instances.values():
        if PLAIN_STORAGE.match(instance.cell) and not SPARE.match(instance.name.lstrip("\\")):
            found.append(prefix + instance.name.lstrip("\\"))
        elif instance.cell in design.modules:
            found += plain_storage(design, instance.cell, prefix + instance.name.lstrip("\\") + ".")
    return found


def find_listed(members, listed):
    """Start of a listed chain within a traced one; traced names of a
    partition's flops carry the instance name in front."""
    if not listed:
        return None
    for index, name in enumerate(members):
        prefix = name[:len(name) - len(listed[0])]
        if name.endswith(listed[0]) and (prefix == "" or prefix.endswith(".") and "." not in prefix[:-1]):
            if members[index:index + len(listed)] == [prefix + item for item in listed]:
                return index
    return None


if __name__ == "__main__":
    sys.exit(main())
