#!/bin/sh
# eqcheck of a netlist against the RTL, unit by unit where the netlist keeps the units
# usage: tools/equivalence.sh NETLIST|LAYOUT.odb HINTS_DIR|- OUT_DIR THREADS RTL_FILES..
set -eu
netlist=$1
hints=$2
out=$3
threads=$4
shift 4

design=sfu
clocks="'clk', 'test_clk', 'tck'"
resets="rst_n: 0, trst_n: 0"
constants="test_mode: 0, scan_en: 0"
scan_outputs=scan_out
clock_root=u_occ.u_root_or
clock_root_unit=sfu_occ
clock_root_net=core_clk
clock_root_clocks="'clk', 'test_clk'"
root=$(pwd)

# eqcheck refuses links on the path and inputs in its working folder, so every job runs in
# a real folder with its inputs one level below
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
rm -rf "$out/lib" "$out/whole" "$out/root" "$out/top" "$out/units" "$out/net.v" "$out/summary.txt"
netlist=$(cd "$(dirname "$netlist")" && pwd -P)/$(basename "$netlist")

# a layout database is written out as Verilog without its physical-only cells
case $netlist in
  *.odb)
    cat > "$out/layout.tcl" <<TCL
read_db $netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/layout.v
TCL
    laypnr -no_init -no_splash -exit "$out/layout.tcl" > "$out/layout.log" 2>&1
    netlist=$out/layout.v
    ;;
esac

# libraries
mkdir -p "$out/lib"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
for vt in L R SL; do
  cp "$platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" "$out/lib/"
  for group in INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120; do
    gunzip -c "$platform/asap7sc7p5t_$group.lib.gz" > "$out/lib/$group.lib"
  done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeregfile_64x64; do
  cp "${FLOW_BUILD:-$root/build/flow}/lib/$macro.lib" "$out/lib/"
done
lib_options=$(for lib in "$out"/lib/*.lib; do printf -- "--lib %s " "$lib"; done)
lib_list=$(for lib in "$out"/lib/*.lib; do printf "'%s', " "$lib"; done)
lib_list=${lib_list%, }

python3 "$root/tools/equivalence_netlist.py" "$netlist" "$out/net.v" --top $design \
  --remove-port $scan_outputs --units "$out/units.txt"
units=$(cat "$out/units.txt")

# job FOLDER GOLDEN_TOP CANDIDATE_TOP CLOCKS RESET RESET_CYCLES CONSTANTS [HINTS]
job() {
  golden_x=free
  if grep -q '^x ' "$1/in/findings.txt"; then
    golden_x=dont_care
  fi
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$2'"
    echo "verilog_design2_top: '$3'"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$4]"
    echo "control_rule: off"
    echo "clock_gates: as_enables"
    if [ -n "$5" ]; then
      echo "reset: {$5}"
      echo "reset_cycles: $6"
    fi
    if [ -n "$7" ]; then
      echo "constants: {$7}"
    fi
    if [ -n "${8:-}" ]; then
      echo "hints: ['in/hints']"
    fi
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$1/job.yaml"
}

# Every unit job has at most 300 s and all jobs together 780 s, so the check ends within 15
# minutes in CI. The slowest unit, the blend, took 10 to 81 s in trial syntheses. A job that
# finds less than 10 s left is not started and counts as undecided.
job_budget=300
deadline=$(( $(date +%s) + 780 ))

# check FOLDER: runs the job and adds its verdict to the summary
worst=0
check() {
  start=$(date +%s)
  budget=$(( deadline - start ))
  if [ $budget -gt $job_budget ]; then
    budget=$job_budget
  fi
  status=2
  if [ $budget -ge 10 ]; then
    echo "budget_wall_s: $budget" >> "$1/job.yaml"
    status=0
    (cd "$1" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  fi
  verdict=$(grep -o 'Verdict: [A-Z-]*' "$1/eqcheck.log" 2>/dev/null | tail -n 1 | cut -d' ' -f2)
  printf '%-34s exit %d  %-14s %4d s\n' "${1#$out/}" $status "${verdict:-none}" \
    $(( $(date +%s) - start )) | tee -a "$out/summary.txt"
  if [ $status -eq 1 ] || { [ $status -ne 0 ] && [ $worst -eq 0 ]; }; then
    worst=$status
  fi
}

# Flat netlist: the clock root is cut out of both designs, so that the core clock enters as an input
# of its own, and a second job proves the root alone against the clock controller. Behind the
# root's OR and AND gates the checker does not take the instantiated clock gates (lanes, BIST
# controller, sweeper, window buffer) for clock gates, and its ladder through the stages then fails
# at the registers behind them. The stages are cut alike, or their ports no longer fit.
if [ -z "$units" ]; then
  job_budget=${EQUIV_WHOLE_BUDGET:-1800}
  deadline=$(( $(date +%s) + job_budget ))
  mkdir -p "$out/whole/in" "$out/root/in"
  gatesyn ref --top $design $lib_options --ignore-assertions --remove-port $scan_outputs \
    -o "$out/whole/in/ref.v" --findings "$out/whole/in/findings.txt" "$@" > "$out/whole/ref.log" 2>&1
  python3 "$root/tools/equivalence_netlist.py" "$out/whole/in/ref.v" "$out/whole/in/ref.v" --top $design \
    $lib_options --cut $clock_root $clock_root_net
  # test_clk reaches nothing but the root
  whole_clocks="'clk', 'tck', '$clock_root_net'"
  if [ "$hints" != - ] && [ -f "$hints/hints.lec" ]; then
    needs=$(sed -n 's/^# the job needs //p' "$hints/hints.lec" | grep -v -x 'clock_gates: as_enables' || true)
    if [ -n "$needs" ]; then
      echo "the hints ask for job keys that this check does not set: $needs" >&2
      exit 2
    fi
    cp -r "$hints" "$out/whole/in/hints"
    python3 "$root/tools/equivalence_netlist.py" "$out/net.v" "$out/whole/in/net.v" --top $design \
      $lib_options --cut $clock_root $clock_root_net --cut-stages "$out/whole/in/hints"
    job "$out/whole" $design $design "$whole_clocks" "$resets" 4 "$constants" hints
  else
    python3 "$root/tools/equivalence_netlist.py" "$out/net.v" "$out/whole/in/net.v" --top $design \
      $lib_options --cut $clock_root $clock_root_net
    job "$out/whole" $design $design "$whole_clocks" "$resets" 4 "$constants"
  fi

  # The reset ticks every clock, so that a difference can be traced from a known state; without it
  # no tick is counted in reset, and a changed gate ends undecided (exit 2). What the designs do in
  # the four reset rounds is not compared.
  echo "settle_on: each_clock" >> "$out/whole/job.yaml"

  gatesyn ref --top $clock_root_unit $lib_options --ignore-assertions \
    -o "$out/root/in/ref.v" --findings "$out/root/in/findings.txt" "$@" > "$out/root/ref.log" 2>&1
  python3 "$root/tools/equivalence_netlist.py" "$out/net.v" "$out/root/in/net.v" --top $design \
    $lib_options --cone $clock_root $clock_root_unit $clock_root_net
  job "$out/root" $clock_root_unit $clock_root_unit "$clock_root_clocks" "" "" "$constants"

  check "$out/root"
  check "$out/whole"
  exit $worst
fi

# the top around the kept units, which become black boxes on both sides
mkdir -p "$out/top/in"
gatesyn ref --top $design $lib_options --ignore-assertions --remove-port $scan_outputs \
  --blackbox "$(echo $units)" -o "$out/top/in/ref.v" --findings "$out/top/in/findings.txt" "$@" \
  > "$out/top/ref.log" 2>&1
python3 "$root/tools/equivalence_netlist.py" "$out/net.v" "$out/top/in/net.v" --top $design \
  --boxes "$out/top/in/ref.v.boxes" --jobs "$out/units.jobs"
job "$out/top" $design $design "$clocks" "$resets" 4 "$constants"

# Each unit is proved from one cycle of its own reset with its inputs free, but for the test
# controls, which the top holds at 0. The engine reset lasts at least one cycle after every
# reset of the core, so the unit proofs hold inside the design.
# A unit that holds kept units of its own sees them as boxes, and their jobs join the end of
# the list; a variant that two holders share is proved once.
python3 "$root/tools/equivalence_netlist.py" "$out/net.v" --top $design --inner "$out/inner.txt"
cp "$out/units.jobs" "$out/jobs.txt"
line=1
while job_line=$(sed -n "${line}p" "$out/jobs.txt"); [ -n "$job_line" ]; do
  line=$((line + 1))
  read -r box unit parameters cell <<LINE
$job_line
LINE
  folder=$out/units/$box
  mkdir -p "$folder/in"
  parameter_options=""
  if [ "$parameters" != - ]; then
    parameter_options=$(echo "$parameters" | tr ',' '\n' | sed 's/^/-G /' | tr '\n' ' ')
  fi
  inner=$(awk -v cell="$cell" '$1 == cell { $1 = ""; print substr($0, 2) }' "$out/inner.txt")
  if [ -n "$inner" ]; then
    gatesyn ref --top "$unit" $parameter_options $lib_options --ignore-assertions --blackbox "$inner" \
      -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" "$@" > "$folder/ref.log" 2>&1
    python3 "$root/tools/equivalence_netlist.py" "$out/net.v" "$folder/in/net.v" --top "$cell" \
      --boxes "$folder/in/ref.v.boxes" --jobs "$folder/inner.jobs"
    while read -r inner_line; do
      grep -q -x -F "$inner_line" "$out/jobs.txt" || echo "$inner_line" >> "$out/jobs.txt"
    done < "$folder/inner.jobs"
  else
    gatesyn ref --top "$unit" $parameter_options $lib_options --ignore-assertions \
      -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" "$@" > "$folder/ref.log" 2>&1
    ln "$out/net.v" "$folder/in/net.v"
  fi
  inputs=$(sed -n 's/^ *input \(\[[^]]*\] \)\{0,1\}\([A-Za-z0-9_]*\);$/\2/p' "$folder/in/ref.v")
  unit_clocks=""
  unit_reset=""
  unit_constants=""
  for port in $inputs; do
    case $port in
      clk|*_clk|tck) unit_clocks="$unit_clocks${unit_clocks:+, }'$port'" ;;
      rst) unit_reset="rst: 1" ;;
      rst_n|trst_n) unit_reset="$port: 0" ;;
      scan_en|test_mode) unit_constants="$unit_constants${unit_constants:+, }$port: 0" ;;
    esac
  done
  job "$folder" "$unit" "$cell" "$unit_clocks" "$unit_reset" 1 "$unit_constants"
  check "$folder"
done

check "$out/top"
exit $worst
