#!/bin/sh
# Unit benches of dispatch, the in-flight set, the bank arbiter and the crossbars
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/core}
rtl=$root/rtl
here=$root/tests/core
mkdir -p "$out"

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

# build NAME TOP SOURCES...
build() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs 8 \
    --top-module "$top" -Mdir "$out/obj_$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1
}

# expect_pass NAME PLUSARGS...
expect_pass() {
  name=$1
  shift
  log="$out/$name$(echo "$@" | tr ' =+' '_-_').log"
  if "$out/obj_$name/$name" "$@" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
    pass "$name $*"
  else
    tail -5 "$log"
    fail "$name $*"
  fi
}

# expect_fail LABEL NAME PATTERN PLUSARGS...: a bad input or design must be caught
expect_fail() {
  label=$1
  name=$2
  pattern=$3
  shift 3
  log="$out/$label.log"
  if "$out/obj_$name/$name" "$@" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
    fail "$label: not caught"
  elif grep -q "$pattern" "$log"; then
    pass "$label: caught"
  else
    tail -5 "$log"
    fail "$label: stopped without the expected message"
  fi
}

dispatch_rtl="$rtl/sfu_pkg.sv $rtl/sfu_scoreboard.sv $rtl/sfu_dispatch.sv"
arbiter_rtl="$rtl/sfu_pkg.sv $rtl/sfu_bank_arbiter.sv"
xbar_rtl="$rtl/sfu_pkg.sv $rtl/sfu_bank_arbiter.sv $rtl/sfu_write_xbar.sv $rtl/sfu_read_xbar.sv"

# benches
if build tb_dispatch tb_dispatch $dispatch_rtl "$here/tb_dispatch.sv"; then
  for seed in 1 2 3; do
    expect_pass tb_dispatch +seed=$seed
  done
  expect_fail bad_ownership tb_dispatch "a_owned_once" +bad=ownership
  expect_fail bad_onehot tb_dispatch "a_lane_onehot" +bad=onehot
else
  fail "tb_dispatch: build, see $out/tb_dispatch.build.log"
fi

if build tb_arbiter tb_arbiter $arbiter_rtl "$here/tb_arbiter.sv"; then
  for seed in 1 2; do
    expect_pass tb_arbiter +seed=$seed
  done
else
  fail "tb_arbiter: build, see $out/tb_arbiter.build.log"
fi

if build tb_xbar tb_xbar $xbar_rtl "$here/tb_xbar.sv"; then
  expect_pass tb_xbar +seed=1
else
  fail "tb_xbar: build, see $out/tb_xbar.build.log"
fi

# broken designs: each edit must change the copy and the bench must catch it
# mutant LABEL FILE SED_EXPRESSION BENCH PATTERN SOURCES...
mutant() {
  label=$1
  file=$2
  edit=$3
  bench=$4
  pattern=$5
  shift 5
  dir="$out/$label"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl"/*.sv "$dir/"
  sed -i "$edit" "$dir/$file"
  if cmp -s "$rtl/$file" "$dir/$file"; then
    fail "$label: the edit matched nothing"
    return
  fi
  sources=""
  for source in "$@"; do
    sources="$sources $dir/$source"
  done
  if build "$label" "$bench" $sources "$here/$bench.sv"; then
    expect_fail "$label" "$label" "$pattern" +seed=1
  else
    fail "$label: build, see $out/$label.build.log"
  fi
}

mutant mutant_sweeper_ahead sfu_dispatch.sv 's/ && !(head_valid \&\& sw_head)//' tb_dispatch "ERROR\|Assertion" \
  sfu_pkg.sv sfu_scoreboard.sv sfu_dispatch.sv
mutant mutant_stale_match sfu_scoreboard.sv 's/end else if (head_load) begin/end else if (1'"'"'b0) begin/' tb_dispatch "ERROR\|Assertion" \
  sfu_pkg.sv sfu_scoreboard.sv sfu_dispatch.sv
mutant mutant_alloc_first sfu_bank_arbiter.sv 's/win_al\[b\] = al_here \&\& !mm_here \&\& !(|rd_here) \&\& !(|wr_here);/win_al[b] = al_here \&\& !mm_here;/' tb_arbiter "ERROR\|Assertion" \
  sfu_pkg.sv sfu_bank_arbiter.sv
mutant mutant_short_read sfu_read_xbar.sv 's/rd_data <= row_data;/rd_data <= combined;/' tb_xbar "ERROR" \
  sfu_pkg.sv sfu_bank_arbiter.sv sfu_write_xbar.sv sfu_read_xbar.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
