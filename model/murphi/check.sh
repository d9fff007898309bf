#!/bin/bash
# Run one configuration of a Murphi model

set -u

if [ $# -lt 3 ] || { [ "$3" != pass ] && [ "$3" != fail ]; }; then
  echo "usage: $0 NAME MODEL pass|fail [CONSTANT=VALUE ...]" >&2
  exit 2
fi
name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

fail() {
  echo "FAIL  $name: $*"
  exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed (apt-get install rumur)"
command -v cc > /dev/null || fail "no C compiler"
[ -f "$model" ] || fail "no model $model"
mkdir -p "$build" || fail "cannot create $build"

# substitute constants into a copy of the model
copy=$build/$name.m
cp "$model" "$copy"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q -E "^  $key: " "$copy" || fail "no constant $key in $model"
  sed -i -E "s/^(  $key): [^;]*;/\1: $value;/" "$copy"
done

echo "model $name: generating verifier ($*)"
rumur --threads "$threads" --output "$build/$name.c" "$copy" > "$build/$name.rumur.log" 2>&1 \
  || fail "rumur failed, see $build/$name.rumur.log"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 \
  || fail "compilation failed, see $build/$name.cc.log"

echo "model $name: checking, limit $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
log=$build/$name.log

# a crash or a time-out is neither a pass nor a fail
[ $status -eq 124 ] && fail "ran past $limit s"
states=$(grep -E -o '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | awk '{ print $1 }')
[ -n "$states" ] || fail "no state count in $log (exit $status)"

if grep -q 'No error found' "$log" && [ $status -eq 0 ]; then
  verdict=pass
  detail="no error"
elif grep -q -E '[0-9]+ error\(s\) found' "$log" && [ $status -eq 1 ]; then
  verdict=fail
  detail=$(grep -E -m1 -A2 'error trace for the error|liveness property' "$log" \
    | grep -v -E '^[[:space:]]*$|error trace for' | head -1 \
    | sed -E 's/^[[:space:]]+//; s/^Assertion failed: [^ ]+: /assertion "/; s/^(assertion .*)$/\1"/; s/ violated:$/ violated/')
else
  fail "unrecognised result (exit $status), see $log"
fi

if [ "$verdict" = "$expect" ]; then
  echo "PASS  $name: $verdict as expected, $states states, $seconds s ($detail)"
  exit 0
fi
fail "expected $expect, got $verdict, $states states, $seconds s ($detail)"
