#!/usr/bin/env bash
# Four-state reset simulation of pms in Icarus (--self-test: the same bench must fail with gates that never open)
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/four-state
python=${PYTHON:-python3}

self_test=0
case "${1:-}" in
  "") ;;
  --self-test) self_test=1 ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

: "${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}"
kit=$FLOW_HOME/platforms/asap7/verilog
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

# Kit models for Icarus
# Icarus rejects the edge path without a data source in the SRAM models and several specify entries of
# the sequential library, so the SRAM models lose that one line and only the ICG cell and its latch
# primitive are taken from the library. The copies stay under build/ and are remade on every run.
mkdir -p "$out/kit"
for macro in fakeram7_256x34 fakeram_256x64; do
  sed '/(posedge clk \*> rd_out)/d' "$kit/$macro.v" > "$out/kit/$macro.v"
done
library=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  awk '/^`ifdef _udp_def_altos_latch_$/,/^`endif/' "$library"
  echo '`timescale 1ns/10ps'
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$library"
} > "$out/kit/icg.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$out/kit/icg.v" && grep -q '^primitive altos_latch ' "$out/kit/icg.v" \
  || { echo "FAIL: ICGx1_ASAP7_75t_R not found in $library" >&2; exit 1; }

models=(tb/models/fakeram7_128x64.sv "$out/kit/fakeram7_256x34.v" "$out/kit/fakeram_256x64.v" "$out/kit/icg.v")
mapfile -t design < <($python scripts/design_files.py)

# Build in $1 from the design list, then run once per vz_ready level; returns 0 only if every run passes.
simulate() {
  local dir=$1
  shift
  mkdir -p "$dir"
  iverilog -g2012 -s four_state_tb -o "$dir/four_state.vvp" tb/four_state_tb.sv "$@" "${models[@]}" \
    > "$dir/compile.log" 2>&1 || { cat "$dir/compile.log"; echo "FAIL: compile error in $dir"; return 1; }

  local result=0
  for ready in 1 0; do
    local log=$dir/vz_ready_$ready.log
    echo "$ timeout 300 vvp -n $dir/four_state.vvp +vz_ready=$ready"
    if timeout 300 vvp -n "$dir/four_state.vvp" "+vz_ready=$ready" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      grep -E '^(PASS|NOTE)' "$log"
    else
      grep -E '^(ERROR|NOTE)' "$log" | head -12
      grep '^FAIL' "$log" || echo "FAIL: no verdict in $log"
      result=1
    fi
  done
  return $result
}

if [[ $self_test -eq 0 ]]; then
  if simulate "$out/run" "${design[@]}"; then
    echo "four-state: PASS"
  else
    echo "four-state: FAIL"
    exit 1
  fi
  exit 0
fi

# Self-test: every regional gate held closed
bad=$out/bad
mkdir -p "$bad"
sed 's/\.ENA(enable)/.ENA(1'"'"'b0)/' rtl/lib/clock_gate.sv > "$bad/clock_gate.sv"
grep -q "\.ENA(1'b0)" "$bad/clock_gate.sv" || { echo "FAIL: could not break the clock gate" >&2; exit 1; }
broken=()
for file in "${design[@]}"; do
  [[ $file == rtl/lib/clock_gate.sv ]] && broken+=("$bad/clock_gate.sv") || broken+=("$file")
done

if simulate "$bad" "${broken[@]}"; then
  echo "four-state self-test: FAIL (the bench passed a design whose gates never open)"
  exit 1
fi
for ready in 1 0; do
  grep -q '^FAIL' "$bad/vz_ready_$ready.log" \
    || { echo "four-state self-test: FAIL (no FAIL verdict with vz_ready=$ready)"; exit 1; }
done
echo "four-state self-test: PASS (the bench reported FAIL for a design whose gates never open)"
