#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test.sh : landing checks of both levels up to placement
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/checks/test
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/times.txt

# Coverage joins at RTL freeze, mutants once the bench passes on the RTL.
function_checks=lock,design,bench,coverage
if [ "${TEST_MUTANTS:-no}" = yes ]; then
  function_checks+=,mutants
fi

tile=build/flow/emtf_tile/results/asap7/emtf_tile/base
top=build/flow/emtf_top/results/asap7/emtf_top/base

# -----------------------------------------------------------------------------
# Step bookkeeping
# -----------------------------------------------------------------------------
passed=0
failed=0
declare -A started job

record() {
  local name="$1" result="$2" seconds="$3"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-24s %-6s %5d s\n' "$name" "$result" "$seconds" >>"$logs/times.txt"
  echo "=== $name: $result ($seconds s)"
}

# A signoff run passes on PASS, OPEN or PARTIAL and fails on anything else.
verdict_ok() {
  tail -n 1 "$1" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Step run in the foreground, output to the console
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" 2>&1 | tee "$logs/$name.log"; then
    record "$name" pass $((SECONDS - start))
  else
    record "$name" FAIL $((SECONDS - start))
  fi
}

# Sign-off step, which also needs an accepted verdict
signoff_step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if signoff "$@" 2>&1 | tee "$logs/$name.log" && verdict_ok "$logs/$name.log"; then
    record "$name" pass $((SECONDS - start))
  else
    record "$name" FAIL $((SECONDS - start))
  fi
}

# A spoiled chain must come out short
chain_short() {
  grep -qF "FAIL: the chains shift through" "$1"
}

# A spoiled RTL copy must fail the back end's flush test, the tile bench and
# every run of the track output bench on its status word count
unit_caught() {
  local track_runs
  track_runs=$(grep -E '^(pass|FAIL) +track_tx_unit_tb ' "$1")
  grep -qE '^FAIL +top_back_unit_tb +\+test=flush .*UNIT FAIL' "$1" &&
    grep -qE '^FAIL +emtf_tile_unit_tb .*BENCH FAIL' "$1" &&
    [ -n "$track_runs" ] &&
    ! grep -qvE '^FAIL .*UNIT FAIL.* status words, expected' <<<"$track_runs"
}

# Step started in the background and collected by finish; TEST_PARALLEL=no
# runs it at once, for trial runs on a share of the machine.
declare -A status ended
start() {
  local name="$1"
  shift
  started[$name]=$SECONDS
  if [ "${TEST_PARALLEL:-yes}" = no ]; then
    status[$name]=0
    "$@" >"$logs/$name.log" 2>&1 || status[$name]=$?
    ended[$name]=$SECONDS
    return
  fi
  "$@" >"$logs/$name.log" 2>&1 &
  job[$name]=$!
}

# finish NAME [CHECK [fails]]: with "fails" the step must exit non-zero
finish() {
  local name="$1" check="${2:-}" outcome="${3:-passes}"
  if [ -n "${job[$name]:-}" ]; then
    status[$name]=0
    wait "${job[$name]}" || status[$name]=$?
    ended[$name]=$SECONDS
  fi
  echo "=== $name"
  cat "$logs/$name.log"
  local seconds=$((ended[$name] - started[$name]))
  local exited=passes
  if [ "${status[$name]}" -ne 0 ]; then
    exited=fails
  fi
  if [ "$exited" = "$outcome" ] && { [ -z "$check" ] || "$check" "$logs/$name.log"; }; then
    record "$name" pass "$seconds"
  else
    record "$name" FAIL "$seconds"
  fi
}

# Step on a bad input, which must fail and print every given line
step_fails() {
  local name="$1"
  shift
  local texts=()
  while [ "$1" != "--" ]; do
    texts+=("$1")
    shift
  done
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "passed on a bad input, see $logs/$name.log"
    record "$name" FAIL $((SECONDS - start))
    return
  fi
  for text in "${texts[@]}"; do
    if ! grep -qF -- "$text" "$logs/$name.log"; then
      echo "no '$text' in $logs/$name.log"
      record "$name" FAIL $((SECONDS - start))
      return
    fi
    echo "seen: $text"
  done
  record "$name" pass $((SECONDS - start))
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
step model-tests /usr/bin/python3 -m pytest -q tests/test_model.py
step model-cases bash -c '/usr/bin/python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# -----------------------------------------------------------------------------
# Bench on both levels beside the tile's placement
# -----------------------------------------------------------------------------
start function-tile signoff run signoff/emtf_tile.toml --only "$function_checks" \
  --out build/signoff/test.emtf_tile.function
start function-top signoff run signoff/emtf_top.toml --only "$function_checks" \
  --out build/signoff/test.emtf_top.function
start unit-benches scripts/unit_benches.sh
start bench-faults python3 scripts/bench_faults.py --out build/bench_faults -j 2
step place-tile make place-tile

# The spoiled unit benches start after the clean ones to stay on two threads.
finish unit-benches
start unit-spoiled scripts/unit_benches.sh spoiled

# The top's synthesis reads the tile's Liberty, so it waits for the views of
# the placed tile. Both names are given, because make test has already
# exported the final views' LEF path.
early_views=build/flow/emtf_tile/views/early
step tile-views-early make tile-views-early
start synth-top make synth-top EMTF_TILE_VIEWS=$early_views EMTF_TILE_LEF=$early_views/emtf_tile.lef

# -----------------------------------------------------------------------------
# Placement checks on a spoiled database
# -----------------------------------------------------------------------------
step_fails placement-spoiled \
  "port 'no_such_port' not found" "check_setup: Warning" \
  "macro spoiled_macro lies outside the core" "macro spoiled_macro is turned R90" \
  "spoiled_buffer/VDD" -- \
  env RESULTS="$tile" SPOILED="$logs/spoiled_placement" openroad -exit tests/cases/spoil_placement.tcl

# -----------------------------------------------------------------------------
# Scan shift and four-state reset on the tile and top netlists so far
# -----------------------------------------------------------------------------
# Each check also runs once on a spoiled copy of its input, which must fail.
checks=build/checks/test
mkdir -p "$checks"
step tile-netlist env ODB="$tile/3_place.odb" NETLIST="$checks/tile_place.v" \
  openroad -exit -no_init scripts/write_netlist.tcl
start scan-tile python3 scripts/scan_shift.py --top emtf_tile --out "$checks/scan_tile" "$checks/tile_place.v"
step spoil-scan python3 tests/cases/spoil_scan.py "$checks/tile_place.v" "$checks/tile_spoiled_scan.v"
start scan-spoiled python3 scripts/scan_shift.py --top emtf_tile --out "$checks/scan_spoiled" \
  "$checks/tile_spoiled_scan.v"
start reset-tile python3 scripts/reset_xsim.py --top emtf_tile --out "$checks/reset_tile" "$tile/1_2_yosys.v"

# -----------------------------------------------------------------------------
# Early sign-off on every level
# -----------------------------------------------------------------------------
signoff_step early-tile run signoff/emtf_tile.toml --early "$tile/3_place.odb" \
  --out build/signoff/test.emtf_tile.early
finish synth-top
start floorplan-stage-top make floorplan-top EMTF_TILE_VIEWS=$early_views EMTF_TILE_LEF=$early_views/emtf_tile.lef
finish function-tile verdict_ok
finish function-top verdict_ok
start reset-top python3 scripts/reset_xsim.py --top emtf_top --out "$checks/reset_top" \
  "$top/1_2_yosys.v" "$tile/1_2_yosys.v"
signoff_step early-top run signoff/emtf_top.toml --early "$top/1_2_yosys.v" \
  --out build/signoff/test.emtf_top.early

finish scan-tile
finish scan-spoiled chain_short fails
finish reset-tile
finish reset-top
finish unit-spoiled unit_caught fails
finish bench-faults
step spoil-reset python3 tests/cases/spoil_reset.py "$tile/1_2_yosys.v" core_rst_n "$checks/tile_spoiled_reset.v"
step_fails reset-spoiled "FAIL: " "unknown values on control outputs after reset" -- \
  python3 scripts/reset_xsim.py --top emtf_tile --out "$checks/reset_spoiled" "$checks/tile_spoiled_reset.v"

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------
step floorplan-tile openroad -python -exit scripts/check_floorplan.py "$tile"
step spoil-floorplan openroad -python -exit tests/cases/spoil_floorplan.py "$tile" "$logs/spoiled_floorplan"
step_fails floorplan-spoiled \
  "FAIL: no cell in the keep-out" "FAIL: every signal pin on its edge" \
  "FAIL: every scan flop on one chain" -- \
  openroad -python -exit scripts/check_floorplan.py "$logs/spoiled_floorplan"

# The top's pins are placed in its place stage, so the check places them on
# the floorplan database with the flow's own pin script and layers.
finish floorplan-stage-top
step floorplan-top openroad -python -exit scripts/check_floorplan.py --level emtf_top --place-pins \
  "$top/2_floorplan.odb"
spoiled_top=$logs/spoiled_floorplan_top
step spoil-floorplan-top openroad -python -exit tests/cases/spoil_floorplan_top.py \
  "$top/2_floorplan.odb" "$spoiled_top"
step_fails floorplan-top-spoiled \
  "FAIL: south row u_tile_7 to u_tile_4 in R180" "FAIL: south row tiles in the north row's columns" \
  "FAIL: every tile's spine edge faces the spine" \
  "FAIL: north row channels within 12 um" "FAIL: flow channel EMTF_CHANNEL 14 um within 12 um" \
  "FAIL: image SRAMs in MY and the weight SRAM in R0" \
  "FAIL: link lane pins on the west edge beside the spine" \
  "FAIL: last core chain and link chain inputs on the west edge" \
  "FAIL: tile chain pins on their row's die edge across their tile" \
  "FAIL: flow routes up to M8, the specification's M7" -- \
  openroad -python -exit scripts/check_floorplan.py --level emtf_top --place-pins \
  --config "$spoiled_top/config.mk" "$spoiled_top/2_floorplan.odb"

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
echo
echo "Step times (also in $logs/times.txt)"
cat "$logs/times.txt"
echo "total $SECONDS s"
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
