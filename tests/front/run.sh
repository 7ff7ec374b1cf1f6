#!/bin/sh
# Build and run the front-end unit benches with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/front}
rtl=$root/rtl
here=$root/tests/front
mkdir -p "$out"

run_bench() {
  top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 8 \
    --top-module "$top" -Mdir "$out/obj_$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1 \
    || { echo "FAIL $top: build, see $out/$top.build.log"; return 1; }
  "$out/obj_$top/$top" +verilator+seed+${SEED:-1} > "$out/$top.log" 2>&1 \
    || { tail -5 "$out/$top.log"; echo "FAIL $top"; return 1; }
  grep "^PASS $top" "$out/$top.log" || { echo "FAIL $top: no pass line"; return 1; }
}

status=0
run_bench tb_fifo "$rtl/sfu_fifo.sv" "$rtl/sfu_skid.sv" "$here/tb_fifo.sv" || status=1
run_bench tb_depth_gate "$rtl/sfu_pkg.sv" "$rtl/sfu_skid.sv" "$rtl/sfu_depth_gate.sv" \
  "$here/front_ref_pkg.sv" "$here/tb_depth_gate.sv" || status=1
run_bench tb_event_port "$rtl/sfu_pkg.sv" "$rtl/sfu_fifo.sv" "$rtl/sfu_event_port.sv" \
  "$here/tb_event_port.sv" || status=1
run_bench tb_front -F "$here/front.f" || status=1
exit $status
