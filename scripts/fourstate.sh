#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

# The RTL can come from a copy of rtl/ under another root, and the bench always from here.
repo=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$repo}" && pwd) || fail "no source root ${1:-}"
build=${2:-$repo/build/fourstate/rtl}
verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog
sram_core=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
mkdir -p "$build"

# SOURCES
# Icarus takes the RTL, the kit's SRAM model and the kit's clock-gate cell as they are, so no
# conversion step is needed.
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json") \
  || fail "design.json unreadable"
sources=("$repo/scripts/fourstate.sv")
for file in $rtl; do
  sources+=("$source_root/$file")
done
sources+=("$verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_core" "$verilog/sg13g2_stdcell.v")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# COMPILE
iverilog -g2012 -DFUNCTIONAL -s cmc_fourstate -o "$build/fourstate.vvp" "${sources[@]}" \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "iverilog could not compile the design"; }

# Icarus reports two kinds of limitation that leave the simulation exact. A process with a constant
# part-select wakes on the whole vector, and the cell library's ifnone paths sit in specify blocks,
# which are not compiled. Any other limitation fails the check.
unexpected=$(grep -i 'sorry' "$build/compile.log" \
  | grep -v 'constant selects in always_\* processes are not fully supported' \
  | grep -v 'sg13g2_stdcell.v:[0-9]*: sorry: ifnone with an edge-sensitive path is not supported' || true)
if [ -n "$unexpected" ]; then
  echo "$unexpected"
  fail "iverilog cannot model part of the design"
fi

# SIMULATE
status=0
timeout 600 vvp -n "$build/fourstate.vvp" > "$build/fourstate.log" 2>&1 || status=$?
cat "$build/fourstate.log"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -q '^FOURSTATE PASS' "$build/fourstate.log" || exit 1
