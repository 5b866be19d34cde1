#!/bin/sh
# Run one Murphi model
# usage: check.sh MODEL.m OUTPUT_DIR NAME EXPECT [CONSTANT=VALUE ...]

set -u

model=$1
output=$2
name=$3
expect=$4
shift 4

# Check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: FAIL, $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$model" ]; then
  echo "$name: FAIL, $model not found"
  exit 1
fi

mkdir -p "$output"
source="$output/$name.m"
log="$output/$name.log"
cp "$model" "$source"

# Override constants
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$source"; then
    echo "$name: FAIL, constant $constant not found in $model"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
  echo "$name: $constant set to $value"
done

# Generate and compile the verifier
echo "$name: generating verifier"
if ! rumur --threads 2 --deadlock-detection stuck --colour off \
    --output "$output/$name.c" "$source" >"$output/$name.rumur.log" 2>&1; then
  cat "$output/$name.rumur.log"
  echo "$name: FAIL, rumur could not translate the model"
  exit 1
fi
echo "$name: compiling"
if ! gcc -O2 -mcx16 -o "$output/$name" "$output/$name.c" -lpthread \
    >"$output/$name.gcc.log" 2>&1; then
  cat "$output/$name.gcc.log"
  echo "$name: FAIL, gcc could not compile the verifier"
  exit 1
fi

# Run with the five-minute limit
limit=${MURPHI_TIME_LIMIT:-300}
echo "$name: checking (log in $log)"
start=$(date +%s)
timeout "$limit" "$output/$name" >"$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time-out after $limit s"
  exit 1
fi
if [ -z "$explored" ]; then
  echo "$name: FAIL, no state count in the verifier output (exit status $status)"
  exit 1
fi

# Judge the result
# A planted fault passes only if its first reported error matches EXPECT.
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: PASS, $explored ($elapsed s)"
    exit 0
  fi
  grep -iE 'assertion failed|invariant .* failed|liveness property|deadlock' "$log" | grep -v 'states explored' | head -n 5
  echo "$name: FAIL, exit status $status ($elapsed s)"
  exit 1
fi

found=$(grep -iE 'assertion failed|invariant .* failed|liveness property|deadlock' "$log" | head -n 1 | sed 's/^[[:space:]]*//')
if [ "$status" -ne 0 ] && printf '%s\n' "$found" | grep -qE "$expect"; then
  echo "$name: PASS, planted fault caught after $explored ($elapsed s)"
  echo "$name: $found"
  exit 0
fi
grep -iE 'assertion failed|invariant .* failed|liveness property|deadlock' "$log" | head -n 5
echo "$name: FAIL, expected the error \"$expect\" (exit status $status, $elapsed s)"
exit 1
