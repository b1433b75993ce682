#!/usr/bin/env bash
# ==============================================================================
# run_reset_x.sh : four-state reset simulation of one level in Icarus
# ==============================================================================
set -uo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$ROOT"

usage() {
  echo "usage: $0 [--break] partition|top"
  exit 2
}

# A check that cannot run prints ERROR and never a FAIL line, so that a
# must-fail step can tell a crash from a rejected design.
error() {
  echo "ERROR $*"
  echo "RESET X DID NOT RUN"
  exit 2
}

break_reset=0
if [ "${1:-}" = "--break" ]; then
  break_reset=1
  shift
fi

# Level, file list and the register that the broken copy leaves without reset
case "${1:-}" in
  partition)
    level=partition
    list=designs/fit_partition.json
    broken_file=rtl/part_ctrl.sv
    broken_line="bw_side_free <= 2'b11;"
    defines=()
    ;;
  top)
    level=top
    list=design.json
    broken_file=rtl/res_out.sv
    broken_line="count     <= '0;"
    defines=(-DRESET_TOP)
    ;;
  *)
    usage
    ;;
esac

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || error "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || error "PDK_ROOT is not set"

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
MODELS=("$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
for file in "${MODELS[@]}" "$list" tests/reset/reset_x_tb.sv; do
  [ -f "$file" ] || error "missing $file"
done

work=build/dft2/reset/$level
[ $break_reset -eq 1 ] && work=${work}_broken
rm -rf "$work"
mkdir -p "$work"

# The level's own file list, with every package moved ahead of its users,
# because Icarus reads each file once in the order given.
mapfile -t sources < <(python3 - "$list" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
files = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
files = list(dict.fromkeys(files))
packages = [name for name in files if name.endswith("_pkg.sv")]
print("\n".join(packages + [name for name in files if name not in packages]))
EOF
)
[ ${#sources[@]} -gt 0 ] || error "no sources in $list"
mapfile -t list_defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("defines") or []))' "$list")
for define in "${list_defines[@]}"; do
  [ -n "$define" ] && defines+=("-D$define")
done

# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------
if [ $break_reset -eq 1 ]; then
  copy=$work/$(basename "$broken_file")
  matches=$(grep -cF -- "$broken_line" "$broken_file")
  [ "$matches" = "1" ] || error "$broken_file holds '$broken_line' $matches times, expected once"
  grep -vF -- "$broken_line" "$broken_file" > "$copy"
  echo "broken copy: $broken_file without '$broken_line' in its reset branch"
  for index in "${!sources[@]}"; do
    [ "${sources[$index]}" = "$broken_file" ] && sources[$index]=$copy
  done
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# The kit's cell models only serve the clock gate, and their timing checks
# draw many messages from Icarus, kept in the log.
started=$SECONDS
timeout 600 iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s reset_x_tb -o "$work/reset_x.vvp" \
  "${MODELS[@]}" "${sources[@]}" tests/reset/reset_x_tb.sv > "$work/build.log" 2>&1 \
  || { grep -v "sorry:" "$work/build.log" | tail -n 20; error "iverilog build failed"; }
echo "build $((SECONDS - started)) s"

started=$SECONDS
timeout 900 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
echo "simulation $((SECONDS - started)) s"
grep -v -e "finish called" "$work/sim.log"

if grep -q "^FAIL " "$work/sim.log"; then
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^RESET X PASS" "$work/sim.log"; then
  error "simulation stopped with status $status"
fi
