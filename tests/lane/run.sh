#!/bin/sh
# Unit bench of the fusion lane, its reference cross-check and broken copies of the design
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/lane}
here=$root/tests/lane
mkdir -p "$out"
cd "$root" || exit 1

passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# build NAME FILELIST
build() {
  verilator --binary --timing --assert -Wno-fatal --build-jobs 8 --top-module tb_lane \
    -Mdir "$out/obj_$1" -o tb_lane -f "$2" > "$out/$1.build.log" 2>&1
}

# the table in the repository matches its generator
if python3 rtl/gen_rsqrt_table.py --check; then
  pass "rsqrt table"
else
  fail "rsqrt table"
fi

# random traffic against the reference, seeds 1 to 3
if build tb_lane "$here/files.f"; then
  for seed in 1 2 3; do
    log="$out/tb_lane_$seed.log"
    if "$out/obj_tb_lane/tb_lane" +verilator+seed+$seed +dump="$out/fused_$seed.txt" > "$log" 2>&1 \
      && grep -q "^PASS tb_lane" "$log"; then
      pass "tb_lane seed $seed"
    else
      tail -5 "$log"
      fail "tb_lane seed $seed"
    fi
  done
  if python3 "$here/check_reference.py" "$out/fused_1.txt"; then
    pass "reference cross-check"
  else
    fail "reference cross-check"
  fi
else
  fail "tb_lane: build, see $out/tb_lane.build.log"
fi

# mutant LABEL FILE SED_EXPRESSION: the bench must catch each broken copy
mutant() {
  dir="$out/$1"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/*.sv "$dir/"
  sed -i "$3" "$dir/$2"
  if cmp -s "rtl/$2" "$dir/$2"; then
    fail "$1: the edit matched nothing"
    return
  fi
  sed "s#^rtl/#$dir/#" "$here/files.f" > "$dir/files.f"
  if ! build "$1" "$dir/files.f"; then
    fail "$1: build, see $out/$1.build.log"
    return
  fi
  if "$out/obj_$1/tb_lane" +verilator+seed+1 > "$dir/run.log" 2>&1 \
    && grep -q "^PASS tb_lane" "$dir/run.log"; then
    fail "$1: not caught"
  else
    pass "$1: caught"
  fi
}

mutant mutant_tie sfu_lane_test.sv 's/compare_fields.conf > best_conf/compare_fields.conf >= best_conf/'
mutant mutant_rounding sfu_lane_blend.sv '0,/+ SUM_W.(1 << 17);/s//+ SUM_W'"'"'(1 << 16);/'
mutant mutant_release sfu_lane.sv 's/assign rel_valid = app_take || release_write || |release_pending;/assign rel_valid = app_take || |release_pending;/'
mutant mutant_spacing sfu_lane.sv 's/assign request_open = !request_last || last_gap == .0;/assign request_open = 1'"'"'b1;/'
mutant mutant_direct sfu_lane.sv 's/write_record.nz = fused_normal;/write_record.nz = slot_normal[write_source_slot][2][RNORM_W-1:0];/'
mutant mutant_divider sfu_lane_divide.sv 's/return {1.b1, difference\[SUM_W-1:0\]};/return {1'"'"'b1, shifted[SUM_W-1:0]};/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
