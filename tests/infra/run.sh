#!/bin/bash
# Build and run the infrastructure unit benches in Verilator, from zero and from a random start state
set -u
cd "$(dirname "$0")/../.."

benches="tb_macros tb_bist tb_tap tb_occ tb_rst_sync tb_clear tb_wraps"
out=build/infra
passed=0
failed=0

# builds run side by side
for bench in $benches; do
  mkdir -p $out/$bench
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -f tests/infra/$bench.f --top-module $bench -Mdir $out/$bench -o sim > $out/$bench/build.log 2>&1 &
done
wait

for bench in $benches; do
  if [ ! -x $out/$bench/sim ]; then
    echo "$bench: build failed, see $out/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi

  # a run passes only when it exits cleanly and prints the bench's own pass line
  for start in "+verilator+rand+reset+0" "+verilator+rand+reset+2 +verilator+seed+1"; do
    log=$out/$bench/run_${start//[^a-z0-9]/_}.log
    if $out/$bench/sim $start > $log 2>&1 && grep -q "^$bench: [0-9]* passed, 0 failed" $log; then
      echo "$bench ($start): pass"
      passed=$((passed + 1))
    else
      echo "$bench ($start): FAIL, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
