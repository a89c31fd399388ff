#!/bin/bash
# Run one Murphi model: run.sh MODEL, run.sh MODEL FAULT_NAME or run.sh MODEL faults
set -u

model=$1
mode=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$(dirname "$(dirname "$here")")/build/murphi}
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "rumur not found (Debian package rumur)"
  exit 1
fi

# every fault of the model in turn, each of which must be caught
if [ "$mode" = faults ]; then
  failed=0
  for fault in $(grep -o '^  FAULT_[A-Z_]*' "$here/$model.m"); do
    "$0" "$model" "$fault" || failed=1
  done
  exit $failed
fi

name=$model${mode:+_$mode}
sed "s/^  FAULT: NO_FAULT;/  FAULT: ${mode:-NO_FAULT};/" "$here/$model.m" > "$build/$name.m"
rumur --quiet --threads 4 --pack-state off --colour off \
  --output "$build/$name.c" "$build/$name.m" || exit 1
gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | sed 's/^\s*//; s/ in .*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, still running after 300 s"
  exit 1
fi

# the first line of the trace names the broken check
found=$(awk '/error trace for the error/ { trace = 1; next }
             /liveness property .* violated/ { print; exit }
             trace && NF { print; exit }' "$build/$name.log" \
        | sed 's/^\s*//; s/:$//; s/^Assertion failed: [^ ]*: /assertion /')

if [ -z "$mode" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $explored in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $found (trace in $build/$name.log)"
  exit 1
fi

if [ $status -ne 0 ] && [ -n "$found" ]; then
  echo "$name: caught, $found"
  exit 0
fi
echo "$name: FAIL, fault not caught ($explored)"
exit 1
