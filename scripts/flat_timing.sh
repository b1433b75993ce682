#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh : flat timing of flim_fitter in each mode and corner
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [--no-spef] [--mode func|shift] [--corner slow|fast]
                              [--period-scale F] [--top-db ODB] [--partition-db ODB] [--out DIR]

Times flim_fitter with every partition copy as a netlist. By default the final
databases of both levels are read with the SPEF that the flow wrote beside
each. --no-spef reads the placed databases instead, with placement parasitics
and ideal clocks, and marks the result as an estimate. --period-scale below 1
shortens every clock period.
EOF
}

modes=()
corners=()
estimate=0
scale=1.0
top_db=""
partition_db=""
out=build/targets/flat

while [ $# -gt 0 ]; do
  case $1 in
    --no-spef)       estimate=1 ;;
    --mode)          modes+=("$2"); shift ;;
    --corner)        corners+=("$2"); shift ;;
    --period-scale)  scale=$2; shift ;;
    --top-db)        top_db=$2; shift ;;
    --partition-db)  partition_db=$2; shift ;;
    --out)           out=$2; shift ;;
    -h|--help)       usage; exit 0 ;;
    *)               usage; exit 2 ;;
  esac
  shift
done
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)

fail() {
  echo "FAIL  $1"
  echo "flat timing: did not run"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for tool in openroad sta timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
python3 -c "import sys; sys.exit(not 0 < float('$scale') <= 1)" 2> /dev/null \
  || fail "--period-scale $scale is not in (0, 1]"

stage=6_final
[ $estimate -eq 1 ] && stage=3_place
[ -n "$top_db" ] || top_db=build/flim_fitter/$stage.odb
[ -n "$partition_db" ] || partition_db=build/fit_partition/$stage.odb
for database in "$top_db" "$partition_db"; do
  [ -f "$database" ] || fail "$database is missing"
done

# The flow writes NAME.spef or one NAME_CORNER.spef per corner beside the database.
flow_spef() {
  local stem=${1%.odb} corner=$2
  local found
  found=$(ls "${stem}_${corner}"*.spef 2> /dev/null | head -1)
  [ -n "$found" ] || { [ -f "$stem.spef" ] && found=$stem.spef; }
  echo "$found"
}

mkdir -p "$out"
for level in top partition; do
  rm -f "$out/$level.v" "$out/$level.spef" "$out/${level}_"*.spef "$out/${level}_netlist.log"
done
for mode in func shift; do
  rm -f "$out/${mode}_"*.log "$out/${mode}_"*.rpt
done

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
for level in top partition; do
  database=$top_db
  [ $level = partition ] && database=$partition_db
  spefs=""
  if [ $estimate -eq 0 ]; then
    for corner in "${corners[@]}"; do
      spef=$(flow_spef "$database" "$corner")
      [ -n "$spef" ] || fail "no SPEF beside $database for the $corner corner"
      spefs="$spefs $corner $spef"
    done
  fi
  FLAT_STEP=netlist FLAT_DB=$database FLAT_OUT=$out/$level FLAT_ESTIMATE=$estimate FLAT_SPEFS="$spefs" \
    timeout 1800 openroad -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/${level}_netlist.log" 2>&1
  grep "^NETLIST" "$out/${level}_netlist.log" \
    || fail "no $level netlist from $database, see $out/${level}_netlist.log"
done

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
sessions=0
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    log=$out/${mode}_$corner.log
    FLAT_STEP=timing FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$out/top FLAT_PARTITION=$out/partition \
      FLAT_ESTIMATE=$estimate FLAT_PERIOD_SCALE=$scale FLAT_REPORTS=$out \
      timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    sessions=$((sessions + 1))
    echo "---- $mode $corner"
    grep -E "^(ESTIMATE|PASS|FAIL|NOTE) " "$log"
    if ! grep -q "^flat timing $mode $corner" "$log"; then
      echo "FAIL  session ended early, last lines of $log:"
      tail -n 5 "$log" | sed 's/^/      /'
      status=1
    fi
    [ $status -eq 0 ] || failed=$((failed + 1))
  done
done

echo
kind=extracted
[ $estimate -eq 1 ] && kind="estimate, placed netlists"
echo "flat timing ($kind): $sessions sessions, $failed failed"
[ $failed -eq 0 ]
