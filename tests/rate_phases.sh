#!/bin/bash
# Rate phases of the testbench
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
Usage: tests/rate_phases.sh [--bench FILE] [--runs FILE] [--logs DIR]

Runs each line of the run list (tests/tb/rate_runs.txt) and fails unless every run ends with
its RATE or LATENCY summary followed by BENCH PASS. Without --bench the testbench is built by
tests/run_bench.sh in BENCH_BUILD (build/tb/verilator).
TEXT
}

build=${BENCH_BUILD:-build/tb/verilator}
bench=""
runs=tests/tb/rate_runs.txt
logs=""
period_ns=0.98

while [ $# -gt 0 ]; do
  case $1 in
    --bench) bench=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --logs) logs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "FAIL rate phases: unknown option $1"; exit 1 ;;
  esac
done

if [ ! -f "$runs" ]; then
  echo "FAIL rate phases: no run list at $runs"
  exit 1
fi

# build the testbench unless one is given
source tests/bench_ready.sh
bench_ready "rate phases"
logs=${logs:-$build/rate_phases}
mkdir -p "$logs"

# run each line and read its summary, which must come right before the verdict
total=0
missed=()
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  total=$((total + 1))
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$bench" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  ending=$(grep -B 1 -E '^BENCH (PASS|FAIL)' "$log" | tail -n 2)
  summary=$(echo "$ending" | head -n 1 | sed -n -E 's/^(RATE|LATENCY) //p')
  verdict=$(echo "$ending" | tail -n 1 | grep -E '^BENCH (PASS|FAIL)')
  problem=""
  if [ -z "$verdict" ]; then
    problem="no verdict"
  elif [ -z "$summary" ]; then
    problem="no RATE or LATENCY summary before the verdict"
  elif [ "$verdict" != "BENCH PASS" ]; then
    problem="$verdict"
  fi
  if [ "$status" -ne 0 ] && [ -z "$problem" ]; then
    problem="exit $status"
  fi
  printf '%-44s %-5s %6.2f s  %s\n' "$name" "$([ -z "$problem" ] && echo pass || echo FAIL)" "$seconds" "${summary:-no summary}"
  if [ -n "$problem" ]; then
    echo "    $problem, exit $status ($log)"
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
    missed+=("$name")
  fi
done < "$runs"

if [ "$total" -eq 0 ]; then
  echo "FAIL rate phases: no run in $runs"
  exit 1
fi
if [ ${#missed[@]} -ne 0 ]; then
  echo "FAIL rate phases: ${#missed[@]} of $total runs miss their rate, latency or summary (${missed[*]}, logs in $logs)"
  exit 1
fi
echo "PASS rate phases: $total of $total runs meet the rate or latency that they check"
