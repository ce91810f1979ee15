#!/usr/bin/env bash
# ECO report of the released block: edits, rerouted nets, the routers' violations, paths through the new cells
set -euo pipefail

cd "$(dirname "$0")/.."
results=${PMS_RESULTS:-build/flow/results/asap7/pms/eco}
logs=${results/\/results\//\/logs\/}
out=build/eco
cells=${PMS_ECO_CELLS:-*eco_status_*}
mkdir -p "$out"

fail() {
  echo "FAIL $*"
  exit 1
}

for file in "$results/eco_logic.txt" "$results/6_final.odb" "$results/6_final.spef" "$logs/5_2_eco_patch.log"; do
  [[ -f $file ]] || fail "no $file"
done

# Nets rerouted by the functional ECO, from its last attempt
patch_log=$(ls "$logs"/5_2_eco_patch*.log | sort -V | tail -n 1)
grep -q '^eco_patch: done' "$patch_log" || fail "$patch_log does not end in done"
sed -n 's/^eco_patch: rerouting //p' "$patch_log" > "$out/rerouted.txt"
[[ -s $out/rerouted.txt ]] || fail "no rerouted net in $patch_log"

{
  echo "# Written by scripts/eco_report.sh from $results"
  echo
  echo "## Logic (eco_logic.py)"
  grep -E '^(compare points|round|re-drive|buffer|differing|self-test|changed cone|cells added|cells removed|loads moved)' "$results/eco_logic.txt"
  echo
  echo "## Placement and routing (eco_patch.tcl, $(basename "$patch_log"))"
  grep -E '^eco_patch: [0-9]+ (cells|nets)' "$patch_log"
  awk '/eco_patch: placed/ {count++; if ($(NF - 4) > worst) worst = $(NF - 4)}
    END {printf "eco_patch: %d cells placed, at most %.2f um from the mean of their connections\n", count, worst}' "$patch_log"
  for log in "$logs"/5_2_eco_patch*.log "$logs"/5_3_eco_apply*.log; do
    echo "detailed route violations by iteration, $(basename "$log"):" \
      "$(grep -oE 'Number of violations = [0-9]+' "$log" | awk '{printf "%s%s", sep, $NF; sep=" "}')"
  done
  echo
  echo "## Hold and slew ECO (eco_find.tcl)"
  grep -E '^eco: [0-9]+ hold edits' "$logs/5_3_eco_find.log" || echo "eco: no edit count in 5_3_eco_find.log"
  echo
  echo "## Paths through the ECO's cells (ps)"
} > "$out/report.txt"

status=0
for corner in SS FF; do
  log=$out/paths_$corner.log
  if ! env PMS_ODB="$results/6_final.odb" PMS_SPEF="$results/6_final.spef" PMS_CORNER=$corner \
      PMS_ECO_CELLS="$cells" PMS_REROUTED="$out/rerouted.txt" \
      $([[ $corner == SS ]] && echo PMS_PICTURE="$out/picture.txt") \
      openroad -no_init -no_splash -exit -threads 4 scripts/eco_paths.tcl > "$log" 2>&1 \
      || ! grep -q '^eco_paths: done' "$log"; then
    grep '^FAIL' "$log" || tail -n 5 "$log"
    status=1
  fi
  grep -E '^(PATH|WORST|BLOCK)' "$log" >> "$out/report.txt" || true
done
[[ $status == 0 ]] || fail "path report incomplete"

klayout -zz -rd shapes="$out/picture.txt" -rd picture="$out/eco.png" \
  -rd title="ECO cells (red) and rerouted nets (blue), $(basename "$results")/6_final.odb" \
  -r scripts/eco_picture.py > "$out/picture.log" 2>&1 || { tail -n 5 "$out/picture.log"; fail "no picture"; }

cat "$out/report.txt"
echo "eco report: $out/report.txt, $out/eco.png"
