# Oruro-RDC build: sky130hd implementation through OpenROAD-flow-scripts

# Threads of every flow and ECO stage. The placer, router and repairs give
# the same result again only at the same count, so it is fixed here and
# nowhere else. NUM_CORES sets sign-off and the checks.
THREADS := 8
NUM_CORES ?= 8
WORK ?= build/flow
# Python with the klayout module, for the layout picture
PYTHON_EXE ?= python3
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LINES ?= $(shell sed -n 's/^export LINES ?= *//p' flow/config.mk)

PROJECT := $(abspath .)
WORK_HOME := $(abspath $(WORK))
RESULTS := $(WORK_HOME)/results/sky130hd/oruro_rdc/base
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

.PHONY: ci all synth floorplan ci-place place picture cts route gds layout-picture layout-picture-b signoff handoff clean FORCE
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
	$(ORFS) NUM_CORES=$(THREADS) do-yosys-canonicalize do-yosys do-1_synth

synth: $(RESULTS)/1_synth.odb
	@flow/cell_count.sh $(REPORTS)/synth_stat.txt $(LINES)

# Floorplan: outline, pins and scan flops, then macros, taps and grid
$(STAMPS)/floorplan_init: $(RESULTS)/1_synth.odb FORCE
	@$(STAMP) $@ $(RESULTS)/1_2_yosys.v flow/config.mk:Design flow/config.mk:Floorplan \
	  flow/setup.tcl flow/pins.tcl flow/floorplan.tcl $(CONSTRAINTS)

# The SDC is read afresh here, so a constraint change needs no new synthesis.
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan_init
	cp $(PROJECT)/flow/flow.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) NUM_CORES=$(THREADS) do-2_1_floorplan

$(STAMPS)/floorplan: $(STAMPS)/floorplan_init FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan_init flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/2_1_floorplan.odb
	$(ORFS) NUM_CORES=$(THREADS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: global placement with scan stitching, then detailed placement
$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $(STAMPS)/floorplan flow/config.mk:Placement \
	  flow/registers.tcl flow/placement.tcl flow/scan.tcl flow/padding.tcl

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) NUM_CORES=$(THREADS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/3_3_place_gp.odb
	$(ORFS) NUM_CORES=$(THREADS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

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
	@$(STAMP) $@ $(STAMPS)/place flow/config.mk:Clock\ tree flow/clock.tcl flow/clock_repair.tcl flow/clock_tree.tcl flow/eco_lib.tcl

$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) NUM_CORES=$(THREADS) do-cts

cts: $(RESULTS)/4_cts.odb

# Routing
$(STAMPS)/route: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $(STAMPS)/cts flow/config.mk:Routing flow/route.tcl flow/pdn_tracks.tcl flow/antenna.tcl

$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/4_cts.odb
	$(ORFS) NUM_CORES=$(THREADS) do-route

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
	$(ORFS) NUM_CORES=$(THREADS) KLAYOUT_TECH_FILE=$(LYT) do-finish do-gds

gds: $(RESULTS)/6_final.gds

# Routed layout picture (metals only) from the A database's GDS
clean:
	rm -rf $(WORK_HOME)

FORCE:

# Landing checks, as CI runs them
ci:
	tests/ci.sh

# ECO stages: A's last repairs on the routed base, then the B stepping on A,
# each in passes of flow/eco_loop.sh (repair, incremental route, extraction,
# check; the script states its stopping rule). A pass's database is
# results/NAME_pK; the chosen pass is copied to results/NAME and finished by
# ORFS (final report, DEF, netlist and GDS) as the variant NAME.
ECO_SCRIPTS = flow/eco_loop.sh flow/eco.tcl flow/eco_lib.tcl flow/setup.tcl flow/route.tcl flow/pdn_tracks.tcl \
  flow/padding.tcl flow/eco_renet.tcl flow/detail_route.sh flow/eco_detail.tcl flow/eco_unroute.tcl flow/extract.tcl \
  flow/eco_check.tcl flow/eco_nets.tcl flow/eco_macro_nets.tcl
# Passes at most, and the longest wire (um) that a pass leaves without a
# repeater on a net that still misses its transition on extracted parasitics.
# Empty: no such repeaters. At 300 um, A's first pass on the base with the
# pattern chains in line put 189 repeaters on long wires, 143 of them within
# 10 um of a macro, where a repeater that falls on a macro is legalized; 44
# nets then had global-route guides over a macro (6 on the base) and the
# detailed route ended with 57 shorts against one. Without them, in the same
# repair session: 74 repeaters (those that repair_design makes by itself), 16
# nets over a macro, and 26 nets left over 0.95 ns against 23 (run record
# "Rebuild with the pattern chains in line", section "Cause: repeaters over
# the macros").
ECO_PASSES = 4
ECO_MAX_WIRE =

# A: repairs to the A flow's constraints (flow/flow.sdc, whose 1.0 ns
# transition limit keeps the B change small), checked against A's modes.
# Transition and capacitance margins (%) and hold margin (ns): with 0.05 the A
# of commit 0dac05b missed hold by 22 to 158 ps after its reroute.
.PHONY: eco-a eco eco-count eco-signoff
A_FINAL := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_a
ECO_A_MARGINS = 0 0 0.1

$(STAMPS)/eco_a: $(STAMPS)/finish FORCE
	@$(STAMP) $@ $(STAMPS)/finish $(ECO_SCRIPTS) flow/flow.sdc constraints/func.sdc constraints/shift.sdc \
	  "=margins $(ECO_A_MARGINS)" "=wire $(ECO_MAX_WIRE)" "=passes $(ECO_PASSES)"

$(A_FINAL)/6_1_fill.odb: $(STAMPS)/eco_a | $(RESULTS)/6_final.gds
	RDC_ECO_DB=$(RESULTS)/6_final.odb RDC_ECO_NAME=eco_a RDC_ECO_REPAIR_SDC=flow/flow.sdc \
	  RDC_ECO_CHECK_SDC="constraints/func.sdc constraints/shift.sdc" RDC_VIEWS=$(VIEWS) RDC_ROOT=$(PROJECT) \
	  RDC_ECO_MARGINS="$(ECO_A_MARGINS)" RDC_ECO_MAX_WIRE=$(ECO_MAX_WIRE) RDC_ECO_PASSES=$(ECO_PASSES) \
	  RDC_ECO_CLOCK=1 RDC_ECO_SETUP=1 flow/eco_loop.sh $(THREADS) $(WORK_HOME)
	cp $(RESULTS)/1_2_yosys.v $(A_FINAL)/1_2_yosys.v

$(A_FINAL)/6_final.gds: $(A_FINAL)/6_1_fill.odb $(LYT)
	$(ORFS) NUM_CORES=$(THREADS) FLOW_VARIANT=eco_a KLAYOUT_TECH_FILE=$(LYT) do-6_report do-gds

eco-a: $(A_FINAL)/6_final.gds

# Layout picture of A, metals only
layout-picture: $(A_FINAL)/6_final.gds
	$(PYTHON_EXE) flow/layout_picture.py $(A_FINAL)/6_final.gds $(WORK_HOME)/layout.png 1200

# B: repairs and checks to B's constraints, the clock tree left as A has it.
# Hold margin (ns) over B's 60 ps: with 0.02 the B on the A of commit 339354a
# missed hold at tt by 0.7 ps on one endpoint.
B_FINAL := $(WORK_HOME)/results/sky130hd/oruro_rdc/eco_b
B_REPORTS := $(WORK_HOME)/reports/sky130hd/oruro_rdc/eco_b
ECO_B_MARGINS = 0 0 0.03

$(STAMPS)/eco_b: $(STAMPS)/eco_a FORCE
	@$(STAMP) $@ $(STAMPS)/eco_a $(ECO_SCRIPTS) constraints/func_b.sdc constraints/shift_b.sdc \
	  "=margins $(ECO_B_MARGINS)" "=wire $(ECO_MAX_WIRE)" "=passes $(ECO_PASSES)"

$(B_FINAL)/6_1_fill.odb: $(STAMPS)/eco_b | $(A_FINAL)/6_final.gds
	RDC_ECO_DB=$(A_FINAL)/6_final.odb RDC_ECO_NAME=eco_b RDC_ECO_REPAIR_SDC=constraints/func_b.sdc \
	  RDC_ECO_CHECK_SDC="constraints/func_b.sdc constraints/shift_b.sdc" RDC_VIEWS=$(VIEWS) RDC_ROOT=$(PROJECT) \
	  RDC_ECO_MARGINS="$(ECO_B_MARGINS)" RDC_ECO_MAX_WIRE=$(ECO_MAX_WIRE) RDC_ECO_PASSES=$(ECO_PASSES) \
	  flow/eco_loop.sh $(THREADS) $(WORK_HOME)
	cp $(A_FINAL)/1_2_yosys.v $(B_FINAL)/1_2_yosys.v

$(B_FINAL)/6_final.gds: $(B_FINAL)/6_1_fill.odb $(LYT)
	$(ORFS) NUM_CORES=$(THREADS) FLOW_VARIANT=eco_b KLAYOUT_TECH_FILE=$(LYT) do-6_report do-gds

eco: $(B_FINAL)/6_final.gds

layout-picture-b: $(B_FINAL)/6_final.gds
	$(PYTHON_EXE) flow/layout_picture.py $(B_FINAL)/6_final.gds $(WORK_HOME)/layout_b.png 1200

# B's change count on routed A, to be run before A is frozen
eco-count: $(A_FINAL)/6_final.gds
	RDC_DB=$(A_FINAL)/6_final.odb RDC_VIEWS=$(VIEWS) openroad -exit -no_init -threads $(THREADS) tests/physical/eco_count.tcl

eco-signoff: eco
	NUM_CORES=$(NUM_CORES) THREADS=$(THREADS) tests/signoff.sh oruro_rdc_b

# Sign-off of both steppings: the signoff command, then the own checks
signoff: $(A_FINAL)/6_final.gds $(B_FINAL)/6_final.gds
	NUM_CORES=$(NUM_CORES) THREADS=$(THREADS) tests/signoff.sh oruro_rdc oruro_rdc_b

# Hand-off views: GDS, abstract LEF, netlist, and parasitics and Liberty a corner, constraints a mode
# (the constraints on the slow corner's parasitics, where their port budgets are resolved)
# $(call handoff_views,RESULTS,OUT,STEPPING,LIBRARY), STEPPING empty for A and _b for B
define handoff_views
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/oruro_rdc.gds
	cp $(1)/6_final.v $(2)/oruro_rdc.v
	RDC_DB=$(1)/6_final.odb RDC_SPEF_DIR=$(2) openroad -exit -no_init flow/extract.tcl > $(2)/extract.log 2>&1
	for corner in slow typical fast; do mv $(2)/eco_start_$$corner.spef $(2)/oruro_rdc_$$corner.spef || exit 1; done
	for view in lef slow typical fast func shift; do \
	  spef=$$(case $$view in typical|fast) echo $$view ;; *) echo slow ;; esac); \
	  RDC_VIEW=$$view RDC_DB=$(1)/6_final.odb RDC_SPEF=$(2)/oruro_rdc_$$spef.spef RDC_STEPPING=$(3) RDC_LIBRARY=$(4) \
	    RDC_OUT=$(2) openroad -exit -no_init flow/handoff.tcl > $(2)/$$view.log 2>&1 || exit 1; \
	done
endef

.PHONY: handoff handoff-b
HANDOFF = build/handoff
handoff: $(A_FINAL)/6_final.gds
	$(call handoff_views,$(A_FINAL),$(HANDOFF),,oruro_rdc)

# B's hand-off views, with its own constraints and the list of instances that it added, resized and moved
HANDOFF_B = build/handoff_b
handoff-b: $(B_FINAL)/6_final.gds
	$(call handoff_views,$(B_FINAL),$(HANDOFF_B),_b,oruro_rdc_b)
	cp $(B_REPORTS)/eco_changes.txt $(HANDOFF_B)/eco_changes.txt
