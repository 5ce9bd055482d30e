#!/bin/bash
# Testbench stand-in for the rate phases' bad cases
# RATE_STUB picks the fault, which only the rate_fill run shows, or for the latency faults
# only the rewind_lag run.
test=""
for arg in "$@"; do
  case $arg in
    +test=*) test=${arg#+test=} ;;
  esac
done
fault=${RATE_STUB:-none}
case $fault in
  latency_*) [ "$test" = rewind_lag ] || fault=none ;;
  *) [ "$test" = rate_fill ] || fault=none ;;
esac

# print the summary and the verdict as a rate run does
echo "run $test"
case $fault in
  crash) exit 134 ;;
  no_summary) echo "BENCH PASS"; exit 0 ;;
  early_summary)
    echo "RATE $test: 200 cycles, 200 cells offered, 200 taken, 200 out, 200 credits returned"
    echo "peak of stored cells 10"
    echo "BENCH PASS"
    exit 0 ;;
  latency_miss)
    echo "LATENCY $test: lag 1, replay after its frame's end 6 cycles, 5 allowed"
    echo "BENCH FAIL: 1 errors in run $test"
    exit 1 ;;
  latency_early)
    echo "LATENCY $test: lag 1, replay after its frame's end 5 cycles, 5 allowed"
    echo "peak of stored cells 10"
    echo "BENCH PASS"
    exit 0 ;;
esac
if [ "$test" = rewind_lag ]; then
  echo "LATENCY $test: lag 1, replay after its frame's end 5 cycles, 5 allowed"
  echo "BENCH PASS"
  exit 0
fi
taken=200
[ "$fault" = miss ] && taken=199
echo "RATE $test: 200 cycles, 200 cells offered, $taken taken, 200 out, 200 credits returned, no slot allowed"
if [ "$taken" -lt 200 ]; then
  echo "BENCH FAIL: 1 errors in run $test"
  exit 1
fi
echo "BENCH PASS"
