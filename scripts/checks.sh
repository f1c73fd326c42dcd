#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# checks.sh : the project's own checks on the final layouts
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Inputs are the sign-off runs' netlists and parasitics. Other databases can
# be given for development (CHECKS_TILE_NETLIST and so on); a missing input
# fails its check.
# The level is tile, top or both (default). The tile's checks can run as
# soon as its final layout exists.
level=${1:-both}
case "$level" in
  tile|top|both) ;;
  *) echo "usage: checks.sh [tile|top|both]"; exit 2 ;;
esac

tile_run=build/signoff/emtf_tile
top_run=build/signoff/emtf_top
tile_netlist=${CHECKS_TILE_NETLIST:-$tile_run/layout/final.v}
top_netlist=${CHECKS_TOP_NETLIST:-$top_run/layout/final.v}
tile_odb=${CHECKS_TILE_ODB:-$tile_run/layout/final.odb}
top_odb=${CHECKS_TOP_ODB:-$top_run/layout/final.odb}
tile_spef=${CHECKS_TILE_SPEF:-$tile_run/parasitics}
top_spef=${CHECKS_TOP_SPEF:-$top_run/parasitics}
tile_results=${CHECKS_TILE_RESULTS:-build/flow/emtf_tile/results/asap7/emtf_tile/base}
top_results=${CHECKS_TOP_RESULTS:-build/flow/emtf_top/results/asap7/emtf_top/base}
top_place=${CHECKS_TOP_PLACE:-$top_results/3_place.odb}
tile_view=${CHECKS_TILE_VIEW:-build/flow/emtf_tile/views/emtf_tile_slow.lib}
parasitics=(--tile-spef "$tile_spef" --top-spef "$top_spef")
if [ "${CHECKS_NO_PARASITICS:-no}" = yes ]; then
  parasitics=(--no-parasitics)
fi

out=${CHECKS_OUT:-build/signoff/checks.$level}
mkdir -p "$out"
rm -f "$out"/*.log

passed=0
failed=0

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" 2>&1 | tee "$out/$name.log"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Step on a bad input, which must fail and print the given line
step_fails() {
  local name="$1" text="$2"
  shift 2
  echo "=== $name"
  if "$@" >"$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "=== $name: FAIL (passed on a bad input, see $out/$name.log)"
  elif ! grep -qF -- "$text" "$out/$name.log"; then
    failed=$((failed + 1))
    echo "=== $name: FAIL (no '$text' in $out/$name.log)"
  else
    passed=$((passed + 1))
    echo "=== $name: pass (failed as expected: $text)"
  fi
}

# -----------------------------------------------------------------------------
# Tile: scan shift, four-state reset, utilization, insertion delay
# -----------------------------------------------------------------------------
if [ "$level" != top ]; then
step scan-tile python3 scripts/scan_shift.py --top emtf_tile --out "$out/scan_tile" "$tile_netlist"
step spoil-scan python3 tests/cases/spoil_scan.py "$tile_netlist" "$out/tile_spoiled_scan.v"
step_fails scan-spoiled "FAIL: the chains shift through" \
  python3 scripts/scan_shift.py --top emtf_tile --out "$out/scan_spoiled" "$out/tile_spoiled_scan.v"

step reset-tile python3 scripts/reset_xsim.py --top emtf_tile --out "$out/reset_tile" "$tile_netlist"
step spoil-reset python3 tests/cases/spoil_reset.py "$tile_netlist" core_rst_n "$out/tile_spoiled_reset.v"
step_fails reset-spoiled "unknown values on control outputs after reset" \
  python3 scripts/reset_xsim.py --top emtf_tile --out "$out/reset_spoiled" "$out/tile_spoiled_reset.v"

step utilization-tile openroad -python -exit scripts/utilization.py emtf_tile \
  "$tile_results/2_1_floorplan.odb" "$tile_odb"
step spoil-utilization openroad -python -exit tests/cases/spoil_utilization.py \
  "$tile_results/2_1_floorplan.odb" "$out/tile_spoiled_floorplan.odb"
step_fails utilization-spoiled "FAIL: starting utilization" \
  openroad -python -exit scripts/utilization.py emtf_tile "$out/tile_spoiled_floorplan.odb" "$tile_odb"

step insertion-tile python3 scripts/flat_timing.py --out "$out/insertion" --tile-only \
  --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" "${parasitics[@]}" --tile-view "$tile_view"
# Timing model whose insertion delay is ten times its own
step spoil-view python3 -c 'import re, sys
text = open(sys.argv[1]).read()
spoiled = re.sub(r"(max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\")([0-9.]+)",
                 lambda found: found.group(1) + str(10 * float(found.group(2))), text)
open(sys.argv[2], "w").write(spoiled)' "$tile_view" "$out/tile_spoiled_view.lib"
step_fails insertion-spoiled "FAIL: tile insertion delay" \
  python3 scripts/flat_timing.py --out "$out/insertion_spoiled" --tile-only \
  --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" "${parasitics[@]}" --tile-view "$out/tile_spoiled_view.lib"
fi
if [ "$level" = tile ]; then
  echo "checks: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# -----------------------------------------------------------------------------
# Top: scan shift, four-state reset, utilization and floorplan
# -----------------------------------------------------------------------------
step scan-top python3 scripts/scan_shift.py --top emtf_top --out "$out/scan_top" "$top_netlist" "$tile_netlist"
step reset-top python3 scripts/reset_xsim.py --top emtf_top --out "$out/reset_top" "$top_netlist" "$tile_netlist"
step utilization-top openroad -python -exit scripts/utilization.py emtf_top \
  "$top_results/2_1_floorplan.odb" "$top_odb"
step floorplan-top openroad -python -exit scripts/check_floorplan.py --level emtf_top "$top_place"

# -----------------------------------------------------------------------------
# Flat timing, clock gating, threshold mix and workload power
# -----------------------------------------------------------------------------
step flat-timing python3 scripts/flat_timing.py --out "$out/flat_timing" \
  --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" "${parasitics[@]}" --jobs "${CHECK_JOBS:-2}"
step_fails flat-spoiled "FAIL: hold" \
  python3 scripts/flat_timing.py --out "$out/flat_spoiled" --extra-sdc tests/cases/spoil_timing.sdc \
  --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" "${parasitics[@]}" --jobs "${CHECK_JOBS:-2}"

# Clock arrival by sink class at SS: gated against ungated core_clk flops
step clock-classes python3 scripts/flat_timing.py --out "$out/classes" --classes-only \
  --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" "${parasitics[@]}"
# Every clock gate six times slower: the flops behind the top's unit gates
# arrive far after the ungated ones
step_fails classes-spoiled "FAIL: gated and ungated core_clk flops" \
  python3 scripts/flat_timing.py --out "$out/classes_spoiled" --classes-only --extra-sdc tests/cases/spoil_gates.sdc \
  --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" "${parasitics[@]}"

step power python3 scripts/power_checks.py --out "$out/power" \
  --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" "${parasitics[@]}" \
  --tile-odb "$tile_odb" --top-odb "$top_odb" --jobs "${CHECK_JOBS:-3}"
step spoil-power python3 tests/cases/spoil_power.py "$tile_netlist" "$out/tile_spoiled_power.v"
step_fails power-spoiled "FAIL: SLVT cells" \
  python3 scripts/power_checks.py --out "$out/power_spoiled" --skip-power \
  --top-netlist "$top_netlist" --tile-netlist "$out/tile_spoiled_power.v" "${parasitics[@]}"

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
