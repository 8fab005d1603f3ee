#!/usr/bin/env python3
"""Sums the per-instance power of a sign-off power run by unit of the RTL
hierarchy and by kind of cell, and prints the sums as tables in mW. It reads
power/instances.tsv of the run and report.json beside it, whose total the
instances must add up to. Given the final netlist as well, it traces the
clock tree from the clock ports, and for each --group it sums the registers
whose names match, the flat logic that only they drive, and the clock
buffers that only they load. Given the activity file of the run, it adds
how often each unit's register outputs change and the power of a register
whose output stays still. It is a measurement and judges no figure. Exits 1
when an input is missing or a line can't be parsed."""

import argparse
import json
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLOP = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
MACRO = re.compile(r"^RM_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)\w*")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
OUTPUT_PIN = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|[AB]_DOUT)$")

# flat cells by the name that the tool which placed them gave
POOL_KINDS = (
    ("synthesis logic", re.compile(r"^_\d+_$")),
    ("logic remapped by timing repair", re.compile(r"^remap\d+$")),
    ("timing repair buffers", re.compile(r"^(rebuffer|load_slew|max_cap|fanout|split|wire)\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
)


def fail(message):
    sys.stderr.write(f"power_breakdown: {message}\n")
    sys.exit(1)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path}: no instances")
    return rows


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        for statement in text.split(";"):
            statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
            if not statement or re.match(r"(module|wire|output|inout|assign|supply[01])\b", statement):
                continue
            if statement.startswith("input"):
                self.inputs.update(re.findall(r"(\w+)\s*(?:,|$)", statement[len("input"):]))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: cannot parse {statement[:80]!r}")
            name = match.group(2).lstrip("\\")
            self.cells[name] = match.group(1)
            self.pins[name] = {
                pin: [net.strip().lstrip("\\").strip() for net in nets.strip().strip("{}").split(",")]
                for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))
            }
        if not self.cells:
            fail(f"{path}: no cell instances")

        self.loads = {}
        self.driver = {}
        blocks = {}
        for name, connections in self.pins.items():
            cell = self.cells[name]
            known = cell.startswith("sg13g2_") or MACRO.match(cell)
            for pin, nets in connections.items():
                for net in nets:
                    if known and OUTPUT_PIN.match(pin):
                        self.driver[net] = name
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                        if not known:
                            blocks.setdefault(net, []).append(name)
        # a hard block's outputs are the nets that no cell or port drives
        for net, names in blocks.items():
            if net not in self.driver and self.port_of(net) is None and len(names) == 1:
                self.driver[net] = names[0]

    def port_of(self, net):
        base = net.split("[", 1)[0]
        return base if base in self.inputs else None

    def output(self, name, *pins):
        for pin in pins:
            if pin in self.pins[name]:
                return self.pins[name][pin][0]
        return None

    def trace_clocks(self, clock_ports):
        roots = sorted(port for port in self.inputs if clock_ports.search(port))
        if not roots:
            fail(f"no input port of the netlist matches {clock_ports.pattern!r}")
        tree, gates, sinks = {}, set(), {}
        parent = {}
        nets = [(root, root) for root in roots]
        seen = set(roots)
        while nets:
            net, root = nets.pop()
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if BUFFER.match(cell) and pin == "A":
                    tree[name] = root
                    output = self.output(name, "X", "Y")
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    gates.add(name)
                    output = self.output(name, "GCLK")
                else:
                    sinks.setdefault(self.driver.get(net), set()).add(name)
                    continue
                parent[name] = self.driver.get(net)
                if output and output not in seen:
                    seen.add(output)
                    nets.append((output, root))

        # every sink under each tree cell, for the groups
        below = {name: set(sinks.get(name, ())) for name in set(tree) | gates}
        for name in sorted(set(tree) | gates, key=lambda cell: -self.depth(cell, parent)):
            above = parent.get(name)
            if above in below:
                below[above] |= below[name]
        return roots, tree, gates, below

    @staticmethod
    def depth(name, parent):
        steps = 0
        while name in parent:
            name = parent[name]
            steps += 1
        return steps

    # the labels of the registers, macros, blocks and ports behind each flat logic cell, through flat logic only
    def sources(self, logic, source_of):
        found = {}
        open_cells = set()
        for start in logic:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in found:
                    continue
                upstream_nets = [net for pin, nets in self.pins[name].items() if not OUTPUT_PIN.match(pin)
                                 for net in nets]
                if not expanded:
                    open_cells.add(name)
                    stack.append((name, True))
                    for net in upstream_nets:
                        upstream = self.driver.get(net)
                        # a cell still open lies on the current path, so a combinational loop is cut there
                        if upstream in logic and upstream not in found and upstream not in open_cells:
                            stack.append((upstream, False))
                    continue
                labels = set()
                for net in upstream_nets:
                    upstream = self.driver.get(net)
                    if upstream in logic:
                        labels |= found.get(upstream, frozenset())
                    elif upstream is not None:
                        labels |= source_of(upstream)
                    elif self.port_of(net):
                        labels.add("input ports")
                found[name] = frozenset(labels)
                open_cells.discard(name)
        return found


# output transitions per clock cycle of each register, and its clock in MHz
def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    density = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.strip())
            try:
                value = float(match.group(2))
                float(match.group(3))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            name, _, pin = match.group(1).replace("\\", "").rpartition(".")
            if pin in ("Q", "CLK"):
                density[(name, pin)] = value
    rates = {}
    for (name, pin), value in density.items():
        clock = density.get((name, "CLK"))
        # a register behind a gate that never opened had no clock edge, and its output never changed
        if pin == "Q" and clock is not None:
            rates[name] = (value / (clock / 2) if clock else 0.0, clock / 2e6)
    if not rates:
        fail(f"{path}: no register output with a clock")
    return rates


class Sum:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.flop_w = 0.0
        self.parts = [0.0, 0.0, 0.0]
        self.changes = 0.0
        self.timed = 0

    def add(self, row, flop=False, rate=None):
        self.cells += 1
        self.parts = [sum(pair) for pair in zip(self.parts, row[2:])]
        if flop:
            self.flops += 1
            self.flop_w += sum(row[2:])
            if rate is not None:
                self.changes += rate
                self.timed += 1

    def merge(self, other):
        self.cells += other.cells
        self.flops += other.flops
        self.flop_w += other.flop_w
        self.parts = [sum(pair) for pair in zip(self.parts, other.parts)]
        self.changes += other.changes
        self.timed += other.timed

    @property
    def total(self):
        return sum(self.parts)


def unit_of(name):
    head = re.split(r"[\[$]", name, maxsplit=1)[0]
    return head.split(".", 1)[0] if "." in head else None


def is_hard_block(cell):
    return not cell.startswith("sg13g2_") and not MACRO.match(cell)


def kind_of(row, clock_tree, clock_gates):
    name, cell = row[0], row[1]
    if (name in clock_tree) if clock_tree is not None else name.startswith("clkbuf_"):
        return "clock tree"
    if CLOCK_GATE.match(cell) and (clock_gates is None or name in clock_gates):
        return "clock gate"
    if MACRO.match(cell):
        return "macro"
    if is_hard_block(cell):
        return "block"
    if PHYSICAL.match(cell) or TIE.match(cell):
        return "physical"
    if unit_of(name):
        return "flop" if FLOP.match(cell) else "unit cell"
    if FLOP.match(cell):
        return "flat flop"
    return "logic"


def breakdown(rows, kinds, rates, clock_tree):
    units, macros, blocks, pool, clocks = {}, {}, {}, {}, {}
    for row in rows:
        name, cell = row[0], row[1]
        kind = kinds[name]
        if kind == "clock tree":
            label = f"clock tree from {clock_tree[name]}" if clock_tree else "clock tree buffers and inverters"
            clocks.setdefault(label, Sum()).add(row)
        elif kind == "clock gate":
            clocks.setdefault("clock gates", Sum()).add(row)
        elif kind == "macro":
            macros.setdefault(name, Sum()).add(row)
            units.setdefault(unit_of(name) or name, Sum()).add(row)
        elif kind == "block":
            blocks.setdefault(f"{name} ({cell})", Sum()).add(row)
        elif kind == "physical":
            pool.setdefault("fill, tie and antenna cells", Sum()).add(row)
        elif kind in ("flop", "unit cell"):
            units.setdefault(unit_of(name), Sum()).add(row, flop=kind == "flop", rate=rates.get(name, (None,))[0])
        elif kind == "flat flop":
            pool.setdefault("registers without a hierarchical name", Sum()).add(row)
        else:
            label = next((label for label, pattern in POOL_KINDS if pattern.search(name)), "other flat cells")
            pool.setdefault(label, Sum()).add(row)
    return units, macros, blocks, pool, clocks


def print_table(title, sums, show_flops=False, order=None):
    if not sums:
        return
    print(f"\n{title}")
    heading = f"  {'group':<44}{'cells':>7}"
    timed = show_flops and any(entry.timed for entry in sums.values())
    if show_flops:
        heading += f"{'flops':>7}{'flops mW':>10}{'uW/flop':>9}"
    if timed:
        heading += f"{'Q/cycle':>9}"
    print(heading + f"{'internal':>10}{'switching':>11}{'leakage':>9}{'total mW':>10}")
    for label, entry in sorted(sums.items(), key=order or (lambda item: -item[1].total)):
        line = f"  {label:<44}{entry.cells:>7}"
        if show_flops:
            per_flop = f"{entry.flop_w / entry.flops * 1e6:9.2f}" if entry.flops else f"{'':>9}"
            line += f"{entry.flops:>7}{entry.flop_w * 1e3:10.4f}{per_flop}"
        if timed:
            line += f"{entry.changes / entry.timed:9.3f}" if entry.timed else f"{'':>9}"
        internal, switching, leakage = (part * 1e3 for part in entry.parts)
        print(line + f"{internal:10.4f}{switching:11.4f}{leakage:9.5f}{entry.total * 1e3:10.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("run", help="sign-off power run folder, or an instances.tsv")
    parser.add_argument("--netlist", help="final netlist, to trace the clock tree and the logic's fan-in")
    parser.add_argument("--clock-ports", default="clk", help="regular expression of the clock ports (default: clk)")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=REGEX",
                        help="registers whose names match REGEX, summed with the logic that only they drive and the "
                             "clock buffers that only they load (needs --netlist)")
    parser.add_argument("--activity", help="the run's activity/activity.tcl, for the register output changes")
    parser.add_argument("--by-cell", action="store_true", help="also split the flat cells by cell type")
    args = parser.parse_args()

    if os.path.isdir(args.run):
        table = os.path.join(args.run, "power", "instances.tsv")
        report = os.path.join(args.run, "report.json")
        if not os.path.isfile(report):
            fail(f"no report.json in {args.run}")
    else:
        table, report = args.run, None
    rows = read_instances(table)
    total_w = sum(sum(row[2:]) for row in rows)

    figures = {}
    if report:
        try:
            with open(report) as handle:
                figures = json.load(handle)["figures"]
            expected_mw = figures["power_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{report}: cannot read power_mw ({error})")
        # a table cut at a line boundary still parses, so its sum must come back to the report's total; a hard
        # block that the table gives no power is counted by sign-off from the block's own run, inside the macro
        # figure, so that share is taken off the total first
        block_rows = [row for row in rows if is_hard_block(row[1])]
        macro_w = sum(sum(row[2:]) for row in rows if MACRO.match(row[1]))
        blocks_from_runs_mw = 0.0
        if block_rows and sum(sum(row[2:]) for row in block_rows) == 0.0:
            blocks_from_runs_mw = figures.get("macro_power_mw", 0.0) - macro_w * 1e3
        if abs(total_w * 1e3 + blocks_from_runs_mw - expected_mw) > 1e-3 * expected_mw:
            fail(f"{table} sums to {total_w * 1e3:.4f} mW, report.json gives {expected_mw:.4f} mW"
                 + (f" with {blocks_from_runs_mw:.4f} mW of hard blocks from their own runs" if blocks_from_runs_mw else ""))
        if blocks_from_runs_mw:
            print(f"hard blocks: {blocks_from_runs_mw:.4f} mW counted by sign-off from their own runs, not in the table")

    groups = []
    for text in args.group:
        label, separator, pattern = text.partition("=")
        if not separator or not label:
            fail(f"--group {text!r} is not LABEL=REGEX")
        groups.append((label, re.compile(pattern)))
    if groups and not args.netlist:
        fail("--group needs --netlist")

    netlist = clock_tree = clock_gates = below = None
    if args.netlist:
        netlist = Netlist(args.netlist)
        roots, clock_tree, clock_gates, below = netlist.trace_clocks(re.compile(args.clock_ports))
        named = {row[0] for row in rows}
        missing = sorted((set(clock_tree) | clock_gates) - named)
        if missing:
            fail(f"{len(missing)} clock cells of the netlist are not in {table}, first {missing[0]}")

    kinds = {row[0]: kind_of(row, clock_tree, clock_gates) for row in rows}
    rates = read_activity(args.activity) if args.activity else {}
    unmatched = sorted(name for name, kind in kinds.items() if kind == "flop" and rates and name not in rates)
    if unmatched:
        fail(f"{len(unmatched)} registers have no activity in {args.activity}, first {unmatched[0]}")
    units, macros, blocks, pool, clocks = breakdown(rows, kinds, rates, clock_tree)

    print(f"instances: {table} ({len(rows)} rows)")
    if netlist:
        print(f"clock tree: traced in {args.netlist} from {', '.join(roots)}")
    else:
        print("clock tree: cells named clkbuf_* (no netlist given)")
    print_table("units (first level of the RTL hierarchy)", units, show_flops=True)
    print_table("macros", macros, order=lambda item: item[0])
    print_table("hard blocks (power as the table gives it)", blocks, order=lambda item: item[0])
    print_table("clock network", clocks)
    print_table("flat cells (names carry no hierarchy)", pool)

    if args.by_cell:
        by_cell = {}
        for row in rows:
            if kinds[row[0]] == "logic":
                by_cell.setdefault(row[1], Sum()).add(row)
        print_table("flat logic by cell type", by_cell)

    if netlist:
        power = {row[0]: row for row in rows}
        logic = {name for name in netlist.cells if kinds.get(name) == "logic"}

        def source_of(name):
            kind = kinds.get(name)
            if kind in ("flop", "macro", "unit cell"):
                return {unit_of(name)}
            if kind == "block":
                return {name}
            if kind in ("clock tree", "clock gate"):
                return {"clock"}
            if kind == "flat flop":
                return {"registers without a hierarchical name"}
            return set()

        fan_in = netlist.sources(logic, source_of)
        by_source = {}
        for name, labels in fan_in.items():
            if name not in power:
                fail(f"cell {name} of the netlist is not in {table}")
            label = next(iter(labels)) if len(labels) == 1 else "several sources" if labels else "constants only"
            by_source.setdefault(label, Sum()).add(power[name])
        print_table("flat logic by the registers, macros, blocks or ports in its fan-in", by_source)

        for label, pattern in groups:
            members = {row[0] for row in rows if kinds[row[0]] == "flop" and pattern.search(row[0])}
            if not members:
                fail(f"group {label}: no register matches {pattern.pattern!r}")
            inside = netlist.sources(logic, lambda name: {name in members} if kinds.get(name) in (
                "flop", "macro", "unit cell", "block", "flat flop", "clock tree", "clock gate") else set())
            sums = {"registers": Sum(), "logic driven only from them": Sum(),
                    "clock buffers loading only them": Sum()}
            for name in members:
                sums["registers"].add(power[name], flop=True, rate=rates.get(name, (None,))[0])
            for name, labels in inside.items():
                if labels == {True}:
                    sums["logic driven only from them"].add(power[name])
            for name, sinks in below.items():
                if name in clock_tree and sinks and sinks <= members:
                    sums["clock buffers loading only them"].add(power[name])
            total = Sum()
            for entry in sums.values():
                total.merge(entry)
            sums["total"] = total
            print_table(f"group {label}: registers matching {pattern.pattern}", sums, show_flops=True,
                        order=lambda item: 0)

    flops = sum(entry.flops for entry in units.values())
    flop_w = sum(entry.flop_w for entry in units.values())
    macro_w = sum(entry.total for entry in macros.values())
    print(f"\nregisters in units: {flops} cells, {flop_w * 1e3:.4f} mW")
    print(f"macros: {len(macros)} cells, {macro_w * 1e3:.4f} mW")
    if rates:
        still = {}
        for row in rows:
            change, megahertz = rates.get(row[0], (1.0, 0.0))
            if kinds[row[0]] == "flop" and change < 0.01:
                still.setdefault(round(megahertz, 1), []).append(sum(row[2:]))
        for megahertz, powers in sorted(still.items(), reverse=True):
            print(f"registers clocked at {megahertz} MHz whose output changed in under 1% of their cycles: "
                  f"{len(powers)}, {sum(powers) / len(powers) * 1e6:.2f} uW each on average")
    grouped = [units, blocks, clocks, pool]
    print(f"sum of all groups: {sum(entry.total for group in grouped for entry in group.values()) * 1e3:.4f} mW")
    print(f"sum of the table: {total_w * 1e3:.4f} mW")
    if figures:
        listed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
        print("report.json: " + ", ".join(f"{key} {figures[key]:.4f}" for key in listed if key in figures))


if __name__ == "__main__":
    main()
