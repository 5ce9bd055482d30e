#!/bin/bash
# Build the testbench in Verilator and run its runs
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/verilator}
period_ns=0.98
runs=tests/tb/runs.txt
threads=4

# take another run list, such as tests/tb/case_runs.txt
if [ "${1:-}" = --runs ]; then
  runs=${2:-}
  shift 2
fi
if [ ! -f "$runs" ]; then
  echo "no run list at $runs"
  exit 1
fi

# take the kit cells from tests/tb/kit_cells.v instead of the kit's models, and add the
# lost-slot probe, which reads the RTL by name and so is left out of netlist builds
mkdir -p "$build"
{ echo tests/tb/kit_cells.v; grep -v 'FLOW_HOME' tests/tb/files.f; echo tests/tb/tb_slot_probe.sv; } > "$build/files.f"

# build once
echo "building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module tb_tridacna_rb \
       -f "$build/files.f" -Mdir "$build" -o tb_tridacna_rb > "$build/build.log" 2>&1; then
  grep -m 20 -E "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# stop after the build when asked, for scripts that run the bench themselves
if [ "${1:-}" = --build-only ]; then
  exit 0
fi

# run each plusargs entry, as the sign-off runs it
failed=0
passed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/tb_tridacna_rb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$rc" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-60s pass  %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-60s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 -E "ERROR|%Error" "$log"
  fi
  grep -E "^FIGURE" "$log" | sed 's/^/    /'
done < "$runs"
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'run time of all runs %.1f s\n' "$total"
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -eq 0 ]; then
  echo "no run of $runs was started"
  exit 1
fi
[ "$failed" -eq 0 ]
