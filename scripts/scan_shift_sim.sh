#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist through every chain
# Usage: scripts/scan_shift_sim.sh [NETLIST] [CHAIN_LIST] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/stitched.v}
chain_list=${2:-build/flow/reports/scan_chains.txt}
out=${3:-build/scan/shift}
lib_dir=build/tech/asap7_m7/lib/NLDM
chains=16

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for file in "$netlist" "$chain_list" sim/fakeram7_64x256.sv sim/ICGx2_ASAP7_75t_L.sv tests/scan/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out/models"
start=$(date +%s)

# Chain lengths
plusargs=()
while read -r chain length; do
  plusargs+=("+length_$chain=$length")
done < <(awk 'NR > 1 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ { print $1, $2 }' "$chain_list")
[ ${#plusargs[@]} -eq $chains ] || fail "$chain_list lists ${#plusargs[@]} chains, not $chains"

# Kit cells in the netlist
mapfile -t cells < <(grep -oE '^ +[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$netlist" | tr -d ' ' | sort -u)
[ ${#cells[@]} -gt 0 ] || fail "no kit cells in $netlist"
libraries=()
logic_cells=()
gates=()
for cell in "${cells[@]}"; do
  case $cell in
    ICG*) gates+=("$cell") ;;
    *) logic_cells+=("$cell") ;;
  esac
  case $cell in
    *_SL) vt=SLVT ;;
    *_L) vt=LVT ;;
    *_R) vt=RVT ;;
    *) fail "$cell has no known threshold voltage" ;;
  esac
  for group in AO INVBUF OA SEQ SIMPLE; do
    for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      [ -f "$file" ] || fail "no $group $vt Liberty under $lib_dir"
      libraries+=("$file")
    done
  done
done
mapfile -t libraries < <(printf '%s\n' "${libraries[@]}" | sort -u)

# Models from Liberty functions
# Yosys turns each cell's function, ff and latch groups into a behavioural module. It leaves
# out the clock gates, whose Liberty has a state table, so those come from our own model.
script="$out/models/cells.ys"
: > "$script"
for file in "${libraries[@]}"; do
  echo "read_liberty -ignore_miss_func $file" >> "$script"
done
echo "select ${logic_cells[*]}" >> "$script"
echo "write_verilog -selected -noattr $out/models/cells.v" >> "$script"
if ! yosys -q -l "$out/models/yosys.log" -s "$script" > /dev/null 2>&1; then
  tail -20 "$out/models/yosys.log"
  fail "yosys could not write the cell models"
fi
models=("$out/models/cells.v" sim/fakeram7_64x256.sv)

for cell in "${logic_cells[@]}"; do
  grep -q "^module $cell(" "$out/models/cells.v" && continue
  # Cells with no Liberty view, such as taps, must have no pins in use.
  if grep -E "^ +$cell " "$netlist" | grep -qvE "^ +$cell +[^ ]+ +\(\);$"; then
    fail "no model for $cell"
  fi
  echo "module $cell; endmodule" > "$out/models/$cell.v"
  models+=("$out/models/$cell.v")
done

for cell in "${gates[@]}"; do
  if [ "$cell" = ICGx2_ASAP7_75t_L ]; then
    models+=(sim/ICGx2_ASAP7_75t_L.sv)
    continue
  fi
  # the kit's Liberty writes the value with or without quotes
  kind=$(zgrep -h -A12 "cell ($cell)" "${libraries[@]}" | grep -oE 'clock_gating_integrated_cell : "?[a-z_]+' | head -1 | tr -d '"' || true)
  [ "$kind" = 'clock_gating_integrated_cell : latch_posedge_precontrol' ] || fail "$cell is no latch_posedge_precontrol gate"
  sed "s/module ICGx2_ASAP7_75t_L/module $cell/" sim/ICGx2_ASAP7_75t_L.sv > "$out/models/$cell.sv"
  models+=("$out/models/$cell.sv")
done

# Build
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb \
     "${models[@]}" "$netlist" tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "Verilator build, see $out/build.log"
fi
built=$(date +%s)

# Shift
status=0
"$out/obj/scan_shift_tb" "${plusargs[@]}" > "$out/shift.log" 2>&1 || status=$?
grep -E '^chain|passed|SCAN SHIFT' "$out/shift.log" || true
finished=$(date +%s)
echo "build $((built - start)) s, shift $((finished - built)) s"
if [ $status -ne 0 ] || [ "$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/shift.log" | tail -1)" != "SCAN SHIFT PASS" ]; then
  fail "see $out/shift.log"
fi
