#!/usr/bin/env bash
# One-line faults in copies of the RTL, each of which the named bench run must catch (--self-test: a patch that
# changes no behaviour must be reported as not caught)
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/bench-faults
python=${PYTHON:-python3}
threads=4

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

patches=(tests/bench_faults/*.patch)
label="bench-faults"
case "${1:-}" in
  "") ;;
  --self-test) patches=(tests/bench_faults/self_test/*.patch); label="bench-faults self-test" ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac
[[ -f ${patches[0]} ]] || fail "no patches for $label"

: "${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}"
kit=$FLOW_HOME/platforms/asap7/verilog
for tool in verilator timeout awk patch cmp "$python"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$out/kit"

# Writes stdin to $1, keeping the old file when nothing changed so the build stays current.
update() {
  cat > "$1.new"
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; fi
}

# Kit models
# The clock gate is the kit's ICG cell, whose latch primitive is replaced by a module, since the kit's UDPs do
# not update like nonblocking assignments in Verilator. The kit's SRAM models OR a written word into the old one,
# so their copies here write it, as the macros do; the third SRAM is the bench's own model.
for macro in fakeram7_256x34 fakeram_256x64; do
  [[ -f $kit/$macro.v ]] || fail "no $kit/$macro.v"
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$kit/$macro.v" \
    | update "$out/kit/$macro.v"
  grep -q 'mem\[addr_in\] <= (wd_in);' "$out/kit/$macro.v" || fail "no write of a whole word found in $kit/$macro.v"
done
update "$out/kit/latch.v" <<'EOF'
`define _udp_def_altos_latch_

module altos_latch (output reg q, input v, input clk, input d);
  always @(clk or d) if (clk) q <= d;
endmodule
EOF
sequential=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -f $sequential ]] || fail "no $sequential"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/ { sub(/altos_latch \(/, "altos_latch u_latch ("); print }' \
  "$sequential" | update "$out/kit/icg.v"
grep -q 'altos_latch u_latch' "$out/kit/icg.v" || fail "no ICGx1_ASAP7_75t_R with a latch primitive in $sequential"
models=("$out/kit/fakeram7_256x34.v" "$out/kit/fakeram_256x64.v" tb/models/fakeram7_128x64.sv "$out/kit/latch.v"
        "$out/kit/icg.v")
for file in tb/pms_tb.sv "${models[@]}"; do
  [[ -f $file ]] || fail "no $file"
done
mapfile -t design < <($python scripts/design_files.py)
[[ ${#design[@]} -gt 0 ]] || fail "design.json lists no RTL files"

# Copies $1 (rtl/, patched by $2 unless it is empty) into $3/rtl; only changed files get a new time stamp.
copy_rtl() {
  local patch_file=$2 dir=$3
  rm -rf "$dir/copy.new"
  mkdir -p "$dir/copy.new" "$dir/rtl"
  cp -r rtl "$dir/copy.new/rtl"
  if [[ -n $patch_file ]]; then
    patch -s -p1 -d "$dir/copy.new" < "$patch_file" || fail "$patch_file does not apply to rtl/"
    grep -rq 'Deliberate test bug' "$dir/copy.new/rtl" || fail "$patch_file left no marked line in the copy"
  fi
  (cd "$dir/copy.new" && find rtl -type f) | while read -r file; do
    mkdir -p "$(dirname "$dir/$file")"
    cmp -s "$dir/copy.new/$file" "$dir/$file" || cp "$dir/copy.new/$file" "$dir/$file"
  done
  rm -rf "$dir/copy.new"
}

# Builds the bench in $1 from $1/rtl, unless no source is newer than the binary.
build() {
  local dir=$1
  local sources=("${design[@]/#/$dir/}" "${models[@]}" tb/pms_tb.sv)
  local binary=$dir/obj/bench
  local rebuild=0
  [[ -x $binary ]] || rebuild=1
  printf '%s\n' "${sources[@]}" > "$dir/sources.new"
  cmp -s "$dir/sources.new" "$dir/obj/sources.txt" 2>/dev/null || rebuild=1
  for file in "${sources[@]}" "$0"; do
    if [[ $file -nt $binary ]]; then rebuild=1; fi
  done
  if [[ $rebuild -eq 0 ]]; then
    rm "$dir/sources.new"
    return 0
  fi
  rm -rf "$dir/obj"
  mkdir -p "$dir/obj"
  echo "$ verilator --binary --timing -j $threads --top-module pms_tb ... (log in $dir/build.log)"
  timeout 1800 verilator --binary --timing -j $threads --top-module pms_tb -Mdir "$dir/obj" -o bench \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-UNOPTFLAT "${sources[@]}" > "$dir/build.log" 2>&1 \
    || { grep -m 20 '%Error' "$dir/build.log" || tail -n 20 "$dir/build.log"; fail "Verilator build in $dir"; }
  [[ -x $binary ]] || fail "Verilator left no $binary"
  mv "$dir/sources.new" "$dir/obj/sources.txt"
}

# Runs the bench of $1 with the plusargs of run $2 ("test=NAME") into $3; returns 0 if it passed.
simulate() {
  local dir=$1 run=$2 log=$3
  local status=0
  echo "$ $dir/obj/bench +$run +period_ns=1"
  timeout 300 "$dir/obj/bench" "+$run" +period_ns=1 > "$log" 2>&1 || status=$?
  [[ $status -ne 124 ]] || fail "$run in $dir timed out"
  grep -q 'BENCH FAIL' "$log" && return 1
  [[ $status -eq 0 ]] || fail "$run in $dir ended with status $status and no BENCH FAIL (see $log)"
  [[ $(grep -v '^- \|^$\|^SIGNOFF\|^\[' "$log" | tail -n 1) == "BENCH PASS" ]] \
    || fail "$run in $dir printed neither BENCH PASS last nor BENCH FAIL (see $log)"
  return 0
}

# The named runs pass on the unchanged RTL.
runs=()
for patch_file in "${patches[@]}"; do
  grep -q 'Deliberate test bug' "$patch_file" || fail "$patch_file is not marked as a deliberate test bug"
  run=$(sed -n 's/^Run: //p' "$patch_file")
  [[ $run =~ ^test=[a-z_]+$ ]] || fail "$patch_file has no Run line of the form test=NAME"
  [[ -f tests/cases/${run#test=}.stim ]] || fail "$patch_file names $run, which has no vectors"
  [[ -n $(sed -n 's/^Expect: //p' "$patch_file") ]] || fail "$patch_file has no Expect line"
  runs+=("$run")
done
copy_rtl rtl "" "$out/base"
build "$out/base"
for run in $(printf '%s\n' "${runs[@]}" | sort -u); do
  simulate "$out/base" "$run" "$out/base/$run.log" || { grep -m 5 'BENCH FAIL' "$out/base/$run.log";
    fail "$run fails on the unchanged RTL"; }
done

# Each fault must fail its run with the message of its Expect line.
status=0
caught=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  run=$(sed -n 's/^Run: //p' "$patch_file")
  expect=$(sed -n 's/^Expect: //p' "$patch_file")
  dir=$out/faults/$name
  echo "== fault $name: $(sed -n 's/^Fault: //p' "$patch_file")"
  copy_rtl rtl "$patch_file" "$dir"
  build "$dir"
  if simulate "$dir" "$run" "$dir/$run.log"; then
    echo "$label: fault $name not caught ($run passed)"
    status=1
  elif ! grep -qE "^BENCH FAIL: $expect" "$dir/$run.log"; then
    grep -m 3 'BENCH FAIL' "$dir/$run.log"
    echo "$label: fault $name failed $run, but not with '$expect'"
    status=1
  else
    echo "fault $name: caught by $run, $(grep -cE "^BENCH FAIL: $expect" "$dir/$run.log") times: \
$(grep -m 1 -E "^BENCH FAIL: $expect" "$dir/$run.log" | sed 's/^BENCH FAIL: //')"
    caught=$((caught + 1))
  fi
done
if [[ $label == "bench-faults self-test" ]]; then
  # The self-test's patches change no behaviour, so the check must report every one of them as not caught.
  if [[ $caught -ne 0 ]]; then
    echo "$label: FAIL (the check reports $caught patch(es) that change no behaviour as caught)"
    exit 1
  fi
  echo "$label: PASS (the check failed on all ${#patches[@]} patches that change no behaviour)"
  exit 0
fi
if [[ $status -ne 0 ]]; then
  echo "$label: FAIL ($caught of ${#patches[@]} faults caught)"
  exit 1
fi
echo "$label: PASS (all ${#patches[@]} faults caught)"
