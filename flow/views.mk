# MEASUREMENTS AND HAND-OFF VIEWS
# Included at the end of flow/flow.mk, whose variables the rules below expand as they are read.
# Every router session here reads the routed database of the final stage.
FLOW_HOME ?= /opt/orfs/flow
RC_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
FINAL_DB ?= $(LAYOUT_DIR)/6_final.odb
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = slow typ fast
SPEF_FILES = $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/final_$(corner).spef)

# Liberty corners of the kit, by the names of its cell files
LIBERTY_slow = slow_1p08V_125C
LIBERTY_typ = typ_1p20V_25C
LIBERTY_fast = fast_1p32V_m40C
CORNER_LIBS_slow = $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
CORNER_LIBS_typ = $(STDCELL_TYP_LIB) $(MACRO_TYP_LIBS)
CORNER_LIBS_fast = $(STDCELL_FAST_LIB) $(MACRO_FAST_LIBS)

# One router session on the final database, with one corner loaded. load.tcl reads the
# libraries named in SLOW_LIBS, so a later SLOW_LIBS on the env line gives a session another
# corner, and an empty FAST_LIBS keeps the fast one out.
define view_session
	@echo "$(1): log in $(LAYOUT_DIR)/$(1).log"
	@start=$$(date +%s); \
	env $(LAYOUT_ENV) FINAL_DB=$(FINAL_DB) FAST_LIBS= $(3) $(PIN_CPUS) $(PNR_RUN) flow/$(2) > $(LAYOUT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(extract|measure_clock|views|timing_view|Error|\[ERROR)' $(LAYOUT_DIR)/$(1).log; \
	echo "$(1) ended with $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
endef

.PHONY: spef clock-report hold-share utilization views

# PARASITICS
spef: $(SPEF_FILES)

$(LAYOUT_DIR)/final_spef.sha: $(FINAL_DB) FORCE
	$(call content_stamp,$(FINAL_DB) flow/extract.tcl $(RC_RULES) $(LAYOUT_COMMON),spef)

$(SPEF_FILES) &: $(LAYOUT_DIR)/final_spef.sha
	$(call view_session,final_spef,extract.tcl,RC_RULES=$(RC_RULES))

# INSERTION DELAY AND SPREAD
# The judgement runs on every call, so that a failing table keeps failing.
clock-report: $(LAYOUT_DIR)/clock_sinks.txt
	$(PYTHON) scripts/clock_report.py $< --out $(LAYOUT_DIR)/clock_report.txt

$(LAYOUT_DIR)/clock_sinks.sha: $(FINAL_DB) $(LAYOUT_DIR)/final_spef.sha FORCE
	$(call content_stamp,$(FINAL_DB) $(LAYOUT_DIR)/final_spef.sha flow/measure_clock.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON),clock sinks)

$(LAYOUT_DIR)/clock_sinks.txt: $(LAYOUT_DIR)/clock_sinks.sha $(LAYOUT_DIR)/final_slow.spef
	$(call view_session,clock_sinks,measure_clock.tcl,)

# HOLD BUFFERS
# The list of the hold stage must be there, and lists of later stages are found when the
# recipe runs.
HOLD_SHARE_DEF ?= $(LAYOUT_DIR)/final.def

hold-share: $(HOLD_SHARE_DEF)
	$(PYTHON) scripts/hold_share.py --def $< --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --lists $(LAYOUT_DIR)/5_2_hold_buffers.txt $(LAYOUT_DIR)/*_hold_buffers.txt \
	    --out $(LAYOUT_DIR)/$(basename $(notdir $<))_hold_share.txt

# UTILIZATION
UTILIZATION_DEF ?= $(LAYOUT_DIR)/4_place.def

utilization: $(UTILIZATION_DEF)
	$(PYTHON) scripts/utilization.py --def $< --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --out $(LAYOUT_DIR)/$(basename $(notdir $<))_utilization.txt

# HAND-OFF VIEWS
VIEW_FILES = $(addprefix $(VIEWS_DIR)/kf_observer,.gds .v .lef .sdc) \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kf_observer_$(LIBERTY_$(corner)).lib \
                                              $(VIEWS_DIR)/kf_observer_$(corner).spef)

views: $(VIEW_FILES)

$(VIEWS_DIR)/kf_observer.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/kf_observer.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/kf_observer_%.spef: $(LAYOUT_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/kf_observer.lef $(VIEWS_DIR)/kf_observer.sdc &: $(FINAL_DB) flow/views.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$(call view_session,views,views.tcl,VIEWS_DIR=$(VIEWS_DIR))

# Each corner's timing model is written in a session of its own, because with several corners
# loaded the fast model gets the slow corner's delays.
timing_view_env = VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(1) VIEW_LIBRARY=kf_observer_$(LIBERTY_$(1)) \
                  SLOW_LIBS="$(CORNER_LIBS_$(1))"

define timing_view
$(VIEWS_DIR)/kf_observer_$(LIBERTY_$(1)).lib: $(FINAL_DB) $(LAYOUT_DIR)/final_$(1).spef flow/timing_view.tcl \
                                             $(LAYOUT_SDC) $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$$(call view_session,timing_view_$(1),timing_view.tcl,$$(call timing_view_env,$(1)))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))
