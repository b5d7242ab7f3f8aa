# Design
export DESIGN_NAME = oruro_rdc
export PLATFORM = sky130hd
export RDC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export RDC_FLOW = $(RDC_ROOT)/flow
export RDC_SDC = $(RDC_FLOW)/flow.sdc
export SDC_FILE = $(RDC_SDC)

export LINES ?= 32
export RDC_VIEWS ?= $(WORK_HOME)/views
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(RDC_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(RDC_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# The SRAM has only a typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LINES $(LINES)
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Floorplan
export DIE_AREA := $(shell tclsh $(RDC_FLOW)/setup.tcl die_area)
export CORE_AREA := $(shell tclsh $(RDC_FLOW)/setup.tcl core_area)
export FOOTPRINT_TCL = $(RDC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(RDC_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RDC_FLOW)/macros.tcl
export TAPCELL_TCL = $(RDC_FLOW)/tapcell.tcl
export PDN_TCL = $(RDC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(RDC_FLOW)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.50
# The placer's routability estimate counts every tile over a macro as
# overflowed, so its inflation only spreads cells at random here.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(RDC_FLOW)/registers.tcl
export POST_GLOBAL_PLACE_TCL = $(RDC_FLOW)/placement.tcl
export SCAN_ORDERED_FLOPS = *_sync.stages* *_view.stages* *.release_stages*
export PRE_DETAIL_PLACE_TCL = $(RDC_FLOW)/padding.tcl

# Clock tree
# The tree builder's latency balancing put 19 delay buffers (1.5 ns at ss)
# ahead of the register tree and 487 dummy loads on it; the registers were
# then clocked 2 ns after those behind clock gates, and 310 of the 432 port
# registers lay over 0.5 ns from the mean (runs record 2026-12-25-clock-tree).
# Without them the two kinds of branch arrive within the gate's own delay.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RDC_FLOW)/clock.tcl
export POST_CTS_TCL = $(RDC_FLOW)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(RDC_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RDC_FLOW)/antenna.tcl
# The stock repair on the global routes is skipped: its incremental reroute
# stopped on congestion (antenna.tcl says more).
export SKIP_INCREMENTAL_REPAIR = 1
# Antennas are repaired on the global routes by antenna.tcl, with the placed
# cells locked, in place of the stock repair. After detailed routing (0
# violations in 21 minutes) the stock repair put 3,810 diodes on 918 nets,
# and the router's reroute of that had come down only from 31,961 to 2,875
# violations after 9 rounds and 45 minutes (runs record
# 2026-12-24-first-route), so the repair after detailed routing stays off.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The channels need more rip-up rounds than the stock 30 to settle.
# The overflow that is left sits in the GCell row cut by the top edge of the
# two north macros, where their 74 met4 pins each need one vertical track in
# a GCell that the macro leaves without vertical capacity (runs record
# 2026-12-24-global-route). The route goes on to detailed routing, whose DRC
# count judges it; the overflow is listed as a miss.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose -allow_congestion
export PRE_DETAIL_ROUTE_TCL = $(RDC_FLOW)/padding.tcl

# Finishing
export USE_FILL = 1
