#!/usr/bin/env bash
# ==============================================================================
# own_checks.sh : project checks of the finished levels
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

part=${PART_DIR:-build/fit_partition}
top=${TOP_DIR:-build/flim_fitter}
logs=${LOGS:-build/own_checks}

# An ECO keeps its start's floorplan and placement, so the placed databases
# may lie elsewhere, and its tests run on the patched copy of the sources.
placed_part=${PLACED_PART_DIR:-$part}
placed_top=${PLACED_TOP_DIR:-$top}
sources=${SOURCES:-.}
signoff_part=${SIGNOFF_PART:-build/signoff/fit_partition}
signoff_top=${SIGNOFF_TOP:-build/signoff/flim_fitter}
mkdir -p "$logs"

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (see $logs/$name.log)"
    grep -E "^(FAIL|ERROR)" "$logs/$name.log" | head -n 5 | sed 's/^/      /'
  fi
}

# Inputs
for file in "$placed_part/2_floorplan.odb" "$placed_part/3_place.odb" "$placed_top/3_place.odb" "$part/6_final.odb" "$part/6_final.v" \
            "$top/6_final.odb" "$top/6_final.v" "$top/6_final.gds"; do
  [ -f "$file" ] || { echo "FAIL  $file is missing: run make finish-part finish-top first"; exit 1; }
done

# Antennas in the drawn layout: the kit's deck in its stricter reading on the
# top's GDS, the partitions' merged in (scripts/strict_antenna.sh). It takes
# over half an hour, so it runs beside the other checks and is collected last.
scripts/strict_antenna.sh "$top/6_final.gds" flim_fitter "$logs/strict_antenna" 4 \
  > "$logs/strict_antenna_top.log" 2>&1 &
antenna_pid=$!

# Function
check bank_latency_turnaround bash "$sources/tests/unit/run_partition.sh"
check reset_x_partition       bash "$sources/tests/reset/run_reset_x.sh" partition
check reset_x_top             bash "$sources/tests/reset/run_reset_x.sh" top

check read_latency_netlist  bash tests/unit/run_read_latency.sh netlist --run final --out "$logs/read_latency" "$part/6_final.v"

# Scan
check scan_shift_partition bash tests/scan/run_scan_shift.sh partition "$part/6_final.odb"
check scan_shift_top       bash tests/scan/run_scan_shift.sh top "$top/6_final.odb" "$part/6_final.odb"

# Floorplan and layout targets
check sizing_partition      python3 scripts/check_targets.py utilization partition "$placed_part/2_floorplan.odb"
check utilization_partition python3 scripts/check_targets.py utilization partition "$part/6_final.odb"
check utilization_top       python3 scripts/check_targets.py utilization top "$top/6_final.odb"
# The floorplan check reads the placed layouts, before fill and repair.
check floorplan_partition   python3 scripts/check_floorplan.py partition "$placed_part/3_place.odb"
check floorplan_top         python3 scripts/check_floorplan.py top "$placed_top/3_place.odb"
check layers_partition      python3 scripts/check_targets.py layers partition "$part/6_final.odb"
check layers_top            python3 scripts/check_targets.py layers top "$top/6_final.odb"
check withdrawn             python3 scripts/check_targets.py withdrawn "$part/6_final.v" "$top/6_final.v"
check withdrawn_all_inputs  python3 scripts/check_withdrawn.py --part-dir "$part" --top-dir "$top"

# Supply feed points and the drop of each rail, from sign-off's ir reports
check feed_points_partition scripts/feed_points.sh partition "$part/6_final.odb" signoff/fit_partition_feed.toml --check
check feed_points_top       scripts/feed_points.sh top "$top/6_final.odb" signoff/flim_fitter_feed.toml --check
check ir_rails              python3 scripts/ir_rails.py --partition "$signoff_part/ir" --top "$signoff_top/ir"

# Timing exceptions of the top's func mode
check exceptions_top        scripts/exception_report.sh --netlist "$top/6_final.v" \
                              --views "$part/views/fit_partition" --out "$logs/exceptions"

# Clocks
check clock_partition python3 scripts/check_targets.py clock partition "$part/6_final.odb"
check clock_top       python3 scripts/check_targets.py clock top "$top/6_final.odb" --partition "$part/6_final.odb"

# Flat timing, both modes at both corners
for mode in func shift; do
  for corner in slow fast; do
    check "flat_${mode}_$corner" scripts/flat_timing.sh --mode "$mode" --corner "$corner" \
      --top-db "$top/6_final.odb" --partition-db "$part/6_final.odb" --out "$logs/flat_${mode}_$corner"
  done
done

if wait "$antenna_pid"; then
  passed=$((passed + 1))
  echo "PASS  strict_antenna_top"
else
  failed=$((failed + 1))
  failures+=(strict_antenna_top)
  echo "FAIL  strict_antenna_top (see $logs/strict_antenna_top.log)"
  grep -E "^(FAIL|ERROR)" "$logs/strict_antenna_top.log" | head -n 5 | sed 's/^/      /'
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed: ${failures[*]}"; exit 1; }
