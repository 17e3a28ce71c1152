#!/bin/bash
# Workload run of the testbench at five, six and seven threads, held to the issue-rate goals
# TEST=rate runs the issue-rate input instead, RTL_DIR another copy of the RTL, PLUSARGS more
# plusargs, and JUDGE=0 prints each policy's counts without holding them to the goals.
set -euo pipefail
cd "$(dirname "$0")/.."
test="${TEST:-workload}"
rtl_dir="${RTL_DIR:-rtl}"
read -r -a plusargs <<< "${PLUSARGS:-}"

# Judge one workload log: the bench's verdict and each issue-rate goal of the specification
# (FPU and EM at least 500, send and branch at least 1 per 1,000 cycles). A missing or
# unreadable figure fails.
judge_log() {
  local label=$1 log=$2 ok=0 goal name minimum value
  if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    grep -m 3 "BENCH FAIL" "$log" || tail -5 "$log"
    echo "FAIL $label: $test run"
    return 1
  fi
  grep "^FIGURE" "$log" || true
  for goal in fpu_issue_per_kcycle:500 em_issue_per_kcycle:500 send_issue_per_kcycle:1 branch_issue_per_kcycle:1; do
    name="${goal%%:*}"
    minimum="${goal##*:}"
    value="$(awk -v name="$name" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")"
    if ! [[ "$value" =~ ^[0-9]+$ ]]; then
      echo "FAIL $label: FIGURE $name missing or not a count: '$value'"
      ok=1
    elif [ "$value" -lt "$minimum" ]; then
      echo "FAIL $label: $name $value, goal at least $minimum"
      ok=1
    fi
  done
  return $ok
}

# scripts/bench_threads.sh --judge LOG judges a log alone (the failing cases in tests/cases)
if [ "${1:-}" = "--judge" ]; then
  judge_log "$2" "$2" && echo "PASS $2"
  exit $?
fi

counts="${*:-5 6 7}"
out="${OUT:-build/tb/threads}"
mkdir -p "$out"

# RTL and bench sources as design.json lists them, with the simulation models of the kit cells and macros
read -r -a sources < <(python3 -c '
import glob, json, sys
design = json.load(open("design.json"))
files = design["files"] + design["bench"]["files"]
models = [f for f in sorted(glob.glob("sim/*.sv")) if f not in files]
rtl = [f.replace("rtl/", sys.argv[1] + "/", 1) for f in design["files"]]
print(" ".join(models + rtl + design["bench"]["files"]))
' "$rtl_dir")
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
  echo "== $count threads"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module tcu_tb "${defines[@]}" +define+TCU_NUM_THREADS="$count" \
       -Mdir "$dir/obj" -o tcu_tb "${sources[@]}" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "FAIL $count threads: build"
    status=1
    continue
  fi
  # SEEDS="1 2 3" runs other random programs too
  for seed in ${SEEDS:-default}; do
    label="$count threads"
    log="$dir/$test.log"
    seed_args=()
    if [ "$seed" != default ]; then
      label="$count threads, seed $seed"
      seed_args=(+seed="$seed")
      log="$dir/$test.seed$seed.log"
    fi
    timeout 600 "$dir/obj/tcu_tb" +test="$test" "${seed_args[@]}" "${plusargs[@]}" +period_ns=1.176 > "$log" 2>&1 || true
    if [ "${JUDGE:-1}" = 0 ]; then
      if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        grep "^$test, policy" "$log" | sed "s/^/$label: /"
      else
        grep -m 3 "BENCH FAIL" "$log" || tail -5 "$log"
        echo "FAIL $label: $test run"
        status=1
      fi
    else
      judge_log "$label" "$log" || status=1
    fi
  done
done

if [ "$status" -eq 0 ] && [ "${JUDGE:-1}" != 0 ]; then
  echo "PASS $test at $counts threads"
fi
exit "$status"
