#!/bin/sh
# Protocol model runs

set -u
out=${1:?output folder}
threads=${2:-4}
here=$(cd "$(dirname "$0")" && pwd)
limit=300
failures=0

mkdir -p "$out" || exit 1

# Check the tools first, because a missing tool must fail the run.
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: FAIL $tool is not installed"
    exit 1
  fi
done

# Generate, compile and run one verifier; the log is left in $out.
verify() {
  name=$1
  source=$2
  count=$3
  rumur --quiet --threads "$count" --value-type int32_t --deadlock-detection stuck \
    --output "$out/$name.c" "$source" || return 2
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  return $status
}

states() {
  grep -E "states, .* rules fired" "$1" | awk '{print $1}'
}

# Run each model; it passes only with a clean exit and the verifier's own verdict.
for model in replay_messages ctrl_pipeline descriptor_pairs; do
  echo "model: running $model on $threads threads"
  verify "$model" "$here/$model.m" "$threads"
  status=$?
  if [ $status -eq 124 ]; then
    echo "model: FAIL $model ran past $limit s"
    failures=$((failures + 1))
  elif [ $status -eq 0 ] && grep -q "No error found" "$out/$model.log"; then
    echo "model: pass $model, $(states "$out/$model.log") states in ${seconds} s"
  else
    echo "model: FAIL $model, see $out/$model.log"
    grep -A2 "error trace for" "$out/$model.log" | tail -1
    grep "not hit" "$out/$model.log"
    failures=$((failures + 1))
  fi
done

# Each mutant changes one constant to a rule that the models showed to be wrong.
# It passes when the verifier fails with the expected message.
while IFS='|' read -r model constant value expected; do
  case "$model" in ''|'#'*) continue ;; esac
  name="${model}_${constant}_${value}"
  sed "s/^  $constant: [0-9]*;/  $constant: $value;/" "$here/$model.m" > "$out/$name.m"
  if ! grep -q "^  $constant: $value;" "$out/$name.m"; then
    echo "model: FAIL mutant $name, constant not found"
    failures=$((failures + 1))
    continue
  fi
  echo "model: running mutant $name"
  verify "$name" "$out/$name.m" 1
  status=$?
  if [ $status -eq 1 ] && grep -q "$expected" "$out/$name.log"; then
    echo "model: pass mutant $name fails as expected ($expected)"
  else
    echo "model: FAIL mutant $name did not fail with \"$expected\", see $out/$name.log"
    failures=$((failures + 1))
  fi
done < "$here/mutants.txt"

if [ $failures -ne 0 ]; then
  echo "model: $failures failure(s)"
  exit 1
fi
echo "model: all models and mutants pass"
