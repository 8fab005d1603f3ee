#!/bin/bash
set -eu

# A model passes only when its verifier exits 0, prints "No error found" and
# finishes inside the time limit.  Anything else, a missing tool included, fails.
# A run is name:model, or name:model:CONSTANT=VALUE to check the model with one
# constant changed.

model_dir=$(cd "$(dirname "$0")" && pwd)
out=${1:-/var/cache/hauerite-build/model}
limit=${MODEL_TIME_LIMIT:-300}
runs="handshake:handshake deskew:deskew deskew_stress:deskew:LINE_RUN=3"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out"
passed=0
failed=0

for run in $runs; do
  IFS=: read -r name model setting <<< "$run"
  source_file="$model_dir/$model.m"
  log="$out/$name.log"
  rm -f "$log"
  status=ok

  if [ -n "$setting" ] && [ -f "$source_file" ]; then
    constant=${setting%%=*}
    value=${setting#*=}
    sed -E "s/^( +$constant): *[0-9]+;/\1: $value;/" "$source_file" > "$out/$name.m"
    source_file="$out/$name.m"
  fi

  if [ ! -f "$source_file" ]; then
    echo "model $name: $source_file missing" >&2
    status=missing
  elif [ -n "$setting" ] && ! grep -Eq "^ +$constant: $value;" "$source_file"; then
    echo "model $name: constant $constant not found in $model.m" >&2
    status="setting failed"
  elif ! rumur --quiet --threads 2 --pack-state off --colour off \
         --output "$out/$name.c" "$source_file"; then
    status="rumur failed"
  elif ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    status="compile failed"
  else
    start=$(date +%s)
    set +e
    timeout "$limit" "$out/$name" > "$log" 2>&1
    code=$?
    set -e
    seconds=$(( $(date +%s) - start ))
    if [ "$code" -eq 124 ]; then
      status="not finished in ${limit} s"
    elif [ "$code" -ne 0 ]; then
      status="verifier exit $code"
    elif ! grep -q "No error found" "$log"; then
      status="no result in log"
    fi
  fi

  if [ "$status" = ok ]; then
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
    echo "model $name: pass ($states, ${seconds} s)"
    passed=$((passed + 1))
  else
    echo "model $name: FAIL ($status)"
    if [ -f "$log" ]; then
      grep -E 'failed|error|deadlock' "$log" | grep -v 'states explored' | head -5
    fi
    failed=$((failed + 1))
  fi
done

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
