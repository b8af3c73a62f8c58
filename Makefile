include tools/tools.mk

TOP = kf_observer
BUILD = build
PYTHON ?= python3
SIGNOFF_HOME ?= /opt/signoff

# KIT VIEWS
PDK_ROOT ?= /opt/pdk
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
MACRO_TYP_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# DESIGN SOURCES
# The RTL list comes from design.json, or from a file list given as RTL_LIST.
DESIGN_JSON = design.json
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(value))' $(DESIGN_JSON) $(1))
ifdef RTL_LIST
RTL_FILES := $(shell cat $(RTL_LIST))
RTL_INCLUDES :=
RTL_DEFINES :=
else ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
endif
SYNTH_PARAMETERS ?=

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. The stamp holds one
# hash for each input file and one for the settings, and is replaced only when these differ.
define content_stamp
	@mkdir -p $(@D)
	@for file in $(1); do sha256sum < "$$file" || exit 1; done > $@.new
	@printf '%s\n' '$(2)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE cells synth audit-synth counts tool-versions

# CELL LIST
CELLS_DIR = $(BUILD)/cells
APPROVED = $(CELLS_DIR)/approved.txt

cells: $(APPROVED)

$(CELLS_DIR)/inputs.sha: FORCE
	$(call content_stamp,scripts/cell_list.py $(STDCELL_SLOW_LIB),cells)

$(APPROVED): $(CELLS_DIR)/inputs.sha
	$(PYTHON) scripts/cell_list.py --liberty $(STDCELL_SLOW_LIB) --out $(CELLS_DIR)

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/func.sdc
SYNTH_SETTINGS = $(TOP) $(SYNTH_PARAMETERS) | $(RTL_FILES) | $(RTL_INCLUDES) | $(RTL_DEFINES) | $(SYNTH_EFFORT) $(MACROS)
SYNTH_INPUTS = $(RTL_FILES) $(wildcard $(DESIGN_JSON)) $(SYNTH_SDC) $(SIGNOFF_HOME)/sdc.tcl $(APPROVED) \
               $(SYNTH_SCRIPT) tools/tools.mk $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(APPROVED) FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL: write $(DESIGN_JSON) or give RTL_LIST"; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -f $@
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	$(SYNTH_RUN) top=$(TOP) files=$(SYNTH_DIR)/rtl.f out=$(SYNTH_DIR) \
	    liberty="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" tech_lef=$(TECH_LEF) cell_lef="$(CELL_LEF) $(MACRO_LEFS)" \
	    approved=$(APPROVED) macros="$(MACROS)" sdc=$(SYNTH_SDC) sdc_dir=$(SIGNOFF_HOME) \
	    parameters="$(SYNTH_PARAMETERS)" includes="$(RTL_INCLUDES)" defines="$(RTL_DEFINES)" \
	    threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; \
	grep -E '^synth.tcl:|FLOW-040' $(SYNTH_DIR)/synth.log; \
	echo "synthesis ended with $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test -s $@

# CHECKS ON THE NETLIST
audit-synth: $(SYNTH_NETLIST) $(APPROVED)
	$(PYTHON) scripts/audit_cells.py $(SYNTH_NETLIST) --approved $(APPROVED) $(addprefix --macro ,$(MACROS))

counts: $(SYNTH_NETLIST)
	@$(PYTHON) scripts/count_cells.py $(SYNTH_NETLIST) --liberty $(STDCELL_SLOW_LIB) $(addprefix --macro ,$(MACROS))

tool-versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version 2>&1 | head -1; done

# LAYOUT
-include flow/flow.mk
include tools/equiv.mk
include tools/netsim.mk
include tools/bench.mk

# TESTS
# The test command of the README and of CI. Sign-off's own checks run through the signoff
# command with their own output folders, since a run empties its folder.
SIGNOFF_CONFIG = signoff/kf_observer.toml
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test test-python test-unit signoff-function signoff-early audit-place audit-layout equiv-final signoff drc-extra-rules

# The flow runs at full size through detailed routing. The route check fails on a router
# violation or negative slack that signoff/pending does not list, and the last netlist of the
# flow is then proved equal to the RTL.
test: test-python test-unit signoff-function bench-lanes audit-synth check-floorplan audit-place signoff-early \
      check-route audit-layout equiv-final scan-sim reset-sim

test-python:
	$(PYTHON) -m pytest -q tests/model tests/scripts tests/unit

test-unit:
	$(MAKE) -f tools/unit.mk unit UNIT_BUILD=$(BUILD)/unit

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/function

signoff-early: $(LAYOUT_DIR)/4_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

audit-place: $(LAYOUT_DIR)/4_placed.def $(APPROVED)
	$(PYTHON) scripts/audit_cells.py $< --approved $(APPROVED) $(addprefix --macro ,$(MACROS))

# Every stage's database and the final netlist hold only approved cells.
AUDIT_STAGES = 4_place 5_1_cts 5_2_hold 5_3_shift_hold 5_4_groute 6_1_clock 6_1_shift 6_1_eco 6_1_close 6_2_final

audit-layout: $(LAYOUT_DIR)/6_2_final.odb $(APPROVED)
	@for stage in $(AUDIT_STAGES); do \
	    echo "audit of $$stage"; \
	    $(PYTHON) scripts/audit_cells.py $(LAYOUT_DIR)/$$stage.def --approved $(APPROVED) $(addprefix --macro ,$(MACROS)) \
	    || exit 1; \
	done
	$(PYTHON) scripts/audit_cells.py $(LAYOUT_DIR)/final.v --approved $(APPROVED) $(addprefix --macro ,$(MACROS))

equiv-final: $(LAYOUT_DIR)/6_2_final.odb
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final.v

# SIGN-OFF
# From a clean checkout to GDS and the hand-off views, then the whole sign-off run and the
# project's own checks. Every part runs, and the target fails if any of them failed.
SIGNOFF_OWN = audit-synth audit-layout check-floorplan check-route equiv-final scan-sim reset-sim \
              exit-criterion clock-report utilization
SIGNOFF_WHOLE_DIR = $(BUILD)/signoff/whole
SIGNOFF_RUN_ARGS ?=                     # --record writes the run's figures to runs/signoff.csv

# The DRC with the kit's extra rules, which everyday runs leave out for its time (over an hour),
# once on a release's layout.
drc-extra-rules: final
	signoff run signoff/kf_observer_extra_rules.toml --only drc --out $(BUILD)/signoff/extra_rules

signoff: final views
	@failed=""; \
	for target in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_WHOLE_DIR) || failed="$$failed signoff-run"; \
	$(MAKE) --no-print-directory model-comparison || failed="$$failed model-comparison"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"
