#!/usr/bin/env bash
# Regional clock gates in the workload simulation, on the RTL (--rtl) or a netlist (--self-test: the gate mutants must fail)
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/gate-check
results=${PMS_RESULTS:-build/flow/results/asap7/pms/base}
python=${PYTHON:-python3}
threads=4

usage() {
  echo "usage: $0 [--rtl | --self-test | NETLIST]" >&2
  exit 2
}

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

mode=netlist
netlist=$results/6_final.v
case "${1:-}" in
  --rtl) mode=rtl ;;
  --self-test) mode=self-test ;;
  -*) usage ;;
  "") ;;
  *) netlist=$1 ;;
esac
[[ $# -le 1 ]] || usage

: "${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}"
kit=$FLOW_HOME/platforms/asap7/verilog
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
for tool in verilator yosys timeout awk patch "$python"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$out"

# Writes stdin to $1, keeping the old file when nothing changed so the build
# stays current.
update() {
  cat > "$1.new"
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; fi
}

# Cell models
# The kit's sequential UDPs do not update like nonblocking assignments in
# Verilator, so they are replaced by modules, as in the power simulation.
mkdir -p "$out/kit"
update "$out/kit/state.v" <<'EOF'
`define _udp_def_altos_dff_
`define _udp_def_altos_dff_err_
`define _udp_def_altos_latch_

module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, input clk, input d);
  always @(clk or d) if (clk) q <= d;
endmodule
EOF
sequential=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -f $sequential ]] || fail "no $sequential"
awk '/^[ \t]*altos_(dff|dff_err|latch) \(/ { sub(/altos_[a-z_]+/, "& u_state_" NR) } { print }' "$sequential" \
  | update "$out/kit/sequential_R.v"
grep -q 'altos_latch u_state_' "$out/kit/sequential_R.v" || fail "no latch UDP instance found in $sequential"
memories=("$kit/fakeram7_256x34.v" "$kit/fakeram_256x64.v" tb/models/fakeram7_128x64.sv)
for file in tb/gate_tb.sv tb/pms_tb.sv tests/cases/workload.stim "${memories[@]}"; do
  [[ -f $file ]] || fail "no $file"
done

# Gate query
# The gates are the ICG cells that Yosys finds in the elaborated RTL, under
# the same instance names as in the netlist.
query_rtl() {
  local rtl=$1 log=$2
  local files=()
  mapfile -t files < <($python scripts/design_files.py)
  local script="read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
  for macro in fakeram7_128x64 fakeram7_256x34 fakeram_256x64; do
    script+="; read_liberty -lib $liberty/$macro.lib"
  done
  script+="; read_slang ${files[*]/#/$rtl/} --top pms; hierarchy -top pms; flatten; select -list t:ICG*"
  timeout 300 yosys -p "$script" > "$log" 2>&1 \
    || { grep -m 5 -i error "$log" || tail -n 5 "$log"; fail "Yosys could not list the clock gates of $rtl/rtl"; }
}

# Build in $1 from the sources after it; the pin include is $1/gate_pins.svh.
build() {
  local dir=$1
  shift
  local sources=(tb/gate_tb.sv tb/pms_tb.sv "$@")
  local binary=$dir/obj/gate_tb
  local rebuild=0
  [[ -x $binary ]] || rebuild=1
  printf '%s\n' "${sources[@]}" > "$dir/sources.new"
  cmp -s "$dir/sources.new" "$dir/obj/sources.txt" 2>/dev/null || rebuild=1
  for file in "${sources[@]}" "$dir/gate_pins.svh" "$0"; do
    if [[ $file -nt $binary ]]; then rebuild=1; fi
  done
  if [[ $rebuild -eq 0 ]]; then
    rm "$dir/sources.new"
    return 0
  fi
  rm -rf "$dir/obj"
  mkdir -p "$dir/obj"
  echo "$ verilator --binary --timing -j $threads --top-module gate_tb ... (log in $dir/build.log)"
  local start=$SECONDS
  timeout 3600 verilator --binary --timing -j $threads --top-module gate_tb -Mdir "$dir/obj" -o gate_tb -I"$dir" \
    --x-assign unique --x-initial unique -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Wno-MULTIDRIVEN "${sources[@]}" > "$dir/build.log" 2>&1 \
    || { grep -m 20 '%Error' "$dir/build.log" || tail -n 20 "$dir/build.log"; fail "Verilator build in $dir"; }
  [[ -x $binary ]] || fail "Verilator left no $binary"
  mv "$dir/sources.new" "$dir/obj/sources.txt"
  echo "built in $((SECONDS - start)) s"
}

# Runs the workload in $1 and judges its log; the judge's status is returned.
# With --self-test the judge then holds one wake and one report window of the
# same log closed, and the open rules must fail on each.
simulate() {
  local dir=$1 label=$2
  shift 2
  local log=$dir/workload.log
  echo "$ $dir/obj/gate_tb +test=workload +period_ns=1"
  local start=$SECONDS
  local status=0
  timeout 1800 "$dir/obj/gate_tb" +test=workload +period_ns=1 > "$log" 2>&1 || status=$?
  [[ $status -eq 0 ]] || { tail -n 5 "$log"; fail "$label: the simulation ended with status $status"; }
  echo "simulated in $((SECONDS - start)) s"
  status=0
  $python scripts/gate_check.py judge "$@" "$log" --label "$label" || status=$?
  return $status
}

# Design copies under test
rtl_sources() {
  local rtl=$1
  local files=()
  mapfile -t files < <($python scripts/design_files.py)
  printf '%s\n' "${files[@]/#/$rtl/}" "${memories[@]}" "$out/kit/state.v" "$out/kit/sequential_R.v"
}

if [[ $mode == rtl ]]; then
  dir=$out/rtl
  mkdir -p "$dir"
  query_rtl . "$dir/query.log"
  $python scripts/gate_check.py pins "$dir/query.log" --include "$dir/gate_pins.new"
  update "$dir/gate_pins.svh" < "$dir/gate_pins.new"
  rm "$dir/gate_pins.new"
  mapfile -t sources < <(rtl_sources .)
  build "$dir" "${sources[@]}"
  simulate "$dir" "gate-check rtl" "$dir/query.log" --self-test "$dir/self-test" || { echo "gate-check rtl: FAIL"; exit 1; }
  exit 0
fi

if [[ $mode == netlist ]]; then
  [[ -f $netlist ]] || fail "no netlist $netlist"
  echo "netlist $netlist"
  dir=$out/netlist
  mkdir -p "$dir"
  query_rtl . "$dir/query_rtl.log"
  timeout 600 yosys -p "read_verilog $netlist; select -list t:ICG*" > "$dir/query_netlist.log" 2>&1 \
    || { tail -n 5 "$dir/query_netlist.log"; fail "Yosys could not list the clock gates of $netlist"; }
  $python scripts/gate_check.py pins "$dir/query_rtl.log" --netlist-query "$dir/query_netlist.log" \
    --include "$dir/gate_pins.new"
  update "$dir/gate_pins.svh" < "$dir/gate_pins.new"
  rm "$dir/gate_pins.new"

  # The kit ships Verilog for RVT cells only. Cells of another threshold
  # voltage are simulated from a copy of the RVT models under their suffix.
  library=("$out/kit/state.v")
  for flavour in $(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
    cells=()
    for file in "$kit"/stdcell/asap7sc7p5t_*.v "$kit/stdcell/empty.v"; do
      if [[ $file == "$sequential" ]]; then cells+=("$out/kit/sequential_R.v"); else cells+=("$file"); fi
    done
    if [[ $flavour == R ]]; then
      library+=("${cells[@]}")
    else
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${cells[@]}" | update "$out/kit/cells_$flavour.v"
      library+=("$out/kit/cells_$flavour.v")
    fi
  done
  [[ ${#library[@]} -gt 1 ]] || fail "no ASAP7 cells in $netlist"
  build "$dir" "$netlist" "${memories[@]}" "${library[@]}"
  simulate "$dir" "gate-check netlist" "$dir/query_rtl.log" --netlist-query "$dir/query_netlist.log" \
    --self-test "$dir/self-test" || { echo "gate-check netlist: FAIL"; exit 1; }
  exit 0
fi

# Self-test
# Each patch under tests/gate_mutants/ is a deliberate bug in a copy of the
# RTL that changes nothing but a gate's power. The check must fail on it for
# the region that the patch names in its Expect line.
patches=(tests/gate_mutants/*.patch)
[[ -f ${patches[0]} ]] || fail "no patches in tests/gate_mutants"
status=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  grep -q 'Deliberate test bug' "$patch_file" || fail "$patch_file is not marked as a deliberate test bug"
  expect=$(sed -n 's/^Expect: //p' "$patch_file")
  [[ -n $expect ]] || fail "$patch_file has no Expect line"
  dir=$out/mutants/$name
  mkdir -p "$dir"
  rm -rf "$dir/copy.new"
  mkdir -p "$dir/copy.new"
  cp -r rtl "$dir/copy.new/rtl"
  patch -s -p1 -d "$dir/copy.new" < "$patch_file" || fail "$patch_file does not apply to rtl/"
  grep -rq 'Deliberate test bug' "$dir/copy.new/rtl" || fail "$patch_file left no marked line in the copy"
  # Only changed files get a new time stamp, so an unchanged copy is not rebuilt.
  mkdir -p "$dir/copy"
  (cd "$dir/copy.new" && find rtl -type f) | while read -r file; do
    mkdir -p "$(dirname "$dir/copy/$file")"
    cmp -s "$dir/copy.new/$file" "$dir/copy/$file" || cp "$dir/copy.new/$file" "$dir/copy/$file"
  done
  rm -rf "$dir/copy.new"

  echo "== mutant $name: $(sed -n 's/^Mutant: //p' "$patch_file")"
  query_rtl "$dir/copy" "$dir/query.log"
  $python scripts/gate_check.py pins "$dir/query.log" --include "$dir/gate_pins.new" > /dev/null
  update "$dir/gate_pins.svh" < "$dir/gate_pins.new"
  rm "$dir/gate_pins.new"
  mapfile -t sources < <(rtl_sources "$dir/copy")
  build "$dir" "${sources[@]}"
  result=0
  simulate "$dir" "gate-check $name" "$dir/query.log" > "$dir/judge.txt" || result=$?
  grep -E '^(\$|simulated|gate-check .*: [0-9]+ commands)' "$dir/judge.txt" || true
  grep '^FAIL' "$dir/judge.txt" || true
  if [[ $result -eq 0 ]]; then
    echo "gate-check self-test: FAIL (mutant $name passed)"
    status=1
  elif ! grep -qE "^FAIL gate-check $name: $expect gate .* open at [0-9]+ of" "$dir/judge.txt"; then
    echo "gate-check self-test: FAIL (mutant $name did not fail on $expect's closed gate)"
    status=1
  else
    echo "mutant $name: caught ($expect)"
  fi
done
[[ $status -eq 0 ]] || exit 1
echo "gate-check self-test: PASS (all ${#patches[@]} mutants caught)"
