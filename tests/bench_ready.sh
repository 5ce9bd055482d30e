# Testbench for the sweeps

# Build the testbench in $build unless $bench names one, and fail with the caller's label
bench_ready() {
  local label=$1
  if [ -z "$bench" ]; then
    if ! BENCH_BUILD=$build bash tests/run_bench.sh --build-only; then
      echo "FAIL $label: the testbench does not build"
      exit 1
    fi
    bench=$build/tb_tridacna_rb
  fi
  if [ ! -x "$bench" ]; then
    echo "FAIL $label: no testbench at $bench"
    exit 1
  fi
}
