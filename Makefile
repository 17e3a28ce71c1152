# TCU block build

SHELL       := bash
DESIGN_JSON ?= design.json
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad

.PHONY: all
all: place

# Seven-layer technology

TECH_DIR      := build/tech
PLATFORM_DIR  := $(CURDIR)/$(TECH_DIR)/asap7_m7
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_TECH_VIEWS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/KLayout/asap7.lyt \
                  $(KIT_DIR)/KLayout/asap7.lyp $(KIT_DIR)/setRC.tcl \
                  $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/config.mk

.PHONY: tech
tech:
	scripts/stage.sh tech $(TECH_DIR)/asap7_m7/config.mk scripts/derive_tech.tcl $(KIT_TECH_VIEWS) \
	    -- tclsh scripts/derive_tech.tcl $(FLOW_HOME) $(TECH_DIR)

# Synthesis (OpenROAD-flow-scripts)

FLOW_DIR := build/flow
STAMPS   := $(FLOW_DIR)/stamps

DESIGN_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
ORFS_RESULTS := build/orfs/results/asap7/tcu/base

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so the whole list
# goes on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Every stage's thread count is fixed (four, fourteen for the router), because a stage's stamp
# holds its command line and a count given on make's command line would rerun the flow.
# OpenROAD-flow-scripts runs from a copy of its scripts folder made of links, with the project's
# ABC area script in place of its own (flow/config.mk).
ORFS_SCRIPTS := $(CURDIR)/build/orfs_scripts
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile SCRIPTS_DIR=$(ORFS_SCRIPTS) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/orfs \
    PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=4 \
    DESIGN_FILES="$(abspath $(DESIGN_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"

.PHONY: synth
synth: tech
	rm -rf $(ORFS_SCRIPTS) && mkdir -p $(ORFS_SCRIPTS)
	for f in $(FLOW_HOME)/scripts/*; do ln -s $$f $(ORFS_SCRIPTS)/; done
	rm $(ORFS_SCRIPTS)/abc_area.script && cp flow/abc_area.script $(ORFS_SCRIPTS)/
	@test -n "$(DESIGN_FILES)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	scripts/stage.sh synth $(ORFS_RESULTS)/1_2_yosys.v $(DESIGN_FILES) flow/config.mk flow/abc_area.script $(STAMPS)/tech.sha256 \
	    -- $(ORFS_MAKE) clean_synth $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v

# Own OpenROAD stages, each saving build/flow/STAGE.odb

FLOW_SETUP := flow/common.tcl flow/settings.tcl $(STAMPS)/tech.sha256
# Stages before placement only report timing, so a new SDC reruns the flow from placement on.
PLACE_SETUP := $(FLOW_SETUP) constraints/tcu_func.sdc
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -threads 4 -exit

.PHONY: floorplan taps pdn scan global_place repair_place place
floorplan: synth
	scripts/stage.sh floorplan $(FLOW_DIR)/floorplan.odb flow/floorplan.tcl $(FLOW_SETUP) $(FLOW_DIR)/synth.v \
	    -- $(RUN_OPENROAD) flow/floorplan.tcl

taps: floorplan
	scripts/stage.sh taps $(FLOW_DIR)/taps.odb flow/taps.tcl $(FLOW_SETUP) $(STAMPS)/floorplan.sha256 \
	    -- $(RUN_OPENROAD) flow/taps.tcl

pdn: taps
	scripts/stage.sh pdn $(FLOW_DIR)/pdn.odb flow/pdn.tcl $(FLOW_SETUP) $(STAMPS)/taps.sha256 \
	    -- $(RUN_OPENROAD) flow/pdn.tcl

scan: pdn
	scripts/stage.sh scan $(FLOW_DIR)/scan.odb flow/scan.tcl $(FLOW_SETUP) $(STAMPS)/pdn.sha256 \
	    -- $(RUN_OPENROAD) flow/scan.tcl

global_place: scan
	scripts/stage.sh global_place $(FLOW_DIR)/global_place.odb flow/global_place.tcl $(PLACE_SETUP) $(STAMPS)/scan.sha256 \
	    -- $(RUN_OPENROAD) flow/global_place.tcl

repair_place: global_place
	scripts/stage.sh repair_place $(FLOW_DIR)/repair_place.odb flow/repair_place.tcl $(PLACE_SETUP) $(STAMPS)/global_place.sha256 \
	    -- $(RUN_OPENROAD) flow/repair_place.tcl

place: repair_place
	scripts/stage.sh placed $(FLOW_DIR)/placed.odb flow/detail_place.tcl $(PLACE_SETUP) $(STAMPS)/repair_place.sha256 \
	    -- $(RUN_OPENROAD) flow/detail_place.tcl

# CI gate through global placement

.PHONY: ci-place check-floorplan test-check-floorplan
ci-place: global_place
	CI_MODE=func $(RUN_OPENROAD) flow/ci_checks.tcl
	CI_MODE=shift $(RUN_OPENROAD) flow/ci_checks.tcl

CHECK_DB ?= $(FLOW_DIR)/global_place.odb
check-floorplan: global_place
	CHECK_DB=$(CHECK_DB) $(RUN_OPENROAD) scripts/check_floorplan.tcl

# The check must reject a broken database and broken settings, each for the right reasons.
test-check-floorplan: global_place
	mkdir -p $(FLOW_DIR)/tests
	$(RUN_OPENROAD) tests/cases/floorplan_bad_design.tcl > $(FLOW_DIR)/tests/floorplan_bad_design.build.log
	! CHECK_DB=$(FLOW_DIR)/tests/floorplan_bad.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/tests/floorplan_bad_design.log
	! CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/tests/floorplan_bad_settings.log
	for item in keepout/instances keepout/routing pins/sides macros/orientation macros/columns; do \
	    grep -q "^FAIL  $$item:" $(FLOW_DIR)/tests/floorplan_bad_design.log || { echo "check-floorplan passed a bad $$item"; exit 1; }; \
	done
	for item in settings/signal_layers settings/utilization settings/pin_layers; do \
	    grep -q "^FAIL  $$item:" $(FLOW_DIR)/tests/floorplan_bad_settings.log || { echo "check-floorplan passed a bad $$item"; exit 1; }; \
	done
	@echo "check-floorplan rejects both bad cases"

# Function: bench, coverage and mutants through the sign-off command

SIGNOFF_JOBS ?= 8

.PHONY: function bench-threads issue-rate issue-rate-five issue-rate-bound issue-rules-model
function:
	signoff run signoff/tcu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

bench-threads:
	scripts/bench_threads.sh

# The workload and the issue-rate input with six more random programs at each thread count, the
# issue-rate input at five threads with every fetch answered after one and after two cycles, and
# the issue-rate input without the block's own stalls; outside CI
issue-rate:
	status=0; \
	SEEDS="default 1 2 3 4 5 6" scripts/bench_threads.sh 5 6 7 || status=1; \
	TEST=rate SEEDS="default 1 2 3 4 5 6" scripts/bench_threads.sh 5 6 7 || status=1; \
	$(MAKE) --no-print-directory issue-rate-five || status=1; \
	exit $$status

# The issue-rate input at five threads under both policies, six random programs, every fetch
# answered after one cycle and then after two, each pipe held to half the window's cycles
issue-rate-five:
	status=0; \
	for delay in 1 2; do \
	  TEST=rate OUT=build/tb/rate_fetch$$delay PLUSARGS="+fetch_min=$$delay +fetch_max=$$delay" \
	    SEEDS="1 2 3 4 5 6" scripts/bench_threads.sh 5 || status=1; \
	done; \
	exit $$status

# The issue rules alone with every other part in its most favourable form
issue-rules-model:
	python3 scripts/issue_rules_model.py

issue-rate-bound:
	scripts/issue_rate_bound.sh 5 6 7

# Constraints and taps on the placed database

.PHONY: early
early: global_place
	signoff run signoff/tcu.toml --early $(FLOW_DIR)/global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Continuous integration, the README's test command

# scripts/ci.sh runs the placement chain beside the checks that need no placement, each
# target with its own log in build/ci. The chain sets the pace: on a clean clone of commit
# 8cd012c synthesis took 136 s, floorplan to scan 51 s and global placement 275 s; then early
# (121 s), ci-place, check-floorplan and its test read global_place.odb together. function
# (169 s on SIGNOFF_JOBS cores), bench-threads (90 s) and the own checks' cases run one after
# another beside the chain. The whole took 9.7 minutes beside a layout run's tree stage.
.PHONY: ci
ci:
	scripts/ci.sh

include flow/own_checks.mk
include flow/scan.mk
include flow/backend.mk
include flow/handoff.mk
