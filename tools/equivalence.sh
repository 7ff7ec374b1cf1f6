#!/bin/sh
# eqcheck of the synthesized netlist against the RTL
# usage: tools/equivalence.sh NETLIST STAGES_DIR OUT_DIR THREADS RTL_FILES..
set -eu
netlist=$1
stages=$2
out=$3
threads=$4
shift 4

root=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# eqcheck refuses links on the path and inputs in its working folder, so it runs in the
# real folder with its inputs one level below
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
rm -rf "$out/in"
mkdir -p "$out/in"

libs=""
for vt in L R SL; do
  libs="$libs $platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
  for group in INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120; do
    gunzip -c "$platform/asap7sc7p5t_$group.lib.gz" > "$out/in/$group.lib"
    libs="$libs $out/in/$group.lib"
  done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeregfile_64x64; do
  libs="$libs $root/build/flow/lib/$macro.lib"
done

# reference: the RTL as word-level cells
lib_options=$(for lib in $libs; do printf -- "--lib %s " "$lib"; done)
gatesyn ref --top sfu $lib_options --ignore-assertions -o "$out/in/ref.v" \
  --findings "$out/in/findings.txt" "$@" > "$out/ref.log" 2>&1
cp "$netlist" "$out/in/net.v"
cp -r "$stages" "$out/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sfu'
verilog_design2_top: 'sfu'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'test_clk', 'tck']
control_rule: off
constants: {test_mode: 0, scan_en: 0}
reset: {rst_n: 0, trst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
cd "$out"
eqcheck --config job.yaml > run.log 2>&1
