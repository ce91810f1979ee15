#!/usr/bin/env bash
# Idle and full-load power of pms by region, from a gate-level simulation of the workload (estimate)
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/power
results=${PMS_RESULTS:-build/flow/results/asap7/pms/base}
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
  timeout 3600 verilator --binary --timing --trace --trace-underscore -j 4 --top-module power_tb -Mdir "$out/obj" -o power_tb \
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
  wait "${pids[$index]}" || { grep -E '^(FAIL|Error)' "$out/${windows[$index]}.power" || tail -n 20 "$out/${windows[$index]}.power"; status=1; }
done
[[ $status -eq 0 ]] || fail "power analysis"
echo "analysed in $((SECONDS - start)) s"

# Reports
# Reads both windows' figure lines, judges the idle share and writes one
# report per window. Exits 3 when the share is over the limit; any other
# failure means that a figure is missing or malformed.
report() {
  $python - "$@" <<'PYTHON'
import re
import sys
import tomllib
from pathlib import Path

folder, database, limits_file, limit_pct, full_power, idle_power, full_log, idle_log = sys.argv[1:9]
limit_pct = float(limit_pct)
command = "make power-windows (scripts/power_windows.sh)"
min_simulated_pct = 90.0


def missing(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read_window(window, power_file, log_file):
    figures = {"pins": {}, "power": {}}
    lines = Path(power_file).read_text(errors="replace").splitlines()
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "figure":
            continue
        try:
            if fields[1] == "parasitics":
                figures["parasitics"] = " ".join(fields[2:])
            elif fields[1] == "pins":
                figures["pins"][fields[2]] = int(fields[3])
            elif fields[1] == "power" and len(fields) == 8:
                figures["power"][fields[2]] = (int(fields[3]), *[float(value) * 1000 for value in fields[4:8]])
            elif fields[1] == "design":
                figures["design"] = {fields[index]: float(fields[index + 1]) * 1000 for index in (2, 4, 6)}
            elif fields[1] == "complete":
                figures["complete"] = True
            else:
                missing(f"{window}: unknown figure line in {power_file}: {line}")
        except (IndexError, ValueError):
            missing(f"{window}: unreadable figure line in {power_file}: {line}")
    for key in ("complete", "parasitics", "design"):
        if key not in figures:
            missing(f"{window}: no figure {key} in {power_file}")

    # The VCD reader's own count, which leaves out its vcd row when it annotated nothing
    text = "\n".join(lines)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not unannotated:
        missing(f"{window}: no activity annotation summary in {power_file}")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    figures["reader"] = (int(annotated.group(1)) if annotated else 0, int(unannotated.group(1)))
    log = Path(log_file).read_text(errors="replace")
    for edge in ("start", "end"):
        found = re.search(rf"^FIGURE {window}_{edge}_ns (\S+)$", log, re.M)
        if not found:
            missing(f"{window}: no {window}_{edge}_ns in {log_file}")
        figures[edge] = float(found.group(1))
    rate = re.search(r"^FIGURE sample_rate_gsps (\S+)$", log, re.M)
    figures["rate"] = float(rate.group(1)) if rate else None
    return figures


windows = {"full": read_window("full", full_power, full_log), "idle": read_window("idle", idle_power, idle_log)}
limits = tomllib.loads(Path(limits_file).read_text())
specified_mw = limits.get("power", {}).get("macro_mw", {})

# Regions and their cell totals
cells_mw = {}
for window, figures in windows.items():
    power = figures["power"]
    memories = sorted(name for name in power if name.startswith("memory_"))
    envelopes = power.get("memory_fakeram_256x64", (0,))[0]
    channels = [f"channel_{index}" for index in range(envelopes)]
    if not envelopes:
        missing(f"{window}: no figure power memory_fakeram_256x64, so no channel count")
    for region in channels + ["shared", "clock_tree"]:
        if region not in power:
            missing(f"{window}: no figure power {region}")
    extra = set(power) - set(channels) - {"shared", "clock_tree"} - set(memories)
    if extra:
        missing(f"{window}: regions {sorted(extra)} beyond {len(channels)} channels")
    for memory in memories:
        if memory.removeprefix("memory_") not in specified_mw:
            missing(f"{window}: no specified power for {memory.removeprefix('memory_')} in {limits_file}")
    figures["regions"] = channels + ["shared", "clock_tree"]
    figures["memories"] = memories
    cells_mw[window] = sum(power[region][4] for region in figures["regions"])
    pins = figures["pins"]
    total_pins = sum(pins.values())
    if not total_pins or "vcd" not in pins:
        missing(f"{window}: no pin was annotated from the simulation")
    figures["simulated_pct"] = 100.0 * pins["vcd"] / total_pins
    if figures["simulated_pct"] < min_simulated_pct:
        missing(f"{window}: only {pins['vcd']} of {total_pins} pins take their activity from the simulation")

# Idle share
if cells_mw["full"] <= 0:
    missing("no full-load standard-cell power")
ratio_pct = 100.0 * cells_mw["idle"] / cells_mw["full"]
verdict = "PASS" if ratio_pct <= limit_pct else "FAIL"
share_line = (f"Idle share: {cells_mw['idle']:.3f} mW idle against {cells_mw['full']:.3f} mW at full load "
              f"(standard cells), {ratio_pct:.2f}% with a limit of {limit_pct:g}%: {verdict}")

origins = {
    "vcd": "from the simulation",
    "clock": "on ungated clock nets, which take the SDC clock's activity",
    "unknown_memory": "on SRAM read data nets, which the power engine leaves without activity",
    "unknown": "without activity",
    "propagated": "computed from their cell's inputs",
    "constant": "tied to a constant",
    "input": "at the tool's default input activity",
}
titles = {"full": "full load, all channels pulsing back to back", "idle": "all channels idle"}


def table_row(label, values, share):
    cells, internal, switching, leakage, total = values
    return f"{label:<12} {cells:>7,} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {total:>9.3f} {share:>6.1f}%"


Path(folder).mkdir(parents=True, exist_ok=True)
for window, figures in windows.items():
    power = figures["power"]
    design = figures["design"]
    lines = [f"# Written by {command} from {database}"]
    heading = f"pms power, {titles[window]}: workload bench (test=workload), {figures['start']:.1f} to {figures['end']:.1f} ns"
    if window == "full" and figures["rate"] is not None:
        heading += f", {figures['rate']:.3f} GS/s"
    lines += [heading, f"Standard cells at SS with the functional constraints, parasitics {figures['parasitics']}", ""]

    annotated, unannotated = figures["reader"]
    pins = figures["pins"]
    total_pins = sum(pins.values())
    lines.append(f"Pin activity: the VCD reader annotated {annotated:,} of {annotated + unannotated:,} pins and ports. "
                 f"In the power")
    lines.append(f"analysis {pins['vcd']:,} of {total_pins:,} cell pins ({figures['simulated_pct']:.2f}%) keep the "
                 f"simulated activity, and the others are:")
    for origin in sorted(pins, key=lambda name: -pins[name]):
        if origin != "vcd":
            lines.append(f"  {pins[origin]:>7,} pins {origins.get(origin, 'with activity of origin ' + origin)}")
    lines.append("")

    lines.append("Standard cells by region (mW)")
    lines.append(f"{'region':<12} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for region in figures["regions"]:
        values = power[region]
        sums = [total + value for total, value in zip(sums, values)]
        lines.append(table_row(region.replace("_", " "), values, 100.0 * values[4] / cells_mw[window]))
    lines.append(table_row("all cells", sums, 100.0))
    lines.append(f"The clock tree row is every buffer, inverter and clock gate from the clock ports to the register and")
    lines.append(f"SRAM clock pins. The power engine's own Clock group gives {design['clock']:.3f} mW.")
    lines.append("")

    lines.append("SRAMs, estimates (mW)")
    lines.append(f"{'memory':<16} {'count':>5} {'each':>6} {'specification':>13} {'Liberty':>9}")
    specified_total = 0.0
    liberty_total = 0.0
    count_total = 0
    for memory in figures["memories"]:
        master = memory.removeprefix("memory_")
        count, _, _, _, liberty = power[memory]
        specified = count * float(specified_mw[master])
        specified_total += specified
        liberty_total += liberty
        count_total += count
        lines.append(f"{master:<16} {count:>5} {float(specified_mw[master]):>6.3f} {specified:>13.3f} {liberty:>9.3f}")
    lines.append(f"{'all SRAMs':<16} {count_total:>5} {'':>6} {specified_total:>13.3f} {liberty_total:>9.3f}")
    lines.append("The specification gives one power for each SRAM, the same in both windows. The Liberty column is")
    lines.append("this window's activity on the kit's SRAM views, which give all three sizes the same power.")
    lines.append("")

    lines.append(share_line)
    lines.append("Typical-only views: the SRAM rows, and the switching power into SRAM pins within the channel and clock")
    lines.append("tree rows, rest on the SRAM Liberty views, which have only a typical corner (tt, 0.7 V, 25 C).")
    Path(folder, f"power_{window}.txt").write_text("\n".join(lines) + "\n")

print(f"full_mw {cells_mw['full']:.4f}")
print(f"idle_mw {cells_mw['idle']:.4f}")
print(f"ratio_pct {ratio_pct:.2f}")
print(f"verdict {verdict}")
sys.exit(0 if verdict == "PASS" else 3)
PYTHON
}

# Self-tests
# The same figures with the windows swapped must fail on the idle share, and
# a full-load report without its shared row must fail as incomplete.
mkdir -p "$out/self-test"
status=0
output=$(report "$out/self-test/swapped" "$database" signoff/pms.limits.toml $limit_pct \
  "$out/idle.power" "$out/full.power" "$out/idle.log" "$out/full.log" 2>&1) || status=$?
[[ $status -eq 3 ]] && grep -q '^verdict FAIL$' <<< "$output" \
  || { echo "$output"; fail "self-test: the swapped windows did not fail on the idle share (status $status)"; }
echo "self-test: the swapped windows fail ($(awk '$1 == "ratio_pct" { print $2 }' <<< "$output")%)"
grep -v '^figure power shared ' "$out/full.power" > "$out/self-test/full.power"
status=0
output=$(report "$out/self-test/incomplete" "$database" signoff/pms.limits.toml $limit_pct \
  "$out/self-test/full.power" "$out/idle.power" "$out/full.log" "$out/idle.log" 2>&1) || status=$?
[[ $status -eq 2 ]] && grep -q '^FAIL full: no figure power shared$' <<< "$output" \
  || { echo "$output"; fail "self-test: a report without its shared row was not refused (status $status)"; }
echo "self-test: a report without its shared row fails ($output)"

# Judgement
handoff=${PMS_HANDOFF:-build/handoff/power}
status=0
output=$(report "$handoff" "$database" signoff/pms.limits.toml $limit_pct \
  "$out/full.power" "$out/idle.power" "$out/full.log" "$out/idle.log" 2>&1) || status=$?
echo "$output"
[[ $status -eq 0 || $status -eq 3 ]] || fail "no power report"
echo "reports: $handoff/power_full.txt, $handoff/power_idle.txt"
if [[ -n $spef ]]; then
  echo "parasitics: extracted ($(basename "$spef")); SS standard cells, memories excluded"
else
  echo "estimate: placement parasitics, SS standard cells, memories excluded"
fi
if [[ $status -eq 0 ]]; then
  echo "power-windows: PASS (idle at most ${limit_pct}% of full load)"
  exit 0
fi
echo "power-windows: FAIL (idle above ${limit_pct}% of full load)"
exit 1
