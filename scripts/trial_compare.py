#!/usr/bin/env python3
"""Compare two flow variants stage by stage from the flow's metrics files.

Reads <logs>/<variant>/<stage>.json for each stage named and prints, for
each variant, the wire length, setup and hold slack, hold buffers and cell
count that the stage reports, and the overflowing gcell edges from the
global route log. A missing file or figure is an error, not a blank.
"""
import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = {
    "3_3_place_gp": [("globalplace__route__wirelength__estimated", "HPWL um"),
                     ("globalplace__timing__setup__ws", "setup ps")],
    "3_5_place_dp": [("detailedplace__route__wirelength__estimated", "wire estimate um"),
                     ("detailedplace__timing__setup__ws", "setup ps")],
    "5_1_grt": [("globalroute__global_route__wirelength", "global route wire um"),
                ("globalroute__timing__setup__ws", "setup ps"),
                ("globalroute__timing__hold__ws", "hold ps"),
                ("globalroute__design__instance__count__hold_buffer", "hold buffers"),
                ("globalroute__design__instance__count", "cells")],
}


def overflow(log):
    text = log.read_text()
    rows = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.M)
    if not rows:
        raise SystemExit(f"trial compare: no overflow total in {log}")
    return int(rows[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder holding one folder per variant")
    parser.add_argument("variants", nargs=2)
    args = parser.parse_args()
    logs = Path(args.logs)
    table = []
    for stage, figures in FIGURES.items():
        for key, label in figures:
            row = [f"{stage} {label}"]
            for variant in args.variants:
                path = logs / variant / f"{stage}.json"
                if not path.is_file():
                    raise SystemExit(f"trial compare: no {path}")
                data = json.loads(path.read_text())
                if key not in data:
                    raise SystemExit(f"trial compare: no {key} in {path}")
                row.append(f"{data[key]:.1f}" if isinstance(data[key], float) else str(data[key]))
            table.append(row)
    table.append(["5_1_grt overflowing gcell edges"] +
                 [str(overflow(logs / v / "5_1_grt.log")) for v in args.variants])
    width = max(len(r[0]) for r in table)
    print(f"{'figure':{width}s}  " + "  ".join(f"{v:>12s}" for v in args.variants))
    for row in table:
        print(f"{row[0]:{width}s}  " + "  ".join(f"{c:>12s}" for c in row[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
