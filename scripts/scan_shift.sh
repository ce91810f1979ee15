#!/usr/bin/env bash
# Scan shift simulation of the stitched pms netlist in Verilator (--self-test: every chain one flop too long must fail)
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/scan-shift
results=${PMS_RESULTS:-build/flow/results/asap7/pms/base}
python=${PYTHON:-python3}

usage() {
  echo "usage: $0 [--self-test] [NETLIST [CHAINS]]" >&2
  exit 2
}

self_test=0
arguments=()
for argument in "$@"; do
  case $argument in
    --self-test) self_test=1 ;;
    -*) usage ;;
    *) arguments+=("$argument") ;;
  esac
done
[[ ${#arguments[@]} -le 2 ]] || usage

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

: "${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}"
kit=$FLOW_HOME/platforms/asap7/verilog
for tool in verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$out"

# Netlist
# Until the routed netlist exists, one is written from the newest database
# that has been through global placement, where the chains are stitched.
netlist=${arguments[0]:-}
chain_dir=$results
origin=
if [[ -n $netlist ]]; then
  chain_dir=$(dirname "$netlist")
elif [[ -f $results/6_final.v ]]; then
  netlist=$results/6_final.v
  origin=$netlist
else
  database=$(ls -t "$results"/{3_3_,3_4_,3_5_,3_place,4_,5_,6_}*.odb 2>/dev/null | grep -v -- -failed | head -n 1 || true)
  [[ -n $database ]] || fail "no 6_final.v and no stitched database in $results"
  command -v openroad >/dev/null || fail "openroad not found"
  netlist=$out/netlist/$(basename "$database" .odb).v
  origin=$database
  if [[ ! $netlist -nt $database ]]; then
    mkdir -p "$out/netlist"
    echo "$ openroad: read_db $database; write_verilog $netlist"
    echo "read_db $database
write_verilog $netlist.tmp" > "$out/netlist/write.tcl"
    timeout 900 openroad -no_init -no_splash -threads 1 -exit "$out/netlist/write.tcl" > "$out/netlist/write.log" 2>&1 \
      || { tail -n 20 "$out/netlist/write.log"; fail "could not write a netlist from $database"; }
    mv "$netlist.tmp" "$netlist"
  fi
fi
chains=${arguments[1]:-$chain_dir/scan_chains.txt}
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $chains ]] || fail "no chain list $chains"

# The stitching step writes the chain list before its database, so a newer
# list belongs to a flow run that has not reached this netlist yet.
if [[ -n $origin && $chains -nt $origin ]]; then
  fail "$chains is newer than $origin"
fi
echo "netlist $netlist"
echo "chains  $chains"

# Chain lengths
# Every scan flop of the netlist must sit in exactly one chain, because a flop
# left out of the list would not be shifted through by this test.
lengths=$out/lengths.hex
$python scripts/scan_chain_lengths.py "$chains" "$lengths"
listed=$(grep -cv -e '^#' -e '^[[:space:]]*$' "$chains" || true)
scan_flops=$(grep -cE '^[[:space:]]*SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
[[ $scan_flops -eq $listed ]] || fail "$scan_flops scan flops in the netlist, $listed in the chain list"
other_flops=$(grep -cE '^[[:space:]]*(DFF|SDFL|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
[[ $other_flops -eq 0 ]] || fail "$other_flops flops without a scan input in the netlist"

# Cell models
# In Verilator the kit's sequential UDPs do not update like nonblocking
# assignments, so in a long chain on several clock nets about half of the
# flops pass a bit on at the same edge. The flop and latch UDPs are replaced
# by modules with nonblocking updates, in a copy of the sequential library
# that names their instances.
mkdir -p "$out/kit"

# Writes stdin to $1, keeping the old file when nothing changed so the build
# stays current.
update() {
  cat > "$1.new"
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; fi
}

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
sources=(tb/scan_shift_tb.sv "$netlist" "${memories[@]}" "${library[@]}")
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "no $file"
done

# Build
binary=$out/obj/scan_shift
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
  echo "$ verilator --binary --timing ... (log in $out/build.log)"
  start=$SECONDS
  timeout 3600 verilator --binary --timing -j 3 --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
    --x-assign unique --x-initial unique -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    "${sources[@]}" > "$out/build.log" 2>&1 \
    || { grep -m 20 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"; fail "Verilator build"; }
  [[ -x $binary ]] || fail "Verilator left no $binary"
  mv "$out/sources.new" "$out/obj/sources.txt"
  echo "built in $((SECONDS - start)) s"
fi

# Run
# Returns the simulator's status, after printing the verdict lines of its log.
simulate() {
  local log=$1
  shift
  local status=0
  echo "$ timeout 600 $binary $*"
  timeout 600 "$binary" "$@" > "$log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL|ERROR)' "$log" | head -n 40
  return $status
}

if [[ $self_test -eq 0 ]]; then
  start=$SECONDS
  status=0
  simulate "$out/scan_shift.log" "+lengths=$lengths" +seed=1 || status=$?
  echo "simulated in $((SECONDS - start)) s"
  if [[ $status -eq 0 ]] && grep -q '^PASS:' "$out/scan_shift.log" && ! grep -q '^FAIL' "$out/scan_shift.log"; then
    echo "scan-shift: PASS"
    exit 0
  fi
  grep -qE '^(PASS|FAIL):' "$out/scan_shift.log" || echo "no verdict in $out/scan_shift.log (status $status)"
  echo "scan-shift: FAIL"
  exit 1
fi

# Self-test: every chain one flop longer than stitched
wrong=$out/lengths_wrong.hex
$python scripts/scan_chain_lengths.py --offset 1 "$chains" "$wrong" > /dev/null
status=0
simulate "$out/self_test.log" "+lengths=$wrong" +seed=1 || status=$?
failed=$(grep -c '^FAIL chain' "$out/self_test.log" || true)
if [[ $status -ne 0 ]] && grep -q '^FAIL:' "$out/self_test.log" && [[ $failed -eq 16 ]]; then
  echo "scan-shift self-test: PASS (the bench reported FAIL on all 16 chains with every length one too long)"
  exit 0
fi
echo "scan-shift self-test: FAIL (status $status, $failed of 16 chains reported FAIL with every length one too long)"
exit 1
