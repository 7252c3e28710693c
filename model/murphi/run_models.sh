#!/usr/bin/env bash
# ============================================================
# run_models.sh  Model-check the Murphi protocol models
# ============================================================
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-${TMPDIR:-/tmp}/genet_murphi}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

# ------------------------------------------------------------
# Tools
# ------------------------------------------------------------
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found (the checker is Debian's rumur package)"
    exit 1
  fi
done
mkdir -p "$build_dir" || exit 1
echo "$(rumur --version)  threads $threads  time limit ${time_limit} s  build $build_dir"

# ------------------------------------------------------------
# Models
# ------------------------------------------------------------
passed=0
failed=0
for model in genet_messages genet_slice_pipeline; do
  source_file=$model_dir/$model.m
  verifier=$build_dir/$model
  log=$build_dir/$model.log

  if ! rumur --threads "$threads" --output "$verifier.c" "$source_file" > "$verifier.rumur.log" 2>&1; then
    echo "FAIL  $model  rumur could not translate the model, see $verifier.rumur.log"
    failed=$((failed + 1))
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread > "$verifier.gcc.log" 2>&1; then
    echo "FAIL  $model  gcc could not compile the verifier, see $verifier.gcc.log"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$time_limit" "$verifier" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1/p' "$log" | tail -n 1)
  rules=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\2/p' "$log" | tail -n 1)
  summary="$model  states ${states:-none}  rules ${rules:-none}  seconds $seconds"

  # A verifier that stops early prints no count, so the count is required too.
  if [ "$code" -eq 124 ]; then
    echo "FAIL  $summary  time-out after ${time_limit} s, see $log"
    failed=$((failed + 1))
  elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$states" ]; then
    echo "FAIL  $summary  exit $code, see $log"
    grep -A 2 "error trace for the error" "$log" | sed -n '3p'
    grep "not hit" "$log"
    failed=$((failed + 1))
  else
    echo "PASS  $summary"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
