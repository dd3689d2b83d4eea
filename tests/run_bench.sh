#!/usr/bin/env bash
# Build the testbench and run every case

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-/var/cache/fse-build/tb}
mkdir -p "$build/logs"

# Collect sources from design.json, or fall back to the usual folders
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
key = sys.argv[1]
if key == "files":
    print(" ".join(design.get("files") or []))
elif key == "bench":
    print(" ".join((design.get("bench") or {}).get("files") or []))
elif key == "plusargs":
    for entry in (design.get("bench") or {}).get("plusargs") or []:
        print(entry)
EOF
}

rtl_files=""
bench_files=""
plusargs=()
if [ -f design.json ]; then
  rtl_files=$(read_design files)
  bench_files=$(read_design bench)
  mapfile -t plusargs < <(read_design plusargs)
fi
if [ -z "$rtl_files" ]; then
  rtl_files="$(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
fi
# Add the project's macro models, which sign-off takes from its macro entries
rtl_files="$rtl_files $(ls models/*.sv)"
if [ -z "$bench_files" ]; then
  bench_files=$(ls tb/*.sv)
fi
if [ ${#plusargs[@]} -eq 0 ]; then
  for test in workload switch latency slots rawdata tcp_reset core_reset ring_reset sequence backpressure \
              garbled registers; do
    plusargs+=("+test=$test")
  done
fi

# Give kit cells instantiated in the RTL their simulation models
cell_models=()
cell_folder=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for model in "$cell_folder"/asap7sc7p5t_*.v; do
  [ -f "$model" ] && cell_models+=(-v "$model")
done

# Build for another lane count when BENCH_LANES is set
# The bench instantiates fse with its own default, so a copy of the top with that default changed stands in for
# rtl/fse.sv, and neither the bench nor the netlists ever override the parameter.
if [ -n "${BENCH_LANES:-}" ]; then
  mkdir -p "$build/lanes"
  default='parameter int CONVERTER_LANES = 8'
  if [ "$(grep -c "^ *$default\b" rtl/fse.sv)" != 1 ]; then
    echo "BENCH_LANES: rtl/fse.sv does not hold exactly one line '$default'"
    exit 1
  fi
  sed "s/^\( *\)$default\b/\1parameter int CONVERTER_LANES = $BENCH_LANES/" rtl/fse.sv > "$build/lanes/fse.sv"
  rtl_files=$(echo " $(echo $rtl_files) " | sed "s# rtl/fse.sv # $build/lanes/fse.sv #")
  if ! echo "$rtl_files" | grep -q "$build/lanes/fse.sv"; then
    echo "BENCH_LANES: rtl/fse.sv is not in the file list"
    exit 1
  fi
fi

echo "building the testbench in $build${BENCH_LANES:+ for CONVERTER_LANES=$BENCH_LANES}"
if ! verilator --binary --timing --assert -j 2 --threads 1 --top-module fse_tb --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" "${cell_models[@]}" \
      $rtl_files $bench_files > "$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log"
  echo "build failed; see $build/logs/build.log"
  echo "0 passed, ${#plusargs[@]} failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for entry in "${plusargs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/${name//[^a-zA-Z0-9_,=]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vfse_tb" $entry +period_ns=0.7407 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-22s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$last"
  if [ $verdict = FAIL ]; then
    grep -m 3 'ERROR' "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'run time %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
