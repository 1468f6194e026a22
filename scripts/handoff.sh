#!/usr/bin/env bash
# Hand-off folder of a build: the views for chip integration, a manifest and their sums
set -euo pipefail

build=$1
out=$2
run=${3:-}
top=gather_unit
slice=gather_slice

# Views
# Each row: file in the hand-off, its source, the corners or modes it serves, its contents.
views=(
  "$top/$top.gds|$build/$top/final.gds|all|layout of the top with the four slices merged in; the SRAMs are abstracts without layout"
  "$top/$top.lef|$build/$top/views/$top.lef|all|abstract of the top"
  "$top/${top}_slow.lib|$build/$top/views/${top}_slow.lib|SS 0.63 V 100 C|timing view of the top in func mode"
  "$top/${top}_typical.lib|$build/$top/views/${top}_typical.lib|TT 0.70 V 25 C|timing view of the top in func mode"
  "$top/${top}_fast.lib|$build/$top/views/${top}_fast.lib|FF 0.77 V 0 C|timing view of the top in func mode"
  "$top/$top.v|$build/$top/final.v|all|final netlist of the top, scan stitched, slices as instances of $slice"
  "$top/$top.spef|$build/$top/final.spef|SS, TT and FF|parasitics of the top's own nets; the kit has one set of extraction rules, so this one file serves every corner"
  "$slice/$slice.lef|$build/$slice/views/$slice.lef|all|abstract of the slice"
  "$slice/${slice}_slow.lib|$build/$slice/views/${slice}_slow.lib|SS 0.63 V 100 C|timing view of the slice in func mode"
  "$slice/${slice}_typical.lib|$build/$slice/views/${slice}_typical.lib|TT 0.70 V 25 C|timing view of the slice in func mode"
  "$slice/${slice}_fast.lib|$build/$slice/views/${slice}_fast.lib|FF 0.77 V 0 C|timing view of the slice in func mode"
  "$slice/$slice.v|$build/$slice/final.v|all|final netlist of the slice, scan stitched"
  "$slice/$slice.spef|$build/$slice/final.spef|SS, TT and FF|parasitics of the slice; one file serves every corner, as at the top"
  "upf/$top.upf|upf/$top.upf|all|power domains, supplies, clamps and power states"
)

# Constraints
# A mode file sources the others from its own folder, so each level's set is copied whole.
for mode in func slices_off shift; do
  views+=("$top/sdc/$mode.sdc|constraints/$top/$mode.sdc|$mode|constraints of the top in $mode mode")
done
for part in clocks drivers interface; do
  views+=("$top/sdc/$part.sdc|constraints/$top/$part.sdc|every mode|$part, sourced by each mode file of the top")
done
for mode in func shift; do
  views+=("$slice/sdc/$mode.sdc|constraints/$slice/$mode.sdc|$mode|constraints of the slice in $mode mode")
done
for part in clocks drivers interface; do
  views+=("$slice/sdc/$part.sdc|constraints/$slice/$part.sdc|every mode|$part, sourced by each mode file of the slice")
done

# Every view present, or none is copied
missing=0
for row in "${views[@]}"; do
  IFS='|' read -r name source scope contents <<<"$row"
  if [ ! -s "$source" ]; then
    echo "handoff: $name is missing ($source)"
    missing=$((missing + 1))
  fi
done
if [ $missing -ne 0 ]; then
  echo "handoff: $missing views missing, nothing copied"
  exit 1
fi

# Copies
# The folder is emptied first, so that no view of an earlier build stays behind.
rm -rf "$out"
for row in "${views[@]}"; do
  IFS='|' read -r name source scope contents <<<"$row"
  mkdir -p "$out/$(dirname "$name")"
  cp "$source" "$out/$name"
done

# Manifest
revision=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  revision="$revision, with uncommitted changes"
fi
{
  echo "Tributary-GU hand-off"
  echo "run: ${run:-not named (make handoff RUN=N names it)}"
  echo "revision: $revision"
  echo "build: $(cd "$build" && pwd -P)"
  echo "The SDC files source the sign-off helper /opt/signoff/sdc.tcl, which sets each port budget"
  echo "from the register nearest the mean clock arrival of the level's final layout."
  echo "The SRAMs have an abstract layout and one typical timing view, which serves every corner."
  echo
  printf "%-38s %10s  %-16s %s\n" file bytes corners contents
  for row in "${views[@]}"; do
    IFS='|' read -r name source scope contents <<<"$row"
    printf "%-38s %10s  %-16s %s\n" "$name" "$(stat -c %s "$out/$name")" "$scope" "$contents"
  done
} > "$out/manifest.txt"
(cd "$out" && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256)

echo "handoff: ${#views[@]} views in $out, listed in manifest.txt, sums in MANIFEST.sha256"
