#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench with Verilator and run it
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

RUNS_LANES1=(
  "+test=workload"
  "+test=mixed"
  "+test=config"
  "+test=tail"
  "+test=errors"
  "+test=corner"
  "+test=credit"
  "+test=stall"
  "+test=reset_core +seed=2 +verilator+rand+reset+2"
  "+test=reset_rx +seed=3 +verilator+rand+reset+2"
  "+test=reset_both +seed=4 +verilator+rand+reset+2"
  "+test=min_count +verilator+rand+reset+2"
)

RUNS_LANES2=(
  "+test=workload"
  "+test=mixed"
  "+test=min_count +verilator+rand+reset+2"
)

BENCH_FILES=(
  tb/tb_stream_sender.sv
  tb/tb_result_checker.sv
  tb/tb_port_monitor.sv
  tb/activity_checks.sv
  tb/flim_fitter_tb.sv
)

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

PERIOD_NS=8.000
RUN_SECONDS=300
JOBS=4
LANES_LIST="1 2"
BUILD=build/tb
RTL_DIR=rtl
SELECT=()

while [ $# -gt 0 ]; do
  case "$1" in
    -j) JOBS="$2"; shift 2 ;;
    -l) LANES_LIST="$2"; shift 2 ;;
    -o) BUILD="$2"; shift 2 ;;
    -r) RTL_DIR="$2"; shift 2 ;;
    -h|--help)
      echo "usage: tb/run_bench.sh [-j JOBS] [-l LANES] [-o BUILD_DIR] [-r RTL_DIR] [TEST ...]"
      echo "TEST selects runs by +test name; with none every run is made."
      echo "BUILD_DIR defaults to build/tb. RTL_DIR takes the place of rtl/ in the"
      echo "design files, for a modified copy of the sources."
      exit 0 ;;
    *) SELECT+=("$1"); shift ;;
  esac
done

mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design files follow design.json, expanded in its order with each file
# taken once, so the build sees the same list as sign-off.
if [ ! -f design.json ]; then
  echo "run_bench: design.json not found" >&2
  exit 2
fi
mapfile -t RTL_FILES < <(RTL_DIR="$RTL_DIR" python3 - <<'EOF'
import glob, json, os
seen = []
for pattern in json.load(open("design.json"))["files"]:
    for name in sorted(glob.glob(pattern)) or [pattern]:
        if name not in seen:
            seen.append(name)
rtl = os.environ["RTL_DIR"].rstrip("/")
print("\n".join(rtl + name[3:] if name.startswith("rtl/") else name for name in seen))
EOF
)

SRAM_DIR="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_DIR="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MODEL_FILES=(
  "$CELL_DIR/sg13g2_udp.v"
  "$CELL_DIR/sg13g2_stdcell.v"
  "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

for f in "${RTL_FILES[@]}" "${MODEL_FILES[@]}" "${BENCH_FILES[@]}"; do
  if [ ! -f "$f" ]; then
    echo "run_bench: missing source $f" >&2
    exit 2
  fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

build() {
  local lanes=$1
  local dir="$BUILD/obj_lanes$lanes"
  local start=$SECONDS
  echo "build LANES=$lanes"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps -j "$JOBS" \
      -DFLIM_LANES="$lanes" \
      --top-module flim_fitter_tb -Mdir "$dir" \
      "${RTL_FILES[@]}" "${MODEL_FILES[@]}" "${BENCH_FILES[@]}" \
      > "$BUILD/build_lanes$lanes.log" 2>&1; then
    grep -m 20 '%Error' "$BUILD/build_lanes$lanes.log" >&2
    echo "run_bench: build LANES=$lanes failed, see $BUILD/build_lanes$lanes.log" >&2
    return 1
  fi
  echo "build LANES=$lanes done in $((SECONDS - start)) s"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Run names follow sign-off: "+test=a +seed=2" becomes "test=a,seed=2".
run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

# Pass rule: exit code 0, last bench line BENCH PASS, and no BENCH FAIL,
# Verilator error or failed assertion anywhere in the output.
run_one() {
  local lanes=$1
  local args=$2
  local name
  name=$(run_name "$args")
  local log="$BUILD/lanes$lanes.$name.log"
  local start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" "$BUILD/obj_lanes$lanes/Vflim_fitter_tb" $args "+period_ns=$PERIOD_NS" > "$log" 2>&1
  local code=$?
  local took
  took=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  local verdict=PASS
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=FAIL
  fi
  local figure
  figure=$(grep -h '^FIGURE \(dark_[a-z]*_\)\?lane_cycles_per_pixel' "$log" | awk '{printf " %s %s", $2, $3}')
  {
    printf "%-4s  LANES=%s  %-56s %6s s%s\n" "$verdict" "$lanes" "$name" "$took" "$figure"
    if [ "$verdict" = FAIL ]; then
      grep -m 6 'BENCH FAIL\|%Error\|Assertion failed\|expected\|received' "$log" | sed 's/^/      /'
      [ $code -ne 0 ] && echo "      exit code $code"
    fi
  } > "$log.summary"
  [ "$verdict" = PASS ]
}

selected() {
  local args=$1
  [ ${#SELECT[@]} -eq 0 ] && return 0
  for pick in "${SELECT[@]}"; do
    case "$args" in *"+test=$pick"|*"+test=$pick "*) return 0 ;; esac
  done
  return 1
}

failures=0
for lanes in $LANES_LIST; do
  if [ "$lanes" = 1 ]; then
    runs=("${RUNS_LANES1[@]}")
  else
    runs=("${RUNS_LANES2[@]}")
  fi
  chosen=()
  for args in "${runs[@]}"; do
    selected "$args" && chosen+=("$args")
  done
  [ ${#chosen[@]} -eq 0 ] && continue
  for args in "${chosen[@]}"; do
    rm -f "$BUILD/lanes$lanes.$(run_name "$args").log"*
  done

  if ! build "$lanes"; then
    failures=$((failures + ${#chosen[@]}))
    continue
  fi

  wall=$SECONDS
  export -f run_one run_name
  export BUILD PERIOD_NS RUN_SECONDS
  printf '%s\n' "${chosen[@]}" | xargs -P "$JOBS" -I{} bash -c "run_one $lanes '{}'"
  failed=0
  for args in "${chosen[@]}"; do
    summary="$BUILD/lanes$lanes.$(run_name "$args").log.summary"
    if [ -f "$summary" ]; then
      cat "$summary"
      grep -q '^PASS' "$summary" || failed=$((failed + 1))
    else
      echo "FAIL  LANES=$lanes  $args: no result"
      failed=$((failed + 1))
    fi
  done
  failures=$((failures + failed))
  echo "LANES=$lanes: ${#chosen[@]} runs, $failed failed, $((SECONDS - wall)) s wall time"
done

if [ $failures -ne 0 ]; then
  echo "run_bench: $failures runs failed"
  exit 1
fi
echo "run_bench: every run passed"
