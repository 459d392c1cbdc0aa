#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LOOP = re.compile(r"^u_write_buffer\.u_admission\.(u_occupancy\.|wb_room)")
BANK_PINS = {"addr_in": "addr", "wd_in": "data", "we_in": "enable", "ce_in": "enable"}
COVERED_INPUTS = {"bl", "axi", "pn", "cfg"}   # families with a pass of their own
PASS_CLASSES = {
    "bl_in": "bl_* inputs into blender port flops",
    "bank_read": "Bank read into registers",
    "regfile_read": "Register file read into registers",
    "loop": "Occupancy loop, register to register within it",
    "axi_in": "axi_* inputs",
    "pn_in": "pn_* inputs",
    "cfg_in": "cfg_* inputs",
}
UNITS = "Register to register, clk_core"

Path = collections.namedtuple("Path", "source side role path_delay slack start end start_clock end_clock "
                                      "start_cell end_cell detail")
Detail = collections.namedtuple("Detail", "kind launch capture data stages slvt lvt cells")


class Run:
    def __init__(self, path):
        self.path = path
        self.facts = {}
        self.clocks = {}
        self.paths = []
        self.arrivals = collections.defaultdict(list)
        self.worst = {}
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "run":
                    self.facts[fields[1]] = fields[2]
                elif kind == "clock":
                    self.clocks[fields[1]] = float(fields[2])
                elif kind == "path":
                    detail = None
                    if len(fields) > 12:
                        launch_kind, launch, capture, data, stages, slvt, lvt, cells = fields[12:20]
                        detail = Detail(launch_kind, float(launch), float(capture), float(data), int(stages),
                                        int(slvt), int(lvt), cells)
                    self.paths.append(Path(fields[1], fields[2], fields[3], fields[4] == "1", float(fields[5]),
                                           *fields[6:12], detail))
                elif kind == "arrival" and fields[3] and fields[4]:
                    self.arrivals[fields[1]].append((float(fields[3]), float(fields[4])))
                elif kind == "mean_clock_arrival":
                    self.facts["mean_clock_arrival"] = float(fields[2])
                elif kind == "worst":
                    self.worst[fields[1]] = float(fields[2])

    def label(self):
        return f"{self.path} (clk_core {self.clocks['clk_core']:g} ps, {self.facts['sdc']})"


# CLASSES
def instance(pin):
    return pin.rsplit("/", 1)[0]


def unit(pin):
    return instance(pin).split(".", 1)[0]


def family(port):
    return port.split("_", 1)[0] if "_" in port else port


def is_macro(cell):
    return cell.startswith("fake")


def register_pair(path):
    return path.role in ("setup", "hold") and not path.path_delay \
        and path.start_clock == "clk_core" and path.end_clock == "clk_core" \
        and path.end_cell != "port" and not is_macro(path.end_cell) and not is_macro(path.start_cell) \
        and path.end.rsplit("/", 1)[-1] != "SI" and not LOOP.match(instance(path.end))


def path_class(path):
    if path.source in PASS_CLASSES:
        return PASS_CLASSES[path.source]
    if path.source == "unit":
        return UNITS if register_pair(path) else None
    end_pin = path.end.rsplit("/", 1)[-1]
    if path.end_cell == "port":
        if path.end == "bl_ready":
            return "bl_ready output"
        return f"{family(path.end)}_* outputs"
    if path.role in ("recovery", "removal"):
        return "Reset inputs (rst_*_n)" if path.start_cell == "port" else "Reset release at asynchronous pins"
    if path.path_delay and path.start_clock != path.end_clock:
        return f"Crossing {path.start_clock} to {path.end_clock}"
    if path.start_cell == "port":
        if family(path.start) in COVERED_INPUTS:
            return None
        return f"{family(path.start)}_* inputs"
    if is_macro(path.start_cell):
        return None
    if path.end_cell.startswith("fakeram_256x128"):
        bus = end_pin.split("[", 1)[0]
        return f"Registers into bank {BANK_PINS.get(bus, bus)} pins"
    if is_macro(path.end_cell):
        return "Registers into register file pins"
    if end_pin == "SI":
        return f"Scan chain into SI pins, {path.end_clock}"
    if LOOP.match(instance(path.end)):
        return "Occupancy loop (free, margin, effective, addend, wb_room)"
    if path.end_clock != "clk_core" or path.start_clock != "clk_core":
        return f"Register to register, {path.end_clock}"
    return None


def unit_pair(path):
    return f"{unit(path.start)} to {unit(path.end)}"


def group(run, side):
    classes = collections.defaultdict(list)
    pairs = collections.defaultdict(list)
    for path in run.paths:
        if path.side != side:
            continue
        name = path_class(path)
        if name is None:
            continue
        classes[name].append(path)
        if name == UNITS:
            pairs[unit_pair(path)].append(path)
    return classes, pairs


def summary(paths):
    worst = {}
    for path in paths:
        worst[path.end] = min(worst.get(path.end, float("inf")), path.slack)
    failing = sum(1 for slack in worst.values() if slack < 0)
    return len(worst), failing, min(worst.values()), sum(slack for slack in worst.values() if slack < 0)


# TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def slack_text(value):
    return "-" if value is None else f"{value:.2f}"


def compare(grade, release, side, names, by_unit=False):
    rows = []
    grade_groups = group(grade, side)[by_unit]
    release_groups = group(release, side)[by_unit]
    for name in names:
        endpoints, failing, worst, total = summary(grade_groups[name])
        before = summary(release_groups[name])[2] if release_groups.get(name) else None
        shift = "-" if before is None else f"{worst - before:+.2f}"
        rows.append([name, endpoints, failing, f"{total:.1f}", slack_text(worst), slack_text(before), shift])
    return rows


def class_order(groups):
    fixed = ["bl_ready output", PASS_CLASSES["bl_in"], PASS_CLASSES["bank_read"],
             "Registers into bank addr pins", "Registers into bank data pins", "Registers into bank enable pins",
             "Occupancy loop (free, margin, effective, addend, wb_room)", PASS_CLASSES["loop"], UNITS]
    return [name for name in fixed if name in groups] + sorted(name for name in groups if name not in fixed)


def worst_paths(paths, count):
    seen = set()
    found = []
    for path in sorted(paths, key=lambda path: path.slack):
        if path.end in seen or path.detail is None:
            continue
        seen.add(path.end)
        found.append(path)
        if len(found) == count:
            break
    return found


def path_rows(paths):
    rows = []
    for path in paths:
        detail = path.detail
        launch = f"{detail.launch:.1f}" + (" (input)" if detail.kind == "input" else "")
        share = f"{detail.slvt}/{detail.stages}" if detail.stages else "-"
        rows.append([f"{path.slack:.2f}", path.start, path.end, launch, f"{detail.capture:.1f}",
                     f"{detail.data:.1f}", detail.stages, share])
    return rows


def arrival_rows(run):
    rows = []
    names = ["main", "blender_ports", "banks"]
    for name in names + sorted(set(run.arrivals) - set(names)):
        pins = run.arrivals.get(name)
        if not pins:
            continue
        middle = [(early + late) / 2 for early, late in pins]
        late = [late for _, late in pins]
        rows.append([name, len(pins), f"{sum(middle) / len(middle):.1f}", f"{sum(late) / len(late):.1f}",
                     f"{min(late):.1f}", f"{max(late):.1f}"])
    return rows


def endpoint_shift(first, second, side):
    def worst(run):
        found = {}
        for path in run.paths:
            if path.source == "all" and path.side == side:
                found[path.end] = min(found.get(path.end, float("inf")), path.slack)
        return found
    one, two = worst(first), worst(second)
    common = one.keys() & two.keys()
    changed = [end for end in common if abs(one[end] - two[end]) > 0.005]
    largest = max((abs(one[end] - two[end]) for end in common), default=0.0)
    return len(common), len(one.keys() ^ two.keys()), len(changed), largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="setup session with the grade's constraints")
    parser.add_argument("--release", required=True, help="setup session with the release's constraints")
    parser.add_argument("--grade-hold", required=True, help="hold session with the grade's constraints")
    parser.add_argument("--release-hold", required=True, help="hold session with the release's constraints")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    grade, release = Run(options.grade), Run(options.release)
    grade_hold, release_hold = Run(options.grade_hold), Run(options.release_hold)
    header = ["Class", "Endpoints", "Failing", "TNS", "Worst", "Worst before", "Shift"]
    text = []

    text.append("RUNS")
    for label, run in (("setup, grade", grade), ("setup, release", release),
                       ("hold, grade", grade_hold), ("hold, release", release_hold)):
        text.append(f"{label}: {run.label()}, {run.facts['spef']}")
        text.append(f"  worst setup {run.worst['max']:.2f} ps, worst hold {run.worst['min']:.2f} ps")
    text.append("")
    text.append("Slacks are in ps. Failing counts endpoints with negative slack at the grade, TNS adds their worst")
    text.append("slacks, and Worst before is the same class with the release constraints.")

    setup_groups, setup_pairs = group(grade, "max")
    names = class_order(setup_groups)
    text += ["", "SETUP BY CLASS", table(header, compare(grade, release, "max", names))]

    pairs = sorted(setup_pairs, key=lambda name: summary(setup_pairs[name])[2])
    text += ["", f"SETUP BY UNIT ({UNITS})", table(["Start unit to end unit"] + header[1:],
                                                  compare(grade, release, "max", pairs, by_unit=True))]

    text += ["", "WORST PATHS OF FAILING CLASSES",
             "Launch is the late clock arrival at the launching pin, or the input's arrival with its external",
             "delay. Capture is the early clock arrival at the capturing pin. Data runs from launch to the",
             "endpoint. SLVT counts the cells on the data path, the launching register included."]
    for name, paths in [(name, setup_groups[name]) for name in names if name != UNITS] + \
                       [(name, setup_pairs[name]) for name in pairs]:
        if summary(paths)[1] == 0:
            continue
        rows = path_rows(worst_paths(paths, options.paths))
        text += ["", name, table(["Slack", "Start", "End", "Launch", "Capture", "Data", "Stages", "SLVT"], rows)]

    hold_groups = group(grade_hold, "min")[0]
    text += ["", "HOLD BY CLASS", table(header, compare(grade_hold, release_hold, "min", class_order(hold_groups)))]
    for label, first, second, side in (("hold at the hold corner", grade_hold, release_hold, "min"),
                                       ("hold at the setup corner", grade, release, "min"),
                                       ("setup at the hold corner", grade_hold, release_hold, "max")):
        common, unmatched, changed, largest = endpoint_shift(first, second, side)
        text.append(f"{label}: {common} endpoints in both, {unmatched} in one only, {changed} changed,"
                    f" largest change {largest:.2f} ps")

    text += ["", "CLOCK ARRIVAL AT THE SETUP CORNER",
             "Middle is the mean of early and late rising arrival at each clk_core clock pin, as the port budgets",
             "measure it. Late is the setup view.",
             table(["Group", "Pins", "Middle", "Late mean", "Late min", "Late max"], arrival_rows(grade))]
    if "mean_clock_arrival" in grade.facts:
        text.append(f"mean_clock_arrival clk_core: {grade.facts['mean_clock_arrival']:.2f}")

    with open(options.output, "w") as stream:
        stream.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
