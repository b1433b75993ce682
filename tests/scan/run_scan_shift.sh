#!/usr/bin/env bash
# ==============================================================================
# run_scan_shift.sh : scan shift simulation of a placed or routed level
# ==============================================================================
set -uo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$ROOT"

usage() {
  echo "usage: $0 [--break] partition [PARTITION_DB]"
  echo "       $0 [--break] top [TOP_DB [PARTITION_DB]]"
  exit 2
}

# A check that cannot run prints ERROR and never a FAIL line, so that a
# must-fail step can tell a crash from a rejected netlist.
error() {
  echo "ERROR $*"
  echo "SCAN SHIFT DID NOT RUN"
  exit 2
}

break_chain=0
if [ "${1:-}" = "--break" ]; then
  break_chain=1
  shift
fi
level=${1:-}
case "$level" in
  partition)
    part_db=${2:-build/fit_partition/3_place.odb}
    top_db=""
    broken_index=0
    ;;
  top)
    top_db=${2:-build/flim_fitter/3_place.odb}
    part_db=${3:-build/fit_partition/3_place.odb}
    broken_index=8
    ;;
  *)
    usage
    ;;
esac

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in openroad yosys verilator timeout; do
  command -v "$tool" > /dev/null || error "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || error "PDK_ROOT is not set"

export KIT=${KIT:-build/kit}
SRAM=RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_LIBERTY=$KIT/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PART_VIEWS=build/fit_partition/views/fit_partition

for file in "$part_db" ${top_db:+"$top_db"} "$CELL_LIBERTY" \
    "$SRAM_MODELS/$SRAM.v" "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || error "missing $file"
done
if [ -n "$top_db" ]; then
  [ -f "$PART_VIEWS.lef" ] || error "missing $PART_VIEWS.lef"
fi

work=build/dft2/scan/$level
[ $break_chain -eq 1 ] && work=${work}_broken
rm -rf "$work"
mkdir -p "$work/partition"
echo "level $level, partition database $part_db${top_db:+, top database $top_db}"

# ------------------------------------------------------------------------------
# Netlists and chain trace
# ------------------------------------------------------------------------------
# The partition is always traced in its own database, and at the top its
# netlist stands in for the abstract of each copy.
trace() {
  local name=$1
  shift
  if ! env "$@" MACROS=$SRAM timeout 600 openroad -no_init -no_splash -exit \
      tests/scan/scan_netlist.tcl > "$work/$name.log" 2>&1; then
    if grep -q "^FAIL " "$work/$name.log"; then
      grep -E "^(FAIL|broken|fit_partition|flim_fitter)" "$work/$name.log"
      echo "SCAN SHIFT FAIL: netlist check"
      exit 1
    fi
    tail -n 20 "$work/$name.log"
    error "OpenROAD stopped on $name"
  fi
  grep -E "^(broken|fit_partition:|flim_fitter:)" "$work/$name.log"
}

part_break=""
top_break=""
if [ $break_chain -eq 1 ]; then
  if [ -n "$top_db" ]; then
    top_break=$broken_index
  else
    part_break=$broken_index
  fi
fi

trace partition SCAN_DB="$part_db" SCAN_OUT="$work/partition" SCAN_BREAK="$part_break"
netlists=("$work/partition/fit_partition.v")
chains=$work/partition
if [ -n "$part_break" ]; then
  netlists=("$work/partition/fit_partition_broken.v")
fi

if [ -n "$top_db" ]; then
  mkdir -p "$work/top"
  trace top SCAN_DB="$top_db" SCAN_OUT="$work/top" SCAN_BREAK="$top_break" \
    SCAN_BLOCK_CHAINS="$work/partition/chains.txt" BLOCKS=$PART_VIEWS
  chains=$work/top
  if [ -n "$top_break" ]; then
    netlists+=("$work/top/flim_fitter_broken.v")
  else
    netlists+=("$work/top/flim_fitter.v")
  fi
fi
cat "$chains/chains.txt"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
yosys -q -p "read_liberty -ignore_miss_func $CELL_LIBERTY; write_verilog -noattr $work/cells.v" \
  > "$work/yosys.log" 2>&1 || error "yosys could not model the cells (see $work/yosys.log)"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
defines=(-DFUNCTIONAL)
[ -n "$top_db" ] && defines+=(-DSCAN_TOP)

sources=("$work/cells.v" tests/scan/scan_cells.sv
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM_MODELS/$SRAM.v"
  "${netlists[@]}" tests/scan/scan_shift_tb.sv)

# Verilator is two-state, so unknowns start as random values and show up as
# wrong bits. SIM=icarus runs the same bench four-state, about five times slower.
started=$SECONDS
case "${SIM:-verilator}" in
  verilator)
    timeout 1200 verilator --binary --timing -j 2 -O1 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      -Wno-LATCH -Wno-COMBDLY --x-assign unique --x-initial unique \
      "${defines[@]}" -I"$chains" --Mdir "$work/obj" --top-module scan_shift_tb -o scan_shift \
      "${sources[@]}" > "$work/build.log" 2>&1 \
      || { tail -n 20 "$work/build.log"; error "verilator build failed"; }
    run=("$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7)
    ;;
  icarus)
    command -v iverilog > /dev/null && command -v vvp > /dev/null || error "iverilog is not installed"
    timeout 600 iverilog -g2012 "${defines[@]}" -I"$chains" -s scan_shift_tb -o "$work/scan_shift.vvp" \
      "${sources[@]}" > "$work/build.log" 2>&1 \
      || { tail -n 20 "$work/build.log"; error "iverilog build failed"; }
    run=(vvp -n "$work/scan_shift.vvp")
    ;;
  *)
    error "SIM must be verilator or icarus"
    ;;
esac
echo "build $((SECONDS - started)) s"

started=$SECONDS
timeout 3600 "${run[@]}" > "$work/sim.log" 2>&1
status=$?
echo "simulation $((SECONDS - started)) s"
grep -v -e '^- ' -e 'finish called' "$work/sim.log"

if grep -q "^FAIL " "$work/sim.log"; then
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
  error "simulation stopped with status $status"
fi
gates="partition $(awk '{print $NF}' "$work/partition/gates.txt")"
[ -n "$top_db" ] && gates="$gates, top $(awk '{print $NF}' "$work/top/gates.txt")"
echo "clock gates: $gates, every SCE on scan_en"
