#!/usr/bin/env bash
# ==============================================================================
# exception_report.sh : timing exceptions against same-clock register paths
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/exception_report.sh [--mode NAME] [--sdc FILE]... [--netlist FILE] [--top NAME]
                                   [--views PREFIX] [--kit DIR] [--corner slow|typ|fast] [--out DIR] [--list]

Lists the endpoints that each timing exception of one mode covers, and fails
if any exception covers a path between two registers on the same clock, or if
the report cannot be made. The defaults are the func mode and the final top
netlist, with the partition read as its Liberty views (--views gives the path
prefix of PREFIX_CORNER.lib). The SDC files are read in the order given, and
the first defaults to flow/sdc/flim_fitter_MODE.sdc. --list makes the report
without judging it, for a test mode whose case analysis cuts functional paths
on purpose.
EOF
}

mode=func
sdcs=()
netlist=build/flim_fitter/6_final.v
top=flim_fitter
views=build/fit_partition/views/fit_partition
kit=build/kit
corner=slow
out=build/exceptions
judge=1

while [ $# -gt 0 ]; do
  case $1 in
    --mode)     mode=$2; shift ;;
    --sdc)      sdcs+=("$2"); shift ;;
    --netlist)  netlist=$2; shift ;;
    --top)      top=$2; shift ;;
    --views)    views=$2; shift ;;
    --kit)      kit=$2; shift ;;
    --corner)   corner=$2; shift ;;
    --out)      out=$2; shift ;;
    --list)     judge=0 ;;
    -h|--help)  usage; exit 0 ;;
    *)          usage; exit 2 ;;
  esac
  shift
done
[ ${#sdcs[@]} -gt 0 ] || sdcs=("flow/sdc/flim_fitter_$mode.sdc")

fail() {
  echo "FAIL  exception report $mode: $1"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for tool in sta timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "${sdcs[@]}" "${views}_$corner.lib"; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -d "$kit" ] || fail "kit copy $kit is missing"

mkdir -p "$out"
report=$out/$mode.rpt
rm -f "$report"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
EXCEPTION_MODE=$mode EXCEPTION_NETLIST=$netlist EXCEPTION_TOP=$top EXCEPTION_SDC="${sdcs[*]}" \
  EXCEPTION_BLOCKS=$views EXCEPTION_CORNER=$corner KIT=$kit \
  timeout 1800 sta -no_init -no_splash -exit scripts/exception_report.tcl > "$report" 2>&1
status=$?

grep "^FAIL" "$report" && fail "see $report"
case $status in
  0|1) ;;
  124) fail "sta timed out, see $report" ;;
  *)   fail "sta ended with status $status, last lines of $report: $(tail -n 3 "$report" | tr '\n' ' ')" ;;
esac

# Every line must be one the script writes
patterns=(
  '^$'
  '^exception report, mode [^ ]+$'
  '^  (netlist|liberty|parasitics|constraints|clocks|note) +[^ ]'
  '^\[[0-9]+\] [^ ]'
  '^    (source|reason|cut|endpoints|kind|dead ends|example|same clock) +[^ ]'
  '^summary$'
  '^  \[[0-9]+\] +[^ ]'
  '^result: [0-9]+ exceptions, [0-9]+ cover a same-clock register path$'
)
unparsed=$(grep -n -v -E "$(IFS='|'; echo "${patterns[*]}")" "$report" | head -n 3)
[ -z "$unparsed" ] || fail "unparsed lines in $report: $unparsed"

result=$(grep -E '^result: ' "$report")
[ -n "$result" ] || fail "no result line in $report"
exceptions=$(echo "$result" | awk '{print $2}')
covering=$(echo "$result" | awk '{print $4}')
blocks=$(grep -c -E '^\[[0-9]+\] ' "$report")
verdicts=$(grep -c -E '^    same clock ' "$report")
covered=$(grep -E '^    same clock ' "$report" | grep -v -c -E '^    same clock +none$')
[ "$blocks" -eq "$exceptions" ] && [ "$verdicts" -eq "$exceptions" ] \
  || fail "$exceptions exceptions in the result line, but $blocks listed and $verdicts judged in $report"
[ "$covered" -eq "$covering" ] || fail "$covering covering in the result line, but $covered listed in $report"
[ $status -eq $((covering > 0)) ] || fail "sta status $status does not match the result line"

sed -n '/^summary$/,$p' "$report"
echo
if [ $judge -eq 0 ]; then
  echo "LISTED  exception report $mode: $exceptions exceptions, $covering cover a path between registers on one clock, not judged ($report)"
  exit 0
fi
if [ "$covering" -gt 0 ]; then
  awk '/^\[[0-9]+\] / { command = $0 } /^    same clock / && !/ none$/ { print "      " command; print "      " $0 }' "$report"
  fail "$covering of $exceptions exceptions cover a path between registers on one clock, see $report"
fi
echo "PASS  exception report $mode: $exceptions exceptions, none covers a path between registers on one clock ($report)"
