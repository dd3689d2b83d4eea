#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Record the outcome of one finished step
record() {
    local name=$1 status=$2 seconds=$3
    local log="build/ci/${name}.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: ${name} passed in ${seconds} s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: ${name} FAILED in ${seconds} s, last lines of ${log}:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Run one step in the foreground
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: ${name} ..."
    "$@" >"build/ci/${name}.log" 2>&1
    record "$name" $? $((SECONDS - start))
}

# Start one step in the background
declare -A background_pid background_start
start_step() {
    local name=$1
    shift
    echo "ci: ${name} started"
    background_start[$name]=$SECONDS
    "$@" >"build/ci/${name}.log" 2>&1 &
    background_pid[$name]=$!
}

# Wait for one background step
finish_step() {
    local name=$1
    wait "${background_pid[$name]}"
    record "$name" $? $((SECONDS - background_start[$name]))
}

# Check the reference model and the generated cases
step refmodel python3 -m pytest -q refmodel
step cases bash -c 'rm -rf build/ci/cases && python3 refmodel/gen_cases.py --out build/ci/cases && diff -r -q build/ci/cases tests/cases'

# Judge the bench and its mutants while the layout builds
start_step function signoff run signoff/fse.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/signoff-function
step place make place THREADS=8

# Judge the placed design while routing goes on
start_step early signoff run signoff/fse.toml --early build/fse/3_place.def -j 3 --out build/ci/signoff-early
step floorplan python3 scripts/check_floorplan.py build/fse/3_place.def --settings flow/settings.tcl
step place_slack python3 scripts/check_slack.py build/fse/reports place signoff/pending
step route make eco THREADS=8
step final_slack python3 scripts/check_slack.py build/fse/reports final signoff/pending
step scan_shift make scan-shift
finish_step function
finish_step early

# Prove the flow's last netlist equal to the RTL, or hold its miss to the pending list
step equivalence python3 scripts/check_open.py equivalence signoff/pending -- make equivalence EQUIV_WALL_S=3000

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
