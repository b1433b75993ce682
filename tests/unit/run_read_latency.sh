#!/usr/bin/env bash
# ==============================================================================
# run_read_latency.sh : bank read latency on the RTL or a partition netlist
# ==============================================================================
set -uo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$ROOT"

LIMIT=4

usage() {
  echo "usage: $0 rtl [--lanes N] [--patch FILE] [--out DIR] [--seed N]"
  echo "       $0 netlist [--run NAME] [--out DIR] [--seed N] [NETLIST]"
  exit 2
}

# A run that cannot measure prints ERROR and no READ_LATENCY line.
error() {
  echo "ERROR $*"
  echo "read latency: not measured"
  exit 2
}

source=${1:-}
[ "$source" = rtl ] || [ "$source" = netlist ] || usage
shift

lanes=1
patch_file=""
run=""
out=build/hand/bankmap/latency
seed=1
netlist=build/fit_partition/6_final.v
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=${2:?}; shift 2 ;;
    --patch) patch_file=${2:?}; shift 2 ;;
    --run)   run=${2:?}; shift 2 ;;
    --out)   out=${2:?}; shift 2 ;;
    --seed)  seed=${2:?}; shift 2 ;;
    -*)      usage ;;
    *)       netlist=$1; shift ;;
  esac
done
if [ "$source" = netlist ] && [ -n "$patch_file" ]; then
  usage
fi
case "$lanes" in 1|2) ;; *) error "LANES must be 1 or 2" ;; esac

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
tools=(verilator python3 timeout)
[ "$source" = netlist ] && tools+=(yosys)
[ -n "$patch_file" ] && tools+=(patch)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || error "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || error "PDK_ROOT is not set"

KIT=${KIT:-build/kit}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_LIBERTY=$KIT/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RTL=(flim_pkg fit_tables_pkg clock_gate sram_512x64 bank_ctrl part_ctrl div_unit log_unit exp_unit
     recip_unit lane_datapath fit_lane update_unit fit_partition)

sram_models=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
cell_models=("$CELL_MODELS/sg13g2_udp.v" "$CELL_MODELS/sg13g2_stdcell.v")
rtl_files=()
for module in "${RTL[@]}"; do
  rtl_files+=("rtl/$module.sv")
done

inputs=("${sram_models[@]}" tests/unit/read_latency_tb.sv)
if [ "$source" = rtl ]; then
  inputs+=("${cell_models[@]}" "${rtl_files[@]}" ${patch_file:+"$patch_file"})
else
  inputs+=("$netlist" "$CELL_LIBERTY" tests/unit/read_latency_cells.sv rtl/flim_pkg.sv)
fi
for file in "${inputs[@]}"; do
  [ -f "$file" ] || error "missing $file"
done

# Run name
if [ "$source" = rtl ]; then
  commit=$(git log -1 --format=%h -- rtl 2> /dev/null) || commit=""
  [ -n "$commit" ] || error "no commit of rtl/ found"
  [ -z "$(git status --porcelain -- rtl 2> /dev/null)" ] || commit="$commit+changes"
  run=${run:-$commit}
  [ -n "$patch_file" ] && run="$run+$(basename "$patch_file")"
  tag=rtl_lanes$lanes
  [ -n "$patch_file" ] && tag=${tag}_$(basename "$patch_file" .patch)
else
  run=${run:-$(basename "$netlist")}
  tag=netlist_$run
fi
work=$out/$tag
log=$out/$tag.log
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Sources and probes
# ------------------------------------------------------------------------------
if [ "$source" = rtl ]; then
  # The bad input is a patch, applied to a copy of rtl/.
  if [ -n "$patch_file" ]; then
    mkdir -p "$work/rtl"
    cp rtl/*.sv "$work/rtl/"
    patch -s -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
      || { cat "$work/patch.log"; error "$patch_file does not apply to rtl/"; }
    rtl_files=("${rtl_files[@]/#/$work/}")
  fi
  sources=("${sram_models[@]}" "${cell_models[@]}" "${rtl_files[@]}" tests/unit/read_latency_tb.sv)

  {
    for ((l = 0; l < lanes; l++)); do
      echo "assign probe_valid[$l]  = dut.rd_valid[$l];"
      echo "assign probe_side[$l]   = dut.rd_side[$l];"
      echo "assign probe_record[$l] = dut.rd_record[$l];"
      echo "assign probe_word[$l]   = dut.rd_word[$l];"
      echo "assign probe_data[$l]   = dut.rd_data[$l];"
    done
    for m in 0 1 2 3; do
      echo "assign probe_addr[$m] = dut.u_bank_ctrl.g_side_regs[$((m / 2))].g_half_regs[$((m % 2))].addr_q;"
    done
    echo "localparam logic [63:0] DATA_MASK = '1;"
  } > "$work/read_latency_probes.svh"
  data_bits=64
else
  # Each probe is the Q pin of the flop that carries the RTL name, or else a
  # net of that name. Data bits that synthesis merged into other flops are
  # masked, and any other missing probe stops the run.
  python3 - "$netlist" "$work/read_latency_probes.svh" > "$work/probes.log" 2>&1 <<'EOF'
import re
import sys

netlist, target = sys.argv[1], sys.argv[2]
text = open(netlist, errors="replace").read()
flops = {}
for cell, name in re.findall(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
    flops[name.lstrip("\\")] = cell
nets = {name.lstrip("\\") for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)}
lane_indices = sorted({int(index) for index in re.findall(r"g_lane\[(\d+)\]\.u_lane\.", text)})
if not lane_indices or lane_indices != list(range(len(lane_indices))):
    sys.exit(f"no lanes g_lane[0..] found in {netlist}")


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w$]", name) else name


def probe(*candidates):
    for name in candidates:
        stem = [flop for flop in flops if flop == name or flop.startswith(name + "$_")]
        if stem:
            return f"dut.{escaped(sorted(stem)[0])}.Q"
        if name in nets:
            return f"dut.{escaped(name)}"
    return None


lines, missing, mask = [], [], 0
for lane in lane_indices:
    prefix = f"g_lane[{lane}].u_lane"
    wanted = [(f"probe_valid[{lane}]", [f"{prefix}.rd_valid"]),
              (f"probe_side[{lane}]", [f"{prefix}.rd_side", f"{prefix}.job_side_q"])]
    wanted += [(f"probe_record[{lane}][{k}]", [f"{prefix}.rd_record[{k}]"]) for k in range(5)]
    # With one lane the bank's half select is the record's top bit
    # (bank_ctrl: lookup_half = rd_record[l][5]), so synthesis keeps one
    # register for both, and may give it either name.
    wanted += [(f"probe_record[{lane}][5]", [f"{prefix}.rd_record[5]"]
                + ([f"u_bank_ctrl.g_lane_select[{lane}].lookup_half"] if len(lane_indices) == 1 else []))]
    wanted += [(f"probe_word[{lane}][{k}]", [f"{prefix}.rd_word[{k}]"]) for k in range(4)]
    for signal, candidates in wanted:
        found = probe(*candidates)
        if found is None:
            missing.append(candidates[0])
        lines.append(f"assign {signal} = {found};")
    for k in range(64):
        found = probe(f"u_bank_ctrl.rd_data[{lane}][{k}]", f"{prefix}.rd_data[{k}]")
        if found is None:
            lines.append(f"assign probe_data[{lane}][{k}] = 1'b0;")
            print(f"lane {lane} data bit {k}: no flop or net of that name, masked")
        else:
            lines.append(f"assign probe_data[{lane}][{k}] = {found};")
            mask |= 1 << k
for macro in range(4):
    for k in range(9):
        name = f"u_bank_ctrl.g_side_regs[{macro // 2}].g_half_regs[{macro % 2}].addr_q[{k}]"
        found = probe(name)
        if found is None:
            missing.append(name)
        lines.append(f"assign probe_addr[{macro}][{k}] = {found};")

bits = bin(mask).count("1")
if missing or bits < 48:
    sys.exit(f"probes missing: {', '.join(missing[:8])}; {bits} data bits found")
lines.append(f"localparam logic [63:0] DATA_MASK = 64'h{mask:016x};")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"LANES {len(lane_indices)}")
print(f"DATA_BITS {bits}")
EOF
  status=$?
  cat "$work/probes.log"
  [ $status -eq 0 ] || error "the probes of $netlist are not all found"
  lanes=$(awk '$1 == "LANES" {print $2}' "$work/probes.log")
  data_bits=$(awk '$1 == "DATA_BITS" {print $2}' "$work/probes.log")

  yosys -q -p "read_liberty -ignore_miss_func $CELL_LIBERTY; write_verilog -noattr $work/cells.v" \
    > "$work/yosys.log" 2>&1 || error "yosys could not model the cells (see $work/yosys.log)"
  sources=("$work/cells.v" tests/unit/read_latency_cells.sv "${sram_models[@]}" rtl/flim_pkg.sv
           "$netlist" tests/unit/read_latency_tb.sv)
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
echo "read latency: $source, run $run, LANES=$lanes, work $work"
started=$SECONDS
timeout 1800 verilator --binary --timing -j 2 -O1 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-LATCH -Wno-COMBDLY -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
  -DFLIM_LANES="$lanes" +define+FUNCTIONAL -I"$work" --Mdir "$work/obj" \
  --top-module read_latency_tb -o read_latency "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; error "verilator build failed (see $work/build.log)"; }
echo "build $((SECONDS - started)) s"

started=$SECONDS
timeout 3600 "$work/obj/read_latency" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  > "$work/sim.log" 2>&1
status=$?
echo "simulation $((SECONDS - started)) s"
grep "^LATENCY" "$work/sim.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
summary=$(grep "^LATENCY lanes=" "$work/sim.log" | tail -n 1)
verdict=$(grep -E "^LATENCY (PASS|FAIL|UNMEASURED)" "$work/sim.log" | tail -n 1 | awk '{print $2}')
if [ $status -ne 0 ] || [ -z "$summary" ] || [ -z "$verdict" ]; then
  error "simulation stopped with status $status (see $work/sim.log)"
fi
if [ "$verdict" = UNMEASURED ]; then
  error "$(grep '^LATENCY UNMEASURED' "$work/sim.log" | cut -d' ' -f3-)"
fi

field() {
  echo "$summary" | tr ' ' '\n' | awk -F= -v key="$1" '$1 == key {print $2}'
}
input=$netlist
[ "$source" = rtl ] && input=rtl
line="READ_LATENCY run=$run source=$source input=$input lanes=$lanes reads=$(field reads)"
line="$line data_bits=$data_bits latency=$(field max) shortest=$(field min) limit=$LIMIT verdict=$verdict"
{
  grep "^LATENCY" "$work/sim.log"
  echo "$line"
} > "$log"
echo "$line"
[ "$verdict" = PASS ]
