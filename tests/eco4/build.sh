#!/bin/sh
# Usage: build.sh SRC OUT [FILE...]
set -eu

src=$1
out=$2
shift 2
jobs=${ECO4_JOBS:-4}
[ "$jobs" -le 4 ] || jobs=4
root=$(cd "$(dirname "$0")/../.." && pwd)

command -v verilator > /dev/null || { echo "eco4: FAIL (verilator not on PATH)"; exit 1; }
[ -f "$src/design.json" ] || { echo "eco4: FAIL ($src/design.json missing)"; exit 1; }

files=$(python3 - "$src" <<'PY'
import json, os, sys
src = sys.argv[1]
d = json.load(open(os.path.join(src, "design.json")))
b = d["bench"]
print(" ".join(os.path.join(src, f) for f in d["files"] + b["files"]))
print(" ".join("-I" + os.path.join(src, i) for i in b.get("inc") or []))
print(b["top"])
PY
)
sources=$(echo "$files" | sed -n 1p)
includes=$(echo "$files" | sed -n 2p)
top=$(echo "$files" | sed -n 3p)

mkdir -p "$out"
rm -rf "$out/obj"
if ! { verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
         -j "$jobs" -Mdir "$out/obj" --prefix Vbench --top-module "$top" -o bench $includes \
         "$root/tests/unit/kit_cells.sv" $sources "$@" &&
       make -C "$out/obj" -f "$root/tests/lockstep/bench_build.mk" -j "$jobs" Vbench__pch.h.fast.gch Vbench__pch.h.slow.gch &&
       make -C "$out/obj" -f "$root/tests/lockstep/bench_build.mk" -j "$jobs"; } > "$out/build.log" 2>&1; then
  echo "eco4: FAIL (no build, see $out/build.log)"
  exit 1
fi
[ -x "$out/obj/bench" ] || { echo "eco4: FAIL (no $out/obj/bench)"; exit 1; }
