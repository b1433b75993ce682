#!/usr/bin/env bash
# ============================================================================
# run_bank.sh : bank and partition control regression, one and two lanes
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
BUILD=$ROOT/build/part
SEED=${SEED:-1}
LANE_COUNTS=${LANE_COUNTS:-"1 2"}

fail() {
  echo "run_bank: $*" >&2
  echo "bank: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in verilator iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SOURCES=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$ROOT/rtl/flim_pkg.sv"
  "$ROOT/rtl/clock_gate.sv"
  "$ROOT/rtl/sram_512x64.sv"
  "$ROOT/rtl/bank_ctrl.sv"
  "$ROOT/rtl/part_ctrl.sv"
  "$ROOT/tests/unit/bank_tb.sv"
)
for source in "${SOURCES[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done
mkdir -p "$BUILD"

# The kit's cell models carry specify blocks and unused timing nets that
# Verilator only warns about.
WAIVERS=(-Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-UNDRIVEN -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM)

# ----------------------------------------------------------------------------
# Verdict of one run
# ----------------------------------------------------------------------------
failed=0

judge() {
  local name=$1 status=$2 log=$3
  cat "$log"
  if [ "$status" -ne 0 ] || grep -q "BANK FAIL" "$log" \
      || [ "$(grep -v -e '^- ' -e '\$finish called' "$log" | tail -n 1)" != "BANK PASS" ]; then
    echo "bank: $name FAIL"
    failed=$((failed + 1))
  else
    echo "bank: $name PASS"
  fi
}

# ----------------------------------------------------------------------------
# Verilator, two-state
# ----------------------------------------------------------------------------
for lanes in $LANE_COUNTS; do
  name=verilator_lanes$lanes
  rm -rf "$BUILD/$name"

  if ! timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps \
      -DFLIM_LANES="$lanes" +define+FUNCTIONAL "${WAIVERS[@]}" \
      --top-module bank_tb -Mdir "$BUILD/$name" "${SOURCES[@]}" \
      > "$BUILD/$name.build.log" 2>&1; then
    tail -n 30 "$BUILD/$name.build.log" >&2
    echo "bank: $name build failed"
    failed=$((failed + 1))
    continue
  fi

  status=0
  timeout 600 "$BUILD/$name/Vbank_tb" +seed="$SEED" +verilator+seed+"$SEED" \
    +verilator+rand+reset+2 > "$BUILD/$name.log" 2>&1 || status=$?
  judge "$name" "$status" "$BUILD/$name.log"
done

# ----------------------------------------------------------------------------
# Icarus, four-state
# ----------------------------------------------------------------------------
for lanes in $LANE_COUNTS; do
  name=icarus_lanes$lanes

  if ! timeout 900 iverilog -g2012 -DFUNCTIONAL -DFLIM_LANES="$lanes" -s bank_tb \
      -o "$BUILD/$name.vvp" "${SOURCES[@]}" > "$BUILD/$name.build.log" 2>&1; then
    tail -n 30 "$BUILD/$name.build.log" >&2
    echo "bank: $name build failed"
    failed=$((failed + 1))
    continue
  fi

  status=0
  timeout 600 vvp -n "$BUILD/$name.vvp" +seed="$SEED" > "$BUILD/$name.log" 2>&1 || status=$?
  judge "$name" "$status" "$BUILD/$name.log"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
[ "$failed" -eq 0 ] || fail "$failed run(s) failed"
echo "bank: PASS"
