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
LAYOUT_CELLS ?= $(BUILD)/cells/approved.txt
LAYOUT_DONT_USE = $(dir $(LAYOUT_CELLS))dont_use.txt
LAYOUT_LIBS = $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
LAYOUT_VIEWS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LAYOUT_LIBS)
LAYOUT_COMMON = flow/settings.tcl flow/load.tcl flow/flow.mk
LAYOUT_PYTHON = flow/settings.tcl flow/layout_files.py
LAYOUT_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(LAYOUT_LIBS)" \
             LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) DONT_USE=$(LAYOUT_DONT_USE)

# One stage of the router: its log goes to the layout folder, and its summary lines to the terminal.
define layout_stage
	@echo "$(1): log in $(LAYOUT_DIR)/$(1).log"
	@start=$$(date +%s); \
	env $(LAYOUT_ENV) $(PIN_CPUS) $(PNR_RUN) flow/$(2) > $(LAYOUT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(outline|regions|scan swap|scan stitch|placed|Error|\[ERROR)' $(LAYOUT_DIR)/$(1).log; \
	echo "$(1) ended with $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
endef

.PHONY: floorplan power-grid scan-swap place placed-def place-report placed-picture check-floorplan

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
power-grid: $(LAYOUT_DIR)/2_power_grid.odb
scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
place: $(LAYOUT_DIR)/4_place.odb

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
	@grep -E '^(wns|tns|class|region|channel|crossbar|dout|congestion)' $(LAYOUT_DIR)/4_place_report.log > $@

# Written into doc/images for the documents, from the placed DEF, with the colours reduced
# to keep the file small.
placed-picture: $(LAYOUT_DIR)/4_place.odb
	env $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(LAYOUT_DIR)/placed.png PICTURE_WIDTH=900 \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	@mkdir -p doc/images
	$(IMAGE_CONVERT) $(LAYOUT_DIR)/placed.png -colors 32 doc/images/placed.png

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --outline $(LAYOUT_DIR)/1_1_outline.def \
	    --placed $(LAYOUT_DIR)/4_place.def --lef $(CELL_LEF) $(MACRO_LEFS)
