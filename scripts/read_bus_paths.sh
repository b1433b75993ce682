#!/usr/bin/env bash
# ==============================================================================
# read_bus_paths.sh : worst SRAM read paths of one level
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/read_bus_paths.sh [--level partition|top] [--db ODB] [--sdc FILE] [--views PREFIX]
                                 [--kit DIR] [--stages 1|2|3] [--out DIR] [--estimate]

Reports the worst setup path at the slow corner through the A_DOUT pins of
every SRAM macro of one level, and the worst paths of the stages behind it
(the data-out registers onward), from a database and the slow SPEF that the
flow wrote beside it (NAME_slow.spef). The partition's defaults are
build/fit_partition/6_final.odb and its func SDC. The top reads the partition
as its Liberty views (--views gives the prefix of PREFIX_slow.lib).
--estimate times a placed database with placement parasitics instead and
marks the excerpt as an estimate. The script fails if a routed database has
no SPEF, or if a macro has no constrained path.
EOF
}

level=partition
database=""
sdc=""
views=build/fit_partition/views/fit_partition
kit=build/kit
stages=3
out=build/read_bus
estimate=0

while [ $# -gt 0 ]; do
  case $1 in
    --level)     level=$2; shift ;;
    --db)        database=$2; shift ;;
    --sdc)       sdc=$2; shift ;;
    --views)     views=$2; shift ;;
    --kit)       kit=$2; shift ;;
    --stages)    stages=$2; shift ;;
    --out)       out=$2; shift ;;
    --estimate)  estimate=1 ;;
    -h|--help)   usage; exit 0 ;;
    *)           usage; exit 2 ;;
  esac
  shift
done

fail() {
  echo "FAIL  read-bus paths $level: $1"
  exit 1
}

case $level in
  partition) design=fit_partition; blocks="" ;;
  top)       design=flim_fitter;   blocks=$views ;;
  *)         fail "unknown level $level" ;;
esac
[ -n "$database" ] || database=build/$design/6_final.odb
[ -n "$sdc" ] || sdc=flow/sdc/${design}_func.sdc
case $stages in
  1|2|3) ;;
  *) fail "--stages $stages is not 1, 2 or 3" ;;
esac

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$database" "$sdc"; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -z "$blocks" ] || [ -f "${blocks}_slow.lib" ] || fail "${blocks}_slow.lib is missing"
[ -d "$kit" ] || fail "kit copy $kit is missing"
spef=${database%.odb}_slow.spef
[ $estimate -eq 1 ] || [ -f "$spef" ] || fail "$spef is missing (a routed database needs its SPEF, a placed one --estimate)"

mkdir -p "$out"
excerpt=$out/read_bus_$design.txt
full=$out/read_bus_${design}_stages.rpt
log=$out/read_bus_$design.log
rm -f "$excerpt" "$full" "$log"

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
READ_BUS_DB=$database READ_BUS_SDC=$sdc READ_BUS_ESTIMATE=$estimate READ_BUS_STAGES=$stages \
  READ_BUS_EXCERPT=$excerpt READ_BUS_FULL=$full KIT=$kit \
  MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist BLOCKS=$blocks \
  timeout 3600 openroad -no_init -no_splash -exit -threads 2 scripts/read_bus_paths.tcl > "$log" 2>&1
status=$?

grep "^FAIL" "$log" && fail "see $log"
case $status in
  0)   ;;
  124) fail "openroad timed out, see $log" ;;
  *)   fail "openroad ended with status $status, last lines of $log: $(tail -n 3 "$log" | tr '\n' ' ')" ;;
esac
grep -q "^DONE " "$log" || fail "no DONE line in $log"
[ -f "$excerpt" ] || fail "$excerpt was not written"

# The summary must hold every stage of every macro with a slack
result=$(grep -E '^result: [0-9]+ macros, [0-9]+ stages, worst slack -?[0-9.]+ ns ' "$excerpt")
[ -n "$result" ] || fail "no result line in $excerpt"
macros=$(echo "$result" | awk '{print $2}')
rows=$(sed -n '/^summary$/,/^$/p' "$excerpt" | grep -c -E '^  [^ ]+ +(access|bus|next) +-?[0-9]+\.[0-9]{3}  ')
reports=$(grep -c -E '^\[[^ ]+\] access$' "$excerpt")
[ "$rows" -eq $((macros * stages)) ] || fail "$rows summary rows for $macros macros of $stages stages in $excerpt"
[ "$reports" -eq "$macros" ] || fail "$reports path reports for $macros macros in $excerpt"
slacks=$(grep -c -E '^ +-?[0-9]+\.[0-9]+ +slack \((MET|VIOLATED)\)$' "$excerpt")
[ "$slacks" -eq "$macros" ] || fail "$slacks slack lines in the path reports of $macros macros in $excerpt"

sed -n '/^summary$/,/^$/p' "$excerpt"
echo "$result"
if [ $estimate -eq 1 ]; then
  echo "ESTIMATE  read-bus paths $level: placement parasitics, $excerpt"
else
  echo "DONE  read-bus paths $level: $excerpt"
fi
