#!/bin/sh
# Stage runner with content stamps

name=$1
build=$2
inputs=$3
outputs=$4
shift 4

mkdir -p "$build/stamps" "$build/logs"
stamp="$build/stamps/$name"

# Hash the inputs by content, with the command line
for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "$name: FAIL input $input is missing"
    exit 1
  fi
done
sum=$( (for input in $inputs; do echo "$input"; cat "$input"; done; echo "$*") | sha256sum | cut -d' ' -f1)

# Skip the stage when inputs and outputs stand
present=yes
for output in $outputs; do
  [ -f "$output" ] || present=no
done
if [ "$present" = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

# Run the stage and record time and memory
rm -f "$stamp"
echo "$name: running, log in $build/logs/$name.log"
if ! /usr/bin/time -f "%e %M" -o "$build/logs/$name.time" "$@" > "$build/logs/$name.log" 2>&1; then
  tail -n 30 "$build/logs/$name.log"
  echo "$name: FAIL"
  exit 1
fi
for output in $outputs; do
  if [ ! -f "$output" ]; then
    echo "$name: FAIL no $output"
    exit 1
  fi
done
echo "$sum" > "$stamp"
read -r seconds kilobytes < "$build/logs/$name.time"
echo "$name: done in $seconds s, peak $((kilobytes / 1024)) MB"
