#!/bin/bash
# Issue-rate input on a copy of the RTL without the block's own stalls, to bound what the issue
# rules give: GRF writes never wait for reads (a macro model with a second port), the first fetch
# of a branch target is raised in the transfer cycle, and the front end answers every fetch after
# one cycle. Outside CI. Prints one line per run; a run that does not finish fails.
set -euo pipefail
cd "$(dirname "$0")/.."

counts="${*:-5 6 7}"
out=build/tb/bound
rm -rf "$out/rtl"
mkdir -p "$out"
cp -r rtl "$out/rtl"

python3 - "$out/rtl" <<'PY'
import sys

def edit(path, old, new):
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit("issue_rate_bound: %s does not hold the expected text:\n%s" % (path, old))
    open(path, "w").write(text.replace(old, new))

rtl = sys.argv[1]

# macros with a write port beside the read port
for side in ("even", "odd"):
    edit(rtl + "/tcu_grf_bank.sv", """  tcu_sram_64x256 u_%s (
    .clk  (clk),
    .ce   (%s_ce),
    .we   (%s_we),
    .addr (%s_addr),
    .wd   (%s_wd),
    .rd   (%s_rd)
  );
""" % ((side,) * 6), """  logic [GRF_WIDTH-1:0] bound_%s [64];
  always_ff @(posedge clk) begin
    if (%s_we) bound_%s[wr_%s_addr] <= %s_wd;
    if (rd_%s) %s_rd <= bound_%s[rd_%s_addr];
    else if (wr_%s_kind == WRITE_RMW_READ) %s_rd <= bound_%s[wr_%s_addr];
  end
""" % ((side,) * 13))

# full writes go ahead beside reads, so no write is held
path = rtl + "/tcu_write_sched.sv"
edit(path, "WRITE_FULL:     execute[s] = plan_valid[s] & ~read_same;", "WRITE_FULL:     execute[s] = plan_valid[s];")
edit(path, "even_drop = (even_kind[t] == WRITE_FULL && rd_even[t])", "even_drop = 1'b0")
edit(path, "odd_drop  = (odd_kind[t] == WRITE_FULL && rd_odd[t])", "odd_drop  = 1'b0")
edit(path, "write_hold[t]   = (even_drop & |waited[wr_even_src[t]]) | (odd_drop & |waited[wr_odd_src[t]]);",
     "write_hold[t]   = 1'b0;")

# target fetch requested in the transfer cycle
edit(rtl + "/tcu_thread_ctrl.sv",
     "assign fetch_want = ~idle & ~ending & ~branch_pending & ~stop & ((3'(words) + 3'(live)) <= 3'd1);",
     "assign fetch_want = ~idle & ~ending\n"
     "                    & (branch_done | (~branch_pending & ~stop & ((3'(words) + 3'(live)) <= 3'd1)));")
PY

read -r -a sources < <(python3 -c '
import glob, json, sys
design = json.load(open("design.json"))
files = [f.replace("rtl/", sys.argv[1] + "/", 1) for f in design["files"]] + design["bench"]["files"]
models = [f for f in sorted(glob.glob("sim/*.sv")) if f not in design["files"] + design["bench"]["files"]]
print(" ".join(models + files))
' "$out/rtl")
read -r -a defines < <(python3 -c '
import json
design = json.load(open("design.json"))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
print(" ".join("+define+%s=%s" % item for item in defines.items()))
')

status=0
for count in $counts; do
  dir="$out/n$count"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module tcu_tb "${defines[@]}" +define+TCU_NUM_THREADS="$count" \
       -Mdir "$dir/obj" -o tcu_tb "${sources[@]}" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "FAIL $count threads: build"
    status=1
    continue
  fi
  for seed in ${SEEDS:-1 2 3 4 5 6}; do
    log="$dir/rate.seed$seed.log"
    timeout 600 "$dir/obj/tcu_tb" +test=rate +seed="$seed" +fetch_max=1 +period_ns=1.176 > "$log" 2>&1 || true
    if ! grep -qx "BENCH PASS" "$log"; then
      grep -m 3 "BENCH FAIL" "$log" || tail -5 "$log"
      echo "FAIL $count threads, seed $seed: bound run"
      status=1
      continue
    fi
    grep "^rate, policy" "$log" | sed "s/^/$count threads, seed $seed: /"
  done
done
exit "$status"
