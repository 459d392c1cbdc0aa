#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

PREFIX = "eco1_"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = {"1'b0": "TIELOx1_ASAP7_75t_L", "1'b1": "TIEHIx1_ASAP7_75t_L"}
TIE_PIN = {"TIELOx1_ASAP7_75t_L": "L", "TIEHIx1_ASAP7_75t_L": "H"}
SCAN_INVERTER = "INVx1_ASAP7_75t_L"
CLOCK_ROOT = re.compile(r"clock_mux\.u_mux$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# REGISTERS OF THE CHANGE
# Each entry is a register or a bus of them, with the number of flops it
# must match in the synthesized netlist. The delayed request keeps the name
# of its generate block.
NEW_REGISTERS = [
    ("u_open_frames.open_count", 3),
    ("u_open_frames.open_flag", 1),
    ("u_open_frames.u_flag_sync", 2),
    ("u_open_frames.clear_seen", 1),
    ("u_open_frames.drain_hold", 1),
    ("u_open_frames.draining", 1),
    ("u_open_frames.drain_clear", 1),
    ("u_link_clear.g_delayed_request.request_early", 1),
]
CHANGED_REGISTERS = ["u_axi_write_master.frame_dropped", "u_link_clear.core_request_q"]
TAKEN_OVER = {"u_link_clear.g_delayed_request.request_early": "u_link_clear.core_request_q"}
REMOVED_REGISTER = "u_axi_write_master.frame_open_q"
MOVED_FROM = "u_link_clear.fab_clear_req"
MOVED_TO = "u_open_frames.drain_clear"


class Refused(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")


# LIBRARY
# Pin directions and cell classes come from the LEF.
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = masters.setdefault(words[1], {"class": "", "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT"}
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None:
                    master = None
    if not masters:
        raise Refused("the LEF files define no cells")
    return masters


# NETLIST
# A flat structural netlist: ports, wires, assigns and cell instances with
# named connections. Escaped names keep their brackets as the database
# spells them (a\[3\]), so that they stay apart from bus bits (a[3]).
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def database_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Refused(f"{path}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", database_name(value)
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}                              # bit -> direction
        self.ranges = {}                             # bus -> (msb, lsb)
        self.cells = {}                              # name -> (master, {pin: net})
        self.alias = {}
        self.parse(tokenize(read_text(path), path))
        self.index()

    def fail(self, message):
        raise Refused(f"{self.path}: {message}")

    def parse(self, tokens):
        self.tokens = tokens
        self.at = 0
        while self.peek() != "module":
            if self.peek() is None:
                self.fail("no module")
            self.at += 1
        self.at += 1
        self.module = self.take()
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                self.instance(word)
        del self.tokens

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self):
        if self.at >= len(self.tokens):
            self.fail("ends early")
        self.at += 1
        return self.tokens[self.at - 1][1]

    def expect(self, value):
        word = self.take()
        if word != value:
            self.fail(f"expected '{value}', found '{word}'")

    def skip_to(self, value):
        while self.take() != value:
            pass

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            bits = (msb, lsb)
        while True:
            name = self.take()
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            if self.take() == ";":
                break

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if re.match(r"^\d*'", word):
            width, value = word.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            width = int(width) if width else len(digits)
            return [f"1'b{digit}" for digit in digits.zfill(width)[-width:]]
        if self.peek() == "[":
            self.take()
            index = self.take()
            self.expect("]")
            return [f"{word}[{index}]"]
        return self.bits_of(word)

    def instance(self, master):
        if self.peek() == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.cells:
            self.fail(f"instance {name} is defined twice")
        if master not in self.masters:
            self.fail(f"{name} is a {master}, which no LEF defines")
        self.cells[name] = (master, pins)

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    # Drivers and loads of every net, and the port bits on it.
    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_nets = collections.defaultdict(list)
        for bit, direction in self.ports.items():
            net = self.canonical(bit)
            self.port_nets[net].append(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            for pin, net in list(pins.items()):
                net = self.canonical(net)
                pins[pin] = net
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers, {self.driver[net][1]} and {name}/{pin}")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        pins = self.masters[master]["pins"]
        if pin not in pins:
            self.fail(f"{master} has no pin {pin}")
        return pins[pin]["direction"]

    def kind(self, name):
        master = self.cells[name][0]
        if self.masters[master]["class"] == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock gate"
        return "gate"

    def registers(self):
        found = collections.defaultdict(list)
        for name in self.cells:
            if self.kind(name) == "register":
                found[register_base(name)].append(name)
        return found


def register_base(name):
    return REGISTER_SUFFIX.sub("", name).replace("\\[", "[").replace("\\]", "]")


def belongs(base, register):
    return base == register or base.startswith(register + "[") or base.startswith(register + ".")


# PLAN REGISTERS
def find_registers(netlist, wanted, label):
    bases = netlist.registers()
    found = {}
    for register, count in wanted:
        names = sorted(name for base, cells in bases.items() if belongs(base, register) for name in cells)
        if len(names) != count:
            shown = ", ".join(names) if names else "none"
            raise Refused(f"{label} register {register}: expected {count} flops in {netlist.path}, found {shown}")
        for name in names:
            found[name] = register
    return found


def one_register(netlist, register, label):
    return next(iter(find_registers(netlist, [(register, 1)], label)))


# The old and the new clear must leave their flops on the same pin, so that
# the moved loads keep their polarity.
def pin_net(netlist, cell, pin):
    net = netlist.cells[cell][1].get(pin)
    if net is None:
        raise Refused(f"{cell} has nothing on its pin {pin} in {netlist.path}")
    return net


# FAN-IN CONES
# Each cone is walked back from a register's D pin to registers, macro pins,
# ports and constants. Every gate on the way is copied; a clock gate or an
# undriven net stops the change.
def copy_cones(new, targets):
    copied = collections.OrderedDict()                # cell -> register whose cone reached it first
    leaves = collections.OrderedDict()                # net -> leaf
    for register in targets:
        pins = new.cells[register][1]
        if "D" not in pins:
            raise Refused(f"register {register} has no D pin in {new.path}")
        pending = [pins["D"]]
        while pending:
            net = pending.pop()
            if net in TIE:
                leaves.setdefault(net, ("constant", net))
                continue
            if net in leaves:
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise Refused(f"net {net} in the cone of {register} has no driver in {new.path}")
            if driver[0] == "port":
                leaves[net] = ("port", driver[1])
                continue
            cell, pin = driver[1], driver[2]
            kind = new.kind(cell)
            if kind in ("register", "macro"):
                leaves[net] = (kind, cell, pin)
            elif kind == "clock gate":
                raise Refused(f"the cone of {register} reaches clock gate {cell}")
            elif cell not in copied:
                copied[cell] = register
                for input_pin, input_net in new.cells[cell][1].items():
                    if new.direction(new.cells[cell][0], input_pin) != "OUTPUT":
                        pending.append(input_net)
    return copied, leaves


# The clock of a new flop is the clock_mux output that its CLK net comes from.
def clock_root(new, register):
    net = new.cells[register][1].get("CLK")
    for _ in range(20):
        driver = new.driver.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            return driver[1]
        cell = driver[1]
        if CLOCK_ROOT.search(cell):
            return cell
        master, pins = new.cells[cell]
        if not re.match(r"^(BUF|CKBUF|HB)", master):
            break
        net = pins["A"]
    raise Refused(f"the clock of {register} comes from no clock_mux in {new.path}")


# START DATABASE
# A scan load is an SI pin, or a buffer or inverter that leads only to SI
# pins (a hold buffer on the chain). It returns the flops reached, or none.
def scan_flops(start, name, pin, depth=0):
    if pin == "SI":
        return [name]
    master, pins = start.cells[name]
    if depth > 8 or not re.match(r"^(BUF|HB|INV)", master):
        return []
    flops = []
    for output, net in pins.items():
        if start.direction(master, output) != "OUTPUT":
            continue
        for load in start.loads[net] or [None]:
            reached = scan_flops(start, *load, depth + 1) if load else []
            if not reached:
                return []
            flops += reached
    return flops


def scan_load(start, name, pin):
    return bool(scan_flops(start, name, pin))


def is_clock_net(start, net):
    return net.startswith("clknet") or any(pin in ("CLK", "GCLK") for cell, pin in start.loads[net])


# Cells left driving nothing are removed, back through their inputs, from
# the nets that the change cuts. A register, macro or clock cell left so is
# a fault.
def sweep(start, removed, cut, cause, kept):
    dropped = set(cut)
    unexpected = []
    pending = list({start.cells[cell][1][pin] for cell, pin in cut if pin in start.cells[cell][1]})
    for cell in removed:
        for pin, net in start.cells[cell][1].items():
            if start.direction(start.cells[cell][0], pin) != "OUTPUT":
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in TIE or net in kept or start.port_nets.get(net):
            continue
        if any(load not in dropped and load[0] not in removed for load in start.loads[net]):
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port" or driver[1] in removed:
            continue
        cell = driver[1]
        master, pins = start.cells[cell]
        outputs = [output for output, net in pins.items() if start.direction(master, output) == "OUTPUT"]
        alive = [output for output in outputs
                 if any(load not in dropped and load[0] not in removed for load in start.loads[pins[output]])
                 or start.port_nets.get(pins[output])]
        if alive:
            continue
        if start.kind(cell) != "gate" or is_clock_net(start, net):
            unexpected.append(f"{cell} ({master}) drives nothing once {cause[net] if net in cause else 'the change is made'}")
            continue
        removed[cell] = f"drove only logic that the change removes ({cause.get(net, 'dead cone')})"
        for pin, input_net in pins.items():
            if start.direction(master, pin) != "OUTPUT":
                cause.setdefault(input_net, cause.get(net, "dead cone"))
                pending.append(input_net)
    return unexpected


# TCL
def tcl_word(name):
    if re.search(r"[{}\s]", name):
        raise Refused(f"cannot quote the name '{name}' for Tcl")
    return "{" + name + "}"


class Writer:
    def __init__(self):
        self.lines = []
        self.index = {}

    def add(self, line=""):
        self.lines.append(line)

    def define(self, key, command):
        self.index[key] = len(self.index) + 1
        self.add(f"set eco1_net({self.index[key]}) [{command}]")

    def ref(self, key):
        return f"$eco1_net({self.index[key]})"


HELPERS = r"""set eco1_block [ord::get_db_block]
set eco1_touched [dict create]
set eco1_added {}
set eco1_removed {}

proc eco1_inst {name} {
  set inst [$::eco1_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco netlist: no instance $name in the database"
  }
  return $inst
}

proc eco1_iterm {name pin} {
  set iterm [[eco1_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco netlist: $name has no pin $pin"
  }
  return $iterm
}

proc eco1_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco1_touched [$net getName] 1
  }
}

proc eco1_new_net {name} {
  if {[$::eco1_block findNet $name] ne "NULL"} {
    error "eco netlist: net $name exists already"
  }
  set net [odb::dbNet_create $::eco1_block $name]
  eco1_touch $net
  return $net
}

# The net on a pin of the database, made if the pin has none.
proc eco1_pin_net {name pin new_name} {
  set iterm [eco1_iterm $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco1_new_net $new_name]
    $iterm connect $net
  }
  return $net
}

proc eco1_port_net {name new_name} {
  set bterm [$::eco1_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco netlist: no port $name in the database"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [eco1_new_net $new_name]
    $bterm connect $net
  }
  return $net
}

proc eco1_disconnect {name pin} {
  set iterm [eco1_iterm $name $pin]
  eco1_touch [$iterm getNet]
  $iterm disconnect
}

proc eco1_connect {name pin net} {
  eco1_disconnect $name $pin
  [eco1_iterm $name $pin] connect $net
  eco1_touch $net
}

proc eco1_add_cell {master_name name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco netlist: no library cell $master_name"
  }
  if {[$::eco1_block findInst $name] ne "NULL"} {
    error "eco netlist: instance $name exists already"
  }
  set inst [odb::dbInst_create $::eco1_block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    eco1_touch $net
  }
  lappend ::eco1_added $name
}

proc eco1_remove_cell {name} {
  set inst [eco1_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      eco1_touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  lappend ::eco1_removed $name
}

proc eco1_remove_empty_nets {} {
  foreach name [dict keys $::eco1_touched] {
    set net [$::eco1_block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset ::eco1_touched $name
    }
  }
}
"""


def write_tcl(plan):
    out = Writer()
    out.add(HELPERS)

    out.add("# SCAN CHAIN PAST THE REMOVED FLOP")
    scan = plan["scan"]
    out.define("scan", f"eco1_new_net {PREFIX}scan_bypass")
    out.add(f"eco1_add_cell {SCAN_INVERTER} {PREFIX}scan_inverter "
            f"[list A [eco1_pin_net {tcl_word(scan['flop'])} SI {PREFIX}scan_in] Y {out.ref('scan')}]")
    for cell, pin in scan["loads"]:
        out.add(f"eco1_connect {tcl_word(cell)} {pin} {out.ref('scan')}")
    out.add()

    out.add("# CONES TAKEN OVER BY NEW REGISTERS")
    for net, cell in plan["taken"].items():
        out.define(net, f"eco1_pin_net {tcl_word(cell)} D {PREFIX}{plan['net_names'][net]}")
    out.add()

    out.add("# REMOVED CELLS")
    for cell, net in plan["changed"]:
        out.add(f"eco1_disconnect {tcl_word(cell)} D")
    for cell in plan["removed"]:
        out.add(f"eco1_remove_cell {tcl_word(cell)}")
    out.add()

    out.add("# NETS OF THE NEW CELLS")
    for net, name in plan["net_names"].items():
        leaf = plan["leaves"].get(net)
        if net in plan["taken"]:
            continue
        elif leaf is None:
            out.define(net, f"eco1_new_net {PREFIX}{name}")
        elif leaf[0] == "port":
            out.define(net, f"eco1_port_net {tcl_word(leaf[1])} {PREFIX}{name}")
        else:
            out.define(net, f"eco1_pin_net {tcl_word(leaf[1])} {leaf[2]} {PREFIX}{name}")
    out.add()

    out.add("# LOADS MOVED TO THE NEW CLEAR")
    for cell, pin in plan["moved"]:
        out.add(f"eco1_connect {tcl_word(cell)} {pin} {out.ref(plan['moved_net'])}")
    out.add()

    out.add("# NEW CELLS")
    for name, master, pins in plan["added"]:
        connections = " ".join(f"{pin} {out.ref(net)}" for pin, net in pins)
        out.add(f"eco1_add_cell {master} {tcl_word(name)} [list {connections}]")
    for cell, net in plan["changed"]:
        out.add(f"eco1_connect {tcl_word(cell)} D {out.ref(net)}")
    out.add()

    out.add("# NETS LEFT EMPTY")
    out.add("eco1_remove_empty_nets")
    out.add()

    out.add("# FOR THE STAGE")
    flops = " ".join("{" + f"{tcl_word(name)} {tcl_word(root)}" + "}" for name, root in plan["clocks"])
    out.add(f"set eco1_new_flops [list {flops}]")
    endpoints = " ".join(tcl_word(name) for name in plan["endpoints"])
    out.add(f"set eco1_endpoints [list {endpoints}]")
    return "\n".join(out.lines) + "\n"


# PLAN
def build(new, start):
    new_flops = find_registers(new, NEW_REGISTERS, "new")
    changed = {register: (one_register(new, register, "changed"), one_register(start, register, "changed"))
               for register in CHANGED_REGISTERS}
    takers = {name: changed[TAKEN_OVER[register]][1]
              for name, register in new_flops.items() if register in TAKEN_OVER}
    start_removed = one_register(start, REMOVED_REGISTER, "removed")
    start_from = one_register(start, MOVED_FROM, "moved")
    new_to = next(name for name, register in new_flops.items() if register == MOVED_TO)
    if any(belongs(base, REMOVED_REGISTER) for base in new.registers()):
        raise Refused(f"{REMOVED_REGISTER} is still in {new.path}")
    start_bases = start.registers()
    for name in new_flops:
        if start_bases.get(register_base(name)):
            raise Refused(f"new register {register_base(name)} is already in the start database")

    new_changed = [names[0] for names in changed.values()]
    copied, leaves = copy_cones(new, [name for name in new_flops if name not in takers] + new_changed)
    inside = set(copied) | set(new_flops) | set(new_changed)

    # Outside the copied cones, the new netlist may read only the new clear
    # (the master's loads, which are moved) and the changed registers.
    for name in list(new_flops) + [one_register(new, MOVED_FROM, "moved")]:
        if name == new_to:
            continue
        outside = [f"{cell}/{pin}" for cell, pin in new.loads.get(new.cells[name][1].get("QN"), [])
                   if cell not in inside]
        if outside:
            raise Refused(f"{register_base(name)} feeds logic outside the copied cones in {new.path}, "
                          f"such as {outside[0]}")

    # LEAVES IN THE DATABASE
    faults = []
    leaf_map = {}
    for net, leaf in leaves.items():
        if leaf[0] == "constant" or (leaf[0] == "register" and leaf[1] in new_flops):
            continue
        if leaf[0] == "register":
            cells = start_bases.get(register_base(leaf[1]), [])
            if len(cells) != 1 or cells[0] == start_removed:
                faults.append(f"{leaf[1]}/{leaf[2]} maps to no register of the start database")
                continue
            start_master = start.cells[cells[0]][0]
            if leaf[2] not in start.masters[start_master]["pins"]:
                faults.append(f"{leaf[1]}/{leaf[2]}: {cells[0]} ({start_master}) has no pin {leaf[2]}")
                continue
            leaf_map[net] = ("cell", cells[0], leaf[2])
        elif leaf[0] == "macro":
            if leaf[1] not in start.cells or start.cells[leaf[1]][0] != new.cells[leaf[1]][0]:
                faults.append(f"{leaf[1]}/{leaf[2]} maps to no macro of the start database")
                continue
            leaf_map[net] = ("cell", leaf[1], leaf[2])
        elif start.ports.get(leaf[1]) != "input":
            faults.append(f"port {leaf[1]} is no input of the start database")
        else:
            leaf_map[net] = port_leaf(start, leaf[1])
    if faults:
        raise Refused(f"{len(faults)} leaves cannot be mapped: " + "; ".join(faults))

    # REMOVALS
    # The old D cones of the changed registers, less those that a new
    # register takes over, and the removed flop with its own cone. The scan
    # input of the removed flop stays, for the inverter.
    removed = {start_removed: f"register {REMOVED_REGISTER} is removed"}
    removed_pins = start.cells[start_removed][1]
    removed_q = removed_pins.get("QN")
    cut = []
    cause = {}
    for register, (new_name, start_name) in changed.items():
        if start_name not in takers.values():
            cut.append((start_name, "D"))
            cause[pin_net(start, start_name, "D")] = f"the D cone of {register} is replaced"
    for pin, net in removed_pins.items():
        cause.setdefault(net, f"{REMOVED_REGISTER} is removed")
    scan_loads = [load for load in start.loads.get(removed_q, []) if scan_load(start, *load)]
    if not scan_loads:
        raise Refused(f"{REMOVED_REGISTER} feeds no scan input in the start database")
    kept = {removed_pins.get("SI"), removed_pins.get("CLK"), removed_pins.get("SE")}
    unexpected = sweep(start, removed, cut + scan_loads, cause, kept)
    left = [f"{cell}/{pin}" for cell, pin in start.loads.get(removed_q, [])
            if (cell, pin) not in scan_loads and cell not in removed]
    unexpected += [f"{load} reads {REMOVED_REGISTER}, which is removed" for load in left]
    if unexpected:
        raise Refused(f"{len(unexpected)} cells left dangling: " + "; ".join(unexpected))

    # The old clear's functional loads, less those removed.
    from_net = pin_net(start, start_from, "QN")
    moved = [(cell, pin) for cell, pin in start.loads[from_net]
             if not scan_load(start, cell, pin) and cell not in removed]
    moved_net = pin_net(new, new_to, "QN")

    # NEW CELLS
    # Only the nets that the cones read are joined, so that a spare output of
    # a copied cell stays open.
    used = {moved_net} | {pin_net(new, name, "D") for name in new_changed}
    for cell in inside - set(new_changed):
        master, pins = new.cells[cell]
        used.update(net for pin, net in pins.items()
                    if pin != "CLK" and new.direction(master, pin) != "OUTPUT")
    for name in new_flops:
        if new.cells[name][1].get("QN") not in used:
            raise Refused(f"new register {register_base(name)} drives nothing in the copied cones")
    net_names = {}
    for net in sorted(used - set(TIE), key=natural):
        net_names[net] = f"n{len(net_names) + 1}"
    taken = {pin_net(new, name, "D"): start_name for name, start_name in takers.items()}
    instances = set(start.cells)
    added = []
    reasons = []

    def joined(cell):
        master, pins = new.cells[cell]
        return [(pin, net) for pin, net in pins.items() if pin != "CLK" and net in used]

    for name, register in new_flops.items():
        added.append((name, new.cells[name][0], joined(name)))
        why = f"new register {register_base(name)}"
        if name in takers:
            why += f", on the old D cone of {register_base(takers[name])}"
        reasons.append(("added", name, new.cells[name][0], why))
    for cell, register in copied.items():
        name = f"{PREFIX}{re.sub(r'[^A-Za-z0-9]+', '_', cell).strip('_')}"
        if name in instances:
            raise Refused(f"instance {name} is already in the start database")
        instances.add(name)
        added.append((name, new.cells[cell][0], joined(cell)))
        reasons.append(("added", name, new.cells[cell][0],
                        f"fan-in of {register_base(register)}, copied from {cell}"))
    for constant, master in TIE.items():
        if constant in used:
            name = f"{PREFIX}tie_{constant[-1]}"
            net_names[constant] = f"tie_{constant[-1]}"
            added.append((name, master, [(TIE_PIN[master], constant)]))
            reasons.append(("added", name, master, f"constant {constant[-1]} of the copied cones"))
    following = ", ".join(flop for load in scan_loads for flop in scan_flops(start, *load))
    reasons.append(("added", f"{PREFIX}scan_inverter", SCAN_INVERTER,
                    f"takes the scan input of {REMOVED_REGISTER} on to {following}, inverting as the flop did"))
    for cell, why in removed.items():
        reasons.append(("removed", cell, start.cells[cell][0], why))
    for cell, pin in moved:
        reasons.append(("moved", f"{cell}/{pin}", start.cells[cell][0],
                        f"load of {MOVED_FROM}, now read from {MOVED_TO}"))

    return {
        "scan": {"flop": start_removed, "loads": scan_loads},
        "changed": [(start_name, pin_net(new, new_name, "D")) for new_name, start_name in changed.values()],
        "taken": taken,
        "removed": list(removed),
        "net_names": net_names,
        "leaves": leaf_map,
        "moved": moved,
        "moved_net": moved_net,
        "added": added,
        "clocks": [(name, clock_root(new, name)) for name in new_flops],
        "endpoints": [f"{name}/D" for name in new_flops] + [f"{start_name}/D" for new_name, start_name in changed.values()],
        "reasons": reasons,
        "cones": collections.Counter(register_base(register) for register in copied.values()),
    }


def natural(net):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", net)]


# An input port with a port buffer is read behind its buffer.
def port_leaf(start, port):
    net = start.canonical(port)
    loads = start.loads.get(net, [])
    if len(loads) == 1 and re.match(r"^BUF", start.cells[loads[0][0]][0]):
        return ("cell", loads[0][0], "Y")
    return ("port", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the database")
    parser.add_argument("--list", required=True, help="cells added and removed, with reasons")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        new = Netlist(arguments.netlist, masters)
        start = Netlist(arguments.start, masters)
        plan = build(new, start)
        text = write_tcl(plan)
    except Refused as error:
        print(f"eco netlist: FAIL {error}")
        return 1

    pathlib.Path(arguments.tcl).write_text(text)
    lines = ["# change\tcell\tmaster\treason"]
    lines += ["\t".join(entry) for entry in plan["reasons"]]
    pathlib.Path(arguments.list).write_text("\n".join(lines) + "\n")

    counts = collections.Counter(entry[0] for entry in plan["reasons"])
    for register, cells in sorted(plan["cones"].items()):
        print(f"eco netlist: cone of {register}, {cells} gates")
    print(f"eco netlist: {counts['added']} cells added, {counts['removed']} removed, "
          f"{counts['moved']} loads moved, {len(plan['leaves'])} leaves in the database")
    print(f"eco netlist: wrote {arguments.tcl} and {arguments.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
