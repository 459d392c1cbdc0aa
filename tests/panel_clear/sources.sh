#!/bin/sh
# Usage: sources.sh OUT PATCH...
set -eu

out=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model models design.json "$out/"
for patch in "$@"; do
  [ -f "$patch" ] || { echo "panel_clear: $patch missing"; exit 1; }
  patch -s -p1 --no-backup-if-mismatch -d "$out" < "$patch" || { echo "panel_clear: $patch does not apply"; exit 1; }
done
