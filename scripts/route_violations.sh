#!/bin/sh
# Compares the detailed router's violation counts in two reports. Exits 1
# when the second report holds more than the first or either can't be read.
set -u
count() {
  [ -r "$1" ] || { echo "route violations: cannot read $1" >&2; exit 1; }
  grep -c '^violation type:' "$1" || true
}
before=$(count "$1") || exit 1
after=$(count "$2") || exit 1
echo "route violations: $before in $1, $after in $2"
[ "$after" -le "$before" ] || { echo "route violations: $2 has more than $1"; exit 1; }
