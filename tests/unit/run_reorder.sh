#!/usr/bin/env bash
# ============================================================================
# run_reorder.sh : reorder buffer against its reference copy
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/reorder}
SEED=${SEED:-1}
BREAK=0

fail() {
  echo "run_reorder: $*" >&2
  echo "reorder: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --break) BREAK=1; shift ;;
    --seed)  SEED=${2:?}; shift 2 ;;
    --out)   BUILD=${2:?}; shift 2 ;;
    -h|--help)
      echo "usage: $0 [--break] [--seed N] [--out DIR]"
      echo "--break removes the same-cycle write bypass from a copy of the design,"
      echo "and the run must then fail."
      exit 0 ;;
    *) fail "unknown option $1" ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in verilator iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

mkdir -p "$BUILD"
DESIGN=$ROOT/rtl/reorder_buf.sv

# The broken copy reads the head's ready flag and the slot two ahead without
# the write of the same cycle. Both lines must be found, or the run fails.
if [ "$BREAK" -eq 1 ]; then
  DESIGN=$BUILD/reorder_buf_broken.sv
  sed -e 's/^\( *head_ready <= \)(write_valid && (write_tag == next_head)) ? (write_lap == next_lap) : next_ready;/\1next_ready;/' \
      -e '/^ *if (write_valid && (write_tag == after_head)) after_ready = /d' \
      "$ROOT/rtl/reorder_buf.sv" > "$DESIGN"
  removed=$(diff "$ROOT/rtl/reorder_buf.sv" "$DESIGN" | grep -c '^<' || true)
  [ "$removed" -eq 2 ] || fail "break patch changed $removed lines, 2 expected"
  echo "run_reorder: same-cycle bypass removed in $DESIGN"
fi

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SOURCES=(
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$ROOT/rtl/flim_pkg.sv"
  "$ROOT/rtl/sram_512x64.sv"
  "$DESIGN"
  "$ROOT/tests/unit/reorder_reference.sv"
  "$ROOT/tests/unit/reorder_tb.sv"
)
for source in "${SOURCES[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# The kit's macro model carries specify blocks and unused timing nets that
# Verilator only warns about.
WAIVERS=(-Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-UNDRIVEN -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM)

# ----------------------------------------------------------------------------
# Verdict of one run
# ----------------------------------------------------------------------------
failed=0

judge() {
  local name=$1 status=$2 log=$3
  cat "$log"
  if [ "$status" -ne 0 ] || grep -q "REORDER FAIL" "$log" \
      || [ "$(grep -v -e '^- ' -e '\$finish called' "$log" | tail -n 1)" != "REORDER PASS" ]; then
    echo "reorder: $name FAIL"
    failed=$((failed + 1))
  else
    echo "reorder: $name PASS"
  fi
}

# ----------------------------------------------------------------------------
# Verilator, two-state
# ----------------------------------------------------------------------------
name=verilator
rm -rf "${BUILD:?}/$name"

if ! timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps \
    +define+FUNCTIONAL "${WAIVERS[@]}" \
    --top-module reorder_tb -Mdir "$BUILD/$name" "${SOURCES[@]}" \
    > "$BUILD/$name.build.log" 2>&1; then
  tail -n 30 "$BUILD/$name.build.log" >&2
  echo "reorder: $name build failed"
  failed=$((failed + 1))
else
  status=0
  timeout 600 "$BUILD/$name/Vreorder_tb" +seed="$SEED" +verilator+seed+"$SEED" \
    +verilator+rand+reset+2 > "$BUILD/$name.log" 2>&1 || status=$?
  judge "$name" "$status" "$BUILD/$name.log"
fi

# ----------------------------------------------------------------------------
# Icarus, four-state
# ----------------------------------------------------------------------------
name=icarus

if ! timeout 900 iverilog -g2012 -DFUNCTIONAL -s reorder_tb \
    -o "$BUILD/$name.vvp" "${SOURCES[@]}" > "$BUILD/$name.build.log" 2>&1; then
  tail -n 30 "$BUILD/$name.build.log" >&2
  echo "reorder: $name build failed"
  failed=$((failed + 1))
else
  status=0
  timeout 900 vvp -n "$BUILD/$name.vvp" +seed="$SEED" > "$BUILD/$name.log" 2>&1 || status=$?
  judge "$name" "$status" "$BUILD/$name.log"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
[ "$failed" -eq 0 ] || fail "$failed run(s) failed"
echo "reorder: PASS"
