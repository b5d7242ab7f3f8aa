# Oruro-RDC build: sky130hd implementation through OpenROAD-flow-scripts

NUM_CORES ?= 8
# Threads of each stage, as the recorded A and B builds ran them: a stage
# repeats exactly only at its own count. NUM_CORES sets sign-off and the checks.
PLACE_CORES ?= 6
ROUTE_CORES ?= 8
ECO_A_CORES ?= 14
ECO_B1_CORES ?= 11
ECO_B2_CORES ?= 11
ECO_B3_CORES ?= 10
WORK ?= build/flow
# Python with the klayout module, for the layout picture
PYTHON_EXE ?= python3
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LINES ?= $(shell sed -n 's/^export LINES ?= *//p' flow/config.mk)

PROJECT := $(abspath .)
WORK_HOME := $(abspath $(WORK))
RESULTS := $(WORK_HOME)/results/sky130hd/oruro_rdc/base
# The A database: the routed base after its last repairs (make eco-a, third pass)
A_FINAL := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_a3
LOGS := $(WORK_HOME)/logs/sky130hd/oruro_rdc/base
REPORTS := $(WORK_HOME)/reports/sky130hd/oruro_rdc/base
STAMPS := $(WORK_HOME)/stamps
VIEWS := $(WORK_HOME)/views

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK_HOME) RDC_ROOT=$(PROJECT) \
  RDC_VIEWS=$(VIEWS) LINES=$(LINES) \
  VERILOG_FILES="$(addprefix $(PROJECT)/,$(RTL_FILES))"
STAMP = flow/stamp.sh
CONSTRAINTS = flow/flow.sdc constraints/func.sdc

.PHONY: ci all synth floorplan ci-place place picture cts route gds layout-picture signoff handoff clean FORCE
all: route

# Kit views
$(STAMPS)/views: FORCE
	@$(STAMP) $@ flow/views.sh

$(VIEWS)/.done: $(STAMPS)/views
	flow/views.sh $(VIEWS)
	touch $@

# Synthesis
$(STAMPS)/synth: $(VIEWS)/.done FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/config.mk:Design flow/config.mk:Synthesis \
	  $(CONSTRAINTS) $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef =LINES=$(LINES)

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-yosys-canonicalize do-yosys do-1_synth

synth: $(RESULTS)/1_synth.odb
	@flow/cell_count.sh $(REPORTS)/synth_stat.txt $(LINES)

# Floorplan: outline, pins and scan flops, then macros, taps and grid
$(STAMPS)/floorplan_init: $(RESULTS)/1_synth.odb FORCE
	@$(STAMP) $@ $(RESULTS)/1_2_yosys.v flow/config.mk:Design flow/config.mk:Floorplan \
	  flow/setup.tcl flow/pins.tcl flow/floorplan.tcl $(CONSTRAINTS)

# The SDC is read afresh here, so a constraint change needs no new synthesis.
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan_init
	cp $(PROJECT)/flow/flow.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-2_1_floorplan

$(STAMPS)/floorplan: $(STAMPS)/floorplan_init FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan_init flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/2_1_floorplan.odb
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: global placement with scan stitching, then detailed placement
$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan flow/config.mk:Placement \
	  flow/registers.tcl flow/placement.tcl flow/scan.tcl flow/padding.tcl

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/3_3_place_gp.odb
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

ci-place: $(RESULTS)/3_3_place_gp.odb
	RDC_CHECK_DB=$(RESULTS)/3_3_place_gp.odb RDC_CHECK_SETTINGS=flow/config.mk RDC_CHECK_STAGE=global \
	  openroad -exit -no_init flow/check_floorplan.tcl

place: $(RESULTS)/3_place.odb
	RDC_CHECK_DB=$(RESULTS)/3_place.odb RDC_CHECK_SETTINGS=flow/config.mk RDC_CHECK_STAGE=detailed \
	  openroad -exit -no_init flow/check_floorplan.tcl

picture: $(RESULTS)/3_place.odb
	openroad -python -no_init flow/picture.py $(RESULTS)/3_place.odb $(WORK_HOME)/place.png 800

# Clock tree
$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(STAMP) $@ $(STAMPS)/place flow/config.mk:Clock\ tree flow/clock.tcl flow/clock_repair.tcl

$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-cts

cts: $(RESULTS)/4_cts.odb

# Routing
$(STAMPS)/route: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $(STAMPS)/cts flow/config.mk:Routing flow/route.tcl flow/antenna.tcl

$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/4_cts.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-route

route: $(RESULTS)/5_route.odb

# Fill, final report and GDS
$(STAMPS)/finish: $(STAMPS)/route FORCE
	@$(STAMP) $@ $(STAMPS)/route flow/config.mk:Finishing flow/lyt.sh

# The platform's technology file streams fill to no metal layer; the GDS is
# streamed with a copy that maps it (flow/lyt.sh). The platform sets the
# variable after the design's configuration, so it is given on the command line.
LYT := $(VIEWS)/sky130hd.lyt
$(LYT): flow/lyt.sh
	flow/lyt.sh $@

$(RESULTS)/6_final.gds: $(STAMPS)/finish $(LYT) | $(RESULTS)/5_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) KLAYOUT_TECH_FILE=$(LYT) do-finish do-gds

gds: $(RESULTS)/6_final.gds

# Routed layout picture (metals only) from the A database's GDS
layout-picture: $(A_FINAL)/6_final.gds
	$(PYTHON_EXE) flow/layout_picture.py $(A_FINAL)/6_final.gds $(WORK_HOME)/layout.png 1200

signoff: $(A_FINAL)/6_final.gds
	NUM_CORES=$(NUM_CORES) RDC_A_RESULTS=$(A_FINAL) tests/signoff.sh

# Hand-off views: GDS, abstract LEF, Liberty a corner, netlist, parasitics and constraints a mode
# $(call handoff_views,RESULTS,OUT,STEPPING,LIBRARY), STEPPING empty for A and _b for B
define handoff_views
	mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/oruro_rdc.gds
	cp $(1)/6_final.v $(2)/oruro_rdc.v
	cp $(1)/6_final.spef $(2)/oruro_rdc.spef
	for view in lef slow typical fast func shift; do \
	  RDC_VIEW=$$view RDC_DB=$(1)/6_final.odb RDC_SPEF=$(1)/6_final.spef RDC_STEPPING=$(3) RDC_LIBRARY=$(4) \
	    RDC_OUT=$(2) openroad -exit -no_init flow/handoff.tcl > $(2)/$$view.log 2>&1 || exit 1; \
	done
endef

HANDOFF = build/handoff
handoff: $(A_FINAL)/6_final.gds
	$(call handoff_views,$(A_FINAL),$(HANDOFF),,oruro_rdc)

clean:
	rm -rf $(WORK_HOME)

FORCE:

# Landing checks, as CI runs them
ci:
	tests/ci.sh

# A: the last repairs on the routed database, as a scripted ECO stage
# (flow/eco.tcl with the A flow's constraints), in two passes. The first
# schedules the port registers' clocks, buffers every SRAM output, repairs and
# routes the whole design again; the second repairs what still misses on the
# first pass's extracted parasitics and routes only the nets that it changes.
# Its result is the A database that sign-off, the hand-off and the B stepping read.
ECO_A_RESULTS := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_a
ECO_A_REPORTS := $(WORK_HOME)/reports/sky130hd/oruro_rdc/eco_a
ECO_A_LOGS := $(WORK_HOME)/logs/sky130hd/oruro_rdc/eco_a
ECO_A1_RESULTS := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_a1
ECO_A1_REPORTS := $(WORK_HOME)/reports/sky130hd/oruro_rdc/eco_a1
ECO_A1_LOGS := $(WORK_HOME)/logs/sky130hd/oruro_rdc/eco_a1

.PHONY: eco-a
# Transition and capacitance margins (%) and hold margin (ns) of A's last repairs (flow/eco.tcl)
ECO_A_MARGINS = 0 0 0.1
# Window (ns at ss) past which a port register's clock is moved, first and second pass (flow/eco_lib.tcl)
ECO_A_BALANCE = 0.25
ECO_A2_BALANCE = 0.35
# Longest wire (um) that the incremental passes leave without a repeater on a
# net that still misses its transition on extracted parasitics (flow/eco.tcl)
ECO_MAX_WIRE = 300
# Span (um) past which an SRAM output gets a buffer at its pin, and the transition limit (ns) of A's constraints
ECO_A_MACRO_SPAN = 0
ECO_A_SLEW_LIMIT = 1.5
ECO_A_ENV = RDC_ROOT=$(PROJECT) RDC_ECO_SDC=$(PROJECT)/flow/flow.sdc RDC_ECO_MARGINS="$(ECO_A_MARGINS)" \
  RDC_ECO_MACRO_SPAN=$(ECO_A_MACRO_SPAN) RDC_ECO_SLEW_LIMIT=$(ECO_A_SLEW_LIMIT) RDC_ECO_SETUP=1 RDC_VIEWS=$(VIEWS)
ECO_SCRIPTS = flow/eco.sh flow/eco.tcl flow/eco_lib.tcl flow/setup.tcl flow/eco_route.tcl flow/eco_unroute.tcl flow/extract.tcl flow/route.tcl

$(STAMPS)/eco_a: $(STAMPS)/finish FORCE
	@$(STAMP) $@ $(STAMPS)/finish $(ECO_SCRIPTS) flow/flow.sdc constraints/func.sdc "=margins $(ECO_A_MARGINS)" "=balance $(ECO_A_BALANCE) $(ECO_A2_BALANCE)" \
	  "=span $(ECO_A_MACRO_SPAN)" "=slew $(ECO_A_SLEW_LIMIT)" "=wire $(ECO_MAX_WIRE)"

$(ECO_A_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_a | $(RESULTS)/6_final.gds
	$(ECO_A_ENV) RDC_ECO_BALANCE="$(ECO_A_BALANCE)" RDC_ECO_DB=$(RESULTS)/6_final.odb \
	  RDC_ECO_RESULTS=$(ECO_A1_RESULTS) RDC_ECO_REPORTS=$(ECO_A1_REPORTS) \
	  flow/eco.sh $(ECO_A_CORES) $(ECO_A1_LOGS)
	$(ECO_A_ENV) RDC_ECO_ROUTE=incremental RDC_ECO_BALANCE="$(ECO_A2_BALANCE)" RDC_ECO_MAX_WIRE=$(ECO_MAX_WIRE) RDC_ECO_DB=$(ECO_A1_RESULTS)/6_1_fill.odb \
	  RDC_ECO_RESULTS=$(ECO_A_RESULTS) RDC_ECO_REPORTS=$(ECO_A_REPORTS) \
	  flow/eco.sh $(ECO_A_CORES) $(ECO_A_LOGS)
	cp $(RESULTS)/1_2_yosys.v $(ECO_A_RESULTS)/1_2_yosys.v

# Third pass (flow/eco_fix.tcl) on the second pass's routed database, after
# flow/unique_names.tcl on a copy of it: the delay groups of the clock schedule
# get clock buffers as drivers, SRAM outputs whose wire detoured are routed
# again, and hold is repaired with the clock edits in place; only the nets
# that it changes are routed again. Its result is the A database.
ECO_A3_RESULTS := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_a3
ECO_A3_REPORTS := $(WORK_HOME)/reports/sky130hd/oruro_rdc/eco_a3
ECO_A3_LOGS := $(WORK_HOME)/logs/sky130hd/oruro_rdc/eco_a3
# Hold margin (ns) of the third pass
ECO_A3_HOLD = 0.05
FIX_SCRIPTS = flow/eco_fix.sh flow/eco_fix.tcl flow/unique_names.tcl flow/eco_lib.tcl flow/setup.tcl flow/detail_route.sh flow/eco_detail.tcl \
  flow/eco_unroute.tcl flow/extract.tcl flow/route.tcl

$(STAMPS)/eco_a3: $(STAMPS)/eco_a FORCE
	@$(STAMP) $@ $(STAMPS)/eco_a $(FIX_SCRIPTS) flow/flow.sdc constraints/func.sdc "=hold $(ECO_A3_HOLD)"

$(ECO_A3_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_a3 $(ECO_A_RESULTS)/6_1_fill.odb
	mkdir -p $(ECO_A3_RESULTS) $(ECO_A3_LOGS)
	cp $(ECO_A_RESULTS)/6_1_fill.odb $(ECO_A3_RESULTS)/eco_a.odb
	RDC_DB=$(ECO_A3_RESULTS)/eco_a.odb openroad -exit -no_init -log $(ECO_A3_LOGS)/unique_names.log flow/unique_names.tcl
	RDC_ROOT=$(PROJECT) RDC_ECO_SDC=$(PROJECT)/flow/flow.sdc RDC_VIEWS=$(VIEWS) RDC_FIX_HOLD_MARGIN=$(ECO_A3_HOLD) \
	  RDC_ECO_DB=$(ECO_A3_RESULTS)/eco_a.odb RDC_ECO_RESULTS=$(ECO_A3_RESULTS) RDC_ECO_REPORTS=$(ECO_A3_REPORTS) \
	  flow/eco_fix.sh $(ECO_A_CORES) $(ECO_A3_LOGS)
	cp $(RESULTS)/1_2_yosys.v $(ECO_A3_RESULTS)/1_2_yosys.v

$(ECO_A3_RESULTS)/6_final.gds: $(ECO_A3_RESULTS)/6_1_fill.odb $(LYT)
	$(ORFS) NUM_CORES=$(ECO_A_CORES) FLOW_VARIANT=eco_a3 KLAYOUT_TECH_FILE=$(LYT) do-6_report do-gds

eco-a: $(A_FINAL)/6_final.gds

# B stepping: timing ECO on the routed A database, in its own results folder
ECO_RESULTS := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_b
ECO_REPORTS := $(WORK_HOME)/reports/sky130hd/oruro_rdc/eco_b
ECO_LOGS := $(WORK_HOME)/logs/sky130hd/oruro_rdc/eco_b

.PHONY: eco eco-count eco-signoff

# Hold margin (ns) over B's 60 ps: with 0.02 the B on the A of commit 339354a
# missed hold at tt by 0.7 ps on one endpoint.
ECO_B_MARGINS = 0 0 0.03

B_SCRIPTS = flow/eco_b.sh flow/eco.tcl flow/eco_b_reguide.tcl flow/eco_lib.tcl flow/setup.tcl flow/detail_route.sh flow/eco_detail.tcl \
  flow/eco_unroute.tcl flow/extract.tcl flow/route.tcl

$(STAMPS)/eco: $(STAMPS)/eco_a3 FORCE
	@$(STAMP) $@ $(STAMPS)/eco_a3 $(B_SCRIPTS) constraints/func_b.sdc constraints/func.sdc "=margins $(ECO_B_MARGINS)" "=wire $(ECO_MAX_WIRE)"

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco | $(A_FINAL)/6_final.gds
	RDC_ECO_ROUTE=incremental RDC_ECO_MARGINS="$(ECO_B_MARGINS)" RDC_ECO_MAX_WIRE=$(ECO_MAX_WIRE) RDC_ECO_DB=$(A_FINAL)/6_final.odb RDC_ECO_RESULTS=$(ECO_RESULTS) RDC_ECO_REPORTS=$(ECO_REPORTS) RDC_VIEWS=$(VIEWS) \
	  flow/eco_b.sh $(ECO_B1_CORES) $(ECO_LOGS)

# ORFS finishes the variant: final report, DEF, netlist and GDS.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(LYT)
	$(ORFS) NUM_CORES=$(ECO_B1_CORES) FLOW_VARIANT=eco_b KLAYOUT_TECH_FILE=$(LYT) do-6_report do-gds

# Second B pass (flow/eco_b2.tcl) on the first pass's routed database: the
# transitions that the first pass left over 1.0 ns, repaired on the extracted
# parasitics of its routes, and hold; only the nets that it changes are routed
# again.
ECO_B2_RESULTS := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_b2
ECO_B2_REPORTS := $(WORK_HOME)/reports/sky130hd/oruro_rdc/eco_b2
ECO_B2_LOGS := $(WORK_HOME)/logs/sky130hd/oruro_rdc/eco_b2
B2_SCRIPTS = flow/eco_b2.sh flow/eco_b2.tcl flow/eco_renet.tcl flow/eco_lib.tcl flow/setup.tcl flow/detail_route.sh flow/eco_detail.tcl \
  flow/eco_unroute.tcl flow/extract.tcl flow/route.tcl flow/padding.tcl

$(STAMPS)/eco_b2: $(STAMPS)/eco FORCE
	@$(STAMP) $@ $(STAMPS)/eco $(B2_SCRIPTS) constraints/func_b.sdc "=margins $(ECO_B_MARGINS)" "=wire $(ECO_MAX_WIRE)"

$(ECO_B2_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_b2 $(ECO_RESULTS)/6_1_fill.odb
	RDC_ECO_MARGINS="$(ECO_B_MARGINS)" RDC_ECO_MAX_WIRE=$(ECO_MAX_WIRE) RDC_ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
	  RDC_ECO_START=$(ECO_RESULTS)/eco_start.tcl RDC_ECO_RESULTS=$(ECO_B2_RESULTS) RDC_ECO_REPORTS=$(ECO_B2_REPORTS) RDC_VIEWS=$(VIEWS) \
	  flow/eco_b2.sh $(ECO_B2_CORES) $(ECO_B2_LOGS)

$(ECO_B2_RESULTS)/6_final.gds: $(ECO_B2_RESULTS)/6_1_fill.odb $(LYT)
	$(ORFS) NUM_CORES=$(ECO_B2_CORES) FLOW_VARIANT=eco_b2 KLAYOUT_TECH_FILE=$(LYT) do-6_report do-gds

# Third B pass: the second pass's script on the second pass's routed database,
# for the transitions that the second pass's own reroute left (net6354 round
# the kept corner). Its change count stays against A. Its result is the B
# database.
ECO_B3_RESULTS := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_b3
ECO_B3_REPORTS := $(WORK_HOME)/reports/sky130hd/oruro_rdc/eco_b3
ECO_B3_LOGS := $(WORK_HOME)/logs/sky130hd/oruro_rdc/eco_b3

$(STAMPS)/eco_b3: $(STAMPS)/eco_b2 FORCE
	@$(STAMP) $@ $(STAMPS)/eco_b2 $(B2_SCRIPTS) constraints/func_b.sdc "=margins $(ECO_B_MARGINS)" "=wire $(ECO_MAX_WIRE)"

$(ECO_B3_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_b3 $(ECO_B2_RESULTS)/6_1_fill.odb
	RDC_ECO_MARGINS="$(ECO_B_MARGINS)" RDC_ECO_MAX_WIRE=$(ECO_MAX_WIRE) RDC_ECO_DB=$(ECO_B2_RESULTS)/6_1_fill.odb \
	  RDC_ECO_START=$(ECO_B2_RESULTS)/eco_start.tcl RDC_ECO_RESULTS=$(ECO_B3_RESULTS) RDC_ECO_REPORTS=$(ECO_B3_REPORTS) RDC_VIEWS=$(VIEWS) \
	  flow/eco_b2.sh $(ECO_B3_CORES) $(ECO_B3_LOGS)

$(ECO_B3_RESULTS)/6_final.gds: $(ECO_B3_RESULTS)/6_1_fill.odb $(LYT)
	$(ORFS) NUM_CORES=$(ECO_B3_CORES) FLOW_VARIANT=eco_b3 KLAYOUT_TECH_FILE=$(LYT) do-6_report do-gds


# make eco-b1 and make eco-b2 finish the first and second passes on their own, for reading.
.PHONY: eco-b1 eco-b2
eco-b1: $(ECO_RESULTS)/6_final.gds
eco-b2: $(ECO_B2_RESULTS)/6_final.gds

eco: $(ECO_B3_RESULTS)/6_final.gds

# B's hand-off views, with its own constraints and the list of instances that it added, resized and moved
HANDOFF_B = build/handoff_b
.PHONY: handoff-b
handoff-b: $(ECO_B3_RESULTS)/6_final.gds
	$(call handoff_views,$(ECO_B3_RESULTS),$(HANDOFF_B),_b,oruro_rdc_b)
	cp $(ECO_B3_REPORTS)/eco_changes.txt $(HANDOFF_B)/eco_changes.txt

# B's change count on routed A, to be run before A is frozen
eco-count: $(A_FINAL)/6_final.gds
	RDC_DB=$(A_FINAL)/6_final.odb RDC_VIEWS=$(VIEWS) openroad -exit -no_init -threads $(NUM_CORES) tests/physical/eco_count.tcl

eco-signoff: eco
	signoff run signoff/oruro_rdc_b.toml --record
