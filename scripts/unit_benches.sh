#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# unit_benches.sh : unit benches of tiles, back end and track output
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# The spoiled mode builds every bench on a copy of the RTL with one planted
# fault for each bench, and every bench must then fail.
mode=${1:-clean}
case "$mode" in
  clean|spoiled) ;;
  *) echo "usage: unit_benches.sh [clean|spoiled]"; exit 2 ;;
esac

jobs=${UNIT_JOBS:-2}
build_seconds=1200
out=build/checks/unit_$mode
rm -rf "$out"
mkdir -p "$out/runs"

if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi
verilator --version

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
spoil() {
  local file="$1" old="$2" new="$3"
  local count
  count=$(grep -cF -- "$old" "$file")
  if [ "$count" -ne 1 ]; then
    echo "FAIL: '$old' found $count times in $file"
    exit 1
  fi
  local text
  text=$(<"$file")
  printf '%s\n' "${text/"$old"/"$new"}" >"$file"
}

rtl=rtl
if [ "$mode" = spoiled ]; then
  rtl=$out/rtl
  cp -r rtl "$rtl"
  spoil "$rtl/pt_net.sv" "assign clear = core_reset | core_flush;" "assign clear = core_reset;"
  spoil "$rtl/nms.sv" "(quality[k] >= quality[k+1])" "(quality[k] > quality[k+1])"
  spoil "$rtl/track_tx.sv" \
    "status_pending_q <= (status_pending_q || status_request) && !send_status;" \
    "status_pending_q <= (status_pending_q && !send_status) || status_request;"
  diff -u rtl "$rtl"
fi

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------
sources=("$rtl/emtf_pkg.sv")
for file in "$rtl"/*.sv; do
  if [ "$file" != "$rtl/emtf_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=(macros/*.sv tb/unit/icg_cell.sv)

# Loop unrolling is held low, because at Verilator's default the tile bench's
# reference loops unroll into about 4 GB of C++ and over 20 GB of compiler
# memory.
declare -A built
build() {
  local bench="$1"
  local dir="$out/$bench"
  local start=$SECONDS
  mkdir -p "$dir"
  timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    --unroll-count 4 --unroll-stmts 64 -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Mdir "$dir/obj" -o bench "${sources[@]}" "tb/unit/$bench.sv" >"$dir/build.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL build of $bench: time-out after $build_seconds s, see $dir/build.log"
  elif [ "$status" -ne 0 ] || [ ! -x "$dir/obj/bench" ]; then
    echo "FAIL build of $bench: exit $status, see $dir/build.log"
  else
    echo "built $bench in $((SECONDS - start)) s"
    built[$bench]=yes
  fi
}

build top_back_unit_tb
build emtf_tile_unit_tb
build track_tx_unit_tb

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
declare -A pass_line=([top_back_unit_tb]="UNIT PASS" [emtf_tile_unit_tb]="BENCH PASS"
  [track_tx_unit_tb]="UNIT PASS")
declare -A run_seconds=([top_back_unit_tb]=60 [emtf_tile_unit_tb]=300 [track_tx_unit_tb]=30)

runs=()
for seed in $(seq 1 12); do
  for test in sustained mixed flush; do
    runs+=("top_back_unit_tb +test=$test +seed=$seed")
  done
  runs+=("emtf_tile_unit_tb +seed=$seed")
  runs+=("track_tx_unit_tb +seed=$seed")
done

log_name() {
  local name="$*"
  name=${name//+/}
  name=${name//=/_}
  echo "$out/runs/${name// /.}.log"
}

simulate() {
  local log="$1" bench="$2"
  shift 2
  timeout "${run_seconds[$bench]}" "$out/$bench/obj/bench" "$@" >"$log" 2>&1
  echo $? >"$log.status"
}

start=$SECONDS
for run in "${runs[@]}"; do
  read -r bench plusargs <<<"$run"
  if [ -z "${built[$bench]:-}" ]; then
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  simulate "$(log_name $run)" "$bench" $plusargs &
done
wait

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------
# A run passes on exit 0 with the bench's pass line as its last line before
# Verilator's closing report, and no fail line or simulator error.
passed=0
failed=0
for run in "${runs[@]}"; do
  read -r bench plusargs <<<"$run"
  log=$(log_name $run)
  if [ -z "${built[$bench]:-}" ]; then
    verdict="FAIL"
    detail="not built"
  else
    status=$(cat "$log.status" 2>/dev/null || echo none)
    last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    verdict="FAIL"
    if [ "$status" = none ]; then
      detail="no exit status"
    elif [ "$status" -eq 124 ]; then
      detail="time-out after ${run_seconds[$bench]} s"
    elif [ "$status" -ne 0 ]; then
      detail="exit $status: $last"
    elif [ "$last" != "${pass_line[$bench]}" ] || grep -qE 'UNIT FAIL|BENCH FAIL|%Error' "$log"; then
      detail="$last: $(grep -m 1 -E 'ERROR|%Error' "$log")"
    else
      verdict="pass"
      detail=""
    fi
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf "%-4s %-17s %-26s %s\n" "$verdict" "$bench" "$plusargs" "$detail" | sed "s/ *$//"
done

echo "runs took $((SECONDS - start)) s, logs in $out/runs"
echo "unit benches ($mode): $passed passed, $failed failed"
[ "$failed" -eq 0 ]
