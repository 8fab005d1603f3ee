#!/usr/bin/env python3
"""Standard-cell area of a layout or a netlist by kind and by unit, a measurement that exits 1 only when an input
can't be read or the cell total disagrees with the utilisation check's."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_utilisation import Def, Unreadable, lef_macros, read, tally  # noqa: E402

DBU = 1000
REGISTER = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SIZED = re.compile(r"^(sg13g2_\w+?)_(\d+)$")
XOR = re.compile(r"^sg13g2_x(n?or)\d")
ENABLED = re.compile(r"\$_\w*DFF\w*E_")
CLOCK_PORTS = r"^(clk_core|hclk|rxclk\d?)$"

# name rules, in order; the top's trunk, feed, leg and balancing buffers are found by tracing the clock nets
NAMED = (
    ("port buffers", re.compile(r"^(input|output)\d+$|_strip$")),
    ("hold buffers", re.compile(r"hold\d*$")),
    ("repair: rebuffer", re.compile(r"^rebuffer\d+$")),
    ("repair: split", re.compile(r"^split\d+$")),
    ("repair: wire", re.compile(r"^wire\d+$")),
    ("repair: max", re.compile(r"^max_\w*?\d+$")),
    ("repair: fanout", re.compile(r"^fanout\d+$")),
    ("repair: load", re.compile(r"^load_\w*?\d+$")),
    ("repair: remap", re.compile(r"^remap\d+$")),
    ("repair: sizeup", re.compile(r"^sizeup\d+$")),
    ("repair: clone", re.compile(r"clone\d+$")),
)
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload)\w*$")
TRUNK = re.compile(r"^clk_core_(east|west|north|south|leg|gate_feed)\w*$")
BALANCE = re.compile(r"^clk_core_gate_delay_\d+$")

KINDS = ("registers", "clock gates", "clock tree ahead of the gates", "clock tree below the gates",
         "clock tree: trunk and gate feeds", "clock tree: gate balancing delays", "clock tree by name", "hold buffers") + tuple(label for label, _ in NAMED[2:]) + (
         "port buffers", "tie cells", "hold multiplexers", "other logic")


def fail(message):
    print(f"area_breakdown: {message}")
    sys.exit(1)


def lef_pins(paths):
    """Direction of every pin of every macro of the LEFs."""
    pins = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", read(path), re.M | re.S):
            pins[name] = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n.*?^\s*DIRECTION\s+(\w+)", body, re.M | re.S))
    return pins


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    """Instances, their pin nets and the module's ports of a flat structural Verilog netlist."""

    def __init__(self, path, pins):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read(path), flags=re.S)
        self.path = path
        self.masters = {}
        self.connections = {}
        self.inputs = set()
        self.outputs = set()
        modules = re.findall(r"^\s*module\b", text, re.M)
        if len(modules) != 1:
            raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
        for statement in text.split(";"):
            tokens = [next(group for group in match.groups() if group is not None) for match in TOKEN.finditer(statement)]
            if not tokens or tokens[0] in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.ports(tokens)
                continue
            if tokens[0] == "assign" or tokens[0] not in pins:
                raise Unreadable(f"{path}: cannot read '{' '.join(tokens[:6])[:80]}'")
            try:
                self.instance(tokens, pins)
            except IndexError:
                raise Unreadable(f"{path}: the pin list of {tokens[1] if len(tokens) > 1 else tokens[0]} is cut off")
        if not self.masters:
            raise Unreadable(f"{path}: no instance")

    def ports(self, tokens):
        side = self.inputs if tokens[0] == "input" else self.outputs
        bits = ()
        if tokens[1] == "[":
            low, high = sorted((int(tokens[2]), int(tokens[4])))
            bits = range(low, high + 1)
            tokens = tokens[6:]
        else:
            tokens = tokens[1:]
        for name in (token for token in tokens if token != ","):
            side.add(name)
            side.update(f"{name}[{bit}]" for bit in bits)

    def instance(self, tokens, pins):
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            raise Unreadable(f"{self.path}: instance {name} of {master} has parameters or no pin list")
        connections = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth, index, net = 0, index + 3, []
            while depth or tokens[index] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                net.append(tokens[index])
                index += 1
            index += 2 if index + 1 < len(tokens) and tokens[index + 1] == "," else 1
            if net and net[0] == "{":
                connections.update(self.concatenation(pin, net))
            elif net and not re.fullmatch(r"\d+'.*", net[0]):
                connections[pin] = "".join(net)
        if tokens[index:] != [")"]:
            raise Unreadable(f"{self.path}: cannot read the pins of {name}")
        if name in self.masters:
            raise Unreadable(f"{self.path}: instance {name} twice")
        self.masters[name] = master
        self.connections[name] = connections

    def concatenation(self, pin, tokens):
        """Bits of a bus pin from a concatenation of single nets and constants, most significant first."""
        if tokens[-1] != "}" or "{" in tokens[1:]:
            raise Unreadable(f"{self.path}: cannot read the concatenation on pin {pin}")
        elements, current = [], []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                elements.append(current)
                current = []
            else:
                current.append(token)
        bits = []
        for element in elements:
            constant = re.fullmatch(r"(\d+)'.*", element[0]) if element else None
            if constant:
                bits += [None] * int(constant.group(1))
            elif element:
                bits.append("".join(element))
            else:
                raise Unreadable(f"{self.path}: empty element in the concatenation on pin {pin}")
        return {f"{pin}[{len(bits) - 1 - index}]": net for index, net in enumerate(bits) if net is not None}


class Design:
    """One level's cells with their area and kind, from a DEF, a netlist or both."""

    def __init__(self, macros, pins, layout=None, netlist=None, stage=None, clock_ports=CLOCK_PORTS):
        self.macros = macros
        self.pins = pins
        self.cells = {}
        self.physical = defaultdict(lambda: [0, 0])
        self.macro_area = [0, 0]
        self.netlist = netlist
        if layout is not None:
            source = {name: component[0] for name, component in layout.components.items()}
        elif netlist is not None:
            source = netlist.masters
        else:
            source = stage
        for name, master in source.items():
            if master not in macros:
                raise Unreadable(f"no LEF for {master} ({name})")
            width, height, category = macros[master]
            if category == "macro":
                self.macro_area[0] += 1
                self.macro_area[1] += width * height
            elif category != "cell":
                self.physical[category][0] += 1
                self.physical[category][1] += width * height
            else:
                self.cells[name] = master
        if layout is not None and netlist is not None:
            logic = {name for name, master in netlist.masters.items() if macros[master][2] == "cell"}
            if logic != set(self.cells):
                missing = sorted(set(self.cells) ^ logic)
                raise Unreadable(f"{netlist.path}: {len(missing)} cells differ from the DEF's, first {missing[0]}")
        self.kind = {}
        self.gate_of = {}
        self.hold = {}
        if netlist is not None:
            self.connect(clock_ports)
        self.classify()

    def area(self, name):
        width, height, _category = self.macros[self.cells[name]]
        return width * height

    # connectivity
    def connect(self, clock_ports):
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, connections in self.netlist.connections.items():
            directions = self.pins[self.netlist.masters[name]]
            for pin, net in connections.items():
                if pin not in directions:
                    raise Unreadable(f"{self.netlist.path}: {self.netlist.masters[name]} has no pin {pin} ({name})")
                if directions[pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port in self.netlist.inputs:
            self.driver.setdefault(port, (None, port))
        self.clock_cells = {}
        pattern = re.compile(clock_ports)
        roots = [port for port in self.netlist.inputs if pattern.match(port)]
        if not roots:
            raise Unreadable(f"{self.netlist.path}: no clock port matches {clock_ports}")
        pending = [(port, None) for port in roots]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks.get(net, ()):
                master = self.netlist.masters[name]
                if CLOCK_GATE.match(master) and pin == "CLK":
                    self.clock_cells[name] = gate
                    pending.append((self.netlist.connections[name].get("GCLK"), name))
                elif (BUFFER.match(master) or INVERTER.match(master)) and name in self.cells:
                    self.clock_cells[name] = gate
                    pending += [(self.output_net(name), gate)]
                elif REGISTER.match(master) and pin in ("CLK", "GATE", "GATE_N"):
                    self.gate_of[name] = gate
        self.clock_nets = seen

    def output_net(self, name):
        directions = self.pins[self.netlist.masters[name]]
        nets = [net for pin, net in self.netlist.connections[name].items() if directions.get(pin) == "OUTPUT"]
        return nets[0] if nets else None

    def inputs_of(self, name):
        directions = self.pins[self.netlist.masters[name]]
        return {pin: net for pin, net in self.netlist.connections[name].items() if directions.get(pin) != "OUTPUT"}

    def root(self, net):
        """Net ahead of any buffers and inverters, and whether an odd number of inverters lies between."""
        inverted = False
        for _ in range(64):
            name, _pin = self.driver.get(net, (None, None))
            if name is None:
                break
            master = self.netlist.masters[name]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                break
            inverted ^= bool(INVERTER.match(master))
            net = self.inputs_of(name).get("A")
        return net, inverted

    # kinds
    def classify(self):
        for name, master in self.cells.items():
            self.kind[name] = self.kind_by_name(name, master)
        if self.netlist is not None:
            self.find_hold_paths()

    def kind_by_name(self, name, master):
        if REGISTER.match(master):
            return "registers"
        if CLOCK_GATE.match(master):
            return "clock gates"
        if TIE.match(master):
            return "tie cells"
        if NAMED[0][1].search(name):
            return NAMED[0][0]
        if BALANCE.match(name):
            return "clock tree: gate balancing delays"
        if TRUNK.match(name):
            return "clock tree: trunk and gate feeds"
        if self.netlist is not None and name in self.clock_cells:
            return "clock tree below the gates" if self.clock_cells[name] else "clock tree ahead of the gates"
        if CLOCK_NAMES.match(name):
            return "clock tree by name"
        for label, pattern in NAMED[1:]:
            if pattern.search(name):
                return label
        return "other logic"

    def find_hold_paths(self):
        """Logic in the D cone of a register that synthesis named as enabled, up to two cells deep past buffers,
        with the register's own Q (directly or through one buffer or inverter) as an input and nothing outside the
        cone as a load; xor and xnor cells are left out. The cell that drives D is added to the wide figure where
        such a cell feeds it."""
        self.hold = {}
        self.unenabled = {}
        for register, master in self.cells.items():
            if self.kind[register] != "registers":
                continue
            connections = self.netlist.connections[register]
            data, own = connections.get("D"), connections.get("Q")
            if data is None or own is None:
                continue
            own_nets = {own}
            for name, pin in self.sinks.get(own, ()):
                if (BUFFER.match(self.cells.get(name, "")) or INVERTER.match(self.cells.get(name, ""))) \
                        and self.kind[name] == "other logic":
                    own_nets.add(self.output_net(name))
            cone = {}
            frontier = [(data, 1)]
            while frontier:
                net, depth = frontier.pop()
                name, _pin = self.driver.get(net, (None, None))
                if name is None or name not in self.cells or self.kind[name] != "other logic":
                    continue
                if BUFFER.match(self.cells[name]):
                    frontier.append((self.inputs_of(name).get("A"), depth))
                    continue
                if name in cone and cone[name] <= depth:
                    continue
                cone[name] = depth
                if depth < 2:
                    frontier += [(value, depth + 1) for value in self.inputs_of(name).values()]
            cone_nets = {self.output_net(name) for name in cone} | {data}
            strict = []
            for name, depth in cone.items():
                if XOR.match(self.cells[name]) or not own_nets & set(self.inputs_of(name).values()):
                    continue
                loads = self.load_cells(self.output_net(name))
                if all(load == register or self.output_net(load) in cone_nets or load in cone for load in loads):
                    strict.append(name)
            if not strict:
                continue
            if not ENABLED.search(register):
                self.unenabled[register] = strict
                continue
            top = next((name for name, depth in cone.items() if depth == 1), None)
            wide = [top] if top and top not in strict and all(cone[name] == 2 for name in strict) else []
            selects = set()
            for name in strict:
                selects |= {self.root(net)[0] for net in self.inputs_of(name).values() if net not in own_nets}
            self.hold[register] = (strict, wide, selects)

    def enable_terms(self, gate):
        """Nets of a clock gate's enable and of the inputs of the cell that drives it, each ahead of buffers and
        inverters."""
        enable = self.root(self.netlist.connections[gate].get("GATE"))[0]
        terms = {enable}
        name, _pin = self.driver.get(enable, (None, None))
        if name in self.cells and not REGISTER.match(self.cells[name]):
            terms |= {self.root(net)[0] for net in self.inputs_of(name).values()}
        return terms

    def load_cells(self, net):
        """Cells on a net, past buffers that only pass it on."""
        loads = []
        for name, _pin in self.sinks.get(net, ()):
            if name in self.cells and BUFFER.match(self.cells[name]) and self.kind[name] == "other logic":
                loads += self.load_cells(self.output_net(name))
            else:
                loads.append(name)
        return loads


def hold_groups(design):
    """Area of the hold paths by register group: behind a gate whose enable is a select of the path, behind a
    gate otherwise, and free; strict and wide."""
    groups = {key: [0, 0, 0, set()] for key in ("gated, enable holds a select", "gated, other", "free")}
    claimed, widened = set(), set()
    for register, (strict, wide, selects) in design.hold.items():
        gate = design.gate_of.get(register)
        if gate is None:
            key = "free"
        else:
            key = "gated, enable holds a select" if design.enable_terms(gate) & selects else "gated, other"
        group = groups[key]
        group[3].add(register)
        for name in strict:
            if name not in claimed:
                claimed.add(name)
                group[0] += design.area(name)
                group[1] += 1
        for name in wide:
            if name not in claimed and name not in widened:
                widened.add(name)
                group[2] += design.area(name)
    return groups, claimed


def mark_hold(design, groups_claimed):
    for name in groups_claimed:
        design.kind[name] = "hold multiplexers"


# units
def units(design, split=100):
    """Unit of every cell: the hierarchy prefix of its name, else the one unit that all it drives lies in (through
    unnamed cells), else shared."""
    first = defaultdict(set)
    for name in design.cells:
        parts = name.split(".")
        if len(parts) > 2 and parts[0].startswith("u_") and parts[1].startswith("u_"):
            first[".".join(parts[:2])].add(name)
    split_units = {prefix for prefix, names in first.items() if len(names) >= split}

    def named(name):
        parts = name.split(".")
        if len(parts) < 2 or not parts[0].startswith("u_"):
            return None
        if ".".join(parts[:2]) in split_units:
            return ".".join(parts[:2])
        return parts[0]

    unit = {}
    if design.netlist is not None:
        for name, master in design.netlist.masters.items():
            if design.macros[master][2] == "macro":
                unit[name] = named(name + ".x") or name
    for name in design.cells:
        found = named(name)
        if found:
            unit[name] = found
    if design.netlist is None:
        for name in design.cells:
            unit.setdefault(name, "unnamed")
        return unit
    ports = set(design.netlist.outputs)
    memo = {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))

    def reach(name):
        if name in unit:
            return {unit[name]}
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        net = design.output_net(name)
        for load, _pin in design.sinks.get(net, ()):
            found |= reach(load)
        if net in ports:
            found.add("ports")
        memo[name] = found
        return found

    for name in design.cells:
        if name not in unit:
            found = reach(name)
            unit[name] = found.pop() if len(found) == 1 else ("shared" if found else "unloaded")
    return unit


# take-back estimates
def tie_sharing(design, fanout):
    """Tie cells and the count that would serve the same inputs at up to fanout loads each, per macro and value."""
    groups = defaultdict(int)
    area = {}
    for name, master in design.cells.items():
        if design.kind[name] != "tie cells":
            continue
        loads = design.sinks.get(design.output_net(name), [])
        targets = {load for load, _pin in loads}
        key = (master, next(iter(targets)) if len(targets) == 1 else "several")
        groups[key] += len(loads)
        area[master] = design.area(name)
    now = sum(1 for name in design.cells if design.kind[name] == "tie cells")
    needed = sum(math.ceil(count / fanout) for count in groups.values())
    saved = 0
    for (master, _target), count in groups.items():
        saved -= math.ceil(count / fanout) * area[master]
    saved += sum(design.area(name) for name in design.cells if design.kind[name] == "tie cells")
    return now, needed, saved, dict(groups)


def downsizing(design, kinds):
    """Area above the smallest drive of the same function, for cells of the given kinds."""
    smallest = {}
    for master, (width, height, category) in design.macros.items():
        match = SIZED.match(master)
        if match and category == "cell":
            base = match.group(1)
            if base not in smallest or width * height < smallest[base]:
                smallest[base] = width * height
    sums = defaultdict(lambda: [0, 0])
    for name, master in design.cells.items():
        match = SIZED.match(master)
        if design.kind[name] in kinds and match and match.group(2) != "1":
            extra = design.area(name) - smallest[match.group(1)]
            if extra > 0:
                sums[design.kind[name]][0] += 1
                sums[design.kind[name]][1] += extra
    return sums


def scan_share(design):
    """Area of the registers over the same registers without scan."""
    extra = 0
    for name, master in design.cells.items():
        if design.kind[name] == "registers" and master.startswith("sg13g2_sdf"):
            plain = master.replace("sg13g2_sdf", "sg13g2_df", 1)
            if plain in design.macros:
                extra += design.area(name) - design.macros[plain][0] * design.macros[plain][1]
    return extra


# reports
def um2(value):
    return f"{value / DBU / DBU:,.0f}"


def by_kind(design):
    sums = {kind: [0, 0] for kind in KINDS}
    for name, kind in design.kind.items():
        sums[kind][0] += 1
        sums[kind][1] += design.area(name)
    return sums


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()


def report(label, design, beside=None, fanout=8):
    sums = by_kind(design)
    total = sum(area for _count, area in sums.values())
    before = by_kind(beside) if beside else None
    header = ["kind", "cells", "um2", "share"] + (["synthesized cells", "synthesized um2"] if beside else [])
    rows = []
    for kind in KINDS:
        count, area = sums[kind]
        if not count and not (before and before[kind][0]):
            continue
        row = [kind, f"{count:,}", um2(area), f"{100.0 * area / total:.1f}%"]
        if before:
            row += [f"{before[kind][0]:,}", um2(before[kind][1])]
        rows.append(row)
    row = ["standard cells", f"{sum(c for c, _a in sums.values()):,}", um2(total), "100.0%"]
    if before:
        row += [f"{sum(c for c, _a in before.values()):,}", um2(sum(a for _c, a in before.values()))]
    rows.append(row)
    print(f"{label}: standard cells by kind")
    print_table(header, rows)
    if design.physical or design.macro_area[0]:
        print(f"{label}: not counted: " + ", ".join(f"{category} {count:,} cells {um2(area)} um2" for category, (count, area)
                                                 in sorted(design.physical.items()))
              + f", macros {design.macro_area[0]} {um2(design.macro_area[1])} um2")
    print(f"{label}: registers' scan share (area over the same flops without scan): {um2(scan_share(design))} um2")

    masters = defaultdict(lambda: [0, 0])
    for name, master in design.cells.items():
        masters[(design.kind[name], master)][0] += 1
        masters[(design.kind[name], master)][1] += design.area(name)
    return sums, total, masters


def report_units(label, design, unit, beside=None, beside_unit=None):
    table = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    for name, kind in design.kind.items():
        table[unit[name]][kind][0] += 1
        table[unit[name]][kind][1] += design.area(name)
    old = defaultdict(lambda: [0, 0])
    if beside:
        for name in beside.cells:
            old[beside_unit[name]][0] += 1
            old[beside_unit[name]][1] += beside.area(name)
    columns = ("registers", "clock gates", "clock tree", "hold buffers", "repair", "port buffers", "tie cells",
               "hold multiplexers", "other logic")

    def column_of(kind):
        for column in columns:
            if kind.startswith(column) or (column == "repair" and kind.startswith("repair:")):
                return column
        return "other logic"

    header = ["unit"] + list(columns) + ["final um2"] + (["synthesized um2", "change"] if beside else [])
    rows = []
    for name in sorted(set(table) | set(old), key=lambda item: (item in ("shared", "ports", "unloaded"), item)):
        merged = defaultdict(int)
        for kind, (_count, area) in table[name].items():
            merged[column_of(kind)] += area
        final = sum(merged.values())
        row = [name] + [um2(merged[column]) if merged[column] else "" for column in columns] + [um2(final)]
        if beside:
            row += [um2(old[name][1]), um2(final - old[name][1])]
        rows.append(row)
    print(f"{label}: standard-cell area by unit (um2)")
    print_table(header, rows)
    return table


def report_holds(label, design):
    groups, claimed = hold_groups(design)
    header = ["registers with a hold path", "registers", "cells", "um2 (cells with Q)", "um2 with the D cell"]
    rows = [[key, f"{len(registers):,}", f"{count:,}", um2(area), um2(area + wide)]
            for key, (area, count, wide, registers) in groups.items()]
    print(f"{label}: hold multiplexers")
    print_table(header, rows)
    other = {name for cells in design.unenabled.values() for name in cells}
    print(f"{label}: registers without an enable whose D cone takes their own Q (not counted): "
          f"{len(design.unenabled)} registers, {len(other)} cells, {um2(sum(design.area(name) for name in other))} um2")
    print()
    return groups, claimed


def read_stage(path):
    cells = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: cannot parse '{line[:60]}'")
        cells[words[0]] = words[1]
    if not cells:
        raise Unreadable(f"{path}: empty")
    return cells


def report_stages(stages, macros, pins):
    designs = [(label, Design(macros, pins, stage=read_stage(path))) for label, path in stages]
    header = ["kind"] + [label for label, _design in designs]
    sums = [by_kind(design) for _label, design in designs]
    rows = []
    for kind in KINDS:
        if any(table[kind][0] for table in sums):
            rows.append([kind] + [f"{um2(table[kind][1])} ({table[kind][0]:,})" for table in sums])
    rows.append(["standard cells"] + [um2(sum(area for _count, area in table.values())) for table in sums])
    print("standard-cell area by stage database, by name and master alone (um2, cells)")
    print_table(header, rows)


def report_logs(folder):
    names = sorted(name for name in os.listdir(folder) if name.endswith(".log") and name[0].isdigit())
    if not names:
        raise Unreadable(f"{folder}: no stage logs")
    previous = None
    rows = []
    for name in names:
        text = read(os.path.join(folder, name))
        areas = re.findall(r"^Design area (\d+) um\^2", text, re.M)
        notes = re.findall(r"(repair_design delta area: -?[\d.]+ um\^2|Inserted \d+ (?:hold )?buffers(?: in \d+ nets)?|"
                           r"Inserted \d+ tie \w+ instances|Removed \d+ buffers|Resized \d+ instances)", text)
        if not areas:
            continue
        area = int(areas[-1])
        rows.append([name[:-4], f"{area:,}", f"{area - previous:+,}" if previous is not None else "", "; ".join(notes)])
        previous = area
    print(f"design area (cells and macros) at the end of each stage log in {folder}")
    print_table(["log", "um2", "change", "lines of the log"], rows)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", help="final DEF of the level")
    parser.add_argument("--netlist", help="netlist matching the DEF, or a netlist alone")
    parser.add_argument("--synth", help="synthesized netlist, given beside the final one")
    parser.add_argument("--label", default="level")
    parser.add_argument("--cell-lef", default=os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--macro-lef", action="append", default=[
        os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef")
        for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")])
    parser.add_argument("--clock-ports", default=CLOCK_PORTS)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=FILE",
                        help="name and master list of a stage database")
    parser.add_argument("--logs", help="folder of the flow's stage logs")
    parser.add_argument("--by-master", action="store_true")
    args = parser.parse_args()
    if not (args.layout or args.netlist or args.stage or args.logs):
        parser.error("give a DEF, a netlist, stage lists or a log folder")
    try:
        macros, _sites = lef_macros([args.cell_lef] + args.macro_lef, DBU)
        pins = lef_pins([args.cell_lef] + args.macro_lef)
        if args.logs:
            report_logs(args.logs)
        if args.stage:
            report_stages([item.split("=", 1) for item in args.stage], macros, pins)
        if not (args.layout or args.netlist):
            return
        layout = Def(args.layout) if args.layout else None
        if layout is not None and layout.dbu != DBU:
            raise Unreadable(f"{args.layout}: {layout.dbu} units a micron, {DBU} expected")
        netlist = Netlist(args.netlist, pins) if args.netlist else None
        design = Design(macros, pins, layout=layout, netlist=netlist, clock_ports=args.clock_ports)
        beside = None
        if args.synth:
            beside = Design(macros, pins, netlist=Netlist(args.synth, pins), clock_ports=args.clock_ports)
    except (Unreadable, KeyError, ValueError, IndexError, StopIteration) as error:
        fail(f"cannot read: {error}")

    if netlist is not None:
        _groups, claimed = report_holds(args.label, design)
        mark_hold(design, claimed)
    if beside is not None:
        _groups, claimed = report_holds(f"{args.label}, synthesized", beside)
        mark_hold(beside, claimed)
    sums, total, masters = report(args.label, design, beside, args.tie_fanout)

    # same total as the utilisation check
    if layout is not None:
        check, _counts = tally(layout, macros)
        if check["cell"] != total:
            fail(f"cell area {um2(total)} um2 differs from the utilisation check's {um2(check['cell'])} um2")
        print(f"{args.label}: cell area equals the utilisation check's, {um2(total)} um2")
    print()

    if netlist is not None:
        unit = units(design)
        beside_unit = units(beside) if beside else None
        report_units(args.label, design, unit, beside, beside_unit)
        now, needed, saved, _groups = tie_sharing(design, args.tie_fanout)
        print(f"{args.label}: {now} tie cells; at up to {args.tie_fanout} inputs a tie, per macro and value, {needed} "
              f"would do, {um2(saved)} um2 less")
        sizes = downsizing(design, ("other logic", "hold multiplexers") + tuple(label for label, _ in NAMED[1:]))
        for kind, (count, area) in sorted(sizes.items()):
            print(f"{args.label}: {kind}: {count} cells above the smallest drive, {um2(area)} um2 over it")
        print()
    if args.by_master:
        rows = [[kind, master, f"{count:,}", um2(area)] for (kind, master), (count, area)
                in sorted(masters.items(), key=lambda item: (KINDS.index(item[0][0]), -item[1][1]))]
        print(f"{args.label}: standard cells by kind and master")
        print_table(["kind", "master", "cells", "um2"], rows)


if __name__ == "__main__":
    main()
