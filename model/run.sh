#!/bin/sh
# Check every rumur model: generate, compile, run under a five-minute limit
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
mkdir -p "$out"
failed=0

# derive NAME SOURCE SED-EXPRESSION... writes $out/NAME.m, failing on an expression that changes nothing
derive() {
  name=$1
  source=$2
  shift 2
  cp "$source" "$out/$name.m"
  for expression in "$@"; do
    sed "$expression" "$out/$name.m" > "$out/$name.tmp"
    if cmp -s "$out/$name.m" "$out/$name.tmp"; then
      echo "model: $name: '$expression' matches nothing in $source"
      return 1
    fi
    mv "$out/$name.tmp" "$out/$name.m"
  done
}

# check NAME runs $out/NAME.m and records the verdict
check() {
  name=$1
  echo "model: $name"
  if ! rumur --threads 2 --pack-state off --output "$out/$name.c" "$out/$name.m"; then
    echo "model: $name: rumur failed"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model: $name: compile failed"
    failed=1
    return
  fi
  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E 'not hit|Assertion failed|liveness property|deadlock|error\(s\) found|No error found' "$out/$name.log"
  grep -A2 '^State Space Explored' "$out/$name.log" | tail -1
  if [ $status -eq 124 ]; then
    echo "model: $name: FAIL, over 300 s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "model: $name: FAIL (exit $status, $seconds s), trace in $out/$name.log"
    failed=1
  else
    echo "model: $name: pass in $seconds s"
  fi
}

cp "$root/model/release_protocol.m" "$out/release_protocol.m"
check release_protocol

# The slip of a release read behind a waited write needs a 3-emission segment, which the first size lacks.
if derive write_pipeline "$root/model/write_pipeline.m" \
     '/cover "release read slips for a waited write"/d'; then
  check write_pipeline
else
  failed=1
fi

# Second size: longer segments and two sets, without overflow, cuts and gaps.
if derive write_pipeline_long "$root/model/write_pipeline.m" \
     's/^  SLOTS: 4;/  SLOTS: 6;/' \
     's/^  MAX_EMIT: 2;/  MAX_EMIT: 3;/' \
     's/^  SETS: 1;/  SETS: 2;/' \
     's/^  OVERFLOW: true;/  OVERFLOW: false;/' \
     's/^  CUTS: true;/  CUTS: false;/' \
     's/^  GAPS: true;/  GAPS: false;/' \
     '/cover "cut flag stored"/d' \
     '/cover "emission past the count dropped"/d' \
     '/cover "eviction/d' \
     '/cover "insert and clear on one entry at one edge"/d'; then
  check write_pipeline_long
else
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: all models pass"
