# TCU back end: clock tree, routing, ECO, finish and GDS

KLAYOUT ?= klayout
PYTHON  ?= python3

.PHONY: cts route eco finish gds

# Each corner is repaired in a session of its own: setup at the slow corner with the tree,
# then hold at the fast corner.
cts: stitch
	CTS_STEP=tree scripts/stage.sh cts_tree $(FLOW_DIR)/cts_tree.odb flow/cts.tcl flow/clock_cells.tcl \
	    $(PLACE_SETUP) $(STAMPS)/stitched.sha256 -- $(RUN_OPENROAD) flow/cts.tcl
	CTS_STEP=hold scripts/stage.sh cts $(FLOW_DIR)/cts.odb flow/cts.tcl flow/clock_cells.tcl \
	    $(PLACE_SETUP) $(STAMPS)/cts_tree.sha256 -- $(RUN_OPENROAD) flow/cts.tcl

# Clock arrivals of gated, ungated and port registers on the tree stage's database
CLOCK_DB ?= $(FLOW_DIR)/cts.odb
.PHONY: clock-arrivals
clock-arrivals:
	for corner in SS FF; do \
	    CHECK_DB=$(CLOCK_DB) CORNER=$$corner $(RUN_OPENROAD) scripts/clock_arrivals.tcl \
	        > $(FLOW_DIR)/logs/clock_arrivals_$$corner.log || exit 1; \
	    sed -n '/^clock arrivals/,$$p' $(FLOW_DIR)/logs/clock_arrivals_$$corner.log; \
	done

# Clock slew at the register clock pins at TT on the tree stage's database
.PHONY: clock-slew
clock-slew:
	CHECK_DB=$(CLOCK_DB) CORNER=TT $(RUN_OPENROAD) scripts/clock_slew.tcl > $(FLOW_DIR)/logs/clock_slew_TT.log
	grep "^clock slew" $(FLOW_DIR)/logs/clock_slew_TT.log

route: cts
	ROUTE_STEP=global scripts/stage.sh global_route $(FLOW_DIR)/global_route.odb flow/route.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl $(PLACE_SETUP) $(STAMPS)/cts.sha256 -- $(RUN_OPENROAD) flow/route.tcl
	ROUTE_STEP=detail scripts/stage.sh route $(FLOW_DIR)/route.odb flow/route.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl $(PLACE_SETUP) $(STAMPS)/global_route.sha256 -- $(RUN_OPENROAD) flow/route.tcl

# The macros' clocks trimmed at the slow corner first, then hold at the fast corner, hold in the
# shift mode, then setup, slew and capacitance at the slow corner, and then every net routed
# again from its guides
eco: route
	ECO_STEP=clock scripts/stage.sh eco_clock $(FLOW_DIR)/eco_clock.odb flow/eco.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl flow/port_registers.tcl $(PLACE_SETUP) \
	    $(STAMPS)/route.sha256 -- $(RUN_OPENROAD) flow/eco.tcl
	ECO_STEP=hold scripts/stage.sh eco_hold $(FLOW_DIR)/eco_hold.odb flow/eco.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl flow/port_registers.tcl $(PLACE_SETUP) \
	    $(STAMPS)/eco_clock.sha256 -- $(RUN_OPENROAD) flow/eco.tcl
	ECO_STEP=shift_fast scripts/stage.sh eco_shift_fast $(FLOW_DIR)/eco_shift_fast.odb flow/eco.tcl \
	    flow/route_layers.tcl flow/clock_cells.tcl flow/port_registers.tcl $(PLACE_SETUP) constraints/tcu_shift.sdc \
	    $(STAMPS)/eco_hold.sha256 -- $(RUN_OPENROAD) flow/eco.tcl
	ECO_STEP=shift_slow scripts/stage.sh eco_shift_slow $(FLOW_DIR)/eco_shift_slow.odb flow/eco.tcl \
	    flow/route_layers.tcl flow/clock_cells.tcl flow/port_registers.tcl $(PLACE_SETUP) constraints/tcu_shift.sdc \
	    $(STAMPS)/eco_shift_fast.sha256 -- $(RUN_OPENROAD) flow/eco.tcl
	ECO_STEP=setup scripts/stage.sh eco_setup $(FLOW_DIR)/eco_setup.odb flow/eco.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl flow/port_registers.tcl $(PLACE_SETUP) \
	    $(STAMPS)/eco_shift_slow.sha256 -- $(RUN_OPENROAD) flow/eco.tcl
	scripts/stage.sh eco $(FLOW_DIR)/eco.odb flow/eco_route.tcl flow/route_layers.tcl $(PLACE_SETUP) \
	    $(STAMPS)/eco_setup.sha256 -- $(RUN_OPENROAD) flow/eco_route.tcl

# Second ECO round on the routed ECO layout
# The first round's route step is measured on its own extraction. Its hold step runs again on
# that extraction at the fast corner, and flow/eco_split.tcl then gives the loads of each net
# that misses slew there buffers of their own by location; every net is routed again from its
# guides. Both work in a folder of their own, where the route stage's extraction and DRC
# report, which the hold step reads, are the first round's.
ECO2_DIR := $(FLOW_DIR)/eco2
ECO2_ENV  = FLOW_DIR=$(ECO2_DIR)
.PHONY: eco2
eco2: eco
	mkdir -p $(ECO2_DIR)/reports
	ln -sfn ../eco.odb $(ECO2_DIR)/eco_clock.odb
	ln -sfn ../eco.spef $(ECO2_DIR)/route.spef
	ln -sfn ../../reports/eco.drc.rpt $(ECO2_DIR)/reports/route.drc.rpt
	$(ECO2_ENV) ECO_STEP=hold scripts/stage.sh eco2_hold $(ECO2_DIR)/eco_hold.odb flow/eco.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl flow/port_registers.tcl $(PLACE_SETUP) \
	    $(STAMPS)/eco.sha256 -- $(RUN_OPENROAD) flow/eco.tcl
	$(ECO2_ENV) scripts/stage.sh eco2_split $(ECO2_DIR)/eco_setup.odb flow/eco_split.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl $(PLACE_SETUP) $(STAMPS)/eco2_hold.sha256 -- $(RUN_OPENROAD) flow/eco_split.tcl
	$(ECO2_ENV) scripts/stage.sh eco2 $(ECO2_DIR)/eco.odb flow/eco_route.tcl flow/route_layers.tcl $(PLACE_SETUP) \
	    $(STAMPS)/eco2_split.sha256 -- $(RUN_OPENROAD) flow/eco_route.tcl

# Third ECO round on the second round's routed layout, a trial that finish does not take yet
# flow/eco_trim.tcl delays the clocks of macros whose write inputs still miss setup and gives
# the nets that miss slew on the second round's extraction stronger drivers; the hold step and
# the split step's guides follow, and every net is routed again.
ECO3_DIR := $(FLOW_DIR)/eco3
ECO3_ENV  = FLOW_DIR=$(ECO3_DIR)
.PHONY: eco3
eco3: eco2
	mkdir -p $(ECO3_DIR)/reports
	ln -sfn ../eco2/eco.odb $(ECO3_DIR)/eco_input.odb
	ln -sfn ../eco2/eco.spef $(ECO3_DIR)/route.spef
	ln -sfn ../../eco2/reports/eco.drc.rpt $(ECO3_DIR)/reports/route.drc.rpt
	$(ECO3_ENV) scripts/stage.sh eco3_trim $(ECO3_DIR)/eco_clock.odb flow/eco_trim.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl $(PLACE_SETUP) $(STAMPS)/eco2.sha256 -- $(RUN_OPENROAD) flow/eco_trim.tcl
	$(ECO3_ENV) ECO_STEP=hold scripts/stage.sh eco3_hold $(ECO3_DIR)/eco_hold.odb flow/eco.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl flow/port_registers.tcl $(PLACE_SETUP) \
	    $(STAMPS)/eco3_trim.sha256 -- $(RUN_OPENROAD) flow/eco.tcl
	$(ECO3_ENV) scripts/stage.sh eco3_split $(ECO3_DIR)/eco_setup.odb flow/eco_split.tcl flow/route_layers.tcl \
	    flow/clock_cells.tcl $(PLACE_SETUP) $(STAMPS)/eco3_hold.sha256 -- $(RUN_OPENROAD) flow/eco_split.tcl
	$(ECO3_ENV) scripts/stage.sh eco3 $(ECO3_DIR)/eco.odb flow/eco_route.tcl flow/route_layers.tcl $(PLACE_SETUP) \
	    $(STAMPS)/eco3_split.sha256 -- $(RUN_OPENROAD) flow/eco_route.tcl

finish: eco2
	FINISH_INPUT=$(ECO2_DIR)/eco.odb scripts/stage.sh final $(FLOW_DIR)/final.odb flow/finish.tcl $(PLACE_SETUP) \
	    $(STAMPS)/eco2.sha256 -- $(RUN_OPENROAD) flow/finish.tcl

# GDS
# KLayout reads the DEF with the seven-layer technology and the cell LEFs, and the cells' GDS
# takes the place of their abstracts. The macros have no GDS and stay empty.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_m7.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: finish
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeram7_.*' scripts/stage.sh gds $(FLOW_DIR)/final.gds $(STAMPS)/final.sha256 $(FLOW_DIR)/klayout.lyt \
	    -- $(KLAYOUT) -zz -rd design_name=tcu -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(CELL_GDS)" \
	    -rd seal_file= -rd out_file=$(FLOW_DIR)/final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	    -rd layer_map=$(abspath $(TECH_DIR))/asap7_m7.map -r $(FLOW_HOME)/util/def2stream.py

# Trial layout before the ECO
# The routed database is finished and streamed in a folder of its own, so that the sign-off's
# routing, drc and lvs checks can judge the router's result while the ECO runs:
#   signoff run signoff/tcu.toml --only routing,drc,lvs -D layout=build/preeco -D stage=final \
#       --out build/signoff/preeco
PREECO_DIR := build/preeco

.PHONY: preeco
preeco: route
	mkdir -p $(PREECO_DIR)
	ln -sfn $(abspath $(FLOW_DIR))/route.odb $(PREECO_DIR)/eco.odb
	FLOW_DIR=$(PREECO_DIR) scripts/stage.sh preeco_final $(PREECO_DIR)/final.odb flow/finish.tcl $(PLACE_SETUP) \
	    $(STAMPS)/route.sha256 -- $(RUN_OPENROAD) flow/finish.tcl
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(PREECO_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(PREECO_DIR)
	GDS_ALLOW_EMPTY='fakeram7_.*' scripts/stage.sh preeco_gds $(PREECO_DIR)/final.gds $(STAMPS)/preeco_final.sha256 \
	    $(PREECO_DIR)/klayout.lyt \
	    -- $(KLAYOUT) -zz -rd design_name=tcu -rd in_def=$(PREECO_DIR)/final.def -rd in_files="$(CELL_GDS)" \
	    -rd seal_file= -rd out_file=$(PREECO_DIR)/final.gds -rd tech_file=$(PREECO_DIR)/klayout.lyt \
	    -rd layer_map=$(abspath $(TECH_DIR))/asap7_m7.map -r $(FLOW_HOME)/util/def2stream.py

# Sign-off
# The sign-off command judges the final layout in both modes and every corner. The project's
# own scripts then check what it does not: the floorplan and scan targets on the final
# database, the GDS layers, the shift simulation of the final netlist, the four-state reset
# run and the throughput at five, six and seven threads. Every step runs even when one before it
# failed, and the target fails if any did.
SIGNOFF_OUT := build/signoff/tcu
# SIGNOFF_ARGS=--record adds the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: gds handoff
	status=0; \
	signoff run signoff/tcu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	CHECK_DB=$(FLOW_DIR)/final.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory check-gds-layers check-gds-keepout || status=1; \
	scripts/scan_shift_sim.sh $(FLOW_DIR)/final.v $(SCAN_CHAINS) $(SCAN_DIR)/final_shift || status=1; \
	$(MAKE) --no-print-directory xcheck bench-threads || status=1; \
	exit $$status
