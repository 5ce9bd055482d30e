#!/bin/bash
# Workload run over many seeds
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
Usage: tests/workload_sweep.sh [--bench FILE] [--seeds "N ..."] [--logs DIR]

Runs the testbench's workload run once for each seed and fails unless every seed sends and
takes 1,000 cells per 1,000 cycles and ends with BENCH PASS. Without --bench the testbench is
built by tests/run_bench.sh in BENCH_BUILD (build/tb/verilator).
TEXT
}

build=${BENCH_BUILD:-build/tb/verilator}
bench=""
seeds="1 $(seq -s ' ' 21 40)"
logs=""
period_ns=0.98

while [ $# -gt 0 ]; do
  case $1 in
    --bench) bench=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --logs) logs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "FAIL workload seeds: unknown option $1"; exit 1 ;;
  esac
done

# build the testbench unless one is given
source tests/bench_ready.sh
bench_ready "workload seeds"
logs=${logs:-$build/workload_sweep}
mkdir -p "$logs"

# run each seed and read its counts
total=0
missed=()
for seed in $seeds; do
  total=$((total + 1))
  log=$logs/seed_$seed.log
  timeout 300 "$bench" +test=workload +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
  status=$?
  cells_in=$(sed -n 's/^FIGURE in_cells_per_kcycle \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  cells_out=$(sed -n 's/^FIGURE out_cells_per_kcycle \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  problem=""
  if [ -z "$cells_in" ] || [ -z "$cells_out" ]; then
    problem="no cell count"
  elif [ "$cells_in" -lt 1000 ] || [ "$cells_out" -lt 1000 ]; then
    problem="below 1,000"
  fi
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    problem="${problem:+$problem, }${verdict:-no verdict}, exit $status"
  fi
  printf 'seed %-4s in %4s out %4s per 1,000 cycles  %s\n' "$seed" "${cells_in:--}" "${cells_out:--}" "${problem:-pass}"
  if [ -n "$problem" ]; then
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
    missed+=("$seed")
  fi
done

if [ "$total" -eq 0 ]; then
  echo "FAIL workload seeds: no seed given"
  exit 1
fi
if [ ${#missed[@]} -ne 0 ]; then
  echo "FAIL workload seeds: ${#missed[@]} of $total seeds miss 1,000 cells in and out per 1,000 cycles (seeds ${missed[*]}, logs in $logs)"
  exit 1
fi
echo "PASS workload seeds: $total of $total seeds send and take 1,000 cells per 1,000 cycles"
