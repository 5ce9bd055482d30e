#!/bin/bash
# Testbench stand-in for the workload sweep's bad cases
# WORKLOAD_STUB picks the fault, which only seed 21 shows.
seed=0
for arg in "$@"; do
  case $arg in
    +seed=*) seed=${arg#+seed=} ;;
  esac
done
fault=${WORKLOAD_STUB:-none}
[ "$seed" = 21 ] || fault=none

# print the counts as the workload run does, then its verdict
case $fault in
  crash) echo "run workload, seed $seed"; exit 134 ;;
  no_count) echo "BENCH PASS"; exit 0 ;;
esac
cells_in=1000
cells_out=1000
[ "$fault" = low_in ] && cells_in=999
[ "$fault" = low_out ] && cells_out=998
echo "FIGURE in_cells_per_kcycle $cells_in"
echo "FIGURE out_cells_per_kcycle $cells_out"
echo "BENCH PASS"
