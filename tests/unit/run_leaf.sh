#!/usr/bin/env bash
# ============================================================================
# run_leaf.sh : random-vector regression of the arithmetic leaf units
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
BUILD=$ROOT/build/leaf
SEED=${SEED:-1}
VECTORS=${VECTORS:-20000}
UNITS="div log exp recip"

fail() {
  echo "run_leaf: $*" >&2
  echo "leaf: 0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

SOURCES=(
  "$ROOT/rtl/fit_tables_pkg.sv"
  "$ROOT/rtl/div_unit.sv"
  "$ROOT/rtl/log_unit.sv"
  "$ROOT/rtl/exp_unit.sv"
  "$ROOT/rtl/recip_unit.sv"
  "$ROOT/tests/unit/leaf_tb.sv"
)
for source in "${SOURCES[@]}" "$ROOT/model/fit_arith.py" "$ROOT/model/gen_tables.py"; do
  [ -f "$source" ] || fail "missing $source"
done

python3 "$ROOT/model/gen_tables.py" --check || fail "table package does not match the model"

# ----------------------------------------------------------------------------
# Vectors from the model
# ----------------------------------------------------------------------------
rm -rf "$BUILD/vectors"
mkdir -p "$BUILD/vectors"

python3 - "$ROOT/model" "$BUILD/vectors" "$SEED" "$VECTORS" <<'PYTHON' || fail "vector generation failed"
import random
import sys

sys.dont_write_bytecode = True
model_dir, out_dir, seed, count = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
sys.path.insert(0, model_dir)
import fit_arith as fa

rng = random.Random(seed)


def spread(bits):
    # log-uniform: pick a length, then a value of that length
    length = rng.randint(0, bits)
    return rng.getrandbits(length) if length else 0


def write(name, operands, digits_in, result_of, digits_out):
    with open(f"{out_dir}/{name}.vec", "w") as handle:
        for operand in operands:
            handle.write(f"{operand:0{digits_in}x} {result_of(operand):0{digits_out}x}\n")


# divider: operand word is {num[51:0], den[39:0]}
div_cases = []
edge_dens = [0, 1, 2, 3, (1 << 40) - 1, 1 << 39, (1 << 32) - 1, 1 << 32]
for den in edge_dens:
    for num in [0, 1, (1 << 20) - 1, 1 << 20, (1 << 52) - 1, den << 20, max(0, (den << 20) - 1), den * ((1 << 20) - 1)]:
        if num < (1 << 52):
            div_cases.append((num, den))
while len(div_cases) < count + 64:
    kind = rng.randrange(4)
    if kind == 0:
        num, den = spread(52), spread(40)
    elif kind == 1:
        den = spread(40) | 1
        quotient = rng.getrandbits(20)
        num = quotient * den + rng.randrange(den)
    elif kind == 2:
        den = rng.getrandbits(rng.randint(1, 40)) | 1
        num = (den << 20) - rng.randint(1, 3) + rng.randint(0, 5)
    else:
        num, den = rng.getrandbits(52), rng.getrandbits(40)
    if 0 <= num < (1 << 52):
        div_cases.append((num, den))
write("div", [(num << 40) | den for num, den in div_cases], 23,
      lambda word: fa.divq(word >> 40, word & ((1 << 40) - 1)), 6)

# logarithm: x >= 1
log_cases = [1, 2, 3, (1 << 22) - 1, 1 << 21]
log_cases += [1 << k for k in range(22)] + [(1 << k) - 1 for k in range(2, 23)]
log_cases += [(1 << k) + 1 for k in range(1, 22)]
while len(log_cases) < count + 64:
    log_cases.append(max(1, spread(22)))
log_cases += [(1 << 16) + f for f in range(1 << 16)]
write("log", log_cases, 6, fa.log2q, 6)

# decay factor: every s, with the fit range weighted
exp_cases = [0, 1, 2, fa.S_MIN - 1, fa.S_MIN, fa.S_MIN + 1, fa.S_MAX - 1, fa.S_MAX]
while len(exp_cases) < count + 64:
    if rng.randrange(4):
        exp_cases.append(rng.randint(fa.S_MIN, fa.S_MAX))
    else:
        exp_cases.append(spread(18))
exp_cases += list(range(1 << 18))
write("exp", exp_cases, 5, fa.expq, 5)

# reciprocal: m >= 1, result word is {r1[16:0], p[4:0]}
recip_cases = [1, 2, 3, (1 << 24) - 1, 1 << 23]
recip_cases += [1 << k for k in range(24)] + [(1 << k) - 1 for k in range(2, 25)]
recip_cases += [(1 << k) + 1 for k in range(1, 24)]
while len(recip_cases) < count + 64:
    recip_cases.append(max(1, spread(24)))
recip_cases += [(1 << 15) + j for j in range(1 << 15)]


def recip_word(m):
    r1, p = fa.recip(m)
    return (r1 << 5) | p


write("recip", recip_cases, 6, recip_word, 6)
PYTHON

for unit in $UNITS; do
  [ -s "$BUILD/vectors/$unit.vec" ] || fail "no vectors for $unit"
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
rm -rf "$BUILD/obj_dir"
timeout 900 verilator --binary -j 2 --timescale 1ns/1ps -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module leaf_tb -Mdir "$BUILD/obj_dir" "${SOURCES[@]}" \
  > "$BUILD/verilator.log" 2>&1 || { tail -n 30 "$BUILD/verilator.log" >&2; fail "verilator build failed"; }

status=0
timeout 600 "$BUILD/obj_dir/Vleaf_tb" +vectors="$BUILD/vectors" \
  +verilator+seed+"$SEED" +verilator+rand+reset+2 > "$BUILD/leaf_tb.log" 2>&1 || status=$?
cat "$BUILD/leaf_tb.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
passed=0
failed=0
for unit in $UNITS; do
  if grep -qE "^leaf_tb: $unit +issued .*, ok$" "$BUILD/leaf_tb.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# A crash or timeout that leaves every unit line intact still fails the run.
if [ "$status" -ne 0 ] || ! grep -q "^leaf_tb: PASS$" "$BUILD/leaf_tb.log"; then
  [ "$failed" -gt 0 ] || failed=1
fi

echo "leaf: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
