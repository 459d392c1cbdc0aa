#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
KINDS = ("new", "gained", "lost", "removed")
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ONE_WORD = ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "STYLE", "ORIGINAL", "PATTERN", "ESTCAP",
            "VOLTAGE", "FIXEDBUMP", "FREQUENCY")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


class Def:
    """A DEF as its statements outside sections, its sections' text and the entries of both net sections."""

    def __init__(self, path):
        self.path = path
        try:
            lines = open(path).read().splitlines(keepends=True)
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        self.header = []
        self.sections = {}
        self.order = []
        section = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if section is not None:
                if words == ["END", section]:
                    section = None
                else:
                    self.sections[section][1].append(line)
                continue
            if not words or words[0].startswith("#"):
                continue
            if words[0] in SECTIONS and (len(words) == 1 or words[1:] == [words[1], ";"]):
                section = words[0]
                if section in self.sections:
                    raise Unreadable(f"{path} line {number}: a second {section} section")
                self.sections[section] = (line, [])
                self.order.append(section)
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                self.order.append("END DESIGN")
            else:
                self.header.append(line)
        if section is not None:
            raise Unreadable(f"{path}: {section} has no END")
        if "END DESIGN" not in self.order:
            raise Unreadable(f"{path} has no END DESIGN")
        self.nets = self.entries("NETS")
        self.specials = self.entries("SPECIALNETS")

    def text(self, section):
        return "".join(self.sections[section][1]) if section in self.sections else None

    def entries(self, section):
        found = {}
        if section not in self.sections:
            return found
        current = None
        for line in self.sections[section][1]:
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 2:
                    raise Unreadable(f"{self.path}: an entry of {section} has no name")
                current = plain(words[1])
                if current in found:
                    raise Unreadable(f"{self.path}: {section} holds {current} twice")
                found[current] = []
            elif current is None:
                raise Unreadable(f"{self.path}: {section} starts with '{line.strip()}'")
            found[current].append(line)
        return {name: "".join(lines) for name, lines in found.items()}

    def write(self, path, nets):
        with open(path, "w") as out:
            out.writelines(self.header)
            for section in self.order:
                if section == "END DESIGN":
                    out.write("END DESIGN\n")
                    continue
                count, body = self.sections[section]
                out.write(count)
                out.writelines("".join(nets[name] for name in self.nets) if section == "NETS" else body)
                out.write(f"END {section}\n")


def plain(name):
    return name.replace("\\", "")


def connections(entry):
    return " ".join(entry.split("+", 1)[0].split())


def read_list(path):
    kinds = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[1] not in KINDS:
            raise Unreadable(f"{path} line {number}: '{line.strip()}' is not 'NET {'|'.join(KINDS)}'")
        kinds[words[0]] = words[1]
    if not kinds:
        raise Unreadable(f"{path} lists no nets")
    return kinds


# VIA LAYERS
# A via's shapes count on each of its layers: the technology LEF's vias by
# their LAYER statements, the DEF's own by LAYERS or by the layers of their
# RECT and POLYGON statements.
def lef_vias(paths):
    vias = {}
    routing = set()
    for path in paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        layer = None
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(layer)
            elif layer and words == ["END", layer]:
                layer = None
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"] and len(words) >= 2:
                vias[name].append(words[1])
            elif name and words == ["END", name]:
                name = None
    return vias, routing


def def_vias(design):
    vias = {}
    for name, entry in design.entries("VIAS").items():
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        vias[name] = list(layers.groups()) if layers else sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry)))
    return vias


# WIRING
# Each piece of an entry's wiring becomes an element on the layers that it
# covers: a segment between two points, a via at its point (with its array
# if it has one), or a patch or shape with its corners.
def elements(entry, vias, where):
    wiring = entry[entry.find("+"):] if "+" in entry else ""
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    found = []
    layer = width = point = None
    virtual = False
    index = 0

    def take_point():
        nonlocal index
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        index = close + 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token == "+" or token == "NEW":
            keyword = tokens[index + 1] if token == "+" else "NEW"
            index += 1 if token == "NEW" else 2
            if keyword in WIRE_STARTS or keyword == "NEW" or keyword == "SHIELD":
                if keyword == "SHIELD":
                    index += 1
                layer = tokens[index]
                index += 1
                width = None
                if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = tokens[index]
                    index += 1
                point = None
                virtual = False
            elif keyword in ("RECT", "POLYGON"):
                shape_layer = tokens[index]
                index += 1
                corners = []
                while index < len(tokens) and tokens[index] == "(":
                    corners.append(tuple(take_point()))
                found.append(((shape_layer,), (keyword.lower(), shape_layer, tuple(corners))))
            elif keyword == "VIA":
                name = tokens[index]
                index += 1
                if index < len(tokens) and tokens[index] != "(":
                    index += 1
                while index < len(tokens) and tokens[index] == "(":
                    at = tuple(take_point())
                    found.append((tuple(vias_of(name, vias, where)), ("via", name, at)))
            elif keyword in ONE_WORD:
                index += 1
            elif keyword == "PROPERTY":
                index += 2
            else:
                raise Unreadable(f"{where}: cannot read '+ {keyword}'")
        elif token == "(":
            values = take_point()
            if len(values) < 2:
                raise Unreadable(f"{where}: a point '( {' '.join(values)} )'")
            x = point[0] if values[0] == "*" else values[0]
            y = point[1] if values[1] == "*" else values[1]
            extension = values[2:]
            new_point = (x, y, *extension)
            if point is not None and not virtual:
                ends = sorted([new_point, point], key=lambda p: (int(p[0]), int(p[1])))
                found.append(((layer,), ("wire", layer, width, *ends)))
            point = new_point
            virtual = False
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT":
            index += 1
            offsets = take_point()
            found.append(((layer,), ("patch", layer, point[:2], tuple(offsets))))
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "DO":
            repeat = tuple(tokens[index:index + 7])
            index += 7
            layers, (what, name, at) = found.pop()
            found.append((layers, (what, name, at, repeat)))
        elif token in ORIENTATIONS and found and found[-1][1][0] == "via":
            index += 1
        else:
            if point is None:
                raise Unreadable(f"{where}: via {token} has no point")
            layers = vias_of(token, vias, where)
            found.append((tuple(layers), ("via", token, point[:2])))
            other = [name for name in layers if name != layer and name in vias["routing"]]
            if layer in layers and len(other) == 1:
                layer = other[0]
            index += 1
    return found


def describe(element):
    words = []
    for part in element:
        words += describe(part).split() if isinstance(part, tuple) else [] if part is None else [str(part)]
    return " ".join(words)


def vias_of(name, vias, where):
    if name not in vias["all"]:
        raise Unreadable(f"{where}: via {name} is defined neither in the DEF nor in the LEF")
    return vias["all"][name]


# An entry that reads the same in both files has the same shapes, so each
# text is read once.
def shapes_by_layer(design, vias, wanted, known):
    layers = {layer: Counter() for layer in wanted}
    for section, entries in (("NETS", design.nets), ("SPECIALNETS", design.specials)):
        for name, entry in entries.items():
            if entry not in known:
                known[entry] = elements(entry, vias, f"{design.path} {section} {name}")
            for covered, element in known[entry]:
                for layer in covered:
                    if layer in layers:
                        layers[layer][(section, name, element)] += 1
    return layers


def via_table(lef_paths, *designs):
    table, routing = lef_vias(lef_paths)
    if not routing:
        raise Unreadable(f"no routing layer in {' '.join(lef_paths) or 'the LEF files (none given)'}")
    for design in designs:
        for name, layers in def_vias(design).items():
            table.setdefault(name, layers)
    return {"all": table, "routing": routing}


# SPLICE
def splice(arguments):
    faults = []
    kinds = read_list(arguments.nets)
    patched = Def(arguments.patched)
    routed = Def(arguments.routed)
    vias = via_table(arguments.lef, patched)
    if patched.text("COMPONENTS") != routed.text("COMPONENTS"):
        faults.append("the routed DEF's components differ from the patched DEF's")
    for name in def_vias(routed):
        if name not in vias["all"]:
            faults.append(f"the routed DEF defines via {name}, which the patched DEF and the LEF lack")
    nets = dict(patched.nets)
    taken = []
    for name, kind in kinds.items():
        if kind == "removed":
            for design in (patched, routed):
                if name in design.nets:
                    faults.append(f"{name} is listed as removed but is in {design.path}")
            continue
        if name not in patched.nets or name not in routed.nets:
            faults.append(f"{name} ({kind}) is missing from {patched.path if name not in patched.nets else routed.path}")
            continue
        entry = routed.nets[name]
        if connections(entry) != connections(patched.nets[name]):
            faults.append(f"{name} has other pins in the routed DEF: {connections(entry)[:120]}")
            continue
        if "+ ROUTED" not in entry and "+ FIXED" not in entry:
            faults.append(f"{name} has no wiring in the routed DEF")
            continue
        try:
            layers = sorted({layer for covered, _ in elements(entry, vias, f"{routed.path} {name}") for layer in covered})
        except Unreadable as error:
            faults.append(str(error))
            continue
        nets[name] = entry
        taken.append(f"{name} ({kind}: {' '.join(layers)})")
    for fault in faults:
        print(f"def splice: FAIL {fault}")
    if faults:
        return 1
    patched.write(arguments.out, nets)
    print(f"def splice: {len(taken)} nets take the routed wiring: {', '.join(taken)}")
    removed = [name for name, kind in kinds.items() if kind == "removed"]
    print(f"def splice: PASS {arguments.out}, {len(taken)} nets spliced, {len(removed)} removed"
          f"{' (' + ' '.join(removed) + ')' if removed else ''}")
    return 0


# COMPARE
def compare(arguments):
    faults = []
    kinds = read_list(arguments.nets)
    start = Def(arguments.start)
    final = Def(arguments.final)
    vias = via_table(arguments.lef, start, final)

    # Every statement and section but the signal nets.
    if start.header != final.header:
        lost = [line.strip() for line in start.header if line not in final.header]
        gained = [line.strip() for line in final.header if line not in start.header]
        faults.append(f"the statements outside sections differ: '{(gained or lost or ['their order'])[0]}'")
    for section in sorted(set(start.sections) | set(final.sections)):
        if section == "NETS":
            continue
        if section not in final.sections or section not in start.sections:
            faults.append(f"section {section} is {'missing' if section in start.sections else 'new'}")
        elif start.text(section) != final.text(section):
            faults.append(f"section {section} differs from the start ({len(start.entries(section))} entries,"
                          f" now {len(final.entries(section))})")
    if not faults:
        print(f"def compare: every section but NETS equals the start's "
              f"({len(start.entries('COMPONENTS'))} components, {len(start.specials)} special nets)")

    # Signal nets outside the list keep their entry to the letter.
    same = 0
    differing = []
    for name, entry in start.nets.items():
        if name in kinds:
            continue
        if final.nets.get(name) == entry:
            same += 1
        else:
            differing.append(f"{name} ({'missing' if name not in final.nets else 'its entry differs'})")
    for name in final.nets:
        if name not in start.nets and name not in kinds:
            differing.append(f"{name} (added)")
    if differing:
        faults.append(f"{len(differing)} nets outside the list differ from the start, such as {', '.join(differing[:3])}")
    for name, kind in kinds.items():
        if kind == "removed" and name in final.nets:
            faults.append(f"{name} is listed as removed but is in the final DEF")
        elif kind == "new" and name in start.nets:
            faults.append(f"{name} is listed as new but is in the start")
        elif kind != "removed" and name not in final.nets:
            faults.append(f"{name} ({kind}) is missing from the final DEF")
        elif kind in ("gained", "lost") and name not in start.nets:
            faults.append(f"{name} ({kind}) is not in the start")
    print(f"def compare: {same} of {len(start.nets) - len([n for n in kinds if n in start.nets])} nets outside the list"
          f" keep the start's entry, {len(kinds)} nets listed as changed")

    # Upper layers, shape by shape and net by net, special nets included.
    try:
        known = {}
        was = shapes_by_layer(start, vias, arguments.frozen, known)
        now = shapes_by_layer(final, vias, arguments.frozen, known)
    except Unreadable as error:
        print(f"def compare: FAIL {error}")
        return 1
    for layer in arguments.frozen:
        before = was[layer]
        after = now[layer]
        gone = before - after
        new = after - before
        print(f"def compare: {layer} {sum(before.values())} shapes at the start, {sum(after.values())} now,"
              f" {sum(gone.values())} gone, {sum(new.values())} new")
        for words, changes in (("gone from", gone), ("new on", new)):
            if changes:
                section, name, element = min(changes)
                faults.append(f"{sum(changes.values())} shapes {words} {layer}, such as {describe(element)} of {name}")

    # The changed nets' layers.
    for name, kind in sorted(kinds.items()):
        if kind == "removed":
            continue
        layers = sorted({layer for covered, _ in known[final.nets[name]] for layer in covered})
        print(f"def compare: {name} ({kind}) on {' '.join(layers) or 'no layer'}")

    for fault in faults:
        print(f"def compare: FAIL {fault}")
    if faults:
        return 1
    print(f"def compare: PASS {arguments.final} keeps the start's cells, pins, supplies and {same} nets,"
          f" and {' '.join(arguments.frozen)} unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("splice", help="put the routed DEF's wiring of the listed nets into the patched DEF")
    one.add_argument("--patched", required=True)
    one.add_argument("--routed", required=True)
    one.add_argument("--nets", required=True, help="lines of 'NET KIND', KIND one of " + ", ".join(KINDS))
    one.add_argument("--lef", action="append", default=[], help="technology LEF, for its vias")
    one.add_argument("--out", required=True)
    two = commands.add_parser("compare", help="hold a final DEF against its start outside the listed nets")
    two.add_argument("--start", required=True)
    two.add_argument("--final", required=True)
    two.add_argument("--nets", required=True)
    two.add_argument("--lef", action="append", default=[])
    two.add_argument("--frozen", nargs="+", required=True, help="layers whose shapes must not change")
    arguments = parser.parse_args()
    try:
        return splice(arguments) if arguments.command == "splice" else compare(arguments)
    except Unreadable as error:
        print(f"def {arguments.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
