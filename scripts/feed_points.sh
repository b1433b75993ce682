#!/usr/bin/env bash
# ==============================================================================
# feed_points.sh : write or compare a level's supply feed points
# ==============================================================================
# feed_points.sh LEVEL DATABASE FILE [--check]
# LEVEL is partition or top. With --check the points are written to a scratch
# file and compared with FILE, and any difference fails.
set -euo pipefail

level=$1
database=$2
target=$3
mode=${4:-write}

[ -f "$database" ] || { echo "feed_points: no database $database" >&2; exit 1; }
output=$target
if [ "$mode" == "--check" ]; then
  [ -f "$target" ] || { echo "feed_points: no committed file $target" >&2; exit 1; }
  output=$(mktemp)
  trap 'rm -f "$output"' EXIT
fi

FEED_LEVEL=$level FEED_DB=$database FEED_OUT=$output \
  openroad -no_init -no_splash -exit scripts/feed_points.tcl

if [ "$mode" == "--check" ]; then
  if ! diff -q <(grep -v '^#' "$target") <(grep -v '^#' "$output") > /dev/null; then
    echo "feed_points: $target differs from the feed points of $database" >&2
    exit 1
  fi
  echo "feed_points: $target agrees with $database"
fi
