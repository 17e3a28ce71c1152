#!/bin/bash
# Issue-rate input on a copy of the RTL without the block's own stalls, to bound what the issue
# rules give: GRF writes never wait for reads (a macro model with a second port), and the front
# end answers every fetch after one cycle. Outside CI. Prints each policy's counts; a run that does not finish fails.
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
PY

TEST=rate RTL_DIR="$out/rtl" OUT="$out" PLUSARGS=+fetch_max=1 JUDGE=0 SEEDS="${SEEDS:-1 2 3 4 5 6}" \
  exec scripts/bench_threads.sh $counts
