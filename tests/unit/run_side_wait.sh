#!/usr/bin/env bash
# ============================================================================
# run_side_wait.sh : lane waits for a full side in a bench run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

TEST=${1:-workload}
BUILD=build/side_wait
mkdir -p "$BUILD"

fail() {
  echo "side_wait: $*"
  echo "side_wait: FAIL"
  exit 1
}

for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# ----------------------------------------------------------------------------
# Sources, as the bench takes them
# ----------------------------------------------------------------------------
mapfile -t RTL_FILES < <(python3 - <<'PY'
import glob, json
seen = []
for pattern in json.load(open("design.json"))["files"]:
    for name in sorted(glob.glob(pattern)) or [pattern]:
        if name not in seen:
            seen.append(name)
print("\n".join(seen))
PY
)
mapfile -t BENCH_FILES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#RTL_FILES[@]} -gt 0 ] && [ ${#BENCH_FILES[@]} -gt 0 ] || fail "design.json lists no files"

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
MODEL_FILES=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# ----------------------------------------------------------------------------
# Workload at each LANES value
# ----------------------------------------------------------------------------
status=0
for lanes in 1 2; do
  dir=$BUILD/obj_lanes$lanes
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    -DFLIM_LANES="$lanes" --top-module flim_fitter_tb -Mdir "$dir" \
    "${RTL_FILES[@]}" "${MODEL_FILES[@]}" tests/unit/side_wait_monitor.sv "${BENCH_FILES[@]}" \
    > "$BUILD/build_lanes$lanes.log" 2>&1 || fail "build LANES=$lanes failed, see $BUILD/build_lanes$lanes.log"

  log=$BUILD/${TEST}_lanes$lanes.log
  timeout 300 "$dir/Vflim_fitter_tb" +test="$TEST" +period_ns=8.000 > "$log" 2>&1
  grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "$TEST LANES=$lanes did not pass, see $log"

  lines=$(grep -c "^SIDE_WAIT" "$log")
  [ "$lines" -eq $((4 * lanes)) ] || fail "LANES=$lanes: $lines lane reports, expected $((4 * lanes))"
  grep "^SIDE_WAIT" "$log" | sed "s/^/LANES=$lanes /"

  # Every lane must take more than one side, or the figure says nothing.
  if grep "^SIDE_WAIT" "$log" | awk '$6 < 2 { bad = 1 } END { exit !bad }'; then
    fail "LANES=$lanes: a lane took fewer than two sides"
  fi

  # Only the steady state counts: the stream's last side of each partition is
  # closed by the idle timeout after the stream ends.
  waited=$(grep "^SIDE_WAIT" "$log" | awk '{ sum += $8 } END { print sum + 0 }')
  echo "LANES=$lanes lane cycles waiting for a full side: $waited"
  [ "$waited" -eq 0 ] || status=1
done

[ $status -eq 0 ] || fail "a lane waited for a full side"
echo "side_wait: PASS"
