#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description of the patched copy")
parser.add_argument("root", help="folder of the patched copy, from the project root")
arguments = parser.parse_args()

try:
    with open(arguments.design) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"eco design: FAIL cannot read {arguments.design}: {error}")


def moved(path):
    return f"{arguments.root.rstrip('/')}/{path}"


# SOURCES
# Only the files of the copy move. The specification, flow and constraints
# are the project's own.
for key in ("files", "inc"):
    design[key] = [moved(path) for path in design.get(key) or []]
bench = design.get("bench") or {}
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key) or []]
if design.get("model"):
    design["model"] = moved(design["model"])

if not design["files"]:
    sys.exit("eco design: FAIL the patched copy names no RTL files")
missing = [path for path in design["files"] + bench["files"] if not os.path.isfile(path)]
if missing:
    sys.exit(f"eco design: FAIL missing in the patched copy: {' '.join(missing)}")
json.dump(design, sys.stdout, indent=2)
print()
