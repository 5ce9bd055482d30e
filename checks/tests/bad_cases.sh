#!/bin/bash
# Bad cases of the project's checks
set -u
cd "$(dirname "$0")/../.."

build=${1:-build/checks/bad_cases}
cases=checks/tests
mkdir -p "$build"
libraries=()
for model in ${KIT_MODELS:-}; do
  libraries+=(--library "$model")
done
if [ ${#libraries[@]} -eq 0 ]; then
  echo "no kit models given (KIT_MODELS is empty)"
  echo "FAIL bad cases: the simulation cases cannot run"
  exit 1
fi

# Run one case and compare its verdict with the expected one
passed=0
failed=0
expect() {
  local expected=$1 name=$2
  shift 2
  local log="$build/$name.log"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  local agrees=0
  if [ "$expected" = PASS ] && [ $status -eq 0 ]; then
    agrees=1
  elif [ "$expected" = FAIL ] && [ $status -ne 0 ]; then
    agrees=1
  fi
  if [[ "$verdict" == "$expected "* ]] && [ $agrees -eq 1 ]; then
    passed=$((passed + 1))
    printf '%-28s %s as expected: %s\n' "$name" "$expected" "${verdict#* }"
  else
    failed=$((failed + 1))
    printf '%-28s expected %s, got exit %d: %s (%s)\n' "$name" "$expected" "$status" "${verdict:-no verdict}" "$log"
  fi
}

# Scan shift
scan() {
  local top=$1 netlist=$2 name=$3
  python3 checks/scan_shift.py --top "$top" --netlist "$netlist" "${libraries[@]}" --build "$build/$name"
}
python3 "$cases/long_chain.py" 301 > "$build/scan_long.v"
python3 "$cases/long_chain.py" 300 > "$build/scan_longest.v"
expect PASS scan_good scan scan_small "$cases/scan_good.v" scan_good
expect PASS scan_longest scan scan_long "$build/scan_longest.v" scan_longest
expect FAIL scan_stuck scan scan_small "$cases/scan_stuck.v" scan_stuck
expect FAIL scan_short scan scan_small "$cases/scan_short.v" scan_short
expect FAIL scan_broken scan scan_small "$cases/scan_broken.v" scan_broken
expect FAIL scan_long scan scan_long "$build/scan_long.v" scan_long
expect FAIL scan_missing_netlist scan scan_small "$build/no_such_netlist.v" scan_missing_netlist
expect FAIL scan_no_simulator env SIMULATE= python3 checks/scan_shift.py --top scan_small \
  --netlist "$cases/scan_good.v" "${libraries[@]}" --build "$build/scan_no_simulator"

# Four-state reset
xprop() {
  local netlist=$1 name=$2
  python3 checks/xprop.py --top xprop_small --netlist "$netlist" "${libraries[@]}" \
    --reset rst_n:4 --reset s_axi_aresetn:8 --idle 40 --build "$build/$name"
}
expect PASS xprop_good xprop "$cases/xprop_good.v" xprop_good
expect FAIL xprop_no_reset xprop "$cases/xprop_no_reset.v" xprop_no_reset

# Targets, each fault alone in a small design
targets() {
  local fault=$1
  local folder="$build/targets_$fault"
  rm -rf "$folder"
  python3 "$cases/targets_case.py" "$folder" --fault "$fault" || return 1
  python3 checks/targets.py --def tridacna_rb="$folder/tridacna_rb.def" --def bank_slice="$folder/bank_slice.def" \
    --def replay_ctrl="$folder/replay_ctrl.def" --synth bank_slice="$folder/bank_slice.v" \
    --synth replay_ctrl="$folder/replay_ctrl.v" --lef "$folder/cells.lef" --signoff "$folder/signoff" \
    --bench "$folder/bench" --top-ir "$folder/ir/drops.tsv" --placed-cells bank_slice=240 \
    --placed-cells replay_ctrl=240 --placed-cells tridacna_rb=50
}
expect PASS targets_good targets none
for fault in cells slvt utilization channel aspect ir_vdd ir_vss no_ir no_top_ir latency; do
  expect FAIL "targets_$fault" targets "$fault"
done

# Workload seeds, with a stand-in for the testbench
sweep() {
  local fault=$1 name=$2
  WORKLOAD_STUB=$fault bash tests/workload_sweep.sh --bench checks/tests/workload_stub.sh --seeds "1 21" \
    --logs "$build/$name"
}
expect PASS sweep_good sweep none sweep_good
for fault in low_in low_out no_count crash; do
  expect FAIL "sweep_$fault" sweep "$fault" "sweep_$fault"
done
expect FAIL sweep_no_bench bash tests/workload_sweep.sh --bench "$build/no_such_bench" --seeds 1 \
  --logs "$build/sweep_no_bench"

# Rate phases, with a stand-in for the testbench
rate() {
  local fault=$1 name=$2
  RATE_STUB=$fault bash tests/rate_phases.sh --bench checks/tests/rate_stub.sh --logs "$build/$name"
}
expect PASS rate_good rate none rate_good
for fault in miss no_summary early_summary crash latency_miss latency_early; do
  expect FAIL "rate_$fault" rate "$fault" "rate_$fault"
done
expect FAIL rate_no_bench bash tests/rate_phases.sh --bench "$build/no_such_bench" --logs "$build/rate_no_bench"
expect FAIL rate_no_runs bash tests/rate_phases.sh --bench checks/tests/rate_stub.sh --runs "$build/no_such_runs.txt" \
  --logs "$build/rate_no_runs"

# Touched instances of an ECO, each fault alone in a small layout
touched() {
  local fault=$1
  local folder="$build/touched_$fault"
  rm -rf "$folder"
  python3 "$cases/touched_case.py" "$folder" --fault "$fault" || return 1
  python3 eco/count_touched.py --level small --start "$folder/start.def" --step round_1="$folder/round_1.def" \
    --step round_2="$folder/round_2.def" --limit 3 --out "$folder/touched"
}
expect PASS touched_good touched none
for fault in over macro unread; do
  expect FAIL "touched_$fault" touched "$fault"
done
expect FAIL touched_missing_round python3 eco/count_touched.py --level small --start "$build/touched_none/start.def" \
  --step round_1="$build/no_such_round.def" --limit 3 --out "$build/touched_missing_round"

# Flat timing with no final layouts to read
expect FAIL flat_missing_layouts make --no-print-directory check-flat FLAT_RUNS="$build/no_such_runs" \
  FLAT_MODES=func FLAT_CORNERS=slow CHECKS_BUILD="$build/flat_missing_layouts"

# Size breakdown and B0 gap with no layouts to read
expect FAIL size_missing_layouts env LAYOUT="${LAYOUT:-true}" python3 checks/size_breakdown.py --flow "$build/no_such_flow" \
  --build "$build/size_missing_layouts"
expect FAIL b0_missing_layouts make --no-print-directory b0-gap FLAT_RUNS="$build/no_such_runs" B0_LEVELS=flat \
  CHECKS_BUILD="$build/b0_missing_layouts"

# Top IR drop, which needs the sign-off's layout of the top: run with LAYOUT_CASES=1 after a sign-off
if [ "${LAYOUT_CASES:-0}" = 1 ]; then
  grep -v '^VSS = ' signoff/tridacna_rb.bumps.toml > "$build/ir_no_vss_sources.toml"
  expect PASS ir_high_limit make --no-print-directory check-ir IR_LIMIT=50 CHECKS_BUILD="$build/ir_high_limit"
  expect FAIL ir_low_limit make --no-print-directory check-ir IR_LIMIT=0.1 CHECKS_BUILD="$build/ir_low_limit"
  expect FAIL ir_no_vss_sources make --no-print-directory check-ir IR_SOURCES="$build/ir_no_vss_sources.toml" \
    CHECKS_BUILD="$build/ir_no_vss_sources"
  expect FAIL ir_missing_layout make --no-print-directory check-ir IR_LAYOUT="$build/no_such_layout.def" \
    CHECKS_BUILD="$build/ir_missing_layout"
else
  echo "ir cases not run: they need the top's sign-off layout (LAYOUT_CASES=1)"
fi

echo "$passed cases as expected, $failed not"
if [ $failed -ne 0 ]; then
  echo "FAIL bad cases: $failed of $((passed + failed)) cases gave another verdict"
  exit 1
fi
echo "PASS bad cases: $passed of $passed cases gave the expected verdict"
