#!/usr/bin/env python3
"""Holds a placed lane or the placed top, and the flow settings that made
it, to the floorplan and scan rules of the specification (sections
Floorplan, Placement rules, Pins, Routing layers and Clocks, resets and
modes of the Hauerite-LAL implementation plan). A miss whose item has a row
'check_floorplan/ITEM' (lane) or 'check_floorplan_top/ITEM' (top) in the
pending list is printed as OPEN. Exits 1 on any other miss, or on a pending
row under which nothing fails, and 2 when an input can't be read."""

import argparse
import math
import os
import re
import sys
import tomllib

SITE = 0.48
ROW = 3.78
DIE = (792.0, 967.68)
UTILISATION = 52.0
UTILISATION_BAND = (47.0, 53.0)
HALO = 20.0
AB_CHANNEL = 80.0
SOUTH_PORTS = ("rxclk", "rx_data", "rx_lock")
SRAM_32 = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_16 = "RM_IHPSG13_2P_256x16_c2_bm_bist"
ROUTING = ("Metal2", "Metal5")
SUPPLY_LAYER = "TopMetal1"
NOT_CELL_AREA = ("sg13g2_fill_", "sg13g2_decap_")
SYNC_FIRST_STAGE = re.compile(r"meta_q")
SPARE = re.compile(r"^spare_g\d+_[a-z]+\d+$")
CHAIN_CLOCKS = ("rxclk", "clk_core")
LANE_ORIGINS = (29.76, 851.52, 1673.28, 2495.04)
LANE_Y = 7.56
TOP_DIE = (3316.8, 1247.4)
CHANNEL_LIMIT = 30.0
TOP_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
TOP_SUPPLY_LAYER = "TopMetal2"
TOP_CHAINS = ((8, "clk_core"), (9, "hclk"))
AHB_PORTS = ("hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
             "hreadyout", "hresp", "hrdata", "irq")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error


def config_settings(path):
    settings = {}
    for line in read(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)(?:(?!^END\s).)*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                read(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def liberty_directions(paths):
    directions = {}
    for path in paths:
        text = read(path)
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = cell.end()
            stop = text.find("\n  cell", start)
            body = text[start:stop if stop > 0 else len(text)]
            pins = dict(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^{}]*?direction\s*:\s*\"?(\w+)", body))
            directions[cell.group(1)] = pins
    return directions


class Def:
    def __init__(self, path):
        text = read(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path}: no COMPONENTS")
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name.replace("\\", "")] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            elif entry.strip().startswith("-"):
                raise Unreadable(f"{path}: unplaced or unread component {entry.split()[1]}")
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path}: no PINS")
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            self.pins.setdefault(name.group(1).replace("\\", ""), []).append((
                layer.group(1) if layer else None,
                (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                use.group(1) if use else "SIGNAL"))


class Netlist:
    def __init__(self, path, directions):
        text = read(path)
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        for kind, bits, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(?:\d+)\]\s*)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                self.ports[name] = kind
                for bit in range(int(bits) + 1 if bits else 0):
                    self.ports[f"{name}[{bit}]"] = kind
        for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(master, {}).get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def fanout(self, net):
        """Loads of a net through buffers and inverters, as (cell or port, pin, inverted)."""
        found = []
        wave = [(net, False)]
        seen = set()
        while wave:
            net, inverted = wave.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                found.append((None, net, inverted))
            for cell, pin in self.loads.get(net, []):
                master, pins = self.cells[cell]
                if re.match(r"sg13g2_(buf_|dlygate)", master):
                    wave.append((pins.get("X"), inverted))
                elif re.match(r"sg13g2_inv_", master):
                    wave.append((pins.get("Y"), not inverted))
                else:
                    found.append((cell, pin, inverted))
        return found

    def tree_nets(self, net):
        nets = [net]
        for name in nets:
            for cell, _pin in self.loads.get(name, []):
                master, pins = self.cells[cell]
                if re.match(r"sg13g2_(buf_|inv_|dlygate)", master):
                    nets.append(pins.get("X", pins.get("Y")))
        return nets

    def clock_root(self, net):
        for _ in range(64):
            if net in self.ports:
                return net
            driver = self.drivers.get(net)
            if not driver:
                return None
            master, pins = self.cells[driver[0]]
            net = pins.get("CLK", pins.get("A"))
        return None


def pending_items(path, name):
    """Rows 'NAME/ITEM reason' of the pending list."""
    items = {}
    if path and os.path.exists(path):
        for line in read(path).splitlines():
            match = re.match(rf"{name}/(\w+)\s+(.*)", line.strip())
            if match:
                items[match.group(1)] = match.group(2)
    return items


def check_scan(netlist, chains, miss, notes):
    # scan chains
    flops = {name for name, (master, _pins) in netlist.cells.items() if master.startswith("sg13g2_sdf")}
    # spare flops stay off the chains, their clock tied off
    plain = [name for name, (master, _pins) in netlist.cells.items()
             if re.match(r"sg13g2_df", master) and not SPARE.match(name)]
    if plain:
        miss("chains", f"{len(plain)} flops without scan, such as {plain[:3]}")
    on_chain = set()
    for index, clock in chains:
        net = f"scan_in[{index}]"
        chain = []
        while True:
            nexts = [(cell, inverted) for cell, pin, inverted in netlist.fanout(net) if pin == "SCD"]
            if len(nexts) != 1:
                break
            cell, inverted = nexts[0]
            if inverted:
                miss("chains", f"chain {index} reaches {cell} inverted")
            if cell in chain:
                miss("chains", f"chain {index} loops at {cell}")
                break
            chain.append(cell)
            net = netlist.cells[cell][1].get("Q")
        end = chain[-1] if chain else None
        ends = [(pin, inverted) for _cell, pin, inverted in netlist.fanout(net)] if chain else []
        if not chain or (f"scan_out[{index}]", False) not in ends:
            miss("chains", f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] (last flop {end})")
        if end and SYNC_FIRST_STAGE.search(end):
            miss("chains", f"chain {index} ends on synchronizer first stage {end}")
        clocks = {netlist.clock_root(netlist.cells[cell][1].get("CLK")) for cell in chain}
        if clocks != {clock}:
            miss("chains", f"chain {index} holds flops of {sorted(map(str, clocks))}, planned {clock} alone")
        notes.append(f"chain {index} on {clock}: {len(chain)} flops")
        on_chain.update(chain)
    if flops - on_chain:
        left = sorted(flops - on_chain)
        miss("chains", f"{len(left)} scan flops on no chain, such as {left[:3]}")
    for cell in flops:
        if not SYNC_FIRST_STAGE.search(cell):
            continue
        loads = {load for load, _pin in netlist.loads.get(netlist.cells[cell][1].get("Q"), [])}
        if len(loads) != 1:
            miss("chains", f"synchronizer first stage {cell} feeds {sorted(loads)}, not its second stage alone")

    # scan enable through a buffer tree within the fanout limit
    wide = [net for net in netlist.tree_nets("scan_en") if len(netlist.loads.get(net, [])) > 8]
    if wide:
        miss("scan_enable", f"scan enable nets over the fanout limit of 8: {wide[:3]}")
    enables = [(cell, pin, inverted) for cell, pin, inverted in netlist.fanout("scan_en")]
    reached = sum(1 for _cell, pin, inverted in enables if pin == "SCE" and not inverted)
    strays = [f"{cell}/{pin}" for cell, pin, inverted in enables if pin != "SCE" or inverted]
    if strays:
        miss("scan_enable", f"scan enable reaches other pins or arrives inverted: {strays[:3]}")
    gates = sum(1 for name, (master, _pins) in netlist.cells.items() if master == "sg13g2_slgcp_1" and not SPARE.match(name))
    if reached != len(flops) + gates:
        miss("scan_enable", f"scan enable reaches {reached} test pins of {len(flops)} flops and {gates} clock gates")
    notes.append(f"scan enable: {reached} test pins over {len(netlist.tree_nets('scan_en'))} nets")


def check_lane(arguments):
    misses = []
    notes = []

    def miss(item, text):
        misses.append((item, text))

    settings = config_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    sizes = lef_sizes([os.path.join(platform, "lef", "sg13g2_stdcell.lef")] +
                      [os.path.join(sram, "lef", f"{name}.lef") for name in (SRAM_32, SRAM_16)])
    directions = liberty_directions([os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")] +
                                    [os.path.join(sram, "lib", f"{name}_slow_1p08V_125C.lib") for name in (SRAM_32, SRAM_16)])
    layout = Def(arguments.def_file)
    netlist = Netlist(arguments.netlist, directions)
    limits = tomllib.loads(read(arguments.limits))

    # outline on the site and row grid
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    if (round(width, 3), round(height, 3)) != DIE:
        miss("outline", f"outline {width} x {height} um, planned {DIE[0]} x {DIE[1]}")
    if abs(width / SITE - round(width / SITE)) > 1e-6 or abs(height / ROW - round(height / ROW)) > 1e-6:
        miss("outline", f"outline {width} x {height} um is not whole sites and rows")

    # macros: count, orientation, channels, halos
    macros = {name: entry for name, entry in layout.components.items() if entry[0] in (SRAM_32, SRAM_16)}
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        w, h = sizes[master]
        boxes[name] = (x, y, x + w, y + h)
        if status not in ("FIXED", "FIRM"):
            miss("macros", f"macro {name} is {status}, not fixed")
        if orient not in ("N", "FS"):
            miss("macros", f"macro {name} is {orient}; only R0 (N) and MX (FS) keep the Metal4 supply pins upright")
        if abs(x / SITE - round(x / SITE)) > 1e-6:
            miss("macros", f"macro {name} x = {x} is off the 0.48 um site grid")
    by_kind = {}
    for name, (master, *_rest) in macros.items():
        by_kind.setdefault(master, []).append(name)
    if len(by_kind.get(SRAM_32, [])) != 2 or len(by_kind.get(SRAM_16, [])) != 1:
        miss("macros", f"SRAMs found: {sorted(macros)}; two {SRAM_32} and one {SRAM_16} expected")
    else:
        sram_a = next((name for name in by_kind[SRAM_32] if "sram_a" in name), None)
        sram_b = next((name for name in by_kind[SRAM_32] if "sram_b" in name), None)
        sram_c = by_kind[SRAM_16][0]
        if not sram_a or not sram_b:
            miss("macros", f"SRAM_A and SRAM_B not found among {by_kind[SRAM_32]}")
        else:
            if macros[sram_a][4] != "N":
                miss("macros", f"SRAM_A {sram_a} is {macros[sram_a][4]}, planned R0 with its pins down")
            if macros[sram_b][4] != "FS":
                miss("macros", f"SRAM_B {sram_b} is {macros[sram_b][4]}, planned MX with its pins up")
            channel = boxes[sram_a][1] - boxes[sram_b][3]
            if channel < AB_CHANNEL:
                miss("channels", f"A/B channel {channel:.2f} um, at least {AB_CHANNEL} planned")
            notes.append(f"A/B channel {channel:.2f} um")
            c_pins_up = macros[sram_c][4] == "FS"
            c_channel = (y1 - boxes[sram_c][3]) if c_pins_up else (boxes[sram_c][1] - max(
                (box[3] for name, box in boxes.items() if name != sram_c and box[3] <= boxes[sram_c][1]), default=y0))
            if c_channel < AB_CHANNEL:
                miss("channels", f"SRAM_C channel {c_channel:.2f} um, at least {AB_CHANNEL} planned")
            notes.append(f"SRAM_C channel {c_channel:.2f} um ({'north edge' if c_pins_up else 'below it'})")
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    if min(halo) < HALO:
        miss("halos", f"MACRO_PLACE_HALO {halo}, at least {HALO} um planned")
    for name, box in boxes.items():
        for other, near in boxes.items():
            if other < name and box[0] < near[2] and near[0] < box[2] and box[1] < near[3] and near[1] < box[3]:
                miss("macros", f"macros {name} and {other} overlap")

    # cells: placed, outside every halo; utilisation
    cell_area = 0.0
    intruders = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if name in macros:
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        w, h = sizes[master]
        if not master.startswith(NOT_CELL_AREA):
            cell_area += w * h
        for box in boxes.values():
            if x < box[2] + HALO and box[0] - HALO < x + w and y < box[3] + HALO and box[1] - HALO < y + h:
                intruders.append(name)
                break
    if intruders:
        miss("halos", f"{len(intruders)} cells inside a {HALO} um macro halo, such as {intruders[:3]}")
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    utilisation = 100.0 * (cell_area + macro_area) / (width * height)
    notes.append(f"utilisation {utilisation:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if not UTILISATION_BAND[0] <= utilisation <= UTILISATION_BAND[1]:
        rows = math.ceil((cell_area + macro_area) / (UTILISATION / 100.0) / width / ROW)
        miss("utilisation", f"utilisation {utilisation:.1f}% lies outside {UTILISATION_BAND[0]}..{UTILISATION_BAND[1]}% "
             f"around the {UTILISATION}% target; at {width} um that area takes {rows} rows ({rows * ROW:.2f} um)")

    # pins on their edges, clocks at the middle, supplies on the top supply layer
    for name, shapes in layout.pins.items():
        for layer, place, use in shapes:
            if use in ("POWER", "GROUND"):
                if layer != SUPPLY_LAYER:
                    miss("pins", f"supply pin {name} on {layer}, {SUPPLY_LAYER} planned")
                continue
            if place is None:
                miss("pins", f"pin {name} is not placed")
                continue
            south = name.split("[")[0] in SOUTH_PORTS
            edge_y = y0 if south else y1
            if abs(place[1] - edge_y) > 1.0:
                miss("pins", f"pin {name} at {place}, planned on the {'south' if south else 'north'} edge")
            if layer and not (int(layer[-1]) <= int(ROUTING[1][-1]) and layer.startswith("Metal")):
                miss("pins", f"pin {name} on {layer}, above the signal layers")
    if not any(use == "POWER" for shapes in layout.pins.values() for _layer, _place, use in shapes):
        miss("pins", "no supply pins")

    # routing layers of the flow against the locked limits
    top_layer = limits.get("routing", {}).get("top_layer")
    if settings.get("MAX_ROUTING_LAYER") != top_layer or top_layer != ROUTING[1]:
        miss("routing", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, locked top layer {top_layer}")
    if settings.get("MIN_ROUTING_LAYER") != ROUTING[0]:
        miss("routing", f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, planned {ROUTING[0]}")
    if limits.get("routing", {}).get("top_supply_layer") != SUPPLY_LAYER:
        miss("routing", f"locked top supply layer {limits.get('routing', {}).get('top_supply_layer')}, planned {SUPPLY_LAYER}")

    check_scan(netlist, tuple(enumerate(CHAIN_CLOCKS)), miss, notes)

    return misses, notes


def report(misses, notes, pending, name):
    for note in notes:
        print(f"note: {note}")
    for item, text in misses:
        print(f"{'OPEN' if item in pending else 'MISS'}: {item}: {text}")
    failed = sorted({item for item, _text in misses} - set(pending))
    stale = sorted(set(pending) - {item for item, _text in misses})
    for item in stale:
        print(f"MISS: {item}: listed as pending ({pending[item]}), but nothing fails under it")
    print(f"{name}: {len(misses)} misses, {len(failed) + len(stale)} not on the pending list")
    return 1 if failed or stale else 0


def check_top(arguments):
    misses = []
    notes = []

    def miss(item, text):
        misses.append((item, text))

    settings = config_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sizes = lef_sizes([os.path.join(platform, "lef", "sg13g2_stdcell.lef"), arguments.lane_lef])
    directions = liberty_directions([os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")])
    layout = Def(arguments.def_file)
    netlist = Netlist(arguments.netlist, directions)
    limits = tomllib.loads(read(arguments.limits))

    # outline on the site and row grid
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    if (round(width, 3), round(height, 3)) != TOP_DIE:
        miss("outline", f"outline {width} x {height} um, planned {TOP_DIE[0]} x {TOP_DIE[1]}")
    if abs(width / SITE - round(width / SITE)) > 1e-6 or abs(height / ROW - round(height / ROW)) > 1e-6:
        miss("outline", f"outline {width} x {height} um is not whole sites and rows")
    notes.append(f"outline {width} x {height} um, aspect {width / height:.3f}")

    # lanes on the pitch, abutting the strip
    if "lal_lane" not in sizes:
        raise Unreadable(f"{arguments.lane_lef}: no MACRO lal_lane")
    lane_width, lane_height = sizes["lal_lane"]
    lanes = sorted((x, y, name, status, orient) for name, (master, status, x, y, orient) in layout.components.items()
                   if master == "lal_lane")
    if [round(x, 3) for x, *_rest in lanes] != list(LANE_ORIGINS):
        miss("lanes", f"lane origins {[(name, x) for x, _y, name, *_rest in lanes]}, planned {LANE_ORIGINS}")
    for x, y, name, status, orient in lanes:
        if abs(x / SITE - round(x / SITE)) > 1e-6 or abs(y - LANE_Y) > 1e-6:
            miss("lanes", f"{name} at {x} {y}, off the 0.48 um pitch or the strip")
        if status not in ("FIXED", "FIRM") or orient != "N":
            miss("lanes", f"{name} is {status} {orient}, planned fixed and unrotated")

    # plain channels between the lanes and along the west and east edges
    band = y0
    if lanes:
        edges = [x0] + [edge for x, *_rest in lanes for edge in (x, x + lane_width)] + [x1]
        gaps = [round(edges[index + 1] - edges[index], 3) for index in range(0, len(edges), 2)]
        notes.append(f"channels {gaps} um")
        for gap in gaps:
            if not 0 < gap <= CHANNEL_LIMIT:
                miss("channels", f"channel of {gap} um, planned over 0 and at most {CHANNEL_LIMIT} um")

        # the band's use, reported and not held to the partitions' target
        band = max(y for _x, y, *_rest in lanes) + lane_height
        band_area = width * (y1 - band)
        cell_area = sum(sizes[master][0] * sizes[master][1] for master, _s, _x, y, _o in layout.components.values()
                        if master != "lal_lane" and not master.startswith(NOT_CELL_AREA) and y >= band - 1e-6)
        notes.append(f"band y = {band:.2f} to {y1:.2f} um, use {100.0 * cell_area / band_area:.1f}% "
                     f"({cell_area:.0f} of {band_area:.0f} um2)")

    # pins by side
    lane_span = {name: (x, x + lane_width) for x, _y, name, *_rest in lanes}
    bus = []
    test = []
    for name, shapes in layout.pins.items():
        base = name.split("[")[0]
        for layer, place, use in shapes:
            if use in ("POWER", "GROUND"):
                if layer != TOP_SUPPLY_LAYER:
                    miss("pins", f"supply pin {name} on {layer}, {TOP_SUPPLY_LAYER} planned")
                continue
            if place is None:
                miss("pins", f"pin {name} is not placed")
                continue
            if layer and layer not in TOP_LAYERS:
                miss("pins", f"pin {name} on {layer}, outside {TOP_LAYERS[0]} to {TOP_LAYERS[-1]}")
            lane = re.match(r"(?:rxclk|rx_data|rx_lock)(\d)$", base)
            if lane:
                span = lane_span.get(f"u_lane{lane.group(1)}", (x0, x1))
                if abs(place[1] - y0) > 1.0 or not span[0] <= place[0] <= span[1]:
                    miss("pins", f"pin {name} at {place}, planned on the south edge under u_lane{lane.group(1)}")
            elif base.startswith("pkt_"):
                bus.append(place[0])
                if abs(place[1] - y1) > 1.0:
                    miss("pins", f"pin {name} at {place}, planned on the north edge")
            elif base in ("scan_en", "test_mode", "scan_in", "scan_out"):
                test.append(place[0])
                if abs(place[1] - y1) > 1.0:
                    miss("pins", f"pin {name} at {place}, planned on the north edge")
            elif base in AHB_PORTS:
                if abs(place[0] - x0) > 1.0 or not band <= place[1] <= y1:
                    miss("pins", f"pin {name} at {place}, planned on the west edge of the band")
            elif base in ("clk_core", "rst_n"):
                if abs(place[0] - x0) > 1.0:
                    miss("pins", f"pin {name} at {place}, planned on the west edge")
                if base == "clk_core" and place[1] > LANE_Y + ROW:
                    miss("pins", f"clk_core at {place}, planned at the southwest corner")
            else:
                miss("pins", f"pin {name} has no planned edge")
    if bus:
        centre = (min(bus) + max(bus)) / 2.0
        notes.append(f"packet bus x = {min(bus):.2f} to {max(bus):.2f} um, centre {centre:.2f} um")
        if abs(centre - (x0 + x1) / 2.0) > 2.0:
            miss("pins", f"packet bus centred at x = {centre:.2f} um, planned at {(x0 + x1) / 2.0:.2f} um")
        if test and max(test) >= min(bus):
            miss("pins", f"test pins reach x = {max(test):.2f} um, planned west of the bus at {min(bus):.2f} um")
    else:
        miss("pins", "no packet bus pins")

    # routing layers of the flow against the locked limits
    top_layer = limits.get("routing", {}).get("top_layer")
    if settings.get("MAX_ROUTING_LAYER") != top_layer or top_layer != TOP_LAYERS[-1]:
        miss("routing", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, locked top layer {top_layer}")
    if settings.get("MIN_ROUTING_LAYER") != TOP_LAYERS[0]:
        miss("routing", f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, planned {TOP_LAYERS[0]}")
    if limits.get("routing", {}).get("top_supply_layer") != TOP_SUPPLY_LAYER:
        miss("routing", f"locked top supply layer {limits.get('routing', {}).get('top_supply_layer')}, planned {TOP_SUPPLY_LAYER}")

    check_scan(netlist, TOP_CHAINS, miss, notes)
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("lane", "top"), default="lane")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--lane-lef", default="build/lal_lane/views/lal_lane.lef")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    name = "check_floorplan" if arguments.level == "lane" else "check_floorplan_top"
    if arguments.limits is None:
        arguments.limits = f"signoff/{'lal_lane' if arguments.level == 'lane' else 'lal_top'}.limits.toml"
    try:
        misses, notes = (check_lane if arguments.level == "lane" else check_top)(arguments)
    except (Unreadable, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"{name}: cannot check: {error}")
        sys.exit(2)
    sys.exit(report(misses, notes, pending_items(arguments.pending, name), name))


if __name__ == "__main__":
    main()
