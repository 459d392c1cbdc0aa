#!/usr/bin/env python3
"""Compare the next-state cones of two flat netlists by random simulation."""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the laid-out release")
parser.add_argument("--target", required=True, help="synthesized netlist of the new RTL")
parser.add_argument("--liberty", action="append", required=True, help="Liberty files with the cell functions")
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists (scan off)")
parser.add_argument("--edits", help="reconnections applied to the start netlist first (spare map)")
parser.add_argument("--vectors", type=int, default=1024)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--expect-changed", help="file of the sinks that must differ without the edits")
parser.add_argument("--report", help="file for the list of differing sinks")
parser.add_argument("--min-sinks", type=int, default=1000, help="common sinks below which the names did not match")
parser.add_argument("--clone", action="append", default=[],
                    help="SPARE=REGISTER: a spare flop of the edits that copies a register of the target")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"eco cones: FAIL {message}")


# CELL FUNCTIONS
FUNCTIONS = {}
OUTPUTS = {}
for path in arguments.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for cell in re.finditer(r"\n\s*cell ?\(([^)]+)\) ?\{", text):
        name = cell.group(1)
        end = re.compile(r"\n\s*cell ?\(").search(text, cell.end())
        end = end.start() if end else -1
        body = text[cell.end(): end if end > 0 else len(text)]
        OUTPUTS.setdefault(name, set())
        for pin in re.finditer(r"(?:pin|bus) ?\((\w+)\) ?\{", body):
            direction = re.compile(r"direction : (\w+);").search(body, pin.end())
            if not direction or direction.group(1) != "output":
                continue
            OUTPUTS[name].add(pin.group(1))
            function = re.compile(r'function : "([^"]+)";').search(body, pin.end(), direction.end() + 400)
            if function:
                FUNCTIONS[(name, pin.group(1))] = function.group(1)

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")


def python_expression(function):
    # A constant one (TIEHI) sets every vector, as -1 does once masked.
    if function.strip() == "1":
        return compile("-1", function, "eval")
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return compile(re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expression).strip(), function, "eval")


COMPILED = {key: python_expression(value) for key, value in FUNCTIONS.items()}


# NETLISTS
def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[kind] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports[kind].append(name)
    assigns = dict((left.strip().lstrip("\\"), right.strip().lstrip("\\"))
                   for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = [master, pins]
    return ports, assigns, instances


def register_name(instance):
    return instance.split("$")[0]


def apply_edits(instances, path):
    count = 0
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) == 4:
            instance, pin, net = words[1:]
            if instance not in instances:
                fail(f"{path}:{number} no instance {instance}")
            instances[instance][1][pin] = net
        elif words[0] == "disconnect" and len(words) == 3:
            instance, pin = words[1:]
            if instance not in instances or pin not in instances[instance][1]:
                fail(f"{path}:{number} no pin {instance}/{pin}")
            del instances[instance][1][pin]
        else:
            fail(f"{path}:{number} cannot read '{line.strip()}'")
        count += 1
    return count


class Netlist:
    def __init__(self, path, edits=None):
        self.ports, assigns, self.instances = parse(path)
        self.edits = apply_edits(self.instances, edits) if edits else 0
        self.driver = {}
        self.sinks = {}
        self.sources = {}
        for name, (master, pins) in self.instances.items():
            outputs = OUTPUTS.get(master)
            if outputs is None:
                fail(f"{path}: no Liberty cell {master} ({name})")
            if SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if pin.split("[")[0] in outputs:
                        self.sources[net] = ("state", register_name(name), pin)
                    elif pin not in ("CLK", "SI", "SE", "SN", "RESETN", "SETN") and not pin.endswith("clk"):
                        self.sinks[f"{register_name(name)}/{pin}"] = net
                continue
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, master, pin)
        for port in self.ports["output"]:
            self.sinks[f"port {port}"] = assigns.get(port, port)
        self.values = {}

    def value(self, net, state):
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = MASK
            elif current in self.sources:
                kind, register, pin = self.sources[current]
                self.values[current] = state(f"{register}/{pin}")
            elif current in self.driver:
                name, master, pin = self.driver[current]
                inputs = {p: n for p, n in self.instances[name][1].items() if p not in OUTPUTS[master]}
                missing = [n for n in inputs.values() if n not in self.values]
                if missing:
                    if current in open_nets:
                        fail(f"combinational loop through {current}")
                    open_nets.add(current)
                    stack += missing
                    continue
                if (master, pin) not in COMPILED:
                    fail(f"no function for {master}/{pin}")
                v = {p: self.values[n] for p, n in inputs.items()}
                self.values[current] = eval(COMPILED[(master, pin)], {"v": v}) & MASK
            else:
                self.values[current] = state(f"input {current}")
            stack.pop()
        return self.values[net]


MASK = (1 << arguments.vectors) - 1
random.seed(arguments.seed)
held = {}
for item in arguments.hold:
    port, value = item.split("=")
    held[f"input {port}"] = MASK if value == "1" else 0
draws = {}
bus_values = {}


# Rare decodes (an address of nine zero bits, say) are reached by drawing each
# bus as a whole in half of the vectors: uniform, all zeros, all ones, a small
# value, or a run of low ones.
def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\](/Q|/QN)?$", name)
    if not match:
        return None
    bus, bit = match.group(1), int(match.group(2))
    if bus not in bus_values:
        values = []
        for vector in range(arguments.vectors):
            mode = random.randrange(5)
            if mode == 4:
                values.append((1 << random.randrange(1, 17)) - 1)
            elif mode == 0:
                values.append(random.getrandbits(64))
            elif mode == 1:
                values.append(0)
            elif mode == 2:
                values.append((1 << 64) - 1)
            else:
                values.append(random.getrandbits(random.randrange(1, 9)))
        bus_values[bus] = values
    word = 0
    for vector, value in enumerate(bus_values[bus]):
        word |= ((value >> bit) & 1) << vector
    return word


CLONES = {}
for item in arguments.clone:
    spare, _, original = item.partition("=")
    if not spare or not original:
        fail(f"cannot read --clone {item}")
    CLONES[spare] = original


def state(name):
    register, _, pin = name.partition("/")
    if register in CLONES:
        name = f"{CLONES[register]}/{pin}"
    if name in held:
        return held[name]
    if name.endswith("/QN"):
        return ~state(name[:-1]) & MASK
    if name not in draws:
        word = random.getrandbits(arguments.vectors)
        if "[" in name:
            half = (1 << (arguments.vectors // 2)) - 1
            word = (word & half) | (bus_bit(name.removesuffix("/Q").removeprefix("input ")) & ~half & MASK)
        draws[name] = word
    return draws[name]


def compare(edits):
    start = Netlist(arguments.start, edits)
    target = Netlist(arguments.target)
    common = sorted(set(start.sinks) & set(target.sinks))
    only_target = sorted(set(target.sinks) - set(start.sinks))
    only_start = sorted(sink for sink in set(start.sinks) - set(target.sinks) if not sink.startswith("spare"))
    if only_start:
        fail(f"sinks only in the start netlist that are no spares: {' '.join(only_start[:10])}")
    if len(common) < arguments.min_sinks:
        fail(f"only {len(common)} common sinks: the netlists do not match by register name")
    differing = []
    for sink in common:
        if start.value(start.sinks[sink], state) != target.value(target.sinks[sink], state):
            differing.append(sink)
    return start, common, only_target, differing


start, common, only_target, differing = compare(None)
print(f"eco cones: {len(common)} common sinks, {len(only_target)} only in the target, "
      f"{arguments.vectors} vectors, seed {arguments.seed}")
print(f"eco cones: without edits, {len(differing)} sinks differ")
for sink in differing:
    print(f"  differs: {sink}")
if arguments.report:
    with open(arguments.report, "w") as handle:
        handle.write("".join(f"{sink}\n" for sink in differing))
if arguments.expect_changed:
    expected = sorted(line.strip() for line in open(arguments.expect_changed) if line.strip() and not line.startswith("#"))
    if expected != differing:
        fail(f"the changed sinks are not those of {arguments.expect_changed}: "
             f"missing {sorted(set(expected) - set(differing))}, unexpected {sorted(set(differing) - set(expected))}")
if only_target:
    fail(f"sinks only in the target netlist: {' '.join(only_target[:10])}")

if arguments.edits:
    start, common, only_target, differing = compare(arguments.edits)
    print(f"eco cones: with {start.edits} edits from {arguments.edits}, {len(differing)} sinks differ")
    for sink in differing:
        print(f"  differs: {sink}")
    # A clone's next state must be its register's, since both take the same state.
    target = Netlist(arguments.target)
    for spare, original in CLONES.items():
        spare_sink = f"{spare}/D"
        original_sink = f"{original}/D"
        if spare_sink not in start.sinks:
            fail(f"clone {spare} has no D input in the edited start netlist")
        if original_sink not in target.sinks:
            fail(f"clone {spare} copies {original}, which the target does not hold")
    if differing:
        fail(f"{len(differing)} sinks differ after the edits")
    for spare, original in CLONES.items():
        spare_sink = f"{spare}/D"
        original_sink = f"{original}/D"
        if start.value(start.sinks[spare_sink], state) != target.value(target.sinks[original_sink], state):
            fail(f"clone {spare} does not follow {original}")
        print(f"eco cones: clone {spare} follows {original}")
    print("eco cones: PASS every common sink agrees after the edits")
