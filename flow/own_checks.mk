# Four-state reset run, GDS layer check and the workload judge, with their failing cases

KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: xcheck test-xcheck check-gds-layers test-gds-layers check-gds-keepout test-gds-keepout test-bench-threads \
        test-drc-tiles test-rate-window

# Four-state reset run

xcheck:
	scripts/reset_xcheck.sh . build/own/xcheck

# The patched copy must fail, and on dispatch_idle, the port behind the register it breaks.
XCHECK_BAD := build/own/xcheck_no_reset
# A logic reset asserted straight from the pin must fail the clock-edge check.
XCHECK_ASYNC := build/own/xcheck_async_reset

test-xcheck:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp -r rtl sim $(XCHECK_BAD)/
	patch -s -p1 -d $(XCHECK_BAD) < tests/cases/xcheck_no_reset.patch
	! scripts/reset_xcheck.sh $(XCHECK_BAD) $(XCHECK_BAD)/run
	grep -q "^XCHECK unknown dispatch_idle " $(XCHECK_BAD)/run/xcheck.log || { echo "xcheck missed the idle bit without reset"; exit 1; }
	@echo "xcheck rejects the RTL without the idle reset"
	rm -rf $(XCHECK_ASYNC)
	mkdir -p $(XCHECK_ASYNC)
	cp -r rtl sim $(XCHECK_ASYNC)/
	patch -s -p1 -d $(XCHECK_ASYNC) < tests/cases/xcheck_async_logic_reset.patch
	! scripts/reset_xcheck.sh $(XCHECK_ASYNC) $(XCHECK_ASYNC)/run
	grep -q "^XCHECK FAIL: [0-9]* of [0-9]* logic reset changes between clock edges" $(XCHECK_ASYNC)/run/xcheck.log || \
	    { echo "xcheck missed a logic reset asserted between clock edges"; exit 1; }
	@echo "xcheck rejects the RTL whose logic reset is asserted asynchronously"

# GDS layers above M7

GDS ?= build/flow/final.gds

check-gds-layers:
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(GDS) --kit $(FLOW_HOME)/platforms/asap7

# A clean case must pass, and the M8, missing and truncated cases must each fail for their own reason.
GDS_CASES := build/own/gds_cases
GDS_CHECK = $(KLAYOUT_PYTHON) scripts/check_gds_layers.py --kit $(FLOW_HOME)/platforms/asap7

test-gds-layers:
	rm -rf $(GDS_CASES)
	$(KLAYOUT_PYTHON) tests/cases/gds_bad_layers.py $(GDS_CASES)
	$(GDS_CHECK) $(GDS_CASES)/clean.gds > $(GDS_CASES)/clean.log
	! $(GDS_CHECK) $(GDS_CASES)/bad_m8.gds > $(GDS_CASES)/bad_m8.log
	! $(GDS_CHECK) $(GDS_CASES)/missing.gds > $(GDS_CASES)/missing.log
	! $(GDS_CHECK) $(GDS_CASES)/truncated.gds > $(GDS_CASES)/truncated.log
	grep -q "^FAIL  M8: 1 shape on layer" $(GDS_CASES)/bad_m8.log || { echo "check-gds-layers passed a shape on M8"; exit 1; }
	grep -q "no such file" $(GDS_CASES)/missing.log || { echo "check-gds-layers passed a missing file"; exit 1; }
	grep -q "is not readable" $(GDS_CASES)/truncated.log || { echo "check-gds-layers passed a truncated file"; exit 1; }
	@echo "check-gds-layers rejects the M8, missing and truncated cases"

# North-east keep-out in the GDS

KEEPOUT_CHECK = $(KLAYOUT_PYTHON) scripts/check_gds_keepout.py --size 12 --kit $(FLOW_HOME)/platforms/asap7

check-gds-keepout:
	$(KEEPOUT_CHECK) $(GDS)

# A clean case must pass, and an M3 wire into the keep-out and a GDS without a die outline must fail.
KEEPOUT_CASES := build/own/keepout_cases

test-gds-keepout:
	rm -rf $(KEEPOUT_CASES)
	$(KLAYOUT_PYTHON) tests/cases/gds_keepout_cases.py $(KEEPOUT_CASES)
	$(KEEPOUT_CHECK) $(KEEPOUT_CASES)/clean.gds > $(KEEPOUT_CASES)/clean.log
	! $(KEEPOUT_CHECK) $(KEEPOUT_CASES)/bad_m3.gds > $(KEEPOUT_CASES)/bad_m3.log
	! $(KEEPOUT_CHECK) $(KEEPOUT_CASES)/no_die.gds > $(KEEPOUT_CASES)/no_die.log
	grep -q "^FAIL  M3: 1 shape in the keep-out" $(KEEPOUT_CASES)/bad_m3.log || { echo "check-gds-keepout passed an M3 wire in the keep-out"; exit 1; }
	grep -q "0 die outlines" $(KEEPOUT_CASES)/no_die.log || { echo "check-gds-keepout passed a GDS without a die outline"; exit 1; }
	@echo "check-gds-keepout rejects the M3 and no-outline cases"

# Workload judge at five, six and seven threads (scripts/bench_threads.sh): a rate below its goal, a
# figure that is not a count with another missing, and a bench failure each fail.
BENCH_CASES := build/own/bench_threads_cases

test-bench-threads:
	rm -rf $(BENCH_CASES)
	mkdir -p $(BENCH_CASES)
	! scripts/bench_threads.sh --judge tests/cases/bench_threads_low_fpu.txt > $(BENCH_CASES)/low_fpu.log
	! scripts/bench_threads.sh --judge tests/cases/bench_threads_bad_figure.txt > $(BENCH_CASES)/bad_figure.log
	! scripts/bench_threads.sh --judge tests/cases/bench_threads_bench_fail.txt > $(BENCH_CASES)/bench_fail.log
	grep -q "fpu_issue_per_kcycle 499, goal at least 500" $(BENCH_CASES)/low_fpu.log || { echo "bench judge passed a rate below its goal"; exit 1; }
	grep -q "FIGURE em_issue_per_kcycle missing or not a count" $(BENCH_CASES)/bad_figure.log || { echo "bench judge passed a figure that is not a count"; exit 1; }
	grep -q "FIGURE branch_issue_per_kcycle missing" $(BENCH_CASES)/bad_figure.log || { echo "bench judge passed a missing figure"; exit 1; }
	grep -q "workload run" $(BENCH_CASES)/bench_fail.log || { echo "bench judge passed a failed bench"; exit 1; }
	@echo "the workload judge rejects the low-rate, unreadable-figure and failed-bench cases"

# Issue-rate window at seven threads under oldest first. A bench whose measured programs begin with
# the register initialization must fail on an FPU or EM instruction of one read cycle inside the
# window, the same bench without that check must fail on a count above half the window, and the
# bench as it is must raise neither.
RATE_WINDOW_CASES := build/own/rate_window
RATE_WINDOW_RUN = TEST=rate JUDGE=0 SEEDS=default PLUSARGS=+policy=0

test-rate-window:
	rm -rf $(RATE_WINDOW_CASES)
	for case in rate_init_in_window rate_init_count_only; do \
	  mkdir -p $(RATE_WINDOW_CASES)/$$case/scripts && \
	  cp -r design.json rtl sim model tb $(RATE_WINDOW_CASES)/$$case/ && \
	  cp scripts/bench_threads.sh $(RATE_WINDOW_CASES)/$$case/scripts/ && \
	  patch -s -p1 -d $(RATE_WINDOW_CASES)/$$case < tests/cases/$$case.patch || exit 1; \
	  ! $(RATE_WINDOW_RUN) OUT=$(CURDIR)/$(RATE_WINDOW_CASES)/$$case/run \
	      $(RATE_WINDOW_CASES)/$$case/scripts/bench_threads.sh 7 > $(RATE_WINDOW_CASES)/$$case/bench.log || exit 1; \
	done
	grep -q "^BENCH FAIL cycle [0-9]*: .* inside the rate window with one read cycle" \
	    $(RATE_WINDOW_CASES)/rate_init_in_window/run/n7/rate.log || \
	    { echo "the bench passed an instruction of one read cycle in the rate window"; exit 1; }
	grep -q "^BENCH FAIL cycle [0-9]*: 40[0-9][0-9] [A-Z]* instructions .* more than one every two cycles" \
	    $(RATE_WINDOW_CASES)/rate_init_count_only/run/n7/rate.log || \
	    { echo "the bench passed more than one instruction every two cycles"; exit 1; }
	@echo "the bench rejects initialization inside the rate window, by either check"
	$(RATE_WINDOW_RUN) OUT=$(RATE_WINDOW_CASES)/good scripts/bench_threads.sh 7 > $(RATE_WINDOW_CASES)/good.log
	grep -qx "BENCH PASS" $(RATE_WINDOW_CASES)/good/n7/rate.log
	! grep -E "with one read cycle|more than one every two cycles" $(RATE_WINDOW_CASES)/good/n7/rate.log
	@echo "the issue-rate input passes both window checks"

# Router DRC tiles (scripts/drc_tiles.py): a marker without a box, or sources outside a marker, stop the count.
test-drc-tiles:
	mkdir -p build/own
	! python3 scripts/drc_tiles.py tests/cases/drc_report_no_box.txt > build/own/drc_tiles_no_box.log 2>&1
	grep -q "marker 'eolKeepOut' has no box" build/own/drc_tiles_no_box.log || { echo "drc_tiles read a marker without a box"; exit 1; }
	! python3 scripts/drc_tiles.py tests/cases/drc_report_stray_sources.txt --supply VDD VSS > build/own/drc_tiles_stray.log 2>&1
	grep -q "sources without a marker" build/own/drc_tiles_stray.log || { echo "drc_tiles read sources outside a marker"; exit 1; }
	@echo "drc_tiles rejects a marker without a box and sources outside a marker"
