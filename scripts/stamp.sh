#!/usr/bin/env bash
# ==============================================================================
# stamp.sh : content hash stamp for make
# ==============================================================================
# Each input is a file, hashed by its content, or a NAME=VALUE setting. The
# stamp is rewritten only when that list changes, so a target that depends on
# it is remade when content changes and not when a date does.
set -euo pipefail

stamp=$1
shift

listing=$(
  for input in "$@"; do
    if [ -f "$input" ]; then
      sha256sum "$input"
    elif [[ $input == *=* ]]; then
      printf '%s  setting\n' "$input"
    else
      echo "stamp: input $input is missing" >&2
      exit 1
    fi
  done
)

if [ -f "$stamp" ] && [ "$listing" == "$(cat "$stamp")" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$listing" > "$stamp"
