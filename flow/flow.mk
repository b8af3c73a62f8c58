# LAYOUT TOOLS
# The top Makefile includes tools/tools.mk first; these stand in where it is absent.
PNR ?= openroad
PNR_RUN ?= $(PNR) -no_init -no_splash -exit
PICTURE_TOOL ?= openroad
PICTURE_RUN ?= $(PICTURE_TOOL) -no_init -no_splash -exit
IMAGE_CONVERT ?= convert
PYTHON ?= python3
LAYOUT_CPUS ?=
PIN_CPUS = $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS))

# LAYOUT INPUTS
BUILD ?= build
LAYOUT_DIR = $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/kf_observer.v
LAYOUT_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/scan_shift.sdc
LAYOUT_CELLS ?= $(BUILD)/cells/approved.txt
LAYOUT_DONT_USE = $(dir $(LAYOUT_CELLS))dont_use.txt
LAYOUT_LIBS = $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
LAYOUT_FAST_LIBS = $(STDCELL_FAST_LIB) $(MACRO_FAST_LIBS)
LAYOUT_VIEWS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LAYOUT_LIBS)
LAYOUT_COMMON = flow/settings.tcl flow/load.tcl flow/flow.mk
LAYOUT_PYTHON = flow/settings.tcl flow/layout_files.py
LAYER_RC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
RC_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
KLAYOUT_TECH ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
KLAYOUT_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTE_ARGS ?=
ECO_HOOK ?=
ECO_ROUTE_ARGS ?=
EXTRACT_ARGS ?=
LAYOUT_ENV = LAYER_RC=$(LAYER_RC) RC_RULES=$(RC_RULES) ROUTE_HOOK=$(ROUTE_HOOK) ROUTE_ARGS="$(ROUTE_ARGS)" ECO_HOOK=$(ECO_HOOK) ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" EXTRACT_ARGS="$(EXTRACT_ARGS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(LAYOUT_LIBS)" \
             LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) DONT_USE=$(LAYOUT_DONT_USE)

# One stage of the router: its log goes to the layout folder, and its summary lines to the terminal.
define layout_stage
	@echo "$(1): log in $(LAYOUT_DIR)/$(1).log"
	@start=$$(date +%s); \
	env $(LAYOUT_ENV) $(3) $(PIN_CPUS) $(PNR_RUN) flow/$(2) > $(LAYOUT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(outline|regions|fences|scan swap|scan stitch|placed|hold|groute|eco|final|worst slack|tns|Design area|Error|\[ERROR)' $(LAYOUT_DIR)/$(1).log; \
	echo "$(1) ended with $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
endef

.PHONY: floorplan power-grid scan-swap place placed-def place-report placed-picture routed-picture check-floorplan cts hold groute route eco close final

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
power-grid: $(LAYOUT_DIR)/2_power_grid.odb
scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_1_cts.odb
hold: $(LAYOUT_DIR)/5_3_shift_hold.odb
groute: $(LAYOUT_DIR)/5_4_groute.odb
route: $(LAYOUT_DIR)/6_1_route.odb
eco: $(LAYOUT_DIR)/6_1_eco.odb
close: $(LAYOUT_DIR)/6_1_close.odb
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

# FLOORPLAN
$(LAYOUT_DIR)/1_1_outline.sha: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_VIEWS),outline)

$(LAYOUT_DIR)/1_1_outline.odb: $(LAYOUT_DIR)/1_1_outline.sha
	$(call layout_stage,1_1_outline,floorplan.tcl)

$(LAYOUT_DIR)/1_2_macros.tcl: $(LAYOUT_DIR)/1_1_outline.odb flow/place_macros.py $(LAYOUT_PYTHON)
	$(PYTHON) flow/place_macros.py --settings flow/settings.tcl --def $(LAYOUT_DIR)/1_1_outline.def \
	    --lef $(MACRO_LEFS) --out $@

$(LAYOUT_DIR)/1_3_pins.tcl: $(LAYOUT_DIR)/1_1_outline.odb $(LAYOUT_DIR)/1_2_macros.tcl flow/place_pins.py $(LAYOUT_PYTHON)
	$(PYTHON) flow/place_pins.py --settings flow/settings.tcl --def $(LAYOUT_DIR)/1_1_outline.def \
	    --macros $(LAYOUT_DIR)/1_2_macros.tcl --out $@

$(LAYOUT_DIR)/1_floorplan.sha: $(LAYOUT_DIR)/1_1_outline.odb $(LAYOUT_DIR)/1_2_macros.tcl $(LAYOUT_DIR)/1_3_pins.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^) flow/floorplan_finish.tcl $(LAYOUT_COMMON),floorplan)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	$(call layout_stage,1_floorplan,floorplan_finish.tcl)

# POWER GRID
$(LAYOUT_DIR)/2_power_grid.sha: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$< flow/power_grid.tcl $(LAYOUT_COMMON),power grid)

$(LAYOUT_DIR)/2_power_grid.odb: $(LAYOUT_DIR)/2_power_grid.sha
	$(call layout_stage,2_power_grid,power_grid.tcl)

# SCAN SWAP
$(LAYOUT_DIR)/3_scan_swap.sha: $(LAYOUT_DIR)/2_power_grid.odb FORCE
	$(call content_stamp,$< flow/scan_swap.tcl $(LAYOUT_COMMON),scan swap)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/3_scan_swap.sha
	$(call layout_stage,3_scan_swap,scan_swap.tcl)

# PLACEMENT
$(LAYOUT_DIR)/4_1_regions.tcl: $(LAYOUT_DIR)/3_scan_swap.odb flow/lane_regions.py $(LAYOUT_PYTHON)
	$(PYTHON) flow/lane_regions.py --settings flow/settings.tcl --def $(LAYOUT_DIR)/3_scan_swap.def \
	    --lef $(CELL_LEF) $(MACRO_LEFS) --out $@ --members $(LAYOUT_DIR)/4_1_lanes.txt

$(LAYOUT_DIR)/4_place.sha: $(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/4_1_regions.tcl $(LAYOUT_CELLS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(LAYOUT_DONT_USE) $(LAYOUT_DIR)/4_1_lanes.txt flow/place.tcl flow/scan_stitch.tcl \
	    $(LAYOUT_SDC) $(LAYOUT_COMMON),placement)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.sha
	$(call layout_stage,4_place,place.tcl)

# PLACED DEF FOR SIGN-OFF
# The sign-off reads the layout with the flow platform's technology LEF, which names the
# TopVia1 array rule differently, so the grid's generated vias are written out as shapes.
placed-def: $(LAYOUT_DIR)/4_placed.def

$(LAYOUT_DIR)/4_placed.def: $(LAYOUT_DIR)/4_place.odb flow/fixed_vias.py
	$(PYTHON) flow/fixed_vias.py --def $(LAYOUT_DIR)/4_place.def --out $@

# PLACED REPORTS
place-report: $(LAYOUT_DIR)/4_place_report.txt

$(LAYOUT_DIR)/4_place_report.sha: $(LAYOUT_DIR)/4_place.odb FORCE
	$(call content_stamp,$< flow/place_report.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON),placed report)

$(LAYOUT_DIR)/4_place_report.txt: $(LAYOUT_DIR)/4_place_report.sha
	$(call layout_stage,4_place_report,place_report.tcl)
	@grep -E '^(wns|tns|class|region|channel|crossbar|crossing|dout|congestion)' $(LAYOUT_DIR)/4_place_report.log > $@

# Written into doc/images for the documents, from the placed DEF, with the colours reduced
# to keep the file small.
placed-picture: $(LAYOUT_DIR)/4_place.odb
	env $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(LAYOUT_DIR)/placed.png PICTURE_WIDTH=900 \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	@mkdir -p doc/images
	$(IMAGE_CONVERT) $(LAYOUT_DIR)/placed.png -colors 32 doc/images/placed.png

routed-picture: $(LAYOUT_DIR)/final.def
	env $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$(LAYOUT_DIR)/routed.png PICTURE_WIDTH=900 \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1
	@mkdir -p doc/images
	$(IMAGE_CONVERT) $(LAYOUT_DIR)/routed.png -colors 32 doc/images/routed.png

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --outline $(LAYOUT_DIR)/1_1_outline.def \
	    --placed $(LAYOUT_DIR)/4_place.def --lef $(CELL_LEF) $(MACRO_LEFS)

# CLOCK TREE
$(LAYOUT_DIR)/5_1_cts.sha: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_CELLS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(LAYOUT_DONT_USE) flow/cts.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_units.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON),clock tree)

$(LAYOUT_DIR)/5_1_cts.odb: $(LAYOUT_DIR)/5_1_cts.sha
	$(call layout_stage,5_1_cts,cts.tcl)

# A script of one's own on the layout databases, with the same views as the stages.
.PHONY: layout-script
layout-script:
	env $(LAYOUT_ENV) $(if $(FAST),FAST_LIBS="$(LAYOUT_FAST_LIBS)") $(PIN_CPUS) $(PNR_RUN) $(SCRIPT)

# HOLD REPAIR
# Hold is repaired at the fast corner with the slow one in view, first in functional mode and
# then in shift mode, each in a session of its own.
$(LAYOUT_DIR)/5_2_hold.sha: $(LAYOUT_DIR)/5_1_cts.odb FORCE
	$(call content_stamp,$< $(LAYOUT_DONT_USE) flow/hold.tcl $(LAYOUT_SDC) $(LAYOUT_FAST_LIBS) $(LAYOUT_COMMON),hold)

$(LAYOUT_DIR)/5_2_hold.odb: $(LAYOUT_DIR)/5_2_hold.sha
	$(call layout_stage,5_2_hold,hold.tcl,FAST_LIBS="$(LAYOUT_FAST_LIBS)" HOLD_FROM=5_1_cts HOLD_TO=5_2_hold HOLD_SDC=$(LAYOUT_SDC))

$(LAYOUT_DIR)/5_3_shift_hold.sha: $(LAYOUT_DIR)/5_2_hold.odb FORCE
	$(call content_stamp,$< $(LAYOUT_DONT_USE) flow/hold.tcl $(SHIFT_SDC) $(LAYOUT_FAST_LIBS) $(LAYOUT_COMMON),shift hold)

$(LAYOUT_DIR)/5_3_shift_hold.odb: $(LAYOUT_DIR)/5_3_shift_hold.sha
	$(call layout_stage,5_3_shift_hold,hold.tcl,FAST_LIBS="$(LAYOUT_FAST_LIBS)" HOLD_FROM=5_2_hold HOLD_TO=5_3_shift_hold HOLD_SDC=$(SHIFT_SDC))

# GLOBAL ROUTE
$(LAYOUT_DIR)/5_4_groute.sha: $(LAYOUT_DIR)/5_3_shift_hold.odb FORCE
	$(call content_stamp,$< $(LAYOUT_DONT_USE) flow/groute.tcl $(LAYOUT_SDC) $(LAYOUT_FAST_LIBS) $(LAYER_RC) $(LAYOUT_COMMON),global route)

$(LAYOUT_DIR)/5_4_groute.odb: $(LAYOUT_DIR)/5_4_groute.sha
	$(call layout_stage,5_4_groute,groute.tcl,FAST_LIBS="$(LAYOUT_FAST_LIBS)")

# DETAILED ROUTE
$(LAYOUT_DIR)/6_1_route.sha: $(LAYOUT_DIR)/5_4_groute.odb FORCE
	$(call content_stamp,$< flow/route.tcl $(ROUTE_HOOK) $(LAYOUT_SDC) $(LAYER_RC) $(LAYOUT_COMMON),detailed route $(ROUTE_ARGS))

$(LAYOUT_DIR)/6_1_route.odb: $(LAYOUT_DIR)/6_1_route.sha
	$(call layout_stage,6_1_route,route.tcl)

# CLOCK TRIM
# Delay cells in front of units that the routed tree brings late are taken out.
$(LAYOUT_DIR)/6_1_clock.sha: $(LAYOUT_DIR)/6_1_route.odb FORCE
	$(call content_stamp,$< flow/clock_trim.tcl flow/clock_units.tcl $(LAYOUT_DONT_USE) $(LAYOUT_SDC) $(LAYER_RC) $(RC_RULES) \
	    $(LAYOUT_COMMON),clock trim $(ROUTE_ARGS) $(EXTRACT_ARGS))

$(LAYOUT_DIR)/6_1_clock.odb: $(LAYOUT_DIR)/6_1_clock.sha
	$(call layout_stage,6_1_clock,clock_trim.tcl)

# ECO
# Timing repair on extracted wires and the last router violations, on the routed database,
# first in shift mode and then in functional mode, each in a session of its own. The tree's
# routed skew between neighbouring scan flip-flops shows only here.
$(LAYOUT_DIR)/6_1_shift.sha: $(LAYOUT_DIR)/6_1_clock.odb FORCE
	$(call content_stamp,$< flow/eco.tcl $(ECO_HOOK) $(LAYOUT_DONT_USE) $(SHIFT_SDC) $(LAYER_RC) $(RC_RULES) $(LAYOUT_FAST_LIBS) \
	    $(LAYOUT_COMMON),shift eco $(ECO_ROUTE_ARGS))

$(LAYOUT_DIR)/6_1_shift.odb: $(LAYOUT_DIR)/6_1_shift.sha
	$(call layout_stage,6_1_shift,eco.tcl,FAST_LIBS="$(LAYOUT_FAST_LIBS)" ECO_FROM=6_1_clock ECO_TO=6_1_shift ECO_SDC=$(SHIFT_SDC))

$(LAYOUT_DIR)/6_1_eco.sha: $(LAYOUT_DIR)/6_1_shift.odb FORCE
	$(call content_stamp,$< flow/eco.tcl $(ECO_HOOK) $(LAYOUT_DONT_USE) $(LAYOUT_SDC) $(LAYER_RC) $(RC_RULES) $(LAYOUT_FAST_LIBS) \
	    $(LAYOUT_COMMON),eco $(ECO_ROUTE_ARGS))

$(LAYOUT_DIR)/6_1_eco.odb: $(LAYOUT_DIR)/6_1_eco.sha
	$(call layout_stage,6_1_eco,eco.tcl,FAST_LIBS="$(LAYOUT_FAST_LIBS)" ECO_FROM=6_1_shift ECO_TO=6_1_eco ECO_SDC=$(LAYOUT_SDC))

# CLOSING REPAIR
# The last limits, setup and hold on the whole extraction at sign-off's RC corners, with the
# clocks of failing falling-edge captures delayed.
$(LAYOUT_DIR)/6_1_close.sha: $(LAYOUT_DIR)/6_1_eco.odb FORCE
	$(call content_stamp,$< flow/close.tcl flow/clock_units.tcl $(LAYOUT_DONT_USE) $(LAYOUT_SDC) $(LAYER_RC) $(RC_RULES) \
	    $(LAYOUT_FAST_LIBS) $(LAYOUT_COMMON),close $(ROUTE_ARGS) $(EXTRACT_ARGS))

$(LAYOUT_DIR)/6_1_close.odb: $(LAYOUT_DIR)/6_1_close.sha
	$(call layout_stage,6_1_close,close.tcl,FAST_LIBS="$(LAYOUT_FAST_LIBS)")

# FINAL DATABASE, DEF, NETLIST AND GDS
$(LAYOUT_DIR)/6_2_final.sha: $(LAYOUT_DIR)/6_1_close.odb FORCE
	$(call content_stamp,$< flow/final.tcl $(LAYOUT_SDC) $(LAYER_RC) $(RC_RULES) $(LAYOUT_FAST_LIBS) $(LAYOUT_COMMON),final)

$(LAYOUT_DIR)/6_2_final.odb: $(LAYOUT_DIR)/6_2_final.sha
	$(call layout_stage,6_2_final,final.tcl,FAST_LIBS="$(LAYOUT_FAST_LIBS)")

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/6_2_final.odb flow/fixed_vias.py
	$(PYTHON) flow/fixed_vias.py --def $(LAYOUT_DIR)/6_2_final.def --out $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $< --lyt $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) --top $(TOP) --out $@

# ROUTE CHECK
# Router violations and the final stage's slack, held against the open items.
.PHONY: check-route
check-route: $(LAYOUT_DIR)/6_2_final.odb
	$(PYTHON) scripts/check_route.py --drc $(LAYOUT_DIR)/6_1_close_drc.rpt --log $(LAYOUT_DIR)/6_2_final.log \
	    --pending signoff/pending

# MEASUREMENTS AND HAND-OFF VIEWS
FINAL_DB = $(LAYOUT_DIR)/6_2_final.odb
include flow/views.mk
