#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import json
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tempfile
import tomllib

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BUFFER = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare\d")
HOLD = re.compile(r"^hold\d")
REPAIR = re.compile(r"^((rebuffer|load_slew|wire|max_length|max_cap|split|input|output)\d|port_)")
STITCHING = re.compile(r"^(scan_in_|scan_out_|bl_ready_shift)")
BIT_INDEX = re.compile(r"\[\d+\]")
TOP_LEVEL = "top-level logic"
HOLDING_LIMIT = 0.1              # toggles per clock cycle
LISTED_ROWS = 15
TOLERANCE_MW = 0.001

# The capture registers of the clock-domain crossings, as flow/shift_crossing_hold.tcl finds them.
CROSSING_CAPTURE = ["*_sync.stage1*", "u_settings_cdc.pending_settings*", "*.cfg_events*", "u_axi_write_master.head_q*"]

SIGNOFF_GROUPS = [
    ("clock", "clock network", "clock_power_mw"),
    ("sequential", "sequential", "sequential_power_mw"),
    ("combinational", "combinational", "combinational_power_mw"),
]


class Failure(Exception):
    pass


def read_lines(path):
    try:
        return pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def unit_by_name(name):
    if name.startswith("u_"):
        return re.split(r"[./]", name, maxsplit=1)[0]
    return None


# NETLIST
# This script fills one in from the layout database and flow/layout_image.py
# from the DEF, so that both attribute cells by the same rule.
class Netlist:
    def __init__(self):
        self.master = {}
        self.kind = {}                                 # cell: block, physical or cell
        self.pins = collections.defaultdict(dict)      # cell: {pin: net}
        self.outputs = collections.defaultdict(list)   # cell: output pins
        self.inputs = collections.defaultdict(list)    # cell: input pins
        self.clock_pins = set()                        # (cell, pin) of clock use
        self.drivers = collections.defaultdict(list)   # net: driving cells
        self.loads = collections.defaultdict(list)     # net: (cell, pin) loads
        self.port_in = collections.defaultdict(list)   # net: input ports on it
        self.port_out = collections.defaultdict(list)  # net: output ports on it
        self.port_net = {}
        self.port_direction = {}
        self.clock_ports = set()
        self._fanout = None

    def add_cell(self, name, master, kind):
        self.master[name] = master
        self.kind[name] = kind

    def add_pin(self, cell, pin, direction, net, clock=False):
        self.pins[cell][pin] = net
        if direction == "OUTPUT":
            self.outputs[cell].append(pin)
            self.drivers[net].append(cell)
        elif direction == "INPUT":
            self.inputs[cell].append(pin)
            self.loads[net].append((cell, pin))
        if clock:
            self.clock_pins.add((cell, pin))

    def add_port(self, name, direction, net, clock=False):
        self.port_net[name] = net
        self.port_direction[name] = direction
        if direction == "INPUT":
            self.port_in[net].append(name)
        elif direction == "OUTPUT":
            self.port_out[net].append(name)
        if clock:
            self.clock_ports.add(name)

    def standard_cells(self):
        return [cell for cell, kind in self.kind.items() if kind == "cell"]

    def is_buffer(self, cell):
        return (self.kind.get(cell) == "cell" and BUFFER.match(self.master[cell]) is not None
                and len(self.inputs[cell]) == 1 and len(self.outputs[cell]) == 1)

    def is_register(self, cell):
        return self.kind.get(cell) == "cell" and REGISTER.match(self.master[cell]) is not None

    def is_clock_gate(self, cell):
        return self.kind.get(cell) == "cell" and CLOCK_GATE.match(self.master[cell]) is not None

    def input_net(self, cell):
        return self.pins[cell][self.inputs[cell][0]]

    def neighbours(self):
        # Fanout and fanin of each cell, with ports as "port:NAME".
        if self._fanout is None:
            fanout = collections.defaultdict(set)
            fanin = collections.defaultdict(set)
            for cell, pins in self.outputs.items():
                for pin in pins:
                    net = self.pins[cell][pin]
                    fanout[cell].update(load for load, _pin in self.loads[net])
                    fanout[cell].update("port:" + port for port in self.port_out[net])
            for cell, pins in self.inputs.items():
                for pin in pins:
                    net = self.pins[cell][pin]
                    fanin[cell].update(self.drivers[net])
                    fanin[cell].update("port:" + port for port in self.port_in[net])
            for cell in fanout:
                fanout[cell].discard(cell)
            for cell in fanin:
                fanin[cell].discard(cell)
            self._fanout = (fanout, fanin)
        return self._fanout


def read_cells(path):
    netlist = Netlist()
    lines = read_lines(path)
    if not lines or not re.fullmatch(r"end \d+ cells", lines[-1]):
        raise Failure(f"{path} is cut short (no end line)")
    cells = 0
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        if words[0] == "port" and len(words) == 5:
            _kind, name, direction, net, use = words
            if use not in ("POWER", "GROUND") and net != "-":
                netlist.add_port(name, direction, net, use == "CLOCK")
        elif words[0] == "cell" and len(words) == 4:
            _kind, name, master, lef_type = words
            if lef_type.startswith("BLOCK"):
                kind = "block"
            elif lef_type in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or lef_type.startswith("ENDCAP"):
                kind = "physical"
            else:
                kind = "cell"
            netlist.add_cell(name.replace("\\", ""), master, kind)
            cells += 1
        elif words[0] == "pin" and len(words) == 6:
            _kind, cell, pin, direction, net, use = words
            netlist.add_pin(cell.replace("\\", ""), pin, direction, net, use == "CLOCK")
        else:
            raise Failure(f"{path} line {number} is not a port, cell or pin: {line[:80]}")
    if int(lines[-1].split()[1]) != cells:
        raise Failure(f"{path} holds {cells} cells and its end line counts {lines[-1].split()[1]}")
    return netlist


def read_layout(odb, openroad):
    with tempfile.TemporaryDirectory(prefix="power_cells.") as folder:
        dump = pathlib.Path(folder) / "cells.tsv"
        environment = dict(os.environ, POWER_CELLS_ODB=str(odb), POWER_CELLS_OUT=str(dump))
        try:
            result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(REPOSITORY / "scripts/power_cells.tcl")],
                                    env=environment, capture_output=True, text=True)
        except OSError as error:
            raise Failure(f"cannot run {openroad}: {error.strerror}")
        if result.returncode != 0 or not dump.exists():
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise Failure(f"reading {odb} failed: {' / '.join(tail)}")
        return read_cells(dump)


# CLOCK NETWORK
# From each register and macro clock pin back through buffers, inverters and
# clock gates to the clock mux, and from its inputs to the clock ports. The
# mux's select input leads to no clock port, so its logic stays out.
class ClockTrace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = set()
        self.nets = set()
        self.muxes = set()
        self.roots = {}      # (cell, pin) sink: clock ports above it
        self.gates = {}      # (cell, pin) sink: clock gates above it, nearest first
        self.cell_roots = collections.defaultdict(set)
        self._above = {}
        for cell in netlist.kind:
            for pin in netlist.inputs.get(cell, []):
                if self.is_sink(cell, pin):
                    ports, gates = self.above(netlist.pins[cell][pin])
                    self.roots[(cell, pin)] = ports
                    self.gates[(cell, pin)] = gates

        # Dummy loads of the tree builder hang on clock nets and drive nothing.
        for cell in netlist.standard_cells():
            inputs = [netlist.pins[cell][pin] for pin in netlist.inputs[cell]]
            if (cell not in self.cells and inputs and not netlist.is_register(cell)
                    and all(net in self.nets for net in inputs)):
                self.cells.add(cell)
                for net in inputs:
                    self.cell_roots[cell].update(self._above[net][0])

    def is_sink(self, cell, pin):
        netlist = self.netlist
        if netlist.kind[cell] == "block":
            return "clk" in pin.lower()
        return (cell, pin) in netlist.clock_pins and netlist.is_register(cell)

    def above(self, net):
        if net in self._above:
            return self._above[net]
        self._above[net] = ((), [])
        netlist = self.netlist
        ports, gates = (), []
        drivers = netlist.drivers[net]
        if netlist.port_in[net]:
            ports = tuple(sorted(port for port in netlist.port_in[net] if port in netlist.clock_ports))
        elif len(drivers) == 1:
            driver = drivers[0]
            if netlist.is_buffer(driver):
                ports, gates = self.above(netlist.input_net(driver))
            elif netlist.is_clock_gate(driver):
                clock = [pin for pin in netlist.inputs[driver] if (driver, pin) in netlist.clock_pins]
                if len(clock) == 1:
                    ports, gates = self.above(netlist.pins[driver][clock[0]])
                    gates = [driver] + gates
            elif netlist.kind[driver] == "cell":
                ports = self.mux_ports(driver)
                if ports:
                    self.muxes.add(driver)
            if ports:
                self.cells.add(driver)
                self.cell_roots[driver].update(ports)
        if ports:
            self.nets.add(net)
        self._above[net] = (ports, gates)
        return ports, gates

    def mux_ports(self, mux):
        netlist = self.netlist
        found = set()
        for pin in netlist.inputs[mux]:
            net = netlist.pins[mux][pin]
            path = []
            for _step in range(32):
                drivers = netlist.drivers[net]
                if netlist.port_in[net] or len(drivers) != 1 or not netlist.is_buffer(drivers[0]):
                    break
                path.append(drivers[0])
                net = netlist.input_net(drivers[0])
            ports = [port for port in netlist.port_in[net] if port in netlist.clock_ports]
            if ports:
                found.update(ports)
                self.cells.update(path)
                for cell in path:
                    self.cell_roots[cell].update(ports)
                self.nets.add(net)
                self.nets.add(netlist.pins[mux][pin])
        return tuple(sorted(found))


# ATTRIBUTION
# A cell takes the label that most of the cells it drives carry, looking
# through unlabelled buffers and inverters, and the cells labelled in one
# round vote in the next. A round looks at the drivers only when no cell
# finds a label forward.
def spread(netlist, labels, pending, ports=None):
    fanout, fanin = netlist.neighbours()
    labels = dict(labels)
    if ports:
        labels.update(("port:" + port, label) for port, label in ports.items())
    pending = set(pending)

    def vote(cell, step):
        votes = collections.Counter()
        seen = {cell}
        queue = [cell]
        while queue:
            current = queue.pop()
            for other in step[current] if current in step else ():
                if other in seen:
                    continue
                seen.add(other)
                if other in labels:
                    votes[labels[other]] += 1
                elif other in pending and netlist.is_buffer(other):
                    queue.append(other)
        if votes:
            return min(votes, key=lambda label: (-votes[label], label))
        return None

    while pending:
        found = {}
        for step in (fanout, fanin):
            for cell in pending:
                label = vote(cell, step)
                if label is not None:
                    found[cell] = label
            if found:
                break
        if not found:
            break
        labels.update(found)
        pending.difference_update(found)
    return {cell: label for cell, label in labels.items() if not cell.startswith("port:")}


def attribute_units(netlist, trace):
    how = {}
    units = {}
    pending = set()
    for cell, kind in netlist.kind.items():
        unit = unit_by_name(cell)
        if kind == "physical":
            continue
        if unit:
            units[cell] = unit
            how[cell] = "name"
        elif kind == "block":
            units[cell] = TOP_LEVEL
            how[cell] = "name"
        elif SPARE.match(cell):
            how[cell] = "spare"
        elif cell in trace.cells:
            how[cell] = "clock tree"
        else:
            pending.add(cell)

    found = spread(netlist, units, pending)
    left = pending - set(found)
    found.update(spread(netlist, found, left, dict.fromkeys(netlist.port_net, TOP_LEVEL)))
    for cell in pending:
        if cell in found:
            units[cell] = found[cell]
            how[cell] = "connectivity"
        else:
            how[cell] = "unattributed"
    return units, how


# SIGN-OFF INPUTS
def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Failure(f"{path} has no power check")
    figures = {}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        value = power.get("figures", {}).get(key, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"{path} gives no {key} in its power check")
        figures[key] = float(value)
    items = {item.get("name"): item for item in power.get("items", [])}
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", items.get("total", {}).get("text", ""))
    if not match:
        raise Failure(f"{path} names no workload run in its power check's total")
    clocks = sorted(name.split("/", 1)[1] for name in items if name and name.startswith("period/"))
    if not clocks:
        raise Failure(f"{path} names no clock of the workload run in its power check")
    return {"name": report.get("name", run.name), "verdict": report.get("verdict"), "status": power.get("status"),
            "figures": figures, "workload": match.group(1), "mode": match.group(2), "corner": match.group(3),
            "clocks": clocks}


def read_limits(path):
    try:
        limits = tomllib.loads(pathlib.Path(path).read_text())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} is not TOML: {error}")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict):
        raise Failure(f"{path} sets no [power] macro_mw")
    return {master: float(value) for master, value in allowance.items()}


def read_instances(path):
    lines = read_lines(path)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path} does not begin with the header '{header}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            if len(words) != 6:
                raise ValueError
            values = [float(word) for word in words[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number} cannot be read: {line[:80]}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path} line {number}: {words[0]} has a total that is not the sum of its parts")
        if words[0] in instances:
            raise Failure(f"{path} line {number}: {words[0]} is listed twice")
        instances[words[0]] = {"cell": words[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    return instances


def read_groups(path):
    groups = {}
    finished = False
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if words[:1] == ["GROUP"] and len(words) == 3 and words[1] in ("clock", "sequential"):
            groups.setdefault(words[2], set()).add(words[1])
        elif words[:1] == ["CLOCK"] and len(words) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"^\[(INFO|WARNING) ", line):
            raise Failure(f"{path} line {number} cannot be read: {line[:80]}")
    if not finished:
        raise Failure(f"{path} has no SCRIPT FINISHED line, so the grouping run did not end")
    return groups


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    lines = read_lines(path)
    last = max((number for number, line in enumerate(lines) if line.startswith("set \"::so::activity(")), default=None)
    if last is None:
        raise Failure(f"{path} sets no activity")
    # The lines after the last setting apply the array, and are not read.
    for number, line in enumerate(lines[:last + 1], 1):
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            rate = float(match.group(2))
            float(match.group(3))
        except ValueError:
            raise Failure(f"{path} line {number} cannot be read: {line[:80]}")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    return rates


# CAUSES OF HOLD BUFFERS
# The blender port flops are picked as flow/clock_schedule.tcl picks them.
# Hold buffers are left out of the three gates, since they came after it.
def blender_ports(netlist):
    flops = set()
    cone = set()

    def behind(net, depth, path):
        for cell, pin in netlist.loads[net]:
            master = netlist.master[cell]
            if master.startswith("SDFH"):
                if pin == "D":
                    flops.add(cell)
                    cone.update(path)
            elif netlist.kind[cell] == "cell" and not re.match(r"^(DFF|ICG|DHL|DLL)", master):
                left = depth if HOLD.match(cell) else depth - 1
                if left >= 0:
                    for output in netlist.outputs[cell]:
                        behind(netlist.pins[cell][output], left, path + [cell])

    for port, direction in netlist.port_direction.items():
        if port.startswith("bl_") and direction == "INPUT":
            behind(netlist.port_net[port], 3, [])

    ready_path = set()
    net = netlist.port_net.get("bl_ready")
    for _depth in range(5):
        drivers = netlist.drivers.get(net, []) if net else []
        if len(drivers) != 1:
            break
        cell = drivers[0]
        if netlist.master[cell].startswith("SDFH"):
            flops.add(cell)
            break
        ready_path.add(cell)
        if cell == "bl_ready_shift_mux":
            net = netlist.pins[cell].get("A1")
        elif re.match(r"^(BUF|HB|INV)", netlist.master[cell]):
            net = netlist.input_net(cell)
        else:
            break
    return flops, cone | ready_path


def hold_causes(netlist, cells):
    flops, blender_cells = blender_ports(netlist)
    capture = {cell for cell in netlist.kind if netlist.master[cell].startswith("SDFH")
               and any(fnmatch.fnmatchcase(cell, pattern) for pattern in CROSSING_CAPTURE)}
    if not capture:
        raise Failure("no crossing capture registers match the names of flow/shift_crossing_hold.tcl")

    def cause(end):
        cell, pin = end
        if cell is None:
            if pin.startswith("scan_out"):
                return "scan"
            return "blender" if pin.startswith("bl_") else "other"
        if (netlist.is_register(cell) and pin in ("SI", "SE")) or STITCHING.match(cell):
            return "scan"
        if cell in flops or cell in blender_cells:
            return "blender"
        if cell in capture:
            return "crossing"
        if netlist.kind[cell] == "block":
            return "macro"
        return "other"

    order = ["scan", "blender", "crossing", "macro", "other"]
    causes = {}
    paths = {}
    for hold in cells:
        ends = set()
        queue = [hold]
        seen = {hold}
        while queue:
            current = queue.pop()
            for pin in netlist.outputs[current]:
                net = netlist.pins[current][pin]
                ends.update((None, port) for port in netlist.port_out[net])
                for load, load_pin in netlist.loads[net]:
                    if netlist.is_buffer(load) and load not in seen:
                        seen.add(load)
                        queue.append(load)
                    elif not netlist.is_buffer(load):
                        ends.add((load, load_pin))
        for end in ends:
            paths.setdefault(end, cause(end))
        causes[hold] = min((paths[end] for end in ends), key=order.index, default="other")
    return causes, collections.Counter(paths.values()), len(flops), len(capture)


# RUN FOLDER
class Run:
    def __init__(self, arguments):
        self.folder = pathlib.Path(arguments.run)
        self.report = read_report(self.folder)
        self.figures = self.report["figures"]
        self.limits = pathlib.Path(arguments.limits or REPOSITORY / "signoff" / f"{self.report['name']}.limits.toml")
        allowance_mw = read_limits(self.limits)
        self.instances = read_instances(self.folder / "power/instances.tsv")
        self.signoff_groups = read_groups(self.folder / "power/clocks.log")
        self.rates = read_activity(self.folder / "activity/activity.tcl")
        odb = self.folder / "layout/final.odb"
        if not odb.exists():
            raise Failure(f"cannot read {odb}: no such file")
        self.netlist = read_layout(odb, arguments.openroad)
        netlist = self.netlist

        # Power
        missing = sorted(set(netlist.kind) - set(self.instances))
        extra = sorted(set(self.instances) - set(netlist.kind))
        if missing:
            raise Failure(f"{len(missing)} cells of the layout are missing from power/instances.tsv (first {missing[0]})")
        if extra:
            raise Failure(f"{len(extra)} instances of power/instances.tsv are not in the layout (first {extra[0]})")
        self.blocks = [cell for cell, kind in netlist.kind.items() if kind == "block"]
        self.logic = netlist.standard_cells()
        unlisted = sorted({netlist.master[cell] for cell in self.blocks} - set(allowance_mw))
        if unlisted:
            raise Failure(f"{self.limits} gives no macro_mw for {' '.join(unlisted)}")
        self.allowance = {cell: allowance_mw[netlist.master[cell]] * 1e-3 for cell in self.blocks}
        self.power = {cell: record["total"] for cell, record in self.instances.items()}
        self.total = sum(self.power.values()) + sum(self.allowance.values())
        if abs(self.total * 1e3 - self.figures["power_mw"]) > TOLERANCE_MW:
            raise Failure(f"the instances' power and the macro allowance add up to {self.total * 1e3:.4f} mW, "
                          f"and report.json gives {self.figures['power_mw']:.4f} mW")
        for part in ("internal", "switching", "leakage"):
            value = sum(record[part] for record in self.instances.values()) * 1e3
            if abs(value - self.figures[f"{part}_power_mw"]) > TOLERANCE_MW:
                raise Failure(f"the instances' {part} power adds up to {value:.4f} mW, "
                              f"and report.json gives {self.figures[f'{part}_power_mw']:.4f} mW")

        # Clocks
        self.clock_rate = {}
        for clock in self.report["clocks"]:
            if clock not in netlist.clock_ports:
                raise Failure(f"clock {clock} of the workload run is not a clock port of the layout")
            if not self.rates.get(clock):
                raise Failure(f"activity/activity.tcl gives clock {clock} no toggle rate")
            self.clock_rate[clock] = self.rates[clock]
        self.trace = ClockTrace(netlist)
        self.flops = [cell for cell in self.logic if netlist.is_register(cell) and not SPARE.match(cell)]
        self.flop_domain = {}
        self.flop_clock = {}
        for cell in self.flops:
            sinks = [pin for pin in netlist.inputs[cell] if (cell, pin) in self.trace.roots]
            if len(sinks) != 1:
                raise Failure(f"flop {cell} has {len(sinks)} clock pins on a net")
            self.flop_domain[cell] = self.domain_of(self.trace.roots[(cell, sinks[0])])
            self.flop_clock[cell] = (sinks[0], self.trace.gates[(cell, sinks[0])])
        self.gates = [cell for cell in self.logic if netlist.is_clock_gate(cell)]
        self.register_gates = {gate for _pin, above in self.flop_clock.values() for gate in above}

        # Units, domains and classes
        self.units, self.how = attribute_units(netlist, self.trace)
        seeds = {cell: domain for cell, domain in self.flop_domain.items() if domain}
        for cell in self.trace.cells:
            if self.domain_of(self.trace.cell_roots[cell]):
                seeds[cell] = self.domain_of(self.trace.cell_roots[cell])
        for cell in self.blocks:
            domains = {self.domain_of(ports) for (sink, _pin), ports in self.trace.roots.items() if sink == cell}
            if len(domains) == 1 and None not in domains:
                seeds[cell] = domains.pop()
        pending = [cell for cell in self.logic if cell not in seeds and not SPARE.match(cell)]
        self.domains = spread(netlist, seeds, pending)
        self.classes = {cell: self.cell_class(cell) for cell in self.logic + self.blocks}

    def domain_of(self, ports):
        functional = [port for port in ports if port in self.clock_rate]
        return functional[0] if len(functional) == 1 else None

    def cell_class(self, cell):
        netlist = self.netlist
        if netlist.kind[cell] == "block":
            return "macros"
        if SPARE.match(cell):
            return "spare cells"
        if cell in self.trace.cells:
            return "clock tree"
        if netlist.is_register(cell):
            return "flops"
        if HOLD.match(cell):
            return "hold buffers"
        if REPAIR.match(cell) and netlist.is_buffer(cell):
            return "repair and port buffers"
        if STITCHING.match(cell):
            return "scan stitching"
        return "other logic"


# TABLES
def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "-"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n\n"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n\n"


def register_group(name):
    return BIT_INDEX.sub("", name.split("$", 1)[0])


def group_tables(run):
    sums = collections.defaultdict(collections.Counter)
    for cell, record in run.instances.items():
        found = run.signoff_groups.get(cell, ())
        if run.netlist.kind[cell] == "block":
            group = "macro"
        elif "clock" in found:
            group = "clock"
        elif "sequential" in found:
            group = "sequential"
        else:
            group = "combinational"
        for part in ("internal", "switching", "leakage", "total"):
            sums[group][part] += record[part]
    for group, _name, key in SIGNOFF_GROUPS:
        if abs(sums[group]["total"] * 1e3 - run.figures[key]) > TOLERANCE_MW:
            raise Failure(f"the {group} group of power/clocks.log adds up to {sums[group]['total'] * 1e3:.4f} mW, "
                          f"and report.json gives {run.figures[key]:.4f} mW")
    allowance = sum(run.allowance.values())
    macros = sums["macro"]["total"] + allowance
    if abs(macros * 1e3 - run.figures["macro_power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the macros' own power and allowance add up to {macros * 1e3:.4f} mW, "
                      f"and report.json gives {run.figures['macro_power_mw']:.4f} mW")

    rows = []
    for group, name, _key in SIGNOFF_GROUPS + [("macro", "macros' own power", None)]:
        dynamic = sums[group]["internal"] + sums[group]["switching"]
        rows.append([name, mw(dynamic), share(dynamic, run.total), mw(sums[group]["leakage"])])
    rows.append(["macro allowance", mw(allowance), share(allowance, run.total), "-"])
    leakage = sum(sums[group]["leakage"] for group in sums)
    rows.append(["leakage of all cells", mw(leakage), share(leakage, run.total), "-"])
    rows.append(["total", mw(run.total), "100.0 %", "-"])
    text = heading("Power by group")
    text += ("The groups are those of sign-off. A macro counts first, then a cell with a clock on an output "
             "(the clock group of power/clocks.log), then a register, and the rest is combinational. A "
             "group's dynamic power is its internal and switching power, and the leakage of all cells is "
             "one row, so that the rows add up to the total. Sign-off's figures count each group's "
             "leakage in the group, and the second table holds them against the instances.\n\n")
    text += list_table("Power by group (mW)", ["group", "dynamic", "share", "leakage in the group"], rows)
    rows = [[name, f"``{key}``", f"{run.figures[key]:.3f}", mw(sums[group]["total"])]
            for group, name, key in SIGNOFF_GROUPS]
    rows.append(["macros", "``macro_power_mw``", f"{run.figures['macro_power_mw']:.3f}", mw(macros)])
    rows.append(["total", "``power_mw``", f"{run.figures['power_mw']:.3f}", mw(run.total)])
    text += list_table("Sign-off's figures against the instances (mW)",
                       ["group", "report.json", "figure", "instances with leakage"], rows)
    return text


def unit_tables(run, minimum):
    counts = collections.Counter(run.how[cell] for cell in run.logic)
    standard = len(run.logic)
    attributed = counts["name"] + counts["connectivity"]
    if minimum is not None and 100.0 * attributed < minimum * standard:
        raise Failure(f"{attributed} of {standard} standard cells ({100.0 * attributed / standard:.1f} %) "
                      f"are attributed to a unit, and at least {minimum:g} % must be")

    cells = collections.Counter()
    named = collections.Counter()
    connected = collections.Counter()
    power = collections.Counter()
    own = collections.Counter()
    allowance = collections.Counter()
    for cell in run.logic:
        row = run.units[cell] if run.how[cell] in ("name", "connectivity") else run.how[cell]
        cells[row] += 1
        named[row] += run.how[cell] == "name"
        connected[row] += run.how[cell] == "connectivity"
        power[row] += run.power[cell]
    for cell in run.blocks:
        own[run.units[cell]] += run.power[cell]
        allowance[run.units[cell]] += run.allowance[cell]
    every = set(power) | set(own)
    units = sorted((row for row in every if row.startswith("u_")), key=lambda row: -(power[row] + own[row] + allowance[row]))

    def row(name, members):
        total = sum(power[member] + own[member] + allowance[member] for member in members)
        return [name] + [sum(column[member] for member in members) for column in (cells, named, connected)] + \
            [mw(sum(column[member] for member in members)) for column in (power, own, allowance)] + \
            [mw(total), share(total, run.total)]

    rows = [row(name, [name]) for name in units[:LISTED_ROWS]]
    if units[LISTED_ROWS:]:
        rows.append(row(f"{len(units) - LISTED_ROWS} other units", units[LISTED_ROWS:]))
    for name, label in ((TOP_LEVEL, TOP_LEVEL), ("clock tree", "clock tree"), ("spare", "spare cells"),
                        ("unattributed", "unattributed logic")):
        if name in every:
            rows.append(row(label, [name]))
    rows.append(row("total", sorted(every)))

    text = heading("Power by unit")
    text += ("A unit is the first component of a cell's name when the name begins with ``u_``. A cell "
             "without such a name (synthesized logic that lost its path, and the buffers that the layout "
             "adds for hold, repair, ports and scan stitching) takes the unit that most of the cells it "
             "drives belong to, looking through buffers and inverters. The cells placed in one round count "
             "in the next, and unnamed cones resolve from their named ends backwards. Only when no cell finds a unit "
             "forward do the cells that drive them decide, and cells that reach only ports are top-level "
             "logic. The clock tree (the clock network's cells without a unit name) and the spare cells "
             "are rows of their own.\n\n")
    text += list_table("Standard cells by way of attribution", ["attribution", "cells", "share"], [
        ["by name", counts["name"], share(counts["name"], standard)],
        ["by connectivity", counts["connectivity"], share(counts["connectivity"], standard)],
        ["clock tree", counts["clock tree"], share(counts["clock tree"], standard)],
        ["spare cells", counts["spare"], share(counts["spare"], standard)],
        ["unattributed", counts["unattributed"], share(counts["unattributed"], standard)],
        ["in a unit or the top level", attributed, share(attributed, standard)],
    ])
    text += list_table(f"Power by unit (mW), the {min(LISTED_ROWS, len(units))} largest units",
                       ["unit", "cells", "by name", "by connectivity", "cells' power", "macros' own",
                        "macro allowance", "total", "share"], rows)
    return text, counts


def domain_table(run):
    power = collections.Counter()
    cells = collections.Counter()
    flops = collections.Counter(run.flop_domain[cell] or "no domain" for cell in run.flops)
    for cell in run.logic:
        power[run.domains.get(cell, "no domain")] += run.power[cell]
        cells[run.domains.get(cell, "no domain")] += 1
    rows = [[domain, cells[domain], flops[domain], mw(power[domain]), share(power[domain], run.total)]
            for domain in run.report["clocks"] + ["no domain"]]
    macros = sum(run.power[cell] + run.allowance[cell] for cell in run.blocks)
    rows.append(["macros", len(run.blocks), "-", mw(macros), share(macros, run.total)])
    rows.append(["total", len(run.logic) + len(run.blocks), len(run.flops), mw(run.total), "100.0 %"])
    text = heading("Power by clock domain")
    text += ("A flop's domain is the functional clock port above its clock pin, through buffers, "
             "inverters, clock gates and the clock mux. Other cells take the domain of the flops they "
             "feed by the rule of the unit table, and the clock network's cells that of their clock. "
             "Spare cells and logic that reaches no flop have no domain. The macros are one row, with "
             "their allowance.\n\n")
    return text + list_table("Power by clock domain (mW)", ["domain", "cells", "flops", "power", "share"], rows)


def class_table(run):
    names = ["clock tree", "flops", "hold buffers", "repair and port buffers", "scan stitching", "spare cells",
             "other logic", "macros"]
    power = collections.Counter()
    cells = collections.Counter()
    for cell, name in run.classes.items():
        power[name] += run.power[cell] + run.allowance.get(cell, 0.0)
        cells[name] += 1
    rows = [[name, cells[name], mw(power[name]), share(power[name], run.total)] for name in names]
    rows.append(["total", sum(cells.values()), mw(sum(power.values())), "100.0 %"])
    clock_group = {cell for cell, found in run.signoff_groups.items() if "clock" in found}
    tree = {cell for cell, name in run.classes.items() if name == "clock tree"}
    if tree == clock_group:
        compared = f"They are the {len(tree)} cells of sign-off's clock group."
    else:
        compared = (f"Sign-off's clock group has {len(clock_group)} cells, of which {len(tree & clock_group)} "
                    f"are in the clock tree here.")
    text = heading("Power by cell class")
    text += (f"The clock tree holds all cells of the clock network, that is the tree's buffers, the "
             f"{len(run.trace.muxes)} clock muxes, the {len(run.gates)} clock gates and the scan clock's "
             f"buffers. {compared} Repair and port buffers are the layout's buffers for slew, load and "
             f"timing repair and at the ports. Scan stitching is the gates and buffers at the scan ports "
             f"and on the bl_ready shift path. Macros count with their allowance.\n\n")
    return text + list_table("Power by cell class (mW)", ["class", "cells", "power", "share"], rows)


def hold_table(run):
    holds = [cell for cell in run.logic if run.classes[cell] == "hold buffers"]
    causes, paths, blender_count, capture_count = hold_causes(run.netlist, holds)
    names = [("scan", "scan paths"), ("blender", "blender port group"), ("crossing", "crossing capture registers"),
             ("macro", "macro inputs"), ("other", "other functional paths")]
    power = sum(run.power[cell] for cell in holds)
    rows = []
    for key, name in names:
        watts = sum(run.power[cell] for cell in holds if causes[cell] == key)
        rows.append([name, sum(causes[cell] == key for cell in holds), paths[key], f"{watts * 1e6:.1f}",
                     share(watts, power)])
    rows.append(["total", len(holds), sum(paths.values()), f"{power * 1e6:.1f}", "100.0 %"])
    text = heading("Hold buffers by cause")
    text += (f"Each hold buffer is followed forward through buffers and inverters to the pins that it "
             f"ends at, and takes the first cause in the table that one of them fits. Scan paths end at a "
             f"flop's SI or SE pin, at the scan stitching or at a scan_out port. The blender port group "
             f"is the {blender_count} flops that flow/clock_schedule.tcl puts on a tree of their own (fed "
             f"from the ``bl_`` inputs through three gates at most, and the flop behind bl_ready), with the "
             f"gates between them and the ports. There are {capture_count} crossing capture registers by "
             f"the names in flow/shift_crossing_hold.tcl. A path is one pin that hold buffers end at.\n\n")
    return text + list_table("Hold buffers by cause (uW)", ["cause", "hold buffers", "paths", "power", "share"], rows)


def holding_tables(run):
    per_cycle = {}
    for cell in run.flops:
        domain = run.flop_domain[cell]
        if not domain:
            continue
        outputs = [pin for pin in ("QN", "Q") if pin in run.netlist.pins[cell]]
        if not outputs or f"{cell}.{outputs[0]}" not in run.rates:
            raise Failure(f"activity/activity.tcl gives no toggle rate for the output of flop {cell}")
        per_cycle[cell] = run.rates[f"{cell}.{outputs[0]}"] / (run.clock_rate[domain] / 2)
    holding = {cell for cell, toggles in per_cycle.items() if toggles < HOLDING_LIMIT}
    internal = {cell: run.instances[cell]["internal"] for cell in run.flops}

    def held_power(members):
        return mw(sum(internal[cell] for cell in members if cell in holding))

    rows = []
    for domain in run.report["clocks"]:
        members = [cell for cell in per_cycle if run.flop_domain[cell] == domain]
        held = sum(cell in holding for cell in members)
        rows.append([domain, f"{run.clock_rate[domain] / 2e6:.0f}", len(members), held, share(held, len(members)),
                     held_power(members), mw(sum(internal[cell] for cell in members))])
    rows.append(["total", "-", len(per_cycle), len(holding), share(len(holding), len(per_cycle)),
                 held_power(per_cycle), mw(sum(internal[cell] for cell in per_cycle))])
    left_out = len(run.flops) - len(per_cycle)
    text = heading("Flops that hold")
    text += (f"A flop's toggles per cycle are its output's toggle rate over its clock's frequency on the "
             f"workload run. A flop below {HOLDING_LIMIT} toggles per cycle holds its value on at least "
             f"{100 * (1 - HOLDING_LIMIT):.0f} % of cycles. Its internal power stands for its clock pin's, "
             f"which is most of it. Spare flops are left out"
             + (f", and so are {left_out} flops without a functional clock.\n\n" if left_out else ".\n\n"))
    text += list_table(f"Flops below {HOLDING_LIMIT} toggles per cycle by domain (mW)",
                       ["domain", "clock (MHz)", "flops", "holding", "share", "holding flops' internal",
                        "all flops' internal"], rows)

    pairs = collections.defaultdict(list)
    for cell in per_cycle:
        pairs[(run.units[cell], run.flop_domain[cell])].append(cell)
    ranked = sorted(pairs, key=lambda pair: (-sum(internal[cell] for cell in pairs[pair] if cell in holding), pair))
    rows = []
    for unit, domain in ranked[:LISTED_ROWS]:
        members = pairs[(unit, domain)]
        held = sum(cell in holding for cell in members)
        rows.append([unit, domain, len(members), held, share(held, len(members)), held_power(members)])
    if ranked[LISTED_ROWS:]:
        members = [cell for pair in ranked[LISTED_ROWS:] for cell in pairs[pair]]
        held = sum(cell in holding for cell in members)
        rows.append([f"{len(ranked) - LISTED_ROWS} others", "-", len(members), held, share(held, len(members)),
                     held_power(members)])
    text += list_table(f"Flops below {HOLDING_LIMIT} toggles per cycle by unit and domain (mW), the "
                       f"{min(LISTED_ROWS, len(ranked))} with the most power",
                       ["unit", "domain", "flops", "holding", "share", "holding flops' internal"], rows)

    registers = collections.defaultdict(list)
    for cell in per_cycle:
        registers[register_group(cell)].append(cell)
    ranked = sorted((name for name in registers if any(cell in holding for cell in registers[name])),
                    key=lambda name: (-sum(internal[cell] for cell in registers[name] if cell in holding), name))
    rows = []
    for name in ranked[:LISTED_ROWS]:
        held = [cell for cell in registers[name] if cell in holding]
        rows.append([f"``{name}``", run.flop_domain[held[0]], f"{len(held)} of {len(registers[name])}",
                     held_power(held), f"{sum(per_cycle[cell] for cell in held) / len(held):.3f}"])
    text += "A register is the flops of one name with the bit and generate indexes taken out.\n\n"
    text += list_table(f"Registers that hold, the {min(LISTED_ROWS, len(ranked))} with the most power (mW)",
                       ["register", "domain", "holding flops", "internal", "mean toggles per cycle"], rows)
    return text, len(holding), len(per_cycle)


def gating_tables(run):
    macro_gates = len(run.gates) - len(run.register_gates)
    text = heading("Clock gating")
    if not run.register_gates:
        return text + (f"The layout has {len(run.gates)} clock gates, all of them in front of macros, and "
                       f"no flop is gated.\n\n")

    gated = {cell for cell, (_pin, above) in run.flop_clock.items() if above}
    rows = []
    removed_all = 0.0
    for domain in run.report["clocks"]:
        members = [cell for cell in run.flops if run.flop_domain[cell] == domain]
        inside = [cell for cell in members if cell in gated]
        removed = 0.0
        for cell in inside:
            key = f"{cell}.{run.flop_clock[cell][0]}"
            if key not in run.rates:
                raise Failure(f"activity/activity.tcl gives no toggle rate for the clock pin of flop {cell}")
            removed += 1.0 - run.rates[key] / run.clock_rate[domain]
        removed_all += removed
        gates = {gate for cell in inside for gate in run.flop_clock[cell][1]}
        rows.append([domain, len(gates), len(inside), len(members), share(len(inside), len(members)),
                     share(removed, len(members))])
    rows.append(["total", len(run.register_gates), len(gated), len(run.flops), share(len(gated), len(run.flops)),
                 share(removed_all, len(run.flops))])
    text += (f"The layout has {len(run.gates)} clock gates, {len(run.register_gates)} in front of flops and "
             f"{macro_gates} that clock macros alone. The clock edges removed are the share of the root "
             f"clock's edges, over all flops of a domain, that gated flops do not see on the workload run "
             f"(for each gated flop, one less its clock pin's toggle rate over the clock port's).\n\n")
    text += list_table("Register clock gates by domain",
                       ["domain", "gates", "gated flops", "flops", "gated share", "clock edges removed"], rows)

    pairs = collections.defaultdict(list)
    for cell in run.flops:
        pairs[(run.units[cell], run.flop_domain[cell] or "no domain")].append(cell)
    ranked = sorted((pair for pair in pairs if any(cell in gated for cell in pairs[pair])),
                    key=lambda pair: (-sum(cell in gated for cell in pairs[pair]), pair))
    rows = []
    for unit, domain in ranked[:LISTED_ROWS]:
        members = pairs[(unit, domain)]
        inside = [cell for cell in members if cell in gated]
        rows.append([unit, domain, len({gate for cell in inside for gate in run.flop_clock[cell][1]}),
                     len(inside), len(members), share(len(inside), len(members))])
    text += list_table(f"Register clock gates by unit and domain, the {len(rows)} with the most gated flops",
                       ["unit", "domain", "gates", "gated flops", "flops", "gated share"], rows)
    return text + enable_slack_table(run)


# A gate class is the gate's instance name without its bit and entry indexes.
def enable_slack_table(run):
    path = run.folder / "timing/func/SS/sta.tsv"
    slack = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
            continue
        if len(fields) < 6:
            raise Failure(f"{path} line {number} cannot be read: {line[:80]}")
        gate, _, pin = fields[5].rpartition("/")
        if pin == "ENA" and gate in run.register_gates:
            try:
                slack[gate] = min(slack.get(gate, math.inf), float(fields[4]))
            except ValueError:
                raise Failure(f"{path} line {number} cannot be read: {line[:80]}")
    missing = sorted(run.register_gates - set(slack))
    if missing:
        raise Failure(f"{path} gives no setup slack at the enable of {len(missing)} register clock gates "
                      f"(first {missing[0]})")
    classes = collections.defaultdict(list)
    for gate, value in slack.items():
        classes[BIT_INDEX.sub("[]", gate)].append(value)
    rows = [[f"``{name}``", len(values), f"{min(values) * 1e3:+.1f}"]
            for name, values in sorted(classes.items(), key=lambda item: min(item[1]))]
    text = ("Each gate's enable is timed for setup against the gate's own clock pin, in mode func at SS, "
            "as sign-off's timing of the run folder reads it (timing/func/SS).\n\n")
    return text + list_table("Worst enable setup slack at SS by gate class",
                             ["gate class", "gates", "worst slack (ps)"], rows)


def main():
    parser = argparse.ArgumentParser(description="Power tables of a sign-off run folder.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("out", help="reStructuredText file to write")
    parser.add_argument("--label", required=True, help="the run that made the folder, named in the text")
    parser.add_argument("--title", default="Power by group, unit and cell class")
    parser.add_argument("--limits", help="limits file with [power] macro_mw (signoff/NAME.limits.toml by default)")
    parser.add_argument("--min-attributed", type=float, help="fail below this share (%%) of cells in a unit")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    try:
        run = Run(arguments)
        command = " ".join(shlex.quote(word) for word in ["python3", "scripts/power_table.py"] + sys.argv[1:])
        text = (f".. Generated by {command}\n"
                f"   from sign-off's run folder for {run.report['name']} (verdict {run.report['verdict']}).\n"
                f"   Do not edit. Run the command above to write this file anew.\n\n")
        text += heading(arguments.title, "=")
        try:
            limits = run.limits.resolve().relative_to(REPOSITORY)
        except ValueError:
            limits = run.limits
        text += (f"The figures are sign-off's power of each instance in {arguments.label}, at "
                 f"{run.report['corner']} on the workload run {run.report['workload']} "
                 f"({run.figures['workload_ns']:,.0f} ns in mode {run.report['mode']}), where sign-off's "
                 f"power check reads {run.figures['power_mw']:.2f} mW ({run.report['status']}). Each macro "
                 f"adds the allowance that {limits} sets for its master to what its Liberty model gives. "
                 f"Fill, decap, taps and end caps are left out of the cell counts and draw no power.\n\n")
        text += group_tables(run)
        units, counts = unit_tables(run, arguments.min_attributed)
        text += units + domain_table(run) + class_table(run) + hold_table(run)
        holding, held, flops = holding_tables(run)
        text += holding + gating_tables(run)
    except Failure as error:
        print(f"power table: FAIL {error}")
        return 1

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text.rstrip("\n") + "\n")
    print(f"power table: wrote {out}: {run.total * 1e3:.2f} mW, {len(run.logic)} standard cells "
          f"({counts['name']} by name, {counts['connectivity']} by connectivity, {counts['unattributed']} "
          f"unattributed, {counts['clock tree']} clock tree, {counts['spare']} spare), "
          f"{held} of {flops} flops holding, {len(run.register_gates)} register clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
