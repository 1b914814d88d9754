#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run its runs from designs/oit_resolver.json
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench
design=designs/oit_resolver.json
threads=${BENCH_THREADS:-4}
# More Verilator options, for example --no-assert (scripts/bench_faults.py)
flags=${BENCH_FLAGS:-}
period_ns=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

# Runs: the arguments, each one run's plusargs, or else every run of the design file
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
fi

mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -j "$threads" $flags --top-module oit_resolver_tb \
  --Mdir "$out/obj" -o bench \
  rtl/oit_pkg.sv $(ls rtl/*.sv | grep -v oit_pkg.sv) sim/*.sv tb/oit_scoreboard_pkg.sv tb/oit_resolver_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench build failed"; exit 1; }

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  rm -f "$log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-4s %-40s %6.1f s  %s\n' "$verdict" "$plusargs" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || true)"
  grep '^FIGURE ' "$log" || true
done
exit $failed
