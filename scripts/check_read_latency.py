#!/usr/bin/env python3
"""Counts the register stages from the lane SRAMs' port B read data to the
packet bus output registers of the final netlists, and holds every counted
path to the read latency stage table. Exits 1 on any miss or when an input
can't be read."""

import argparse
import os
import re
import sys

SRAMS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")
READ_PORT = "B_DOUT"
LANE = "lal_lane"
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
LANE_PORT = "rd_data"
BUS_PORTS = ("pkt_data", "pkt_be", "pkt_valid", "pkt_sop", "pkt_eop")
SKIPPED_PINS = ("SCD", "SCE", "RESET_B", "SET_B")

# stage table rows by the names the RTL gives their registers; E5 is found from the bus ports
STAGES = (
    ("E1", re.compile(r"^u_lane\d/u_read_port\.rd_data\[")),
    ("E2", re.compile(r"^u_reader\d\.g_slot\[0\]\.g_half\[\d\]\.slot_half_q\[")),
    ("E3", re.compile(r"^u_merge\.merge_")),
    ("E4", re.compile(r"^u_rotator\.window_")),
)
WAITING = re.compile(r"^u_reader\d\.g_slot\[[1-9]\]\.g_half\[\d\]\.slot_half_q\[|^u_output\.skid_")
RANK = {"E1": 1, "E2": 2, "E3": 3, "E4": 4, "E5": 5}
BOUND = 6
ALLOWED = {
    ("E1", "E2", "E3", "E4", "E5"): "ordinary beat, output register at E5",
    ("E1", "E2", "E3", "+", "E4", "E5"): "second rotator step, output register at E6",
    ("E1", "E2", "E3", "E5"): "release of a parked beat by the byte that decides its end, 4 cycles after its read",
}


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error


class Library:
    """Pin directions and the kind of every cell of the kit's Liberty."""

    def __init__(self, path):
        self.pins = {}
        self.kind = {}
        depth = 0
        cell = None
        group = []
        for number, raw in enumerate(read(path).splitlines(), 1):
            line = re.sub(r'"[^"]*"', '""', raw)
            opened = re.match(r"\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{", line)
            if opened:
                kind, name = opened.groups()
                group.append(kind)
                if depth == 1 and kind == "cell":
                    cell = name
                    self.pins[cell] = {}
                    self.kind[cell] = "logic"
                elif depth == 2 and cell and kind in ("pin", "bus"):
                    self.pins[cell][name] = None
                    pin = name
                elif depth == 2 and cell and kind in ("ff", "ff_bank"):
                    self.kind[cell] = "flop"
                elif depth == 2 and cell and kind in ("latch", "latch_bank"):
                    self.kind[cell] = "latch" if self.kind[cell] == "logic" else self.kind[cell]
            elif depth == 3 and cell and group[-1] in ("pin", "bus"):
                direction = re.match(r"\s*direction\s*:\s*\"?(\w+)", raw)
                if direction:
                    self.pins[cell][pin] = direction.group(1)
            if depth == 2 and cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                self.kind[cell] = "clock_gate"
            depth += line.count("{") - line.count("}")
            while len(group) > depth:
                group.pop()
            if depth < 0:
                raise Unreadable(f"{path}:{number}: unbalanced braces")
        if not self.pins:
            raise Unreadable(f"{path}: no cells")


TOKEN = re.compile(r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
                   r"|(?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(?P<word>[A-Za-z_][\w$]*)|(?P<number>\d+)|(?P<mark>.)",
                   re.S)


def tokens(text):
    line = 1
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("escaped", "word"):
            result.append(("name", match.group(), line))
        elif kind in ("constant", "number", "mark"):
            result.append((kind, match.group(), line))
        line += match.group().count("\n")
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def parse_netlist(path):
    """Modules of a flat gate-level netlist. Every statement must be one the
    parser knows, or the netlist is refused with its line number."""
    stream = tokens(read(path))
    modules = {}
    index = 0

    def peek():
        return stream[index] if index < len(stream) else ("end", "", stream[-1][2] if stream else 0)

    def take(expected=None):
        nonlocal index
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise Unreadable(f"{path}:{token[2]}: unparsed netlist line, expected {expected or 'more'} at {token[1]!r}")
        index += 1
        return token

    def name():
        token = take()
        if token[0] != "name":
            raise Unreadable(f"{path}:{token[2]}: unparsed netlist line, expected a name at {token[1]!r}")
        return token[1]

    def number():
        token = take()
        if token[0] != "number":
            raise Unreadable(f"{path}:{token[2]}: unparsed netlist line, expected a number at {token[1]!r}")
        return int(token[1])

    def expression(module):
        token = peek()
        if token[1] == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token[0] == "constant":
            take()
            size, value = token[1].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"'{digits}"] * int(size)
            bits = format(int(digits, base), f"0{int(size)}b")[-int(size):]
            return [f"'{bit}" for bit in bits]
        net = name()
        if peek()[1] == "[":
            take("[")
            high = number()
            if peek()[1] == ":":
                take(":")
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{net}[{high}]"]
        if net in module.widths:
            high, low = module.widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]

    while index < len(stream):
        take("module")
        module = Module(name())
        modules[module.name] = module
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                name()
                if peek()[1] == ",":
                    take(",")
            take(")")
        take(";")
        while peek()[1] != "endmodule":
            keyword = peek()
            if keyword[1] in ("input", "output", "inout", "wire"):
                take()
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = number()
                    take(":")
                    low = number()
                    take("]")
                    width = (high, low)
                while True:
                    net = name()
                    if width:
                        module.widths[net] = width
                    if keyword[1] != "wire":
                        module.ports[net] = (keyword[1], width)
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword[1] == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise Unreadable(f"{path}:{keyword[2]}: assign of {len(right)} bits to {len(left)}")
                module.instances.append(("assign", f"assign@{keyword[2]}", {"Y": left, "A": right}, keyword[2]))
            elif keyword[0] == "name":
                master = name()
                instance = name()
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = name()
                    take("(")
                    pins[pin] = expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, instance, pins, keyword[2]))
            else:
                raise Unreadable(f"{path}:{keyword[2]}: unparsed netlist line at {keyword[1]!r}")
        take("endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def macro_ports(path, name):
    """Directions and widths of a macro's ports, from the kit's Verilog model."""
    text = read(path)
    body = re.search(rf"\bmodule\s+{name}\b(.*?)\bendmodule", text, re.S)
    if not body:
        raise Unreadable(f"{path}: no module {name}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  body.group(1), re.M):
        for port in names.split(","):
            ports[port.strip()] = (direction, (int(high), int(low)) if high else None)
    return ports


def bits_of(width, name):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


BACKSLASH = "\\"


def clean(name):
    return name.replace(BACKSLASH, "").split("$")[0]


class Design:
    """The top with its lanes flattened in, as cells, drivers and loads of nets."""

    def __init__(self, top, lane, library, macros):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        self.lane_ports = {}
        self.top = top
        for master, name, pins, line in top.instances:
            if master == LANE:
                instance = name.lstrip(BACKSLASH)
                names = {}
                for port, nets in pins.items():
                    if port not in lane.ports:
                        raise Unreadable(f"line {line}: {instance} has no port {port}")
                    expected = bits_of(lane.ports[port][1], port)
                    if len(expected) != len(nets):
                        raise Unreadable(f"line {line}: {instance}.{port} takes {len(expected)} bits, {len(nets)} given")
                    for bit, net in zip(expected, nets):
                        names[bit] = net
                        self.lane_ports[net] = (instance, bit)

                def rename(net, names=names, instance=instance):
                    return net if net.startswith("'") else names.get(net, f"{instance}/{net}")

                for lane_master, lane_name, lane_pins, lane_line in lane.instances:
                    self.add(f"{instance}/{lane_name.lstrip(BACKSLASH)}", lane_master, lane_pins, library, macros,
                             rename, f"lane netlist line {lane_line}")
            else:
                self.add(name.lstrip(BACKSLASH), master, pins, library, macros, lambda net: net, f"top netlist line {line}")
        for cell, (master, kind, pins) in self.cells.items():
            self.outputs[cell] = [net for pin, nets in pins.items() for net in nets
                                  if self.drivers.get(net, (None,))[0] == cell]

    def add(self, name, master, pins, library, macros, rename, where):
        if master == "assign":
            for bit, (left, right) in enumerate(zip(pins["Y"], pins["A"])):
                self.add(f"{name}.{bit}", "=", {"Y": [left], "A": [right]}, library, macros, rename, where)
            return
        if master == "=":
            kind, directions = "logic", {"A": "input", "Y": "output"}
        elif master in library.pins:
            kind, directions = library.kind[master], library.pins[master]
        elif master in macros:
            kind, directions = "macro", {port: direction for port, (direction, _width) in macros[master].items()}
        else:
            raise Unreadable(f"{where}: {master} is in no Liberty or macro model")
        nets = {pin: [rename(net) for net in bits] for pin, bits in pins.items()}
        self.cells[name] = (master, kind, nets)
        for pin, bits in nets.items():
            direction = directions.get(pin)
            if direction not in ("input", "output"):
                raise Unreadable(f"{where}: pin {pin} of {master} has no input or output direction")
            if master in macros and macros[master][pin][1] and len(bits) != len(bits_of(macros[master][pin][1], pin)):
                raise Unreadable(f"{where}: {name}.{pin} takes {len(bits_of(macros[master][pin][1], pin))} bits")
            for net in bits:
                if net.startswith("'"):
                    continue
                if direction == "output":
                    if net in self.drivers:
                        raise Unreadable(f"{where}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def forward(self, nets):
        """Registers whose data or gated clock a net reaches through logic and clock gates."""
        reached = set()
        ports = set()
        seen = set()
        wave = list(nets)
        while wave:
            net = wave.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.lane_ports:
                ports.add(self.lane_ports[net])
            if self.top.ports.get(net.split("[")[0], ("",))[0] == "output":
                ports.add((None, net))
            for cell, pin in self.loads.get(net, []):
                master, kind, pins = self.cells[cell]
                if kind in ("flop", "latch"):
                    if pin not in SKIPPED_PINS:
                        reached.add(cell)
                elif kind in ("logic", "clock_gate"):
                    wave.extend(self.outputs[cell])
        return reached, ports

    def backward(self, net):
        """Registers and other sources behind a net through logic."""
        registers = set()
        others = set()
        seen = set()
        wave = [net]
        while wave:
            net = wave.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                others.add(net)
                continue
            master, kind, pins = self.cells[driver[0]]
            if kind in ("flop", "latch"):
                registers.add(driver[0])
            elif kind in ("logic", "clock_gate"):
                outputs = set(self.outputs[driver[0]])
                wave.extend(net for bits in pins.values() for net in bits if net not in outputs)
            else:
                others.add(driver[0])
        return registers, others


def loops(graph):
    """Registers in a feedback loop of more than one register (Tarjan, without recursion)."""
    index = {}
    low = {}
    stack = []
    on_stack = set()
    members = set()
    counter = 0
    for root in graph:
        if root in index:
            continue
        work = [(root, iter(graph[root]))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, successors = work[-1]
            following = next(successors, None)
            if following is None:
                work.pop()
                if work:
                    low[work[-1][0]] = min(low[work[-1][0]], low[node])
                if low[node] == index[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        component.append(member)
                        if member == node:
                            break
                    if len(component) > 1:
                        members.update(component)
            elif following not in index:
                index[following] = low[following] = counter
                counter += 1
                stack.append(following)
                on_stack.add(following)
                work.append((following, iter(graph[following])))
            elif following in on_stack:
                low[node] = min(low[node], index[following])
    return members


def stage_of(name, outputs):
    if name in outputs:
        return "E5"
    label = clean(name)
    for stage, pattern in STAGES:
        if pattern.search(label):
            return stage
    if WAITING.search(label):
        return "W"
    return None


def check(arguments):
    misses = []
    notes = []
    library = Library(arguments.liberty)
    macros = {name: macro_ports(os.path.join(arguments.sram_models, f"{name}.v"), name) for name in SRAMS}
    for name, ports in macros.items():
        if ports.get(READ_PORT, ("",))[0] != "output" or ports.get("B_CLK", ("",))[0] != "input":
            raise Unreadable(f"{name}: no output {READ_PORT} clocked by input B_CLK in the kit's model")
    top = parse_netlist(arguments.top).get("lal_top")
    lane = parse_netlist(arguments.lane).get(LANE)
    if top is None or lane is None:
        raise Unreadable("lal_top or lal_lane missing from the netlists")
    design = Design(top, lane, library, macros)
    instances = {name.split("/")[0] for name in design.cells if "/" in name}
    for instance in LANES:
        if instance not in instances:
            misses.append(f"{instance}: not placed in the top netlist")

    # output registers, one behind every bus port bit
    outputs = {}
    for port in BUS_PORTS:
        if port not in top.ports or top.ports[port][0] != "output":
            misses.append(f"missing endpoint: no output port {port}")
            continue
        for bit in bits_of(top.ports[port][1], port):
            registers, others = design.backward(bit)
            if len(registers) != 1 or others:
                misses.append(f"missing endpoint: {bit} is driven by {sorted(map(clean, registers)) or 'no register'}"
                              f"{' and ' + ', '.join(sorted(others)) if others else ''}, not by one register")
            for register in registers:
                outputs[register] = bit
    width = sum(len(bits_of(top.ports[port][1], port)) for port in BUS_PORTS if port in top.ports)
    notes.append(f"{len(outputs)} output registers behind {width} bus port bits")

    # register graph from every read data bit, with the feedback loops in it
    graph = {}

    def successors(register):
        if register not in graph:
            reached, _ports = design.forward(design.outputs[register])
            graph[register] = reached - {register}
        return graph[register]

    results = {}
    for instance in LANES:
        sources = {}
        for name, (master, kind, pins) in design.cells.items():
            if name.startswith(instance + "/") and master in SRAMS:
                for bit, net in zip(bits_of(macros[master][READ_PORT][1], READ_PORT), pins.get(READ_PORT, [])):
                    sources[f"{clean(name.split('/', 1)[1])}/{bit}"] = net
        if not sources:
            misses.append(f"{instance}: no {READ_PORT} of {' or '.join(SRAMS)}")
            continue
        first = {}
        for source, net in sources.items():
            first[source], ports = design.forward([net])
            if ports:
                misses.append(f"{instance}: {source} reaches ports {sorted(str(port) for port in ports)} through logic alone")
        wave = [register for registers in first.values() for register in registers]
        while wave:
            register = wave.pop()
            wave.extend(following for following in successors(register) if following not in graph)
        results[instance] = (sources, first, loops(graph))

    # lane read-data registers leave the lane on rd_data alone
    for register in {register for _sources, first, _looped in results.values() for registers in first.values()
                     for register in registers if stage_of(register, outputs) == "E1"}:
        _reached, ports = design.forward(design.outputs[register])
        strays = sorted(f"{instance or 'lal_top'}.{bit}" for instance, bit in ports
                        if not bit.startswith((LANE_PORT + "[", "scan_out[")))
        if strays or not any(bit.startswith(LANE_PORT + "[") for _instance, bit in ports):
            misses.append(f"{clean(register)} leaves its lane on {strays or 'no port'}, not on {LANE_PORT}")

    # counted paths: table registers in rank order, other registers outside feedback loops as extra stages
    for instance, (sources, first, looped) in list(results.items()):
        counted = {}
        for waiting in (False, True):
            memo = {}
            active = set()
            cycles = []
            extras = set()

            def walk(register, rank):
                key = (register, rank)
                if key in memo:
                    return memo[key]
                if key in active:
                    cycles.append(register)
                    return set()
                active.add(key)
                stage = stage_of(register, outputs)
                found = set()
                if stage == "E5":
                    found.add((("E5",), register))
                else:
                    rank = RANK.get(stage, rank)
                    for following in graph[register]:
                        kind = stage_of(following, outputs)
                        if kind in RANK and RANK[kind] <= rank:
                            continue
                        if kind == "W" and not waiting or kind is None and following in looped:
                            continue
                        for suffix, end in walk(following, rank):
                            found.add(((stage or "+",) + suffix, end))
                active.discard(key)
                memo[key] = found
                if found and stage == ("W" if waiting else None):
                    extras.add(re.sub(r"\[\d+\]", "[]", clean(register)))
                return found

            paths = {}
            for source, registers in first.items():
                for register in registers:
                    kind = stage_of(register, outputs)
                    if kind == "W" and not waiting or kind is None and register in looped:
                        continue
                    for sequence, end in walk(register, 0):
                        entry = paths.setdefault(sequence, (set(), set()))
                        entry[0].add(source)
                        entry[1].add(end)
            if cycles:
                misses.append(f"{instance}: a counted path runs round a loop at {sorted(map(clean, cycles))[:3]}")
            counted[waiting] = paths
            if not waiting:
                notes.append(f"{instance}: registers off the table on counted paths: {', '.join(sorted(extras)) or 'none'}")
            else:
                notes.append(f"{instance}: entries that wait (W): {', '.join(sorted(extras)) or 'none'}")
        results[instance] = (sources, first, looped, counted[False], counted[True])
    return misses, notes, results, outputs


def judge(results, outputs, misses, notes):
    table = []
    for instance, (sources, first, looped, paths, waiting) in results.items():
        if not paths:
            misses.append(f"{instance}: no path from {READ_PORT} to an output register")
            table.append((instance, None, None, None, 0, len(sources), 0))
            continue
        lengths = [len(sequence) for sequence in paths]
        reached = set().union(*(ends for _sources, ends in paths.values()))
        bits = set().union(*(bits for bits, _ends in paths.values()))
        for sequence, (bits_on, ends) in sorted(paths.items(), key=lambda item: (len(item[0]), item[0])):
            text = " ".join(sequence)
            if len(sequence) > BOUND:
                misses.append(f"{instance}: path {text} has {len(sequence)} stages, over the bound of {BOUND} "
                              f"(from {len(bits_on)} read bits, such as {sorted(bits_on)[0]})")
            elif sequence not in ALLOWED:
                misses.append(f"{instance}: path {text} is not in the stage table (from {sorted(bits_on)[0]})")
            named = f" ({', '.join(sorted(outputs[end] for end in ends))})" if len(ends) <= 4 else ""
            notes.append(f"{instance}: {len(sequence)} stages {text}: {len(bits_on)} read bits to {len(ends)} output "
                         f"registers{named}{', ' + ALLOWED[sequence] if sequence in ALLOWED else ''}")
        held = [sequence for sequence in waiting if sequence not in paths]
        if held:
            notes.append(f"{instance}: {len(held)} further sequences of {min(map(len, held))} to {max(map(len, held))} "
                         "stages pass entries that wait for the link or the sink (W), outside the bound")
        missing = sorted(set(outputs) - reached)
        if missing:
            misses.append(f"missing endpoint: {instance} reaches {len(reached)} of {len(outputs)} output registers, "
                          f"not {', '.join(outputs[register] for register in missing[:4])}")
        unreached = sorted(set(sources) - bits)
        control = [register for register in looped if stage_of(register, outputs) is None]
        notes.append(f"{instance}: {len(bits)} of {len(sources)} read bits reach the bus"
                     f"{', not ' + compress(unreached) if unreached else ''}; {len(control)} registers off the table "
                     "in feedback loops of several registers are not followed")
        table.append((instance, min(lengths), max(lengths), max(map(len, waiting)), len(bits), len(sources), len(reached)))
    return table


def compress(bits):
    groups = {}
    for bit in bits:
        macro, pin = bit.split("/")
        name, index = re.match(r"(\w+)\[(\d+)\]", pin).groups()
        groups.setdefault(f"{macro}/{name}", []).append(int(index))
    return ", ".join(f"{key}[{max(indices)}:{min(indices)}]" if len(indices) == max(indices) - min(indices) + 1
                     else f"{key}{sorted(indices)}" for key, indices in sorted(groups.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--liberty", default=os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--sram-models", default=os.path.join(kit, "sg13g2_sram", "verilog"))
    arguments = parser.parse_args()
    try:
        misses, notes, results, outputs = check(arguments)
        table = judge(results, outputs, misses, notes)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"check_read_latency: cannot check: {error}")
        sys.exit(1)
    for note in notes:
        print(f"note: {note}")
    print(f"{'lane':8s} {'fewest':>6s} {'most':>5s} {'bound':>5s} {'waiting':>8s} {'read bits':>10s} {'output registers':>17s}")
    for instance, fewest, most, longest, bits, sources, reached in table:
        print(f"{instance:8s} {fewest or '-':>6} {most or '-':>5} {BOUND:>5} {longest or '-':>8} "
              f"{f'{bits}/{sources}':>10s} {f'{reached}/{len(outputs)}':>17s}")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"check_read_latency: {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
