#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys
import time

CLOCK_PLAN_RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
EDGE_ORDER = ["west", "north", "east", "south"]
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
DOMAIN_LINE = re.compile(rf"^domain (\S+) sinks (\d+) min {NUMBER} mean {NUMBER} max {NUMBER}(?: .*)?$")
OTHER_LINES = ("plan ", "group ", "hold ", "slew ", "fault ")


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        return pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# LAYOUT
# Each DEF orientation as a map of a shape's offset from the pin's origin.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_pin(statement, path):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    pin = {"name": name, "use": "SIGNAL", "special": False, "ports": []}
    shapes = []
    index = 2
    try:
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word == "NET":
                index += 2
            elif word == "SPECIAL":
                pin["special"] = True
                index += 1
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "PORT":
                shapes = []
                pin["ports"].append({"shapes": shapes, "origin": None})
                index += 1
            elif word == "LAYER":
                if not pin["ports"]:
                    pin["ports"].append({"shapes": shapes, "origin": None})
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners = words[index:index + 8]
                if corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                    raise ValueError
                shapes.append((layer, int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
                index += 8
            elif word in ("FIXED", "PLACED", "COVER"):
                place = words[index + 1:index + 6]
                if place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    raise ValueError
                pin["ports"][-1]["origin"] = (int(place[1]), int(place[2]), place[4])
                index += 6
            else:
                raise ValueError
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: cannot read pin {name} at '{' '.join(words[index:index + 4])}'")

    boxes = []
    for port in pin["ports"]:
        if port["origin"] is None or not port["shapes"]:
            raise Unreadable(f"{path}: pin {name} has a port without a shape or a place")
        x, y, orientation = port["origin"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            (ax, ay), (bx, by) = ORIENTATIONS[orientation](x0, y0), ORIENTATIONS[orientation](x1, y1)
            boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not boxes:
        raise Unreadable(f"{path}: pin {name} has no shape")
    pin["boxes"] = boxes
    return pin


def read_def(path):
    design = units = die = None
    pins = []
    declared = None
    section = False
    statement = ""
    for line in read_lines(path):
        words = line.split()
        if not section:
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                section = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            statement = statement.strip().rstrip(";")
            if not statement.startswith("- "):
                raise Unreadable(f"{path}: cannot read '{statement[:60]}' in PINS")
            pins.append(read_pin(statement, path))
            statement = ""
    if units is None or die is None or design is None:
        raise Unreadable(f"{path} has no DESIGN, UNITS or DIEAREA line")
    if declared is None:
        raise Unreadable(f"{path} has no PINS section")
    if len(pins) != declared:
        raise Unreadable(f"{path} declares {declared} pins, {len(pins)} were read")
    return {"design": design, "dbu": units, "die": die, "pins": pins}


def place_signal_pins(layout, path):
    x_min, y_min, x_max, y_max = layout["die"]
    edges = collections.defaultdict(list)
    for pin in layout["pins"]:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        layers = sorted({box[0] for box in pin["boxes"]})
        left = min(box[1] for box in pin["boxes"])
        bottom = min(box[2] for box in pin["boxes"])
        right = max(box[3] for box in pin["boxes"])
        top = max(box[4] for box in pin["boxes"])
        touching = [edge for edge, touches in (("west", left <= x_min), ("east", right >= x_max),
                                                ("south", bottom <= y_min), ("north", top >= y_max)) if touches]
        if len(touching) != 1:
            where = "on no edge" if not touching else f"at the corner of the {' and '.join(touching)} edges"
            raise Unreadable(f"{path}: pin {pin['name']} is {where} of the die")
        edge = touching[0]
        along = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
        edges[edge].append({"name": pin["name"], "layer": "/".join(layers), "at": along})
    # North and south are read from west to east, west and east from north to south.
    for edge, pins in edges.items():
        pins.sort(key=lambda pin: pin["at"], reverse=edge in ("west", "east"))
    return edges


def continues(run, pin):
    # A bus runs on while its index steps by one the same way at the same pitch.
    last, this = BUS_BIT.match(run[-1]["name"]), BUS_BIT.match(pin["name"])
    if not last or not this or last.group(1) != this.group(1) or run[-1]["layer"] != pin["layer"]:
        return False
    step = int(this.group(2)) - int(last.group(2))
    if len(run) == 1:
        return abs(step) == 1
    before = BUS_BIT.match(run[-2]["name"])
    gap, last_gap = pin["at"] - run[-1]["at"], run[-1]["at"] - run[-2]["at"]
    return step == int(last.group(2)) - int(before.group(2)) and abs(gap - last_gap) < 1


def pin_runs(pins):
    runs = []
    for pin in pins:
        if runs and continues(runs[-1], pin):
            runs[-1].append(pin)
        else:
            runs.append([pin])
    return runs


def supply_pins(layout, path):
    supplies = []
    for pin in layout["pins"]:
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        layers = sorted({box[0] for box in pin["boxes"]})
        vertical = [box for box in pin["boxes"] if box[4] - box[2] > box[3] - box[1]]
        horizontal = [box for box in pin["boxes"] if box[4] - box[2] <= box[3] - box[1]]
        if len(layers) != 1 or (vertical and horizontal):
            raise Unreadable(f"{path}: supply pin {pin['name']} is not one set of straps on one layer")
        straps = vertical or horizontal
        if vertical:
            centres = sorted((box[1] + box[3]) / 2 for box in straps)
            widths = {box[3] - box[1] for box in straps}
            spans = {(box[2], box[4]) for box in straps}
        else:
            centres = sorted((box[2] + box[4]) / 2 for box in straps)
            widths = {box[4] - box[2] for box in straps}
            spans = {(box[1], box[3]) for box in straps}
        gaps = {round(b - a) for a, b in zip(centres, centres[1:])}
        supplies.append({
            "name": pin["name"], "use": pin["use"], "layer": layers[0], "straps": len(straps),
            "direction": "vertical" if vertical else "horizontal",
            "widths": sorted(widths), "gaps": sorted(gaps), "first": centres[0], "last": centres[-1],
            "spans": sorted(spans),
        })
    if not supplies:
        raise Unreadable(f"{path} has no supply pins")
    return supplies


# CLOCK PLAN RESULTS
def read_clock_plan(folder):
    runs = {}
    for mode, corner in CLOCK_PLAN_RUNS:
        path = pathlib.Path(folder) / f"{mode}_{corner}.txt"
        domains = {}
        verdict = None
        lines = read_lines(path)
        if not lines or lines[0] != f"run {mode} {corner}":
            raise Unreadable(f"{path} does not begin with 'run {mode} {corner}'")
        for number, line in enumerate(lines[1:], start=2):
            domain = DOMAIN_LINE.match(line)
            if domain:
                clock, sinks, least, mean, most = domain.groups()
                domains[clock] = {"sinks": int(sinks), "min": float(least), "mean": float(mean), "max": float(most)}
            elif line.startswith("verdict ") and line.split()[1:] in (["PASS"], ["FAIL"]):
                verdict = line.split()[1]
            elif not line.startswith(OTHER_LINES):
                raise Unreadable(f"{path} line {number} cannot be read: '{line}'")
        if verdict is None:
            raise Unreadable(f"{path} has no verdict line, so its run did not finish")
        if not domains:
            raise Unreadable(f"{path} has no domain lines")
        runs[(mode, corner)] = domains
    clocks = list(runs[CLOCK_PLAN_RUNS[0]])
    for key, domains in runs.items():
        if sorted(domains) != sorted(clocks):
            raise Unreadable(f"the {key[0]} {key[1]} run of the clock plan times {', '.join(sorted(domains))}, "
                             f"not {', '.join(sorted(clocks))}")
    return clocks, runs


# SCAN CHAIN RECORDS
def read_scan_chains(folder):
    chains_path = pathlib.Path(folder) / "scan_chains.txt"
    flops_path = pathlib.Path(folder) / "scan_chain_flops.txt"
    chains = {}
    for number, line in enumerate(read_lines(chains_path), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if (len(words) != 6 or not words[0].isdigit() or not words[4].isdigit() or words[5] not in ("0", "1")
                or words[0] in chains):
            raise Unreadable(f"{chains_path} line {number} cannot be read: '{line}'")
        chains[words[0]] = {"clock": words[1], "scan_in": words[2], "scan_out": words[3],
                            "flops": int(words[4]), "inverting": words[5] == "1"}
    if not chains:
        raise Unreadable(f"{chains_path} records no chain")

    positions = collections.defaultdict(list)
    for number, line in enumerate(read_lines(flops_path), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(maxsplit=2)
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise Unreadable(f"{flops_path} line {number} cannot be read: '{line}'")
        if words[0] not in chains:
            raise Unreadable(f"{flops_path} line {number} names chain {words[0]}, which {chains_path.name} lacks")
        positions[words[0]].append(int(words[1]))
    for chain, record in chains.items():
        found = positions.get(chain, [])
        if found != list(range(len(found))) or len(found) != record["flops"]:
            raise Unreadable(f"chain {chain} has {len(found)} flops in {flops_path.name} "
                             f"(positions in order: {'yes' if found == list(range(len(found))) else 'no'}), "
                             f"{record['flops']} in {chains_path.name}")
    return chains


# TABLES
def list_table(title, header, rows, widths=None):
    text = f".. list-table:: {title}\n   :header-rows: 1\n"
    if widths:
        text += f"   :widths: {' '.join(str(width) for width in widths)}\n"
    text += "\n"
    for cells in [header] + rows:
        text += f"   * - {cells[0]}".rstrip() + "\n"
        for cell in cells[1:]:
            text += f"     - {cell}".rstrip() + "\n"
    return text + "\n"


def literal(name):
    return f"``{name}``"


def marker(name):
    return f".. integration-tables: {name}\n\n"


def pin_tables(edges, layout):
    dbu = layout["dbu"]
    text = marker("pin edges")
    rows = []
    for edge in EDGE_ORDER:
        pins = edges.get(edge, [])
        if not pins:
            rows.append([edge, "", "0", "", ""])
            continue
        gaps = collections.Counter(round(abs(b["at"] - a["at"])) for a, b in zip(pins, pins[1:]))
        pitch = microns(gaps.most_common(1)[0][0], dbu) if gaps else ""
        layers = ", ".join(sorted({pin["layer"] for pin in pins}))
        low, high = sorted((pins[0]["at"], pins[-1]["at"]))
        rows.append([edge, layers, str(len(pins)), pitch, f"{microns(low, dbu)} to {microns(high, dbu)}"])
    text += list_table("Signal pins by edge", ["edge", "layer", "pins", "usual pitch (um)", "span (um)"], rows)

    text += marker("pin order")
    for edge in EDGE_ORDER:
        pins = edges.get(edge, [])
        if not pins:
            continue
        axis = "x from west to east" if edge in ("north", "south") else "y from north to south"
        rows = []
        for run in pin_runs(pins):
            first, last = run[0], run[-1]
            if len(run) == 1:
                rows.append([literal(first["name"]), first["layer"], "1", microns(first["at"], dbu), ""])
            else:
                pitch = microns(abs(run[1]["at"] - run[0]["at"]), dbu)
                rows.append([f"{literal(first['name'])} to {literal(last['name'])}", first["layer"], str(len(run)),
                             f"{microns(first['at'], dbu)} to {microns(last['at'], dbu)}", pitch])
        text += list_table(f"{edge.capitalize()} edge, in order ({axis})",
                           ["pins", "layer", "count", "at (um)", "pitch (um)"], rows, widths=[40, 10, 10, 25, 15])
    return text


def supply_table(supplies, layout):
    dbu = layout["dbu"]
    rows = []
    for supply in supplies:
        across = "x" if supply["direction"] == "vertical" else "y"
        along = "y" if across == "x" else "x"
        spans = "; ".join(f"{microns(low, dbu)} to {microns(high, dbu)}" for low, high in supply["spans"])
        rows.append([
            literal(supply["name"]), supply["layer"], f"{supply['straps']} {supply['direction']}",
            ", ".join(microns(width, dbu) for width in supply["widths"]),
            ", ".join(microns(gap, dbu) for gap in supply["gaps"]),
            f"{across} {microns(supply['first'], dbu)} to {microns(supply['last'], dbu)}",
            f"{along} {spans}",
        ])
    return marker("supply pins") + list_table(
        "Supply pins", ["pin", "layer", "straps", "width (um)", "pitch (um)", "strap centres (um)", "length (um)"],
        rows)


def insertion_table(clocks, runs):
    rows = []
    for clock in clocks:
        for mode in ("func", "shift"):
            slow, fast = runs[(mode, "slow")][clock], runs[(mode, "fast")][clock]
            rows.append([literal(clock), mode, str(slow["sinks"]),
                         f"{slow['min']:.0f} / {slow['mean']:.0f} / {slow['max']:.0f}",
                         f"{fast['min']:.0f} / {fast['mean']:.0f} / {fast['max']:.0f}"])
    return marker("clock insertion") + list_table(
        "Insertion delay from the clock pin",
        ["tree", "mode", "clock pins", "slow min / mean / max (ps)", "fast min / mean / max (ps)"], rows)


def chain_table(chains):
    rows = []
    for chain in sorted(chains, key=int):
        record = chains[chain]
        rows.append([chain, literal(record["clock"]), literal(record["scan_in"]), literal(record["scan_out"]),
                     str(record["flops"]), "yes" if record["inverting"] else "no"])
    total = sum(record["flops"] for record in chains.values())
    return marker("scan chains") + list_table(
        f"Scan chains ({len(chains)} chains, {total} flops)",
        ["chain", "domain", "scan in", "scan out", "flops", "inverts scan_in to scan_out"], rows)


def source_name(path, parts):
    return "/".join(pathlib.Path(path).resolve().parts[-parts:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock-plan", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_path)
        edges = place_signal_pins(layout, arguments.def_path)
        supplies = supply_pins(layout, arguments.def_path)
        clocks, runs = read_clock_plan(arguments.clock_plan)
        chains = read_scan_chains(arguments.reports)
    except (Unreadable, ValueError) as error:
        print(f"integration tables: FAIL {error}")
        return 1

    # CROSS-CHECKS
    pin_names = {pin["name"] for pins in edges.values() for pin in pins}
    for chain, record in sorted(chains.items()):
        for port in (record["scan_in"], record["scan_out"]):
            if port not in pin_names:
                print(f"integration tables: FAIL {port} of chain {chain} is not a pin of the layout")
                return 1
        if record["clock"] not in clocks:
            print(f"integration tables: FAIL chain {chain} is in the {record['clock']} domain, "
                  f"which the clock plan does not time")
            return 1

    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(pathlib.Path(arguments.def_path).stat().st_mtime))
    text = (f".. Generated by scripts/integration_tables.py from {source_name(arguments.def_path, 2)} of {stamp},\n"
            f"   the clock plan results in {source_name(arguments.clock_plan, 2)} and the scan chain records\n"
            f"   {source_name(arguments.reports, 1)}/scan_chains.txt and scan_chain_flops.txt.\n"
            f"   Do not edit. The integration-tables target writes this file anew.\n\n")
    text += pin_tables(edges, layout)
    text += supply_table(supplies, layout)
    text += insertion_table(clocks, runs)
    text += chain_table(chains)
    text += marker("end")

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"integration tables: wrote {out} from {layout['design']}: "
          f"{sum(len(pins) for pins in edges.values())} signal pins, {len(supplies)} supply pins, "
          f"{len(clocks)} clock trees, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
