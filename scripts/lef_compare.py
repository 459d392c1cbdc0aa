#!/usr/bin/env python3
import argparse
import re
import sys


class Unreadable(Exception):
    pass


# The abstract is split into its pins, each kept as its statements in order,
# and the rest of the macro, kept by section.
def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    macros = [line.split()[1] for line in lines if re.match(r"\s*MACRO\s", line)]
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    pins = {}
    order = []
    rest = {}
    pin = None
    section = "header"
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if pin is not None:
            if words[0] == "END" and words[1:] == [pin]:
                pin = None
            else:
                pins[pin].append(" ".join(words))
            continue
        if words[0] == "PIN":
            if len(words) != 2:
                raise Unreadable(f"{path} line {number}: '{line.strip()}'")
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{path} holds pin {pin} twice")
            pins[pin] = []
            order.append(pin)
            continue
        if words[0] in ("MACRO", "OBS", "SITE", "UNITS", "PROPERTYDEFINITIONS"):
            section = " ".join(words[:2])
        rest.setdefault(section, []).append(" ".join(words))
    if pin is not None:
        raise Unreadable(f"{path}: pin {pin} has no END")
    if not pins:
        raise Unreadable(f"{path} holds no pins")
    return macros[0], pins, order, rest


# PINS BY EDGE
# Power and ground pins can be stripes across the core, so they are allowed
# on no edge or on several and are left out of the order along the edges.
EDGES = ("west", "east", "north", "south")
SUPPLY = ("POWER", "GROUND")


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def numbers(where, statement, words):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise Unreadable(f"{where} has the statement '{statement}', which is not read")


def read_pin(path, pin, lines):
    record = {"DIRECTION": None, "USE": None, "layers": [], "shapes": [], "other": []}
    port = False
    layer = None
    for line in lines:
        statement = line.split("#")[0].strip()
        words = statement.split()
        if words == ["PORT"] and not port:
            port = True
            layer = None
            continue
        if words == ["END"] and port:
            port = False
            continue
        if not statement.endswith(";"):
            raise Unreadable(f"{path}: pin {pin} has the statement '{statement}', which is not read")
        words = statement[:-1].split()
        if not words:
            raise Unreadable(f"{path}: pin {pin} has an empty statement")

        # Pin statements
        if not port:
            if words[0] in ("DIRECTION", "USE"):
                if len(words) != 2 or record[words[0]] is not None:
                    raise Unreadable(f"{path}: pin {pin} has the statement '{statement}', which is not read")
                record[words[0]] = words[1]
            else:
                record["other"].append(" ".join(words))
            continue

        # Port layers and shapes
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
            if layer not in record["layers"]:
                record["layers"].append(layer)
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{path}: pin {pin} has a shape before any LAYER")
            points = words[3:] if words[1:2] == ["MASK"] else words[1:]
            values = numbers(f"{path}: pin {pin}", statement, points)
            if (words[0] == "RECT" and len(values) != 4) or len(values) % 2 or len(values) < 4:
                raise Unreadable(f"{path}: pin {pin} has the statement '{statement}', which is not read")
            x_values, y_values = values[0::2], values[1::2]
            record["shapes"].append((layer, min(x_values), min(y_values), max(x_values), max(y_values)))
        elif words[0] == "CLASS":
            record["other"].append(" ".join(words))
        else:
            raise Unreadable(f"{path}: pin {pin} has the port statement '{statement}', which is not read")

    if port:
        raise Unreadable(f"{path}: pin {pin} has a PORT with no END")
    if not record["shapes"]:
        raise Unreadable(f"{path}: pin {pin} has no PORT shape")
    return record


def read_outline(path, name, rest):
    statements = [line.split() for line in rest.get(f"MACRO {name}", [])]
    sizes = [words for words in statements if words[0] == "SIZE"]
    if len(sizes) != 1:
        raise Unreadable(f"{path}: macro {name} has {len(sizes)} SIZE statements, not one")
    words = sizes[0]
    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
        raise Unreadable(f"{path}: SIZE statement '{' '.join(words)}' is not read")
    width, height = numbers(f"{path}: macro {name}", " ".join(words), [words[1], words[3]])
    if width <= 0 or height <= 0:
        raise Unreadable(f"{path}: SIZE {words[1]} BY {words[3]} is empty")
    for words in statements:
        if words[0] == "ORIGIN" and words[1:] != ["0", "0", ";"]:
            raise Unreadable(f"{path}: '{' '.join(words)}' is not handled, only an origin at 0 0")
    return width, height


def place_pin(path, pin, record, width, height, tolerance):
    # Span on each edge touched
    touched = {}
    for layer, x1, y1, x2, y2 in record["shapes"]:
        if x1 < -tolerance or y1 < -tolerance or x2 > width + tolerance or y2 > height + tolerance:
            raise Unreadable(f"{path}: pin {pin} has a shape on {layer} outside SIZE {number(width)} BY {number(height)}")
        spans = {"west": (x1 <= tolerance, y1, y2), "east": (x2 >= width - tolerance, y1, y2),
                 "south": (y1 <= tolerance, x1, x2), "north": (y2 >= height - tolerance, x1, x2)}
        for edge, (touches, low, high) in spans.items():
            if touches:
                old = touched.get(edge, (low, high))
                touched[edge] = (min(old[0], low), max(old[1], high))

    # Signal pins on one edge
    edges = tuple(edge for edge in EDGES if edge in touched)
    if record["USE"] not in SUPPLY:
        if not edges:
            x1 = min(shape[1] for shape in record["shapes"])
            y1 = min(shape[2] for shape in record["shapes"])
            x2 = max(shape[3] for shape in record["shapes"])
            y2 = max(shape[4] for shape in record["shapes"])
            raise Unreadable(f"{path}: pin {pin} lies on no edge: its shapes span {number(x1)} {number(y1)}"
                             f" {number(x2)} {number(y2)} within SIZE {number(width)} BY {number(height)}")
        if len(edges) > 1:
            raise Unreadable(f"{path}: pin {pin} lies on more than one edge ({', '.join(edges)})")

    # Place along each edge
    places = {edge: round((low + high) / 2, 4) for edge, (low, high) in touched.items()}
    return edges, places


def read_by_edge(path, tolerance):
    name, pins, order, rest = read_abstract(path)
    width, height = read_outline(path, name, rest)
    records = {}
    problems = []
    for pin in order:
        try:
            records[pin] = read_pin(path, pin, pins[pin])
            records[pin]["edges"], records[pin]["places"] = place_pin(path, pin, records[pin], width, height, tolerance)
        except Unreadable as error:
            problems.append(str(error))
            records.pop(pin, None)

    # Pins along each edge
    sides = {edge: [] for edge in EDGES}
    for pin in order:
        if pin in records and len(records[pin]["edges"]) == 1:
            edge = records[pin]["edges"][0]
            sides[edge].append((records[pin]["places"][edge], pin))
    for edge in EDGES:
        sides[edge].sort(key=lambda item: item[0])
        for (place, first), (next_place, second) in zip(sides[edge], sides[edge][1:]):
            if place == next_place:
                axis = "y" if edge in ("west", "east") else "x"
                problems.append(f"{path}: pins {first} and {second} sit at the same {axis} {number(place)}"
                                f" on the {edge} edge")
        sides[edge] = [pin for place, pin in sides[edge]]
    if problems:
        raise Unreadable("\n".join(problems))
    return {"name": name, "size": (width, height), "pins": records, "order": order, "rest": rest, "sides": sides}


def side(edges):
    if not edges:
        return "on no edge"
    return f"on the {' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}"


def compare_by_edge(arguments):
    abstracts = []
    problems = []
    for path in (arguments.reference, arguments.revision):
        try:
            abstracts.append(read_by_edge(path, arguments.edge_tolerance))
        except Unreadable as error:
            problems.extend(str(error).splitlines())
    if problems:
        for problem in problems:
            print(f"lef compare: FAIL {problem}")
        return 1

    # MACRO AND OUTLINE
    reference, revision = abstracts
    faults = []
    notes = []
    if revision["name"] != reference["name"]:
        notes.append(f"the macro is {revision['name']}, the reference's {reference['name']}")
    if revision["size"] != reference["size"]:
        notes.append(f"SIZE {number(revision['size'][0])} BY {number(revision['size'][1])}, the reference's"
                     f" {number(reference['size'][0])} BY {number(reference['size'][1])}")

    # PINS
    new, old = revision["pins"], reference["pins"]
    for pin in reference["order"]:
        if pin not in new:
            faults.append(f"pin {pin} is missing")
            continue
        for key in ("DIRECTION", "USE"):
            if new[pin][key] != old[pin][key]:
                faults.append(f"pin {pin} {key.lower()} is {new[pin][key] or 'not given'},"
                              f" the reference's {old[pin][key] or 'not given'}")
        if sorted(new[pin]["layers"]) != sorted(old[pin]["layers"]):
            faults.append(f"pin {pin} layers are {', '.join(sorted(new[pin]['layers']))},"
                          f" the reference's {', '.join(sorted(old[pin]['layers']))}")
        if new[pin]["edges"] != old[pin]["edges"]:
            faults.append(f"pin {pin} is {side(new[pin]['edges'])}, in the reference {side(old[pin]['edges'])}")
    for pin in revision["order"]:
        if pin not in old:
            faults.append(f"pin {pin} is not in the reference")

    # ORDER ALONG THE EDGES
    # Pins are ordered only where both abstracts place them on the edge, to
    # avoid reporting a moved, missing or added pin a second time.
    for edge in EDGES:
        axis = "y" if edge in ("west", "east") else "x"
        kept = set(revision["sides"][edge]) & set(reference["sides"][edge])
        new_order = [pin for pin in revision["sides"][edge] if pin in kept]
        old_order = [pin for pin in reference["sides"][edge] if pin in kept]
        if new_order != old_order:
            at = next(index for index, (one, other) in enumerate(zip(new_order, old_order)) if one != other)
            faults.append(f"the {edge} edge's pins are in another order: by rising {axis}, place {at + 1} of"
                          f" {len(new_order)} holds {new_order[at]} where the reference has {old_order[at]}")

    # THE REST
    common = [pin for pin in reference["order"] if pin in new]
    moved = [pin for pin in common if new[pin]["shapes"] != old[pin]["shapes"]]
    if moved:
        notes.append(f"{len(moved)} of {len(common)} pins have new positions or spans")
    restated = [pin for pin in common if new[pin]["other"] != old[pin]["other"]]
    if restated:
        notes.append(f"{len(restated)} pins have other statements changed ({', '.join(restated[:5])})")
    if [pin for pin in revision["order"] if pin in old] != [pin for pin in reference["order"] if pin in new]:
        notes.append("the pins are listed in another order")
    for section in sorted(set(revision["rest"]) | set(reference["rest"])):
        new_lines = revision["rest"].get(section, [])
        old_lines = reference["rest"].get(section, [])
        if new_lines != old_lines:
            added = len([line for line in new_lines if line not in old_lines])
            removed = len([line for line in old_lines if line not in new_lines])
            notes.append(f"{section}: {added} statements added, {removed} removed")

    # SUMMARY
    for note in notes:
        print(f"lef compare: note {note}")
    for fault in faults:
        print(f"lef compare: FAIL {fault}")
    if faults:
        print(f"lef compare: FAIL {len(faults)} pin differences by edge")
        return 1
    counts = ", ".join(f"{edge} {len(revision['sides'][edge])}" for edge in EDGES)
    across = [pin for pin in revision["order"] if len(new[pin]["edges"]) != 1]
    if across:
        counts += f", supply pins on no single edge {len(across)} ({', '.join(across)})"
    others = "; ".join(notes) if notes else "nothing else differs"
    print(f"lef compare: PASS {len(revision['order'])} pins of {revision['name']} match the reference's by edge"
          f" and order ({counts}) ({others})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF that the revision must match at its pins")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--pins-by-edge", action="store_true",
                        help="compare only the pins' names, directions, uses, layers, edges and order along each edge")
    parser.add_argument("--edge-tolerance", type=float, default=0.005,
                        help="how far (um) a shape may stop short of the SIZE's edge and still be on it")
    arguments = parser.parse_args()
    if arguments.pins_by_edge:
        return compare_by_edge(arguments)

    faults = []
    try:
        reference = read_abstract(arguments.reference)
        revision = read_abstract(arguments.revision)
    except Unreadable as error:
        print(f"lef compare: FAIL {error}")
        return 1

    name, pins, order, rest = revision
    reference_name, reference_pins, reference_order, reference_rest = reference
    if name != reference_name:
        faults.append(f"the macro is {name}, the reference's {reference_name}")

    # PINS
    for pin in reference_order:
        if pin not in pins:
            faults.append(f"pin {pin} is missing")
        elif pins[pin] != reference_pins[pin]:
            changed = [line for line in pins[pin] if line not in reference_pins[pin]]
            lost = [line for line in reference_pins[pin] if line not in pins[pin]]
            faults.append(f"pin {pin} differs: has '{'; '.join(changed) or 'the same statements in another order'}'"
                          f" for '{'; '.join(lost) or '-'}'")
    for pin in order:
        if pin not in reference_pins:
            faults.append(f"pin {pin} is not in the reference")
    if not faults and order != reference_order:
        faults.append("the pins are listed in another order")

    # THE REST
    notes = []
    for section in sorted(set(rest) | set(reference_rest)):
        new = rest.get(section, [])
        old = reference_rest.get(section, [])
        if new != old:
            added = len([line for line in new if line not in old])
            removed = len([line for line in old if line not in new])
            notes.append(f"{section}: {added} statements added, {removed} removed")
    for note in notes:
        print(f"lef compare: note {note}")
    for fault in faults:
        print(f"lef compare: FAIL {fault}")
    if faults:
        print(f"lef compare: FAIL {len(faults)} pin differences")
        return 1
    others = "; ".join(notes) if notes else "nothing else differs"
    print(f"lef compare: PASS {len(order)} pins of {name} equal the reference's ({others})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
