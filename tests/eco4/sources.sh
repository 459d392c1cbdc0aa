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
  [ -f "$patch" ] || { echo "eco4: $patch missing"; exit 1; }
  patch -s -p1 --no-backup-if-mismatch -d "$out" < "$patch" || { echo "eco4: $patch does not apply"; exit 1; }
done
