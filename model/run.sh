#!/usr/bin/env bash
# Session engine model checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
limit=300
status=0

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$build"

# Translate, compile and run one model. The verifier takes no options, so
# the thread count is fixed when the C is generated.
check() {
  local name=$1
  shift
  local log=$build/$name.log

  echo "model $name: translating to C"
  if ! rumur --threads 4 "$@" --output "$build/$name.c" "$root/model/$name.m"; then
    echo "model $name: FAILED in translation"
    status=1
    return
  fi

  echo "model $name: compiling"
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
    echo "model $name: FAILED in compilation"
    status=1
    return
  fi

  echo "model $name: checking, at most $limit s (log $log)"
  timeout "$limit" "$build/$name" > "$log" 2>&1
  local rc=$?
  local explored
  explored=$(grep -A2 "State Space Explored" "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$rc" -eq 124 ]; then
    echo "model $name: FAILED, no result within $limit s"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model $name: FAILED, $explored"
    grep -A2 "error trace for the error\|violated\|not hit" "$log" | head -n 12
    status=1
  else
    echo "model $name: no error, $explored"
  fi
}

# liveness replaces the deadlock check, since a finished session has no move
check fix_messages --deadlock-detection off
check context_pipeline --pack-state off

exit $status
