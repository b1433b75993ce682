#!/usr/bin/env bash
# ============================================================================
# run_activity.sh : build and run the activity testbench
# ============================================================================

set -u
cd "$(dirname "$0")/.."

RUNS=(
  "+test=steps"
  "+test=stream"
)

BENCH_FILES=(
  tb/tb_stream_sender.sv
  tb/tb_result_checker.sv
  tb/tb_port_monitor.sv
  tb/activity_probes.sv
  tb/activity_tb.sv
)

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

PERIOD_NS=8.000
RUN_SECONDS=120
JOBS=2
LANES=1
BUILD=build/activity
PATCHES=()
BAD=0

usage() {
  echo "usage: tb/run_activity.sh [-j JOBS] [-l LANES] [-o BUILD_DIR] [--patch FILE] [--bad]"
  echo "--patch runs on a copy of rtl/ with FILE applied; --bad does so for every"
  echo "patch in tests/cases/activity_bad/ and passes only if each one is rejected."
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    -j) JOBS="$2"; shift 2 ;;
    -l) LANES="$2"; shift 2 ;;
    -o) BUILD="$2"; shift 2 ;;
    --patch) PATCHES+=("$2"); shift 2 ;;
    --bad) BAD=1; shift ;;
    *) usage ;;
  esac
done

for tool in verilator python3 patch timeout; do
  command -v "$tool" > /dev/null || { echo "run_activity: $tool is not installed" >&2; exit 2; }
done
[ -f design.json ] || { echo "run_activity: design.json not found" >&2; exit 2; }

SRAM_DIR="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_DIR="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MODEL_FILES=(
  "$CELL_DIR/sg13g2_udp.v"
  "$CELL_DIR/sg13g2_stdcell.v"
  "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# ----------------------------------------------------------------------------
# Build and run one source tree
# ----------------------------------------------------------------------------

# Prints one line a run and returns the number of failed runs, or 100 when the
# bench could not be built.
bench() {
  local dir=$1
  local patch_file=$2
  local rtl=rtl

  rm -rf "$dir"
  mkdir -p "$dir"
  if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || { echo "run_activity: patch $patch_file not found" >&2; return 100; }
    rtl="$dir/rtl"
    cp -r rtl "$rtl"
    if ! patch -s -p1 -d "$dir" < "$patch_file" > "$dir/patch.log" 2>&1; then
      echo "run_activity: $patch_file does not apply to rtl/, see $dir/patch.log" >&2
      return 100
    fi
  fi

  # Design files in the order of design.json, each taken once
  local rtl_files
  mapfile -t rtl_files < <(RTL="$rtl" python3 - <<'EOF'
import glob, json, os
seen = []
for pattern in json.load(open("design.json"))["files"]:
    for name in sorted(glob.glob(pattern)) or [pattern]:
        if name not in seen:
            seen.append(name)
rtl = os.environ["RTL"]
print("\n".join(rtl + name[3:] if name.startswith("rtl/") else name for name in seen))
EOF
)
  local f
  for f in "${rtl_files[@]}" "${MODEL_FILES[@]}" "${BENCH_FILES[@]}"; do
    [ -f "$f" ] || { echo "run_activity: missing source $f" >&2; return 100; }
  done

  local start=$SECONDS
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps -j "$JOBS" -DFLIM_LANES="$LANES" \
      --top-module activity_tb -Mdir "$dir/obj" \
      "${rtl_files[@]}" "${MODEL_FILES[@]}" "${BENCH_FILES[@]}" \
      > "$dir/build.log" 2>&1; then
    grep -m 10 '%Error' "$dir/build.log" >&2
    echo "run_activity: build failed, see $dir/build.log" >&2
    return 100
  fi
  echo "build done in $((SECONDS - start)) s"

  local failed=0
  local args name log code last verdict took
  for args in "${RUNS[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$dir/$name.log"
    start=$EPOCHREALTIME
    # shellcheck disable=SC2086
    timeout "$RUN_SECONDS" "$dir/obj/Vactivity_tb" $args "+period_ns=$PERIOD_NS" > "$log" 2>&1
    code=$?
    took=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    verdict=PASS
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      verdict=FAIL
      failed=$((failed + 1))
    fi
    printf "%-4s  %-16s %6s s\n" "$verdict" "$name" "$took"
    if [ "$verdict" = FAIL ]; then
      grep -m 8 'BENCH FAIL\|%Error' "$log" | sed 's/^/      /'
      [ $code -ne 0 ] && echo "      exit code $code"
    fi
  done
  return $failed
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if [ $BAD -eq 1 ]; then
  PATCHES=(tests/cases/activity_bad/*.patch)
  accepted=0
  for patch_file in "${PATCHES[@]}"; do
    name=$(basename "$patch_file" .patch)
    echo "== $name"
    bench "$BUILD/bad/$name" "$patch_file"
    code=$?
    if [ $code -eq 100 ]; then
      echo "ERROR  $name: the bench did not run"
      accepted=$((accepted + 1))
    elif [ $code -eq 0 ]; then
      echo "ACCEPTED  $name: every run passed on the bad input"
      accepted=$((accepted + 1))
    else
      echo "REJECTED  $name: $code of ${#RUNS[@]} runs failed"
    fi
  done
  if [ $accepted -ne 0 ]; then
    echo "run_activity: $accepted of ${#PATCHES[@]} bad inputs not rejected"
    exit 1
  fi
  echo "run_activity: all ${#PATCHES[@]} bad inputs rejected"
  exit 0
fi

if [ ${#PATCHES[@]} -gt 1 ]; then
  usage
fi
bench "$BUILD" "${PATCHES[0]:-}"
code=$?
if [ $code -ne 0 ]; then
  echo "run_activity: failed"
  exit 1
fi
echo "run_activity: every run passed"
