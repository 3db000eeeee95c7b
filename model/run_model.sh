#!/bin/bash
# Protocol model run

set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 BUILD_DIR NAME MODEL EXPECT [CONSTANT=VALUE ...]"
  echo "EXPECT is pass, or a pattern that the verifier's error must match"
  exit 1
fi

build_dir=$1
name=$2
model=$3
expect=$4
shift 4

limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

mkdir -p "$build_dir"
source_file=$build_dir/$name.m
log=$build_dir/$name.log

# set the constants of this run
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$source_file"; then
    echo "$name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source_file"
done

# A state that no step changes, while work is left, counts as a deadlock
echo "$name: generating verifier ($*)"
if ! rumur --threads "$threads" --deadlock-detection stuttering --pack-state off \
     --set-capacity 1073741824 --output "$build_dir/$name.c" "$source_file" > "$build_dir/$name.gen.log" 2>&1; then
  cat "$build_dir/$name.gen.log"
  echo "$name: FAIL, rumur could not generate the verifier"
  exit 1
fi

# The lock-free state set of the verifier needs -mcx16
if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread > "$build_dir/$name.cc.log" 2>&1; then
  cat "$build_dir/$name.cc.log"
  echo "$name: FAIL, the verifier did not compile"
  exit 1
fi

echo "$name: checking, limit ${limit} s"
timeout "$limit" "$build_dir/$name" > "$log" 2>&1
status=$?

summary=$(grep -A2 "State Space Explored" "$log" | sed "/^[[:space:]]*$/d" | tail -1 | sed "s/^[[:space:]]*//")
message=$(grep -A2 "error trace for the error\|^Status" "$log" | grep -v "error trace\|Status\|^--" \
          | sed '/^[[:space:]]*$/d; s/^[[:space:]]*//' | head -1)

uncovered=$(grep 'cover ".*" not hit' "$log" | sed 's/^[[:space:]]*//' | paste -sd ';' -)
if [ -n "$uncovered" ]; then
  message="$uncovered"
fi

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, stopped after $limit s without a result"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "$name: FAIL, no result in $log (exit $status)"
  exit 1
fi

if [ "$expect" = "pass" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: PASS, $summary"
    exit 0
  fi
  echo "$name: FAIL, $message; trace in $log"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -A2 "error trace for the error" "$log" | grep -Eq "$expect"; then
  echo "$name: PASS, fails as expected ($message), $summary"
  exit 0
fi
echo "$name: FAIL, expected an error matching '$expect', got: ${message:-none}"
exit 1
