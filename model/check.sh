#!/bin/sh
# usage: check.sh pass|fail <name> <model.m> "<rumur options>" [switch[,NAME=value]...]
set -u
reason=""
want=$1 name=$2 source=$3 options=$4 switches=${5:-}
build=${BUILD:-../build/models}
limit=${LIMIT:-300}
threads=${THREADS:-4}
mkdir -p "$build"

cp "$source" "$build/$name.m"
for switch in $(echo "$switches" | tr ',' ' '); do
  case $switch in
    *=*) constant=${switch%%=*} value=${switch#*=} ;;
    *) constant=$switch value=1 ;;
  esac
  grep -q "^  $constant : [^;]*;" "$build/$name.m" || { echo "$name: switch $constant not found"; exit 1; }
  sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$build/$name.m"
done

rumur --threads "$threads" $options --output "$build/$name.c" "$build/$name.m" || { echo "$name: rumur failed"; exit 1; }
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" || { echo "$name: compile failed"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  echo "$name: timed out after $limit s"; exit 1
fi

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$name.out" | tail -1)
if grep -q "^[[:space:]]*No error found." "$build/$name.out" && [ $status -eq 0 ]; then
  result=pass
elif grep -q "error(s) found." "$build/$name.out" && [ $status -ne 0 ]; then
  result=fail
  reason=$(grep -A2 "error trace for the error" "$build/$name.out" | tail -1 | sed 's/^[[:space:]]*//')
else
  echo "$name: result not recognized (exit $status), see $build/$name.out"; exit 1
fi

echo "$name: $result, $states, $seconds s${reason:+, $reason}"
[ "$result" = "$want" ] || { echo "$name: expected $want"; exit 1; }
