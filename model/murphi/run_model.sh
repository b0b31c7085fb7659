#!/bin/sh
# usage: run_model.sh BUILD NAME MODEL THREADS TIMEOUT [CONSTANT=VALUE ...] [expect MESSAGE]
set -u

build=$1
name=$2
source=$3
threads=$4
limit=$5
shift 5

expected=
mkdir -p "$build"
copy=$build/$name.m
cp "$source" "$copy"

# constant edits, each of which must change the copy
while [ $# -gt 0 ]; do
  if [ "$1" = expect ]; then
    expected=$2
    break
  fi
  constant=${1%%=*}
  value=${1#*=}
  if ! grep -q "^  $constant: " "$copy"; then
    echo "model: $name: no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^\(  $constant: \).*;/\1$value;/" "$copy"
  shift
done

rumur --quiet --colour off --threads "$threads" --pack-state off --output "$build/$name.c" "$copy" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

log=$build/$name.log
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log")

if [ $status -eq 124 ]; then
  echo "model: $name FAILED, still running after $limit s"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model: $name passed, $states states in $seconds s"
    exit 0
  fi
  echo "model: $name FAILED, see $log"
  grep -m 3 -E 'failed|deadlock|error' "$log"
  exit 1
fi

# a fault run must end in its own counterexample, not in any error
if [ $status -ne 0 ] && grep -q "$expected" "$log"; then
  steps=$(grep -c -E '^Rule ' "$log")
  echo "model: $name fails as expected after $steps steps ($expected)"
  exit 0
fi
echo "model: $name did not give the counterexample \"$expected\", see $log"
exit 1
