#!/usr/bin/env bash
# ==============================================================================
# strict_antenna.sh : the kit's antenna deck in a stricter reading, on a GDS
# ==============================================================================
# The kit's antenna.drc sets a net's diode flag when a diode joins the net at
# any layer, so a gate whose ratio breaks the rule on Metal2 to Metal4 passes
# when a diode joins only through a higher metal. sign-off's antenna item reads
# OpenROAD's check_antennas, which sees neither the metal inside an SRAM nor the
# gates inside a hardened partition. This copy of the deck counts a diode only
# on the layers from which metal joins it, and takes no relief for diodes, as
# the kit's rule without a protection diode does (Ant.b, 200).
#
# The copy is written at run time into OUT_DIR from the kit's deck, with three
# edits, each of which must match once:
#   - the diode flag is always 0;
#   - each layer's evaluation also reads the diode layer;
#   - a layer's ratio counts as 0 where a diode of over 0.16 um2 has joined.
# scripts/antenna_markers.py then judges the report.
#
# Usage: strict_antenna.sh GDS TOPCELL OUT_DIR [THREADS]
# At the top (13.4 mm2) the deck takes over half an hour.
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR [THREADS]" >&2
  exit 2
fi
gds=$1
topcell=$2
out=$3
threads=${4:-4}
here=$(cd "$(dirname "$0")" && pwd)

: "${PDK_ROOT:?PDK_ROOT is not set}"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$decks/antenna.drc
for file in "$gds" "$kit_deck"; do
  [ -f "$file" ] || { echo "FAIL  $file is missing"; exit 1; }
done
command -v klayout > /dev/null || { echo "FAIL  klayout is not on PATH"; exit 1; }

# KLayout takes a relative report path from the layout's folder: make both absolute.
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck=$out/strict_antenna.drc
report=$out/antenna.lyrdb
rm -f "$deck" "$report"

# Each edit must match exactly once in the kit's deck.
edits=(
  "area(d) > 0.16 ? 1 : 0"
  "{ var =>"
  "area(#{var})"
)
for edit in "${edits[@]}"; do
  matches=$(grep -cF -- "$edit" "$kit_deck" || true)
  if [ "$matches" != 1 ]; then
    echo "FAIL  the kit's antenna deck holds '$edit' $matches times, not once"
    exit 1
  fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$kit_deck" > "$deck"
if [ "$(diff "$kit_deck" "$deck" | grep -c '^>')" != 4 ]; then
  echo "FAIL  the stricter deck differs from the kit's on other than four lines"
  exit 1
fi

started=$SECONDS
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
     -rd threads="$threads" > "$out/klayout.log" 2>&1; then
  echo "FAIL  klayout stopped (log $out/klayout.log):"
  tail -5 "$out/klayout.log"
  exit 1
fi
echo "deck ran in $((SECONDS - started)) s on $gds ($topcell)"
python3 "$here/antenna_markers.py" "$report" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
