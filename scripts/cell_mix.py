#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SLVT_LIMIT_PCT = 28.0
HOLD_LIMIT_PCT = 10.0
START_TARGET_PCT = 54.0
START_ROUNDING_PCT = 0.5
HOLD_NAME = re.compile(r"^hold\d+$")          # instances inserted by the hold repair
HOLD_RECORD = re.compile(r"Inserted (\d+) hold buffers")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# LIBRARY CELLS
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind = words[0]
                name = words[1]
                if kind == "MACRO":
                    masters[name] = {"class": None, "width": None, "height": None}
            elif words[0] == "CLASS" and kind == "MACRO" and name:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and name and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
                if kind == "MACRO":
                    masters[name]["width"] = width
                    masters[name]["height"] = height
                else:
                    sites[name] = (width, height)
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    for name, master in masters.items():
        if master["class"] is None or master["width"] is None:
            raise Unreadable(f"LEF gives no class or size for {name}")
    return masters, sites


# PLACED DESIGN
def read_def(path, sites):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = row.groups()
        if site not in sites:
            raise Unreadable(f"{path} has rows of site {site}, which no LEF defines")
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        columns, lines = int(columns), int(lines)
        right = x + (columns - 1) * int(step_x) / dbu + width
        top = y + (lines - 1) * int(step_y) / dbu + height
        rows.append((x, y, right, top))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components, {len(components)} were read")
    return core, components


# FLOW RECORDS
def read_start_utilization(path):
    lines = [line.strip() for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    try:
        if len(lines) != 1:
            raise ValueError
        return float(lines[0])
    except ValueError:
        raise Unreadable(f"{path} holds {lines}, not one percentage")


def read_hold_repairs(log_dirs):
    inserted = 0
    records = 0
    for log_dir in log_dirs:
        logs = sorted(pathlib.Path(log_dir).glob("*.log"))
        if not logs:
            raise Unreadable(f"no flow logs in {log_dir}")
        for log in logs:
            for count in HOLD_RECORD.findall(read_text(log)):
                inserted += int(count)
                records += 1
    if records == 0:
        raise Unreadable(f"no hold repair is recorded in the logs of {', '.join(log_dirs)}")
    return inserted, records


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", required=True, help="start_utilization.txt of the floorplan")
    parser.add_argument("--logs", action="append", required=True, help="folder of the flow's stage logs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []

    def fault(message):
        faults.append(message)
        print(f"cell mix: FAIL {message}")

    try:
        masters, sites = read_lef(arguments.lef)
        core, components = read_def(arguments.def_file, sites)
        start = read_start_utilization(arguments.start)
        repaired, repair_records = read_hold_repairs(arguments.logs)
    except Unreadable as error:
        print(f"cell mix: FAIL {error}")
        return 1

    # CELLS BY KIND
    area = {"logic": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0}
    logic_cells = 0
    by_flavour = {}
    hold_count = 0
    hold_area = 0.0
    hold_masters = set()
    for name, master_name in components:
        master = masters.get(master_name)
        if master is None:
            fault(f"{name} is a {master_name}, which no LEF defines")
            continue
        cell_area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            kind = "macro"
        elif master["class"] == "CORE SPACER":
            kind = "fill"
        elif master["class"] == "CORE WELLTAP":
            kind = "tap"
        elif master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            kind = "logic"
        else:
            fault(f"{name} is a {master_name} of class {master['class']}, which is not counted")
            continue
        area[kind] += cell_area
        if kind != "logic":
            continue
        logic_cells += 1
        vt = flavour(master_name)
        if vt is None:
            fault(f"{name} is a {master_name}, whose threshold voltage is not known")
            continue
        by_flavour[vt] = by_flavour.get(vt, 0) + 1
        if HOLD_NAME.match(name):
            hold_count += 1
            hold_area += cell_area
            hold_masters.add(master_name)

    if logic_cells == 0:
        fault("the layout holds no standard cells")
        return 1

    # THRESHOLD VOLTAGE
    slvt_pct = 100.0 * by_flavour.get("SLVT", 0) / logic_cells
    mix = ", ".join(f"{vt} {count}" for vt, count in sorted(by_flavour.items()))
    print(f"cell mix: {logic_cells} standard cells ({mix}), SLVT {slvt_pct:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%)")
    if slvt_pct > SLVT_LIMIT_PCT:
        fault(f"SLVT is {slvt_pct:.1f}% of the standard cells, over {SLVT_LIMIT_PCT:.0f}%")

    # HOLD BUFFERS
    # Hold buffers are found by the name that the repair gives them. There can
    # be no more of them than the repair logs record, because later steps may
    # remove some but none adds that name.
    hold_pct = 100.0 * hold_area / area["logic"]
    print(f"cell mix: {hold_count} hold buffers ({', '.join(sorted(hold_masters)) or 'none'}), "
          f"{hold_area:.1f} um2, {hold_pct:.2f}% of {area['logic']:.1f} um2 of standard cells (at most {HOLD_LIMIT_PCT:.0f}%)")
    print(f"cell mix: the repair logs record {repaired} hold buffers inserted in {repair_records} steps")
    if hold_count == 0:
        fault("no hold buffer was found by name, so their area cannot be told")
    if hold_count > repaired:
        fault(f"{hold_count} cells carry the hold buffers' name, but the repair inserted only {repaired}")
    if hold_pct > HOLD_LIMIT_PCT:
        fault(f"hold buffers are {hold_pct:.2f}% of the standard-cell area, over {HOLD_LIMIT_PCT:.0f}%")

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    final_pct = 100.0 * (area["logic"] + area["tap"] + area["macro"]) / core_area
    print(f"cell mix: starting utilization {start:.1f}% (planned {START_TARGET_PCT:.0f}%), "
          f"final {final_pct:.1f}% (cells {area['logic']:.0f}, taps {area['tap']:.0f}, "
          f"macros {area['macro']:.0f} um2 in a core of {core_area:.0f} um2)")
    if abs(start - START_TARGET_PCT) >= START_ROUNDING_PCT:
        fault(f"starting utilization is {start:.1f}%, not {START_TARGET_PCT:.0f}%")

    # RESULT
    # One line a figure, read by the clock plan table.
    figures = {
        "standard_cells": logic_cells,
        "slvt_pct": f"{slvt_pct:.2f}",
        "standard_cell_area_um2": f"{area['logic']:.2f}",
        "hold_buffers": hold_count,
        "hold_buffer_area_um2": f"{hold_area:.2f}",
        "hold_buffer_pct": f"{hold_pct:.2f}",
        "start_utilization_pct": f"{start:.2f}",
        "final_utilization_pct": f"{final_pct:.2f}",
        "verdict": "FAIL" if faults else "PASS",
    }
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{key} {value}\n" for key, value in figures.items()))

    if faults:
        print(f"cell mix: FAIL, {len(faults)} faults")
        return 1
    print("cell mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
