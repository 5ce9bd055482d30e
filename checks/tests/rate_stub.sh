#!/bin/bash
# Testbench stand-in for the rate phases' bad cases
# RATE_STUB picks the fault, which only the rate_fill run shows.
test=""
for arg in "$@"; do
  case $arg in
    +test=*) test=${arg#+test=} ;;
  esac
done
fault=${RATE_STUB:-none}
[ "$test" = rate_fill ] || fault=none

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
esac
taken=200
[ "$fault" = miss ] && taken=199
echo "RATE $test: 200 cycles, 200 cells offered, $taken taken, 200 out, 200 credits returned, no slot allowed"
if [ "$taken" -lt 200 ]; then
  echo "BENCH FAIL: 1 errors in run $test"
  exit 1
fi
echo "BENCH PASS"
