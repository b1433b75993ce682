#!/usr/bin/env bash
# ============================================================================
# run_partition.sh : fit_partition regression against the reference model
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
BUILD=$ROOT/build/engine
SEED=${SEED:-1}
LANE_COUNTS=${LANE_COUNTS:-"1 2"}

fail() {
  echo "run_partition: $*" >&2
  echo "partition: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in verilator iverilog vvp python3 timeout; do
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
  "$ROOT/rtl/fit_tables_pkg.sv"
  "$ROOT/rtl/clock_gate.sv"
  "$ROOT/rtl/sram_512x64.sv"
  "$ROOT/rtl/bank_ctrl.sv"
  "$ROOT/rtl/part_ctrl.sv"
  "$ROOT/rtl/div_unit.sv"
  "$ROOT/rtl/log_unit.sv"
  "$ROOT/rtl/exp_unit.sv"
  "$ROOT/rtl/recip_unit.sv"
  "$ROOT/rtl/lane_datapath.sv"
  "$ROOT/rtl/fit_lane.sv"
  "$ROOT/rtl/update_unit.sv"
  "$ROOT/rtl/fit_partition.sv"
  "$ROOT/tests/unit/partition_tb.sv"
)
for source in "${SOURCES[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done
[ -f "$ROOT/model/fit_arith.py" ] || fail "missing model/fit_arith.py"
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Stimulus and expected results from the model
# ----------------------------------------------------------------------------
# case name, pixel count, seed, kind
CASES=(
  "mixed    256 $((SEED + 0)) mixed"
  "limits   240 $((SEED + 1)) limits"
  "reset     64 $((SEED + 2)) reset"
  "workload 384 $((SEED + 3)) workload"
)

generate() {
  local directory=$1 count=$2 seed=$3 kind=$4
  mkdir -p "$directory"
  python3 - "$ROOT/model" "$directory" "$count" "$seed" "$kind" <<'EOF'
import math
import random
import sys

sys.path.insert(0, sys.argv[1])
import fit_arith as fa

directory, count, seed, kind = sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
rng = random.Random(seed)


def poisson(rate):
    if rate <= 0:
        return 0
    if rate < 30:
        limit, product, k = math.exp(-rate), rng.random(), 0
        while product > limit:
            product *= rng.random()
            k += 1
        return k
    return max(0, int(round(rng.gauss(rate, math.sqrt(rate)))))


def make_irf():
    centre = rng.uniform(1.0, 4.0)
    width = rng.uniform(0.6, 2.0)
    area = rng.uniform(0.5, 0.95)
    weights = [math.exp(-0.5 * ((j - centre) / width) ** 2) for j in range(fa.BINS)]
    total = sum(weights)
    return [min(65535, int(round(65536 * area * w / total))) for w in weights]


def decay(irf, shift, tau, amplitude, background):
    hist = []
    for b in range(fa.BINS):
        model = 0.0
        for j in range(fa.BINS):
            t = b - shift - j
            if t < 0:
                break
            model += irf[j] / 65536 * math.exp(-t / tau)
        hist.append(min(65535, poisson(background + amplitude * model)))
    return hist


def pixel(irf, category):
    shift = rng.choice([0, 0, 1, 2, 3, 5, 8, rng.randrange(32)])
    background = rng.uniform(0, 5)
    if category == "normal":
        hist = decay(irf, shift, rng.uniform(1, 20), rng.uniform(20, 3000), background)
    elif category == "short":
        hist = decay(irf, shift, rng.uniform(0.1, 0.8), rng.uniform(50, 5000), background)
    elif category == "long":
        hist = decay(irf, shift, rng.uniform(20, 300), rng.uniform(5, 500), background)
    elif category == "zero":
        hist = [0] * fa.BINS
    elif category == "late_zero":
        hist = [poisson(rng.uniform(0, 40)) if b < 30 else 0 for b in range(fa.BINS)]
    elif category == "early_zero":
        hist = [poisson(rng.uniform(0, 40)) if b >= 30 else 0 for b in range(fa.BINS)]
    elif category == "rising":
        slope = rng.uniform(0.1, 20)
        hist = [poisson(slope * b) for b in range(fa.BINS)]
    elif category == "flat":
        hist = [poisson(rng.uniform(0, 200)) for b in range(fa.BINS)]
    elif category == "saturated":
        if rng.random() < 0.5:
            hist = [65535] * fa.BINS
        else:
            hist = decay(irf, shift, rng.uniform(0.5, 30), rng.uniform(1e5, 1e6), background)
    else:
        hist = [0] * fa.BINS
        hist[rng.randrange(30)] = rng.randrange(1, 5)
        hist[30 + rng.randrange(30)] = rng.randrange(1, 5)
    choice = rng.random()
    if choice < 0.1:
        bg = rng.randrange(65536)
    elif choice < 0.3:
        bg = 0
    else:
        bg = min(65535, int(background * 16 * rng.uniform(0.5, 1.5)))
    return hist, shift, bg


irf = make_irf()
bin_width, threshold, limit, write = 208, 16, 6, 1
if kind == "reset":
    irf, write = [0] * fa.BINS, 0
elif kind == "limits":
    bin_width = rng.choice([1, 100, 1000, 65535])
    threshold = rng.choice([0, 100, 3000])
    limit = rng.choice([0, 1, 2, 3, 7])
elif kind == "workload":
    threshold = 0

categories = ["normal"] * 8 + ["short"] * 3 + ["long", "zero", "late_zero", "early_zero",
              "rising", "flat", "saturated", "sparse"]
effective_limit = max(limit, 1)
words, results, tally, passes = [], [], {}, {}
while len(results) < count:
    number = len(results)
    category = "normal" if kind == "workload" else categories[number % len(categories)]
    hist, shift, bg = pixel(irf, category)
    fit = fa.fit_pixel(hist, irf, shift, bg, effective_limit, threshold, bin_width)
    if kind == "workload" and fit["iters"] != effective_limit:
        continue
    tag = number % 1024
    junk = rng.randrange(128)
    header = number | (shift << 16) | (junk << 21) | (bg << 32) | (tag << 48)
    words.append(header)
    for w in range(1, 16):
        value = 0
        for k in range(4):
            value |= hist[4 * (w - 1) + k] << (16 * k)
        words.append(value)
    result = (number | (fit["tau"] << 16) | (fit["amp"] << 32) | (fit["status"] << 48)
              | (fit["iters"] << 51) | (tag << 54))
    results.append(result)
    tally[category] = tally.get(category, 0) + 1
    passes[fit["iters"]] = passes.get(fit["iters"], 0) + 1

with open(f"{directory}/pixels.hex", "w") as handle:
    handle.writelines(f"{w:016x}\n" for w in words)
with open(f"{directory}/expected.hex", "w") as handle:
    handle.writelines(f"{r:016x}\n" for r in results)
settings = irf + [bin_width, threshold, limit] + [0] * (63 - fa.BINS - 3) + [write]
with open(f"{directory}/settings.hex", "w") as handle:
    handle.writelines(f"{v:08x}\n" for v in settings)
print(f"model: {kind} {count} pixels, bin width {bin_width}, threshold {threshold}, limit {limit}")
print("model: categories " + " ".join(f"{k}={v}" for k, v in sorted(tally.items())))
print("model: passes " + " ".join(f"{k}={v}" for k, v in sorted(passes.items())))
EOF
}

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# The kit's cell models carry specify blocks and unused timing nets that
# Verilator only warns about.
WAIVERS=(-Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-UNDRIVEN -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM)
failed=0
mkdir -p "$BUILD/cases"

for entry in "${CASES[@]}"; do
  read -r name count seed kind <<< "$entry"
  generate "$BUILD/cases/$name" "$count" "$seed" "$kind" > "$BUILD/cases/$name.model.log" 2>&1 \
    || { cat "$BUILD/cases/$name.model.log" >&2; fail "model run for $name failed"; }
  cat "$BUILD/cases/$name.model.log"
done

for lanes in $LANE_COUNTS; do
  build=$BUILD/lanes$lanes
  rm -rf "$build"
  if ! timeout 1200 verilator --binary --timing -j 2 --timescale 1ns/1ps \
      -DFLIM_LANES="$lanes" +define+FUNCTIONAL "${WAIVERS[@]}" \
      --top-module partition_tb -Mdir "$build" "${SOURCES[@]}" \
      > "$BUILD/lanes$lanes.build.log" 2>&1; then
    tail -n 30 "$BUILD/lanes$lanes.build.log" >&2
    fail "build with LANES=$lanes failed"
  fi

  for entry in "${CASES[@]}"; do
    read -r name count seed kind <<< "$entry"
    backpressure=0
    batches=0
    if [ "$kind" != workload ]; then
      backpressure=1
      batches=1
    fi
    log=$BUILD/$name.lanes$lanes.log
    status=0
    timeout 900 "$build/Vpartition_tb" +dir="$BUILD/cases/$name" +pixels="$count" \
      +seed="$seed" +batches="$batches" +backpressure="$backpressure" > "$log" 2>&1 || status=$?
    grep "^PARTITION" "$log" | sed "s/^PARTITION/$name lanes=$lanes:/"
    if [ "$status" -ne 0 ] || [ "$(grep '^PARTITION' "$log" | tail -n 1)" != "PARTITION PASS" ]; then
      echo "partition: $name lanes=$lanes FAIL (status $status, log $log)"
      failed=$((failed + 1))
    fi
  done
done

# ----------------------------------------------------------------------------
# Icarus, four-state, first 96 pixels of the mixed case
# ----------------------------------------------------------------------------
log=$BUILD/mixed.icarus.log
if ! timeout 900 iverilog -g2012 -DFUNCTIONAL -DFLIM_LANES=1 -s partition_tb \
    -o "$BUILD/icarus.vvp" "${SOURCES[@]}" > "$BUILD/icarus.build.log" 2>&1; then
  tail -n 30 "$BUILD/icarus.build.log" >&2
  fail "Icarus build failed"
fi
status=0
timeout 900 vvp -n "$BUILD/icarus.vvp" +dir="$BUILD/cases/mixed" +pixels=96 +seed="$SEED" \
  +batches=1 +backpressure=1 > "$log" 2>&1 || status=$?
grep "^PARTITION" "$log" | sed "s/^PARTITION/mixed icarus:/"
if [ "$status" -ne 0 ] || [ "$(grep '^PARTITION' "$log" | tail -n 1)" != "PARTITION PASS" ]; then
  echo "partition: mixed icarus FAIL (status $status, log $log)"
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ] || fail "$failed run(s) failed"
echo "partition: PASS"
