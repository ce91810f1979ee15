#!/usr/bin/env bash
# Standard-cell power of pms in the workload's full-load and idle windows, from a gate-level simulation (estimate)
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/power
results=build/flow/results/asap7/pms/base
limit_pct=15

usage() {
  echo "usage: $0 [ODB]" >&2
  exit 2
}

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

[[ $# -le 1 ]] || usage
[[ ${1:-} != -* ]] || usage
: "${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}"
kit=$FLOW_HOME/platforms/asap7/verilog
python=${PYTHON:-python3}
for tool in openroad verilator timeout awk mkfifo "$python"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$out"

# Writes stdin to $1, keeping the old file when nothing changed so the build
# stays current.
update() {
  cat > "$1.new"
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; fi
}

# Database
database=${1:-}
if [[ -z $database ]]; then
  database=$(ls -t "$results"/{6_final,5_1_grt,4_cts}.odb 2>/dev/null | head -n 1 || true)
  [[ -n $database ]] || fail "no 6_final.odb, 5_1_grt.odb or 4_cts.odb in $results"
fi
[[ -f $database ]] || fail "no database $database"
spef=
if [[ $(basename "$database") == 6_final.odb && -f $(dirname "$database")/6_final.spef ]]; then
  spef=$(dirname "$database")/6_final.spef
fi
echo "database $database"

# Netlist
netlist=$out/netlist/$(basename "$database" .odb).v
mkdir -p "$out/netlist"
echo "read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist.tmp" > "$out/netlist/write.tcl"
echo "$ openroad: read_db; write_verilog $netlist"
timeout 900 openroad -no_init -no_splash -threads 1 -exit "$out/netlist/write.tcl" > "$out/netlist/write.log" 2>&1 \
  || { tail -n 20 "$out/netlist/write.log"; fail "could not write a netlist from $database"; }
[[ -s $netlist.tmp ]] || fail "openroad wrote no netlist from $database"

# Verilator rejects an instance that shares its name with a wire, which the
# flow's buffering leaves behind (u_macro_clock). Such wires are renamed, not
# the instances, so every pin keeps its name in the VCD.
$python - "$netlist.tmp" <<'PYTHON' | update "$netlist"
import re
import sys

text = open(sys.argv[1]).read()
identifier = r"\\\S+|[A-Za-z_][\w$]*"
instance = re.compile(r"^ \w+ (" + identifier + r")\s+\(", re.M)
wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(" + identifier + r")\s*;", text, re.M))
clashes = wires & set(instance.findall(text))
print(f"renamed {len(clashes)} wires named like an instance", file=sys.stderr)

def rename(match):
    name = match.group(0)
    return name + "_net" if name in clashes else name

token = re.compile(identifier)
for line in text.splitlines(keepends=True):
    head = instance.match(line)
    split = head.end() if head else 0
    sys.stdout.write(line[:split] + token.sub(rename, line[split:]))
PYTHON
rm "$netlist.tmp"

# Cell models
# In Verilator the kit's sequential UDPs do not update like nonblocking
# assignments, so the flop and latch UDPs are replaced by modules with
# nonblocking updates, in a copy of the sequential library that names their
# instances. This is the model set of the scan shift simulation.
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
grep -q 'altos_dff u_state_' "$out/kit/sequential_R.v" || fail "no flop UDP instance found in $sequential"

# The kit ships Verilog for RVT cells only. Cells of another threshold voltage
# are simulated from a copy of the RVT models under their own suffix.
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
memories=("$kit/fakeram7_256x34.v" "$kit/fakeram_256x64.v" tb/models/fakeram7_128x64.sv)
sources=(tb/power_tb.sv tb/pms_tb.sv "$netlist" "${memories[@]}" "${library[@]}")
for file in "${sources[@]}" tests/cases/workload.stim scripts/power_windows.tcl; do
  [[ -f $file ]] || fail "no $file"
done

# Build
binary=$out/obj/power_tb
rebuild=0
[[ -x $binary ]] || rebuild=1
printf '%s\n' "${sources[@]}" > "$out/sources.new"
cmp -s "$out/sources.new" "$out/obj/sources.txt" 2>/dev/null || rebuild=1
for file in "${sources[@]}" "$0"; do
  if [[ $file -nt $binary ]]; then rebuild=1; fi
done
if [[ $rebuild -eq 1 ]]; then
  rm -rf "$out/obj"
  mkdir -p "$out/obj"
  echo "$ verilator --binary --timing --trace ... (log in $out/build.log)"
  start=$SECONDS
  timeout 3600 verilator --binary --timing --trace -j 4 --top-module power_tb -Mdir "$out/obj" -o power_tb \
    --x-assign unique --x-initial unique -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY \
    "${sources[@]}" > "$out/build.log" 2>&1 \
    || { grep -m 20 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"; fail "Verilator build"; }
  [[ -x $binary ]] || fail "Verilator left no $binary"
  mv "$out/sources.new" "$out/obj/sources.txt"
  echo "built in $((SECONDS - start)) s"
fi

# Simulation
# Both windows come from the workload's own FIGURE lines, checked after the
# run. The simulator streams its VCD through a pipe, where everything after
# the window's end is dropped because Verilator ignores $dumpoff.
windows=(full idle)
declare -A window_start=([full]=9788 [idle]=11976)
declare -A window_end=([full]=11776 [idle]=14976)

simulate() {
  local window=$1
  local start_ns=${window_start[$window]}
  local end_ns=${window_end[$window]}
  local pipe=$out/$window.fifo
  local log=$out/$window.log
  rm -f "$pipe" "$out/$window.vcd"
  mkfifo "$pipe"
  awk -v end_ps=$((end_ns * 1000)) '
    /^#[0-9]+/ && !done {
      if (substr($0, 2) + 0 > end_ps) { print "#" end_ps; done = 1 } else { last = substr($0, 2) + 0 }
    }
    !done { print }
    END { if (!done && last < end_ps) exit 1 }
  ' < "$pipe" > "$out/$window.vcd" &
  local trimmer=$!
  local status=0
  timeout 1800 "$binary" +test=workload +period_ns=1 "+window_start_ns=$start_ns" "+window_end_ns=$end_ns" \
    "+vcd=$pipe" > "$log" 2>&1 || status=$?
  local trimmed=0
  wait $trimmer || trimmed=$?
  rm -f "$pipe"
  [[ $status -eq 0 ]] || { tail -n 5 "$log"; fail "$window simulation ended with status $status"; }
  grep -q '^BENCH PASS' "$log" || { grep -m 5 'BENCH' "$log"; fail "no BENCH PASS in $log"; }
  ! grep -q '^BENCH FAIL' "$log" || fail "BENCH FAIL in $log"
  [[ $trimmed -eq 0 ]] || fail "the $window VCD does not reach ${end_ns} ns"
  grep -q "^FIGURE ${window}_start_ns ${start_ns}.0\$" "$log" || fail "$window window start is not ${start_ns} ns in $log"
  grep -q "^FIGURE ${window}_end_ns ${end_ns}.0\$" "$log" || fail "$window window end is not ${end_ns} ns in $log"
}

start=$SECONDS
pids=()
for window in "${windows[@]}"; do
  echo "$ $binary +test=workload +period_ns=1 +window_start_ns=${window_start[$window]} +window_end_ns=${window_end[$window]}"
  simulate "$window" > "$out/$window.status" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!windows[@]}"; do
  wait "${pids[$index]}" || { cat "$out/${windows[$index]}.status"; status=1; }
done
[[ $status -eq 0 ]] || fail "gate-level simulation"
echo "simulated in $((SECONDS - start)) s, BENCH PASS in both runs"

# Power
start=$SECONDS
pids=()
for window in "${windows[@]}"; do
  PMS_ODB=$database PMS_VCD=$out/$window.vcd PMS_SPEF=$spef \
    timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/power_windows.tcl > "$out/$window.power" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!windows[@]}"; do
  wait "${pids[$index]}" || { tail -n 20 "$out/${windows[$index]}.power"; status=1; }
done
[[ $status -eq 0 ]] || fail "power analysis"
echo "analysed in $((SECONDS - start)) s"

# Standard-cell power is the Total row less the Macro row of the report.
min_annotated_pct=90
declare -A cells_mw
for window in "${windows[@]}"; do
  report=$out/$window.power
  grep -E '^(Annotated|Parasitics|Total|Macro) ' "$report" | sed "s/^/$window: /"

  # Most pins must take their activity from the simulation.
  # The reader leaves out the vcd row when it annotated nothing.
  annotated=$(awk '$1 == "vcd" { print $2; exit }' "$report")
  annotated=${annotated:-0}
  unannotated=$(awk '$1 == "unannotated" { print $2; exit }' "$report")
  [[ $annotated =~ ^[0-9]+$ && $unannotated =~ ^[0-9]+$ ]] || fail "no activity annotation summary in $report"
  (( annotated * 100 >= (annotated + unannotated) * min_annotated_pct )) \
    || fail "$window: only $annotated of $((annotated + unannotated)) pins annotated from the VCD"
  total=$(awk '$1 == "Total" && NF >= 5 { print $5; exit }' "$report")
  macro=$(awk '$1 == "Macro" && NF >= 5 { print $5; exit }' "$report")
  [[ $total =~ ^[0-9.]+([eE][-+]?[0-9]+)?$ && $macro =~ ^[0-9.]+([eE][-+]?[0-9]+)?$ ]] \
    || fail "no Total and Macro power in $report"
  cells_mw[$window]=$(awk -v total="$total" -v macro="$macro" 'BEGIN { printf "%.4f", (total - macro) * 1000 }')
done

judge() {
  awk -v full="$1" -v idle="$2" -v limit=$limit_pct 'BEGIN {
    if (full <= 0) { print "FAIL 0"; exit }
    ratio = 100 * idle / full
    printf "%s %.2f\n", (ratio <= limit ? "PASS" : "FAIL"), ratio
  }'
}
verdict=$(judge "${cells_mw[full]}" "${cells_mw[idle]}")

# Self-test: the same figures with the windows swapped must fail.
swapped=$(judge "${cells_mw[idle]}" "${cells_mw[full]}")
[[ ${swapped%% *} == FAIL ]] || fail "self-test: the swapped windows passed (${swapped#* }%)"
echo "self-test: the swapped windows fail (${swapped#* }%)"
if [[ -n $spef ]]; then
  echo "parasitics: extracted ($(basename "$spef")); SS standard cells, memories excluded"
else
  echo "estimate: placement parasitics, SS standard cells, memories excluded"
fi
echo "full_mw ${cells_mw[full]}"
echo "idle_mw ${cells_mw[idle]}"
echo "ratio_pct ${verdict#* }"
if [[ ${verdict%% *} == PASS ]]; then
  echo "power-windows: PASS (idle at most ${limit_pct}% of full load)"
  exit 0
fi
echo "power-windows: FAIL (idle above ${limit_pct}% of full load)"
exit 1
