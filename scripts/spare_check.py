#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SUFFIX = "_ASAP7_75t_L"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
RECORD_ORIENTS = ("N", "FS", "FN", "S")
DEF_ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
POSITION = re.compile(r"^-?\d+\.\d{3}$")
BUCKET = 10.0                # um, side of the squares that the distance search is cut into
EXACT = 1e-6                 # um


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def table(out, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out.append(rule)
    out.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")


# LIBRARY CELLS
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        name = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                master = masters[name] = {"class": None, "size": None, "pins": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                try:
                    if len(words) != 4 or words[2] != "BY":
                        raise ValueError
                    master["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
            elif words[0] == "PIN" and len(words) == 2:
                pin = master["pins"][words[1]] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None:
                    pin = None
                elif words[1] == name:
                    master = None
    if not masters:
        raise Unreadable("the LEF files define no cells")
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise Unreadable(f"LEF gives no class or size for {name}")
    return masters


# PLACED DESIGN
# Only COMPONENTS and NETS are read. Routing is skipped a line at a time up
# to the statement's semicolon, which keeps the read of a routed DEF short.
class Tokens:
    def __init__(self, path, lines, first, last):
        self.path = path
        self.lines = lines
        self.next_line = first
        self.last = last
        self.words = []
        self.index = 0

    def where(self):
        return f"{self.path} line {self.next_line}"

    def more(self):
        while self.index >= len(self.words):
            if self.next_line >= self.last:
                return False
            self.words = self.lines[self.next_line].split()
            self.index = 0
            self.next_line += 1
        return True

    def take(self):
        if not self.more():
            raise Unreadable(f"{self.where()}: the section ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def expect(self, value):
        word = self.take()
        if word != value:
            raise Unreadable(f"{self.where()}: expected '{value}', read '{word}'")

    def integer(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise Unreadable(f"{self.where()}: expected a number, read '{word}'")

    def skip_statement(self):
        while ";" not in self.words[self.index:]:
            while True:
                if self.next_line >= self.last:
                    raise Unreadable(f"{self.where()}: the section ends inside a statement")
                line = self.lines[self.next_line]
                self.next_line += 1
                if ";" in line:
                    break
            self.words = line.split()
            self.index = 0
            if ";" not in self.words:
                raise Unreadable(f"{self.where()}: cannot read '{line.strip()}'")
        self.index += self.words[self.index:].index(";") + 1


def find_section(path, lines, keyword):
    starts = [number for number, line in enumerate(lines) if line.startswith(keyword + " ")]
    ends = [number for number, line in enumerate(lines) if line.split() == ["END", keyword]]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Unreadable(f"{path} has {len(starts)} {keyword} sections and {len(ends)} ends of one")
    header = re.fullmatch(keyword + r" (\d+) ;", lines[starts[0]].strip())
    if not header:
        raise Unreadable(f"{path} line {starts[0] + 1}: cannot read '{lines[starts[0]].strip()}'")
    return int(header.group(1)), Tokens(path, lines, starts[0] + 1, ends[0])


def read_components(path, lines):
    declared, tokens = find_section(path, lines, "COMPONENTS")
    components = {}
    while tokens.more():
        tokens.expect("-")
        name = tokens.take()
        master = tokens.take()
        cell = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        while True:
            word = tokens.take()
            if word == ";":
                break
            if word != "+":
                raise Unreadable(f"{tokens.where()}: component {name} has '{word}' where '+' or ';' belongs")
            key = tokens.take()
            if key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                tokens.take()
            elif key in ("PLACED", "FIXED", "COVER"):
                tokens.expect("(")
                cell["x"] = tokens.integer()
                cell["y"] = tokens.integer()
                tokens.expect(")")
                cell["orient"] = tokens.take()
                cell["status"] = key
                if cell["orient"] not in DEF_ORIENTS:
                    raise Unreadable(f"{tokens.where()}: component {name} has orient '{cell['orient']}'")
            elif key == "UNPLACED":
                cell["status"] = key
            elif key == "HALO":
                if tokens.take() != "SOFT":
                    tokens.index -= 1
                for _ in range(4):
                    tokens.integer()
            elif key == "ROUTEHALO":
                tokens.integer()
                tokens.take()
                tokens.take()
            else:
                raise Unreadable(f"{tokens.where()}: component {name} has '+ {key}', which the check does not read")
        if name in components:
            raise Unreadable(f"{path} holds component {name} twice")
        components[name] = cell
    if len(components) != declared:
        raise Unreadable(f"{path} declares {declared} components, {len(components)} were read")
    return components


# A port is held as the owner PIN.
def read_nets(path, lines):
    declared, tokens = find_section(path, lines, "NETS")
    nets = {}
    while tokens.more():
        tokens.expect("-")
        name = tokens.take()
        pins = []
        while True:
            word = tokens.take()
            if word == ";":
                break
            if word == "+":
                tokens.skip_statement()
                break
            if word != "(":
                raise Unreadable(f"{tokens.where()}: net {name} has '{word}' where a connection belongs")
            owner = tokens.take()
            pin = tokens.take()
            word = tokens.take()
            if word == "+":
                tokens.expect("SYNTHESIZED")
                word = tokens.take()
            if word != ")":
                raise Unreadable(f"{tokens.where()}: net {name} has '{word}' where ')' belongs")
            if owner == "*":
                raise Unreadable(f"{tokens.where()}: net {name} connects '( * {pin} )', which the check does not read")
            pins.append((owner, pin))
        if name in nets:
            raise Unreadable(f"{path} holds net {name} twice")
        nets[name] = pins
    if len(nets) != declared:
        raise Unreadable(f"{path} declares {declared} nets, {len(nets)} were read")
    return nets


def read_def(path):
    lines = read_text(path).splitlines()
    units = [line for line in lines[:200] if line.startswith("UNITS ")]
    found = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", units[0].strip()) if len(units) == 1 else None
    if not found:
        raise Unreadable(f"{path} has no UNITS line among its first 200")
    return int(found.group(1)), read_components(path, lines), read_nets(path, lines)


# SPARE RECORD
def read_mix(text):
    mix = {}
    for word in text.split():
        found = re.fullmatch(r"(\w+)=(\d+)", word)
        if not found or found.group(1) in mix:
            raise Unreadable(f"cannot read '{word}' of the mix '{text}'")
        mix[found.group(1)] = int(found.group(2))
    if not mix:
        raise Unreadable("the mix is empty")
    return mix


def read_sites(path):
    cells = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 9:
            raise Unreadable(f"{path} line {number}: expected 9 fields, read {len(words)}")
        group, region, anchor_x, anchor_y, name, master, x, y, orient = words
        if not all(POSITION.match(value) for value in (anchor_x, anchor_y, x, y)) or orient not in RECORD_ORIENTS:
            raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
        cells.append({"group": group, "region": region, "anchor": (anchor_x, anchor_y), "name": name,
                      "master": master, "type": master[:-len(SUFFIX)] if master.endswith(SUFFIX) else master,
                      "x": float(x), "y": float(y), "orient": orient})
    if not cells:
        raise Unreadable(f"{path} records no spare cells")
    return cells


def read_used(path):
    names = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] in names or len(set(words[1:])) != len(words) - 1:
            raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
        names[words[0]] = set(words[1:])
    if not names:
        raise Unreadable(f"{path} lists no spare cells")
    return names


def centre(cell, master, units):
    width, height = master["size"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"] / units + width / 2, cell["y"] / units + height / 2


# Each square of standard cells keeps only the spares that can be nearest
# to some point of it, which are those no farther from the square than the
# spare that is nearest to all of its corners.
def nearest_spares(cells, spares):
    squares = {}
    for cell in cells:
        squares.setdefault((int(cell[0] // BUCKET), int(cell[1] // BUCKET)), []).append(cell)
    for (column, row), members in squares.items():
        x0, y0 = column * BUCKET, row * BUCKET
        x1, y1 = x0 + BUCKET, y0 + BUCKET
        reach = min(max(abs(sx - x0), abs(sx - x1)) + max(abs(sy - y0), abs(sy - y1)) for sx, sy, _ in spares)
        near = [spare for spare in spares
                if max(x0 - spare[0], 0, spare[0] - x1) + max(y0 - spare[1], 0, spare[1] - y1) <= reach + EXACT]
        for x, y, name in members:
            yield name, x, y, min((abs(x - sx) + abs(y - sy), spare) for sx, sy, spare in near)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--sites", required=True, help="spare_sites.txt of the spare placement")
    parser.add_argument("--mix", required=True, help="cells of each type in a group, as 'SDFHx1=2 INVx2=2 ...'")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-distance", type=float, required=True, help="um, to the nearest spare of each type")
    parser.add_argument("--out", required=True)
    parser.add_argument("--regions", required=True, help="groups of each region, as 'south=9 west=4 ...'")
    parser.add_argument("--clock-groups", help="clock_groups.txt, for the scheduled groups of clock pins")
    parser.add_argument("--chains", help="scan_chains.txt, for the clock of each chain")
    parser.add_argument("--chain-flops", help="scan_chain_flops.txt, for the flops of each clock")
    parser.add_argument("--used", help="spares that a metal-only change connects, one name a line")
    arguments = parser.parse_args()
    bound = arguments.max_distance

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    faults = []

    def fault(message):
        faults.append(message)
        print(f"spare check: FAIL {message}")

    try:
        if bound <= 0:
            raise Unreadable(f"the distance bound {bound} um is not positive")
        mix = read_mix(arguments.mix)
        planned_regions = read_mix(arguments.regions)
        masters = read_lef(arguments.lef)
        record = read_sites(arguments.sites)
        used = read_used(arguments.used) if arguments.used else {}
        units, components, nets = read_def(arguments.def_file)
    except Unreadable as error:
        fault(str(error))
        print("spare check: FAIL 1 faults")
        out.write_text(f"spare check: FAIL {error}\nspare check: FAIL 1 faults\n")
        return 1

    # RECORD AGAINST THE PLAN
    spares = {}
    groups = {}
    for cell in record:
        if cell["name"] in spares:
            fault(f"{cell['name']} is recorded twice")
            continue
        spares[cell["name"]] = cell
        group = groups.setdefault(cell["group"], {"region": cell["region"], "anchor": cell["anchor"], "cells": []})
        if (cell["region"], cell["anchor"]) != (group["region"], group["anchor"]):
            fault(f"{cell['name']} is recorded in {cell['group']} with another region or anchor than the group")
        group["cells"].append(cell)
    for name, group in sorted(groups.items()):
        counts = {}
        for cell in group["cells"]:
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
        group["counts"] = counts
        for kind, planned in mix.items():
            if counts.get(kind, 0) != planned:
                fault(f"{name} has {counts.get(kind, 0)} {kind}, the plan {planned}")
        for kind in sorted(set(counts) - set(mix)):
            fault(f"{name} has {counts[kind]} {kind}, which the plan does not hold")

    found_regions = {}
    for group in groups.values():
        found_regions[group["region"]] = found_regions.get(group["region"], 0) + 1
    for region in sorted(set(planned_regions) | set(found_regions)):
        if found_regions.get(region, 0) != planned_regions.get(region, 0):
            fault(f"region {region} has {found_regions.get(region, 0)} groups, the plan {planned_regions.get(region, 0)}")

    kept_tied = used
    used = set(used)
    for name in sorted(used - set(spares)):
        fault(f"{name} is listed as used but is not a recorded spare cell")

    # SPARE CELLS IN THE LAYOUT
    status = {}
    present = {}
    for name, cell in spares.items():
        label = f"{name} ({cell['group']})"
        if cell["master"] not in masters:
            fault(f"{label} is recorded as {cell['master']}, which no LEF defines")
        placed = components.get(name)
        if placed is None:
            fault(f"{label} is missing from the layout")
            continue
        if placed["master"] not in masters:
            fault(f"{label} is a {placed['master']}, which no LEF defines")
            continue
        present[name] = placed
        if placed["master"] != cell["master"]:
            fault(f"{label} is {placed['master']}, the record {cell['master']}")
        if placed["status"] != "FIXED":
            fault(f"{label} is {placed['status']}, not FIXED")
            continue
        status[placed["status"]] = status.get(placed["status"], 0) + 1
        x, y = round(cell["x"] * units), round(cell["y"] * units)
        if (placed["x"], placed["y"], placed["orient"]) != (x, y, cell["orient"]):
            fault(f"{label} is at ({placed['x'] / units:.3f}, {placed['y'] / units:.3f}) {placed['orient']}, "
                  f"the record ({cell['x']:.3f}, {cell['y']:.3f}) {cell['orient']}")
    for name in sorted(components):
        if name.startswith("spare") and name not in spares:
            fault(f"{name} ({components[name]['master']}) is in the layout but not in the record")

    # TIE NETS
    def direction(owner, pin):
        if owner == "PIN":
            return "PORT"
        component = components.get(owner)
        if component is None or component["master"] not in masters:
            return None
        found = masters[component["master"]]["pins"].get(pin)
        return found["direction"] if found else None

    def text(owner, pin):
        return f"port {pin}" if owner == "PIN" else f"{owner}/{pin}"

    pin_net = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner in present:
                if direction(owner, pin) is None:
                    fault(f"{owner}/{pin} is on net {net}, but {present[owner]['master']} has no pin {pin}")
                if (owner, pin) in pin_net:
                    fault(f"{owner}/{pin} is on nets {pin_net[owner, pin]} and {net}")
                pin_net[owner, pin] = net

    ties = {}
    for name in present:
        cell = spares[name]
        recorded = masters.get(cell["master"])
        if recorded and recorded["class"] in TIE_CLASSES:
            outputs = [pin for pin, data in masters[present[name]["master"]]["pins"].items()
                       if data["direction"] == "OUTPUT"]
            for pin in outputs:
                ties.setdefault(cell["group"], set()).add((name, pin))

    # USED SPARES
    # Each input of a used spare is driven by one cell outside the spares, and
    # its output drives at least one input.
    for name in sorted(used & set(present)):
        cell = spares[name]
        group = cell["group"]
        if any(owner == name for owner, _ in ties.get(group, ())):
            fault(f"{name} ({group}) is listed as used, but tie cells are not used by a change")
            continue
        for pin in sorted(kept_tied[name] - set(masters[present[name]["master"]]["pins"])):
            fault(f"{name} ({group}, used) has no pin {pin} to keep on its tie")
        for pin, data in sorted(masters[present[name]["master"]]["pins"].items()):
            if data["use"] not in ("SIGNAL", "CLOCK"):
                continue
            label = f"{name}/{pin} ({group}, used)"
            net = pin_net.get((name, pin))
            if net is None:
                fault(f"{label} is on no net")
                continue
            drivers = [(owner, other) for owner, other in nets[net] if direction(owner, other) in ("OUTPUT", "INOUT")]
            loads = [(owner, other) for owner, other in nets[net]
                     if (owner, other) != (name, pin) and direction(owner, other) in ("INPUT", "PORT")]
            if data["direction"] == "INPUT" and pin in kept_tied[name]:
                # A pin that the change leaves unused (a spare flop's scan pins)
                # stays on its own group's tie.
                if len(drivers) != 1 or drivers[0] not in ties.get(group, ()):
                    driven = ", ".join(text(*pin) for pin in drivers) or "nothing"
                    fault(f"{label} is listed as kept on its tie, but is on net {net}, driven by {driven}")
            elif data["direction"] == "INPUT":
                if len(drivers) != 1 or drivers[0][0] in spares and drivers[0][0] not in used:
                    driven = ", ".join(text(*pin) for pin in drivers) or "nothing"
                    fault(f"{label} is on net {net}, driven by {driven}, not by one cell of the design")
            elif not loads:
                fault(f"{label} is on net {net}, which drives no input")

    tied = {}
    for name, placed in present.items():
        cell = spares[name]
        group = cell["group"]
        if name in used:
            continue
        is_tie = any(owner == name for owner, _ in ties.get(group, ()))
        for pin, data in sorted(masters[placed["master"]]["pins"].items()):
            if data["use"] not in ("SIGNAL", "CLOCK"):
                continue
            label = f"{name}/{pin} ({group})"
            net = pin_net.get((name, pin))
            if data["direction"] == "INPUT":
                if net is None:
                    fault(f"{label} is on no net")
                    continue
                drivers = [(owner, other) for owner, other in nets[net]
                           if direction(owner, other) in ("OUTPUT", "INOUT")]
                if len(drivers) == 1 and drivers[0] in ties.get(group, ()):
                    tied[drivers[0]] = tied.get(drivers[0], 0) + 1
                    continue
                ports = [other for owner, other in nets[net] if owner == "PIN"]
                if not drivers:
                    reason = "which no cell drives" + (f" and which holds port {ports[0]}" if ports else "")
                elif len(drivers) > 1:
                    reason = f"which {len(drivers)} outputs drive ({', '.join(text(*pin) for pin in drivers)})"
                else:
                    reason = f"driven by {text(*drivers[0])}, not by a tie cell of {group}"
                fault(f"{label} is on net {net}, {reason}")
            elif data["direction"] == "OUTPUT":
                if is_tie or net is None:
                    continue
                fault(f"{label} is on net {net}, but spare outputs must be left open")
            else:
                fault(f"{label} has direction {data['direction']}, which the check does not read")

    for group, pins in sorted(ties.items()):
        for tie, output in sorted(pins):
            net = pin_net.get((tie, output))
            if net is None:
                continue
            label = f"{tie}/{output} ({group})"
            for owner, pin in nets[net]:
                if (owner, pin) == (tie, output):
                    continue
                kind = direction(owner, pin)
                if owner == "PIN":
                    fault(f"{label} drives port {pin} on net {net}")
                elif kind is None:
                    fault(f"{label} drives {owner}/{pin} on net {net}, a pin that no component or LEF has")
                elif owner not in spares:
                    fault(f"{label} drives {owner}/{pin} on net {net}, which is not a recorded spare cell")
                elif spares[owner]["group"] != group:
                    fault(f"{label} drives {owner}/{pin} of {spares[owner]['group']} on net {net}")
                elif kind != "INPUT":
                    fault(f"{label} shares net {net} with the {kind.lower()} {owner}/{pin}")

    # DISTANCE TO THE NEAREST SPARE
    cells = []
    for name, component in components.items():
        if name in spares or name.startswith("spare") or PHYSICAL.match(component["master"]):
            continue
        master = masters.get(component["master"])
        if master is None:
            fault(f"{name} is a {component['master']}, which no LEF defines")
            continue
        if master["class"].startswith("BLOCK"):
            continue
        if not master["class"].startswith("CORE"):
            fault(f"{name} is a {component['master']} of class {master['class']}, which the check does not measure")
            continue
        if component["x"] is None:
            fault(f"{name} ({component['master']}) is not placed")
            continue
        cells.append((*centre(component, master, units), name))
    cells.sort(key=lambda cell: cell[2])
    if not cells:
        fault("the layout holds no standard cells to measure")

    worst = {}
    for kind in mix:
        located = [(*centre(placed, masters[placed["master"]], units), name) for name, placed in present.items()
                   if spares[name]["type"] == kind and placed["master"] == spares[name]["master"]
                   and placed["status"] == "FIXED"]
        if not located:
            fault(f"no {kind} spare is left in the layout")
            continue
        over = 0
        result = None
        for name, x, y, (distance, spare) in nearest_spares(cells, located):
            if distance > bound + EXACT:
                over += 1
            if result is None or distance > result[0] + EXACT:
                result = (distance, name, spare, x, y)
        if result is None:
            continue
        worst[kind] = (len(located), *result)
        distance, name, spare, _, _ = result
        if over:
            count = f" ({over} cells are over)" if over > 1 else ""
            fault(f"{name} ({components[name]['master']}) is {distance:.3f} um from the nearest {kind} ({spare}), "
                  f"over {bound:g} um{count}")

    # RESERVE LEFT
    # For information: the distance to the nearest spare of each type that no
    # change has used yet.
    left = {}
    if used:
        for kind in mix:
            located = [(*centre(placed, masters[placed["master"]], units), name) for name, placed in present.items()
                       if spares[name]["type"] == kind and name not in used and placed["status"] == "FIXED"]
            if not located or not cells:
                left[kind] = (len(located), None, "-", "-")
                continue
            distance, name, spare = max((distance, name, spare)
                                        for name, _, _, (distance, spare) in nearest_spares(cells, located))
            left[kind] = (len(located), distance, name, spare)

    # CLOCK DOMAINS
    # For information: how far each group stands from the flops of each clock,
    # whose leaf nets a spare flop's clock pin would join.
    domain_rows = []
    if arguments.chains or arguments.chain_flops:
        clock_of = {}
        flops_of = {}
        try:
            for line in read_text(arguments.chains).splitlines():
                if line.strip() and not line.startswith("#"):
                    clock_of[line.split()[0]] = line.split()[1]
            scheduled = {}
            if arguments.clock_groups:
                for line in read_text(arguments.clock_groups).splitlines():
                    if line.strip() and not line.startswith("#"):
                        group_name, pin = line.split()[:2]
                        scheduled[pin.rsplit("/", 1)[0]] = group_name
            for line in read_text(arguments.chain_flops).splitlines():
                if line.strip() and not line.startswith("#"):
                    chain, _, flop = line.split()[:3]
                    placed = components.get(flop)
                    if chain not in clock_of or placed is None or placed["x"] is None:
                        fault(f"scan flop {flop} of chain {chain} is not in the layout or its chain has no clock")
                        continue
                    clock = clock_of[chain] + (f" {scheduled[flop]}" if flop in scheduled else "")
                    flops_of.setdefault(clock, []).append(
                        centre(placed, masters[placed["master"]], units))
        except (OSError, TypeError, IndexError) as error:
            fault(f"the scan records cannot be read ({error})")
        regions = {}
        for name, group in sorted(groups.items()):
            gx = sum(cell["x"] for cell in group["cells"]) / len(group["cells"])
            gy = sum(cell["y"] for cell in group["cells"]) / len(group["cells"])
            for clock, points in flops_of.items():
                distance = min(abs(gx - x) + abs(gy - y) for x, y in points)
                key = (group["region"], clock)
                regions[key] = min(regions.get(key, distance), distance)
        flops = [(*centre(placed, masters[placed["master"]], units), name) for name, placed in present.items()
                 if spares[name]["type"].startswith(("SDF", "DFF"))]
        reach = {}
        if flops:
            for clock, points in flops_of.items():
                cells_of_clock = [(x, y, f"{clock}:{index}") for index, (x, y) in enumerate(points)]
                reach[clock] = max(distance for _, _, _, (distance, _) in nearest_spares(cells_of_clock, flops))
        clocks = sorted(flops_of)
        domain_rows.append(["largest, from a flop of the clock to the nearest spare flop"]
                           + [f"{reach[clock]:.1f}" if clock in reach else "-" for clock in clocks])
        for region in sorted({key[0] for key in regions}):
            domain_rows.append([f"shortest, from a group of {region} to a flop of the clock"]
                               + [f"{regions[(region, clock)]:.1f}" for clock in clocks])
        domain_header = ["Distance (um)"] + clocks

    # SUMMARY
    area = sum(masters[cell["master"]]["size"][0] * masters[cell["master"]]["size"][1]
               for cell in spares.values() if cell["master"] in masters)
    in_place = ", ".join(f"{count} {key}" for key, count in sorted(status.items())) or "none"
    print(f"spare check: {len(groups)} groups, {len(spares)} spare cells of {area:.3f} um2, "
          f"{len(present)} of them in the layout ({in_place})")
    for kind, (count, distance, name, spare, x, y) in worst.items():
        print(f"spare check: {kind} ({count} in the layout) worst {distance:.3f} um at {name} ({x:.3f}, {y:.3f}), "
              f"nearest {spare}")

    lines = ["Spare cells", "===========", "",
             f"Layout: {arguments.def_file}", f"Record: {arguments.sites}", f"Bound: {bound:g} um", ""]
    lines += ["Summary", "-------", ""]
    table(lines, ["Item", "Value"], [
        ["groups", len(groups)],
        ["spare cells recorded", len(spares)],
        ["spare cell area (um2)", f"{area:.3f}"],
        ["spare cells in the layout", len(present)],
        ["placement status", in_place],
        ["spare inputs on their group's tie nets", sum(tied.values())],
        ["standard cells measured", len(cells)],
    ])
    lines += ["Cells per group", "---------------", ""]
    kinds = list(mix) + sorted({cell["type"] for cell in record} - set(mix))
    rows = [["plan", ""] + [mix.get(kind, 0) for kind in kinds] + [sum(mix.values())]]
    for name, group in sorted(groups.items()):
        rows.append([name, group["region"]] + [group["counts"].get(kind, 0) for kind in kinds]
                    + [len(group["cells"])])
    table(lines, ["Group", "Region"] + kinds + ["Total"], rows)
    if used:
        lines += ["Used spares", "-----------", ""]
        table(lines, ["Spare", "Group", "Type", "Pins and nets"],
              [[name, spares[name]["group"], spares[name]["type"],
                " ".join(f"{pin}={pin_net.get((name, pin), '-')}" for pin in sorted(masters[present[name]["master"]]["pins"])
                         if masters[present[name]["master"]]["pins"][pin]["use"] in ("SIGNAL", "CLOCK"))]
               for name in sorted(used & set(present))])
    lines += ["Distance to the nearest spare", "-----------------------------", ""]
    rows = []
    for kind in mix:
        if kind in worst:
            count, distance, name, spare, x, y = worst[kind]
            rows.append([kind, count, f"{distance:.3f}", name, f"{x:.3f} {y:.3f}", spare])
        else:
            rows.append([kind, 0, "-", "-", "-", "-"])
    table(lines, ["Type", "Spares", "Worst (um)", "Standard cell", "Centre (um)", "Nearest spare"], rows)
    if left:
        lines += ["Reserve left", "------------", "",
                  f"The unused spares of each type, and the farthest standard cell from them. The bound of "
                  f"{bound:g} um holds the placed reserve above, used spares included.", ""]
        rows = []
        for kind, (count, distance, name, spare) in left.items():
            note = "-" if distance is None else ("over the bound" if distance > bound + EXACT else "within the bound")
            rows.append([kind, count, "-" if distance is None else f"{distance:.3f}", name, spare, note])
        table(lines, ["Type", "Unused", "Worst (um)", "Standard cell", "Nearest unused spare", "Note"], rows)
    if domain_rows:
        lines += ["Clock domains", "-------------", ""]
        table(lines, domain_header, domain_rows)
    lines += ["Faults", "------", ""]
    lines += [f"* {message}" for message in faults] or ["none"]
    lines.append("")

    if faults:
        verdict = f"spare check: FAIL {len(faults)} faults"
        code = 1
    else:
        kind = max(worst, key=lambda kind: worst[kind][1])
        verdict = (f"spare check: PASS {len(groups)} groups, {len(spares)} spare cells in place"
                   f"{f' ({len(used)} used as listed)' if used else ''}, "
                   f"{len(cells)} standard cells within {bound:g} um of every type (worst {worst[kind][1]:.3f} um, {kind})")
        code = 0
    lines.append(verdict)
    out.write_text("\n".join(lines) + "\n")
    print(verdict)
    return code


if __name__ == "__main__":
    sys.exit(main())
