#!/usr/bin/env bash
# ==============================================================================
# setup_tech.sh : kit copy without the withdrawn SRAM
# ==============================================================================
set -euo pipefail

kit=${1:-build/kit}
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

platform_source=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sram_source=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
for folder in "$platform_source" "$sram_source"; do
  [ -d "$folder" ] || { echo "setup_tech: $folder is missing" >&2; exit 1; }
done

# Build in a scratch folder and move it into place at the end, so an
# interrupted run never leaves a half-made kit behind.
scratch=$kit/partial
rm -rf "$scratch"
mkdir -p "$scratch/sg13g2_sram"

# Copy
cp -a "$platform_source" "$scratch/ihp-sg13g2"
for view in cdl gds lef lib verilog; do
  cp -a "$sram_source/$view" "$scratch/sg13g2_sram/$view"
done

# Remove the withdrawn macro
for view in cdl gds lef lib verilog; do
  rm -f "$scratch"/ihp-sg13g2/"$view"/"$withdrawn"[._]*
  rm -f "$scratch"/sg13g2_sram/"$view"/"$withdrawn"[._]*
done

# Check
leftover=$(find "$scratch" -name "*$withdrawn*")
declared=$(grep -rlE "^ *(MACRO|module|cell *\(|\.SUBCKT) *\"?$withdrawn\b" \
  "$scratch"/ihp-sg13g2/{cdl,lef,lib,verilog} "$scratch"/sg13g2_sram || true)
if [ -n "$leftover$declared" ]; then
  echo "setup_tech: $withdrawn is still in the kit copy:" >&2
  echo "$leftover" "$declared" >&2
  exit 1
fi
for view in lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; do
  [ -s "$scratch/sg13g2_sram/$view" ] || { echo "setup_tech: $view is missing" >&2; exit 1; }
done

rm -rf "$kit/ihp-sg13g2" "$kit/sg13g2_sram"
mv "$scratch/ihp-sg13g2" "$scratch/sg13g2_sram" "$kit"
rmdir "$scratch"
echo "setup_tech: kit in $kit without $withdrawn"
