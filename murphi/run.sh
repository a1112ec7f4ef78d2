#!/bin/bash
# Check the protocol models with rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$build" || exit 1

if ! command -v rumur >/dev/null; then
  apt-get update && apt-get install -y rumur || { echo "FAIL cannot install rumur"; exit 1; }
fi

# The tile model runs twice: with egress back-pressure, and with egress always ready plus the
# fold rule and throughput checks. Together they are too large for one run.
runs="reg_port:reg_port: tile_pipeline:tile_backpressure:true tile_pipeline:tile_ready:false"

failed=0
for run in $runs; do
  IFS=: read -r model name backpressure <<< "$run"
  source=$build/$name.m
  cp "$here/$model.m" "$source"
  if [ -n "$backpressure" ]; then
    sed -i "s/^\(  BACKPRESSURE: \)[a-z]*;/\1$backpressure;/" "$source"
  fi

  if ! rumur --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: cannot build the verifier (see $build/$name.*.log)"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: over the ${limit} s limit"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "FAIL $name: $(grep -m1 -A1 'error trace for the error' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//') (${seconds} s, see $build/$name.log)"
    failed=1
  else
    echo "PASS $name: $states in ${seconds} s"
  fi
done

exit $failed
