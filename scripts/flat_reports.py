#!/usr/bin/env python3
"""Tables and checks from the flat timing, clock and reset sessions of flow/reports."""

import argparse
import csv
import fnmatch
import re
import statistics
import sys
from pathlib import Path

TIMING_COLUMNS = ["level", "mode", "corner", "launch", "capture", "check", "worst_ns", "total_ns", "failing", "endpoints",
                  "from", "to"]
CLOCK_COLUMNS = ["level", "corner", "clock", "pin", "partition", "kind", "early_ns", "late_ns", "slew_ns"]
RESET_COLUMNS = ["mode", "corner", "pin", "partition", "clock", "source", "source_clock", "bounded",
                 "insertion_ns", "recovery_ns", "removal_ns"]
NUMBERS = {"worst_ns", "total_ns", "failing", "endpoints", "early_ns", "late_ns", "slew_ns"}
CORNER_ORDER = {"slow": 0, "fast": 1}
MODE_ORDER = {"func": 0, "shift": 1}
LEVEL_ORDER = {"lane": 0, "top": 1, "flat": 2}


class ReportError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not rows or rows[0] != columns:
        raise ReportError(f"{path}: header is not {' '.join(columns)}")
    if len(rows) == 1:
        raise ReportError(f"{path}: no rows")
    table = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise ReportError(f"{path}:{number}: {len(row)} fields, not {len(columns)}")
        entry = dict(zip(columns, row))
        for key in NUMBERS & set(columns):
            try:
                entry[key] = float(entry[key])
            except ValueError:
                raise ReportError(f"{path}:{number}: {key} is not a number: {entry[key]}")
        table.append(entry)
    return table


def number_or_none(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: not a number: {text}")


def parse_parasitics(items):
    found = {}
    for item in items:
        corner, _, files = item.partition("=")
        top, _, lane = files.partition(",")
        if not corner or not top or not lane:
            raise ReportError(f"--parasitics {item}: want CORNER=TOP_SPEF,LANE_SPEF")
        found[corner] = (top, lane)
    return found


def describe_parasitics(parasitics):
    lines = []
    for corner, (top, lane) in sorted(parasitics.items(), key=lambda item: CORNER_ORDER.get(item[0], 9)):
        lines.append(f"parasitics {corner}: top {top} ({extraction(top, corner)}), lane {lane} ({extraction(lane, corner)})")
    return lines


def extraction(spef, corner):
    return "extracted for this corner" if Path(spef).name.startswith(corner + "_") else "one extraction for every corner"


def signed(value):
    return f"{value:+.3f}"


def run_timing(arguments):
    rows = []
    for path in arguments.tables:
        rows.extend(read_table(path, TIMING_COLUMNS))
    sessions = sorted({(row["level"], row["mode"], row["corner"]) for row in rows},
                      key=lambda key: (LEVEL_ORDER.get(key[0], 9), MODE_ORDER.get(key[1], 9), CORNER_ORDER.get(key[2], 9)))
    for line in describe_parasitics(parse_parasitics(arguments.parasitics)):
        print(line)

    failures = []
    for session in sessions:
        print(f"\n{' '.join(session)}")
        print(f"  {'launch > capture':<24} {'check':<9} {'worst':>8} {'total':>9} {'failing':>8} {'endpoints':>10}")
        found = [row for row in rows if (row["level"], row["mode"], row["corner"]) == session]
        for row in sorted(found, key=lambda row: (row["launch"], row["capture"], row["check"])):
            group = f"{row['launch']} > {row['capture']}"
            print(f"  {group:<24} {row['check']:<9} {signed(row['worst_ns']):>8} {row['total_ns']:>9.3f} "
                  f"{int(row['failing']):>8} {int(row['endpoints']):>10}  {row['from']} to {row['to']}")
            if row["worst_ns"] < 0:
                failures.append(f"{' '.join(session)} {group} {row['check']}: {signed(row['worst_ns'])} ns, "
                                f"{int(row['failing'])} endpoints fail")
        for check in ("setup", "hold"):
            if not any(row["check"] == check for row in found):
                failures.append(f"{' '.join(session)}: no {check} check was timed")

    print("\nworst of each check")
    for session in sessions:
        worst = []
        for check in ("setup", "hold", "recovery", "removal"):
            found = [row for row in rows if (row["level"], row["mode"], row["corner"], row["check"]) == session + (check,)]
            if found:
                row = min(found, key=lambda row: row["worst_ns"])
                worst.append(f"{check} {signed(row['worst_ns'])} ({row['launch']} > {row['capture']})")
        print(f"  {' '.join(session)}: " + ", ".join(worst))
    print("\nthe worst paths in full are in the .paths file beside each table")
    return finish("flat timing", failures)


def run_clocks(arguments):
    rows = []
    for path in arguments.tables:
        rows.extend(read_table(path, CLOCK_COLUMNS))
    limits = []
    for item in arguments.limit:
        match = re.fullmatch(r"([^=]+)=([0-9.]+),([0-9.]+)", item)
        if not match:
            raise ReportError(f"--limit {item}: want CLOCK=INSERTION,SKEW")
        limits.append((match[1], float(match[2]), float(match[3])))
    for line in describe_parasitics(parse_parasitics(arguments.parasitics)):
        print(line)

    failures = []
    print("\ninsertion from the clock pin, midway between early and late arrival, and skew as its spread (ns)")
    print(f"  {'level':<5} {'corner':<6} {'clock':<9} {'pins':>5} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7} "
          f"{'late max':>9}  limit")
    keys = sorted({(row["level"], row["corner"], row["clock"]) for row in rows},
                  key=lambda key: (LEVEL_ORDER.get(key[0], 9), CORNER_ORDER.get(key[1], 9), key[2]))
    for level, corner, clock in keys:
        pins = [row for row in rows if (row["level"], row["corner"], row["clock"]) == (level, corner, clock)]
        sinks = [row for row in pins if row["kind"] != "lal_lane"]
        if not sinks:
            if not pins:
                failures.append(f"{level} {corner} {clock}: no register clock pins")
            continue
        latencies = [(row["early_ns"] + row["late_ns"]) / 2 for row in sinks]
        lowest, highest = min(latencies), max(latencies)
        skew = highest - lowest
        late = max(row["late_ns"] for row in sinks)
        limit = next(((insertion, spread) for pattern, insertion, spread in limits
                      if fnmatch.fnmatchcase(clock, pattern)), None)
        if limit:
            verdict = f"insertion {limit[0]:.2f}, skew {limit[1]:.2f}"
            if highest > limit[0]:
                failures.append(f"{level} {corner} {clock}: insertion {highest:.3f} ns over {limit[0]} ns")
            if skew > limit[1]:
                failures.append(f"{level} {corner} {clock}: skew {skew:.3f} ns over {limit[1]} ns")
        else:
            verdict = "none"
        print(f"  {level:<5} {corner:<6} {clock:<9} {len(sinks):>5} {lowest:>7.3f} {statistics.mean(latencies):>7.3f} "
              f"{highest:>7.3f} {skew:>7.3f} {late:>9.3f}  {verdict}")

    print("\nflat, by partition: lowest and highest insertion (ns)")
    for corner in sorted({row["corner"] for row in rows if row["level"] == "flat"}, key=CORNER_ORDER.get):
        for clock in sorted({row["clock"] for row in rows if row["level"] == "flat"}):
            parts = {}
            for row in rows:
                if (row["level"], row["corner"], row["clock"]) == ("flat", corner, clock):
                    parts.setdefault(row["partition"], []).append((row["early_ns"] + row["late_ns"]) / 2)
            text = ", ".join(f"{part} {min(values):.3f} to {max(values):.3f}" for part, values in sorted(parts.items()))
            print(f"  {corner:<6} {clock:<9} {text}")

    lane_pins = [row for row in rows if row["kind"] == "lal_lane"]
    if lane_pins:
        print("\ntop alone, clock at the lane pins (ns)")
        for row in sorted(lane_pins, key=lambda row: (CORNER_ORDER.get(row["corner"], 9), row["pin"])):
            print(f"  {row['corner']:<6} {row['clock']:<9} {row['pin']:<22} "
                  f"{(row['early_ns'] + row['late_ns']) / 2:.3f}")

    srams = [row for row in rows if row["kind"] not in ("register", "lal_lane")]
    print(f"\nSRAM clock pins: insertion and slew (ns), slew under {arguments.sram_slew} at the slow corner")
    if not any(row["corner"] == "slow" for row in srams):
        failures.append("no SRAM clock pin was found at the slow corner")
    for row in sorted(srams, key=lambda row: (LEVEL_ORDER.get(row["level"], 9), CORNER_ORDER.get(row["corner"], 9),
                                              row["pin"])):
        print(f"  {row['level']:<5} {row['corner']:<6} {row['clock']:<9} {row['pin']:<46} "
              f"{(row['early_ns'] + row['late_ns']) / 2:>7.3f} {row['slew_ns']:>7.3f}")
        if row["corner"] == "slow" and row["slew_ns"] >= arguments.sram_slew:
            failures.append(f"{row['level']} slow {row['pin']}: slew {row['slew_ns']:.3f} ns, "
                            f"not under {arguments.sram_slew} ns")
    return finish("clock report", failures)


CHECKS = ("setup", "hold", "recovery", "removal")


def run_handoff(arguments):
    rows = read_table(arguments.table, TIMING_COLUMNS)
    sessions = {(row["level"], row["mode"], row["corner"]) for row in rows}
    if len(sessions) != 1:
        raise ReportError(f"{arguments.table}: want one session, found {len(sessions)}")
    _, mode, corner = sessions.pop()
    try:
        paths = Path(arguments.paths).read_text()
    except OSError as error:
        raise ReportError(f"{arguments.paths}: {error.strerror}")

    # the worst path of each check, as the session wrote it, against the summary
    sections = re.split(r"^== ", paths, flags=re.MULTILINE)
    found = {}
    for section in sections[1:]:
        match = re.match(r"worst (\w+) path: (.*)", section)
        if match and match[1] in CHECKS:
            found[match[1]] = section
    lines = [f"{arguments.design}, {mode} mode, {corner} corner", ""]
    for netlist in arguments.netlist:
        lines.append(f"netlist {netlist}")
    for spef in arguments.spef:
        lines.append(f"parasitics {spef} ({extraction(spef, corner)})")
    lines += ["", "worst slack and total negative slack (TNS) by clock group (ns)", "",
              f"  {'launch > capture':<24} {'check':<9} {'worst':>8} {'TNS':>9} {'failing':>8} {'endpoints':>10}  worst path"]
    for row in sorted(rows, key=lambda row: (row["launch"], row["capture"], CHECKS.index(row["check"]))):
        group = f"{row['launch']} > {row['capture']}"
        lines.append(f"  {group:<24} {row['check']:<9} {signed(row['worst_ns']):>8} {row['total_ns']:>9.3f} "
                     f"{int(row['failing']):>8} {int(row['endpoints']):>10}  {row['from']} to {row['to']}")
    lines += ["", "worst of each check (ns)", ""]
    for check in CHECKS:
        checked = [row for row in rows if row["check"] == check]
        if not checked:
            raise ReportError(f"{arguments.table}: no {check} check was timed")
        worst = min(checked, key=lambda row: row["worst_ns"])
        section = found.get(check)
        if section is None:
            raise ReportError(f"{arguments.paths}: no worst {check} path")
        slacks = re.findall(r"^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$", section, flags=re.MULTILINE)
        if len(slacks) != 1:
            raise ReportError(f"{arguments.paths}: the worst {check} path has {len(slacks)} slack lines, not one")
        if abs(float(slacks[0]) - worst["worst_ns"]) > 0.001:
            raise ReportError(f"{arguments.paths}: the worst {check} path has slack {slacks[0]}, "
                              f"the summary {worst['worst_ns']:.4f}")
        lines.append(f"  {check:<9} {signed(worst['worst_ns']):>8}  ({worst['launch']} > {worst['capture']})")
    lines += ["", "paths in full", ""]
    Path(arguments.out).write_text("\n".join(lines) + "\n" + paths.rstrip("\n") + "\n")
    print(f"wrote {arguments.out}")
    return 0


RESET_NAMES = [
    (r"(^|[./])u_core_reset\.sync_q", "core reset"),
    (r"(^|[./])u_rx_reset\.sync_q", "receive reset"),
    (r"(^|[./])u_word_reset\.sync_q", "core reset of the bus words"),
    (r"(^|[./])u_event_reset\.sync_q", "joint reset of the event word"),
    (r"^hresetn$", "fabric reset"),
    (r"^rst_n$", {"func": "core reset request", "shift": "tester reset"}),
    (r"(^|[./])seq_rx_reset", "receive reset request"),
]


def reset_name(mode, source, partition):
    """The reset's name and its place in the tables."""
    name, order = source, len(RESET_NAMES)
    for index, (pattern, names) in enumerate(RESET_NAMES):
        if re.search(pattern, source):
            name = names.get(mode, source) if isinstance(names, dict) else names
            order = index
            break
    return f"{name}, {partition}", (order, partition != "top", partition)


def source_label(source):
    return re.sub(r"\$_\w+$", "", source)


def run_resets(arguments):
    if not re.fullmatch(r"[\w.+-]+", arguments.run):
        raise ReportError(f"--run {arguments.run!r}: want the name of a run")
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        raise ReportError(f"--commit {arguments.commit!r}: want a commit hash")
    rows = []
    for path in arguments.tables:
        for row in read_table(path, RESET_COLUMNS):
            where = f"{path}: {row['pin']}"
            row["recovery"] = number_or_none(row["recovery_ns"], where)
            row["removal"] = number_or_none(row["removal_ns"], where)
            row["insertion"] = number_or_none(row["insertion_ns"], where)
            rows.append(row)
    parasitics = parse_parasitics(arguments.parasitics)

    failures = []
    untimed = [row for row in rows if row["recovery"] is None]
    for row in untimed[:20]:
        failures.append(f"{row['mode']} {row['corner']} {row['pin']}: no recovery check")
    if len(untimed) > 20:
        failures.append(f"and {len(untimed) - 20} more reset pins without a recovery check")
    timed = [row for row in rows if row["recovery"] is not None]

    domains = {}
    for row in timed:
        key = (row["mode"], row["source"], row["clock"], row["partition"])
        domains.setdefault(key, {}).setdefault(row["corner"], []).append(row)

    tables = {}
    for (mode, source, clock, partition), corners in domains.items():
        for corner, pins in corners.items():
            bounded = all(pin["bounded"] == "1" for pin in pins)
            removals = [pin["removal"] for pin in pins if pin["removal"] is not None]
            missing = [pin for pin in pins if pin["removal"] is None]
            if missing and not bounded:
                failures.append(f"{mode} {corner} {source_label(source)}: {len(missing)} of {len(pins)} reset pins "
                                f"on {clock} in {partition} have no removal check, such as {missing[0]['pin']}")
            recovery = min(pin["recovery"] for pin in pins)
            if recovery < 0:
                failures.append(f"{mode} {corner} {source_label(source)} on {clock} in {partition}: "
                                f"recovery {signed(recovery)} ns")
            if removals and min(removals) < 0:
                failures.append(f"{mode} {corner} {source_label(source)} on {clock} in {partition}: "
                                f"removal {signed(min(removals))} ns")
            insertions = [pin["insertion"] for pin in pins if pin["insertion"] is not None]
            if len(insertions) != len(pins):
                failures.append(f"{mode} {corner} {source_label(source)}: insertion not read at every pin")
            name, order = reset_name(mode, source_label(source), partition)
            tables.setdefault(mode, []).append({
                "domain": name, "order": order, "source": source_label(source), "clock": clock,
                "partition": partition, "corner": corner, "pins": len(pins), "bounded": bounded,
                "insertion": (min(insertions), max(insertions)) if insertions else None,
                "recovery": recovery, "removal": min(removals) if removals else None})
    for mode in tables:
        counts = {corner: sum(1 for row in rows if row["mode"] == mode and row["corner"] == corner)
                  for corner in {row["corner"] for row in rows if row["mode"] == mode}}
        if len(set(counts.values())) > 1:
            failures.append(f"{mode}: the corners count different reset pins: {counts}")

    # every domain released, with recovery and removal timed, in every mode and corner
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            entries = [entry for entry in tables.get(mode, []) if entry["corner"] == corner]
            if not entries:
                failures.append(f"{mode} {corner}: no reset pin was timed")
                continue
            for domain in arguments.domain:
                clock, _, partition = domain.partition(":")
                if not any(entry["clock"] == clock and entry["partition"] == partition and entry["removal"] is not None
                           for entry in entries):
                    failures.append(f"{mode} {corner}: no reset of {clock} in {partition} with recovery and removal")

    Path(arguments.out).write_text(reset_document(tables, parasitics, arguments.netlists, arguments.run,
                                                  arguments.commit))
    print(f"wrote {arguments.out}")
    for mode in sorted(tables, key=MODE_ORDER.get):
        for entry in sorted(tables[mode], key=table_order):
            print(f"  {mode:<5} {entry['corner']:<5} {entry['domain']:<32} {entry['clock']:<8} {entry['pins']:>5} "
                  f"{insertion_text(entry):>16} {signed(entry['recovery']):>8} {removal_text(entry):>10}")
    return finish("reset report", failures)


def table_order(entry):
    return entry["order"], entry["clock"], CORNER_ORDER.get(entry["corner"], 9)


def insertion_text(entry):
    if entry["insertion"] is None:
        return "not read"
    return f"{entry['insertion'][0]:.3f} to {entry['insertion'][1]:.3f}"


def removal_text(entry):
    if entry["removal"] is None:
        return "not timed"
    return signed(entry["removal"])


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def reset_document(tables, parasitics, netlists, run, commit):
    lines = [
        "Reset report",
        "============",
        "",
        ".. Generated by scripts/flat_reports.py (make reset-report) from the router sessions of",
        "   flow/reports/resets.tcl. Run it again instead of editing this file.",
        "",
        f"This report was generated from run {run}, on the layouts of commit {commit}.",
        "",
        "Hauerite-LAL has three resets (Hauerite-LAL specification, section Resets and modes). ``rst_n`` is",
        "released into ``clk_core`` by a two-flop reset synchronizer in the top and one in each lane, and",
        "into ``hclk`` by one in the register block for the words that the core side reads. ``hresetn``",
        "reaches the other ``hclk`` flops directly, because the system releases it synchronously to ``hclk``,",
        "and, only while ``rst_n`` is also asserted, clears the event word, which the bus side reads,",
        "through a synchronizer on ``clk_core`` in the register block. Each lane's receive reset is asserted asynchronously by its sequencer's ``seq_rx_reset`` and",
        "released into the lane's ``rxclk`` by a synchronizer of its own. In the shift mode ``test_mode``",
        "bypasses every synchronizer, so ``rst_n`` drives the reset pins of every ``clk_core`` and ``rxclk``",
        "flop directly.",
        "",
        "The tables give, for each reset in each mode, the source that releases it, the clock of its flops, the",
        "number of reset pins, the insertion from the source to the pins and the worst recovery and removal",
        "slack over the pins, separately for the top and for each lane instance (``u_lane0`` to ``u_lane3``).",
        "The lanes are timed flat inside the top, in one session for each mode and corner, at the slow",
        "corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C). The insertion runs from the",
        "source's output (the synchronizer's ``Q`` or the port) to each reset pin on the late path, and is",
        "given as the lowest and highest over the pins. Times are in ns.",
        "",
        "Where a reset asserts a synchronizer asynchronously (``rst_n``, ``hresetn`` into ``clk_core`` and",
        "``seq_rx_reset`` in the functional mode), the constraints bound only the wire with ``set_max_delay``",
        "and cut hold, so removal is not",
        "timed there. Every other reset pin has both checks.",
        "",
        "A pin is counted under the source of its worst recovery path, and its removal is the worst over every",
        "path to it. The two reset pins of the event word's synchronizer take ``hresetn`` and the top's core",
        "reset through one OR gate, so their row under ``hresetn`` into ``clk_core`` gives the removal of the",
        "core reset, whose path is timed, while that of ``hresetn`` is not.",
        "",
        "In the shift mode the top's constraints time ``rst_n`` against ``clk_core`` alone. The flat sessions",
        "time it against each lane clock too, with the tester budget that the top's constraints give ``rst_n``,",
        "so that removal into the lanes' ``rxclk`` flops is checked as well.",
        "",
    ]
    titles = {"func": "Functional mode", "shift": "Shift mode"}
    for mode in sorted(tables, key=MODE_ORDER.get):
        title = titles.get(mode, mode)
        pins = sum(entry["pins"] for entry in tables[mode] if entry["corner"] == "slow")
        lines += [title, "-" * len(title), "", f"{pins:,} reset pins are timed in this mode.", ""]
        rows = []
        for entry in sorted(tables[mode], key=table_order):
            rows.append([entry["domain"], f"``{entry['source']}``", f"``{entry['clock']}``", f"{entry['pins']:,}",
                         entry["corner"], insertion_text(entry), signed(entry["recovery"]),
                         removal_text(entry)])
        lines += rst_table(["Reset", "Source", "Clock", "Pins", "Corner", "Insertion", "Recovery", "Removal"],
                           rows, [18, 30, 8, 6, 6, 12, 8, 8])
        lines.append("")
    lines += ["Inputs", "------", "", "The sessions read these netlists and parasitics.", ""]
    for netlist in netlists.split(","):
        lines.append(f"* netlist ``{netlist}``")
    for corner, (top, lane) in sorted(parasitics.items(), key=lambda item: CORNER_ORDER.get(item[0], 9)):
        lines.append(f"* {corner} corner: top ``{top}`` ({extraction(top, corner)}), lane ``{lane}`` "
                     f"({extraction(lane, corner)})")
    lines.append("")
    return "\n".join(lines)


def finish(name, failures):
    if failures:
        print(f"\n{name}: FAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"\n{name}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="slack by clock group, mode and corner")
    clocks = commands.add_parser("clocks", help="clock insertion and skew by level, SRAM clock slew")
    clocks.add_argument("--limit", action="append", default=[], help="CLOCK=INSERTION,SKEW in ns; CLOCK may have *")
    clocks.add_argument("--sram-slew", type=float, required=True, help="slow-corner slew limit at SRAM clock pins, ns")
    resets = commands.add_parser("resets", help="reset trees, written as the reset report")
    resets.add_argument("--out", required=True)
    resets.add_argument("--netlists", required=True, help="netlists read, separated by commas")
    resets.add_argument("--run", required=True, help="run that made the layouts, written into the report")
    resets.add_argument("--commit", required=True, help="commit of the layouts, written into the report")
    resets.add_argument("--domain", action="append", required=True,
                        help="CLOCK:PARTITION that must have a reset with recovery and removal timed")
    resets.add_argument("--modes", required=True, help="modes that must be present, separated by spaces")
    resets.add_argument("--corners", required=True, help="corners that must be present, separated by spaces")
    handoff = commands.add_parser("handoff", help="one session's summary and worst paths, as a hand-off report")
    handoff.add_argument("--paths", required=True, help="the session's path report")
    handoff.add_argument("--design", required=True, help="design name for the title")
    handoff.add_argument("--netlist", action="append", required=True, help="a netlist the session read")
    handoff.add_argument("--spef", action="append", required=True, help="parasitics the session read")
    handoff.add_argument("--out", required=True)
    handoff.add_argument("table", help="the session's table")
    for command in (timing, clocks, resets):
        command.add_argument("--parasitics", action="append", default=[], help="CORNER=TOP_SPEF,LANE_SPEF")
        command.add_argument("tables", nargs="+")
    arguments = parser.parse_args()
    run = {"timing": run_timing, "clocks": run_clocks, "resets": run_resets, "handoff": run_handoff}[arguments.command]
    try:
        return run(arguments)
    except ReportError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
