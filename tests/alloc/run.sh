#!/bin/bash
# Build and run the allocator, sweeper and map-manager port bench: run.sh [SEED..]
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/alloc/bench
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --top-module tb_alloc -f tests/alloc/files.f --Mdir "$out" -o tb_alloc > "$out.build.log" 2>&1 \
  || { tail -20 "$out.build.log"; exit 1; }
for seed in "${@:-1}"; do
  echo "seed $seed"
  "$out/tb_alloc" +verilator+seed+"$seed" | tee "$out.seed$seed.log" | sed '/^PASS/d'
done
