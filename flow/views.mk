# MEASUREMENTS AND HAND-OFF VIEWS
# Included at the end of flow/flow.mk, whose variables the rules below expand as they are read.
# Every router session here reads the routed database of the final stage.
FLOW_HOME ?= /opt/orfs/flow
RC_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
FINAL_DB ?= $(LAYOUT_DIR)/6_2_final.odb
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
	grep -E '^(extract|measure_clock|views|sdc_view|timing_view|Error|\[ERROR)' $(LAYOUT_DIR)/$(1).log; \
	echo "$(1) ended with $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
endef

.PHONY: spef clock-report hold-share utilization views exit-criterion model-comparison

# PARASITICS
spef: $(SPEF_FILES)

$(LAYOUT_DIR)/final_spef.sha: $(FINAL_DB) FORCE
	$(call content_stamp,$(FINAL_DB) flow/extract.tcl $(RC_RULES) $(LAYOUT_COMMON),spef)

$(SPEF_FILES) &: $(LAYOUT_DIR)/final_spef.sha
	$(call view_session,final_spef,extract.tcl,RC_RULES=$(RC_RULES))

# INSERTION DELAY AND SPREAD
# One sink table for each corner, each from a session with that corner's Liberty and SPEF. The
# slow table keeps the name it had before the other corners were added. The judgement runs on
# every call, so that a failing table keeps failing.
CLOCK_TABLE_slow = $(LAYOUT_DIR)/clock_sinks.txt
CLOCK_TABLE_typ = $(LAYOUT_DIR)/clock_sinks_typ.txt
CLOCK_TABLE_fast = $(LAYOUT_DIR)/clock_sinks_fast.txt
CLOCK_TABLES = $(foreach corner,$(VIEW_CORNERS),$(CLOCK_TABLE_$(corner)))

clock-report: $(CLOCK_TABLES)
	$(PYTHON) scripts/clock_report.py $^ --out $(LAYOUT_DIR)/clock_report.txt

$(LAYOUT_DIR)/clock_sinks.sha: $(FINAL_DB) $(LAYOUT_DIR)/final_spef.sha FORCE
	$(call content_stamp,$(FINAL_DB) $(LAYOUT_DIR)/final_spef.sha flow/measure_clock.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON),clock sinks)

define clock_table
$(CLOCK_TABLE_$(1)): $(LAYOUT_DIR)/clock_sinks.sha $(LAYOUT_DIR)/final_$(1).spef
	$$(call view_session,$(basename $(notdir $(CLOCK_TABLE_$(1)))),measure_clock.tcl,CLOCK_CORNER=$(1) CLOCK_SINKS=$$@ SLOW_LIBS="$(CORNER_LIBS_$(1))")
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call clock_table,$(corner))))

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

# EXIT CRITERION
# No instance outside the approved list in the routed layout or the final netlist, and hold
# buffers under 2 % of the standard-cell area, in one report.
exit-criterion: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(APPROVED)
	$(PYTHON) scripts/exit_criterion.py --def $(LAYOUT_DIR)/final.def --netlist $(LAYOUT_DIR)/final.v \
	    --approved $(APPROVED) $(addprefix --macro ,$(MACROS)) --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --lists $(LAYOUT_DIR)/5_2_hold_buffers.txt $(LAYOUT_DIR)/*_hold_buffers.txt \
	    --out $(LAYOUT_DIR)/exit_criterion.txt

# The final stage writes the netlist beside its database.
$(LAYOUT_DIR)/final.v: $(FINAL_DB) ;

# HAND-OFF VIEWS
# Every text view starts with a line that names the script that made it and its source. The GDS
# can hold no such line, so the list of views names its generator.
VIEW_MODES = func scan_shift
VIEW_SDC_func = $(LAYOUT_SDC)
VIEW_SDC_scan_shift = $(SHIFT_SDC)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/kf_observer,.gds .v .lef _pins.txt _approved_cells.txt) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/kf_observer_$(mode).sdc) \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kf_observer_$(LIBERTY_$(corner)).lib \
                                              $(VIEWS_DIR)/kf_observer_$(LIBERTY_$(corner))_summary.txt \
                                              $(VIEWS_DIR)/kf_observer_$(corner).spef)
VIEW_LIST = $(VIEWS_DIR)/kf_observer_views.txt

views: $(VIEW_LIST)

# $(1) and $(2) open and close a comment of the view's format, $(3) is the generator, $(4) the
# file that it wrote and $(5) what it was made from, if not $(4).
define stamp_view
	@mkdir -p $(@D)
	@test -s $(4) || { echo "$(4): missing or empty"; exit 1; }
	@{ printf '%s\n' '$(1) generated by $(3) from $(or $(5),$(4)) for make views; do not edit$(if $(2), $(2))'; cat $(4); } > $@.new
	@mv -f $@.new $@
	@echo "$@: from $(4)"
endef

$(VIEWS_DIR)/kf_observer.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/kf_observer.v: $(LAYOUT_DIR)/final.v
	$(call stamp_view,//,,flow/final.tcl,$<,$(FINAL_DB))

$(VIEWS_DIR)/kf_observer_%.spef: $(LAYOUT_DIR)/final_%.spef
	$(call stamp_view,//,,flow/extract.tcl,$<,$(FINAL_DB) at the $* corner)

$(VIEWS_DIR)/kf_observer_approved_cells.txt: $(APPROVED)
	$(call stamp_view,#,,scripts/cell_list.py,$<,$(STDCELL_SLOW_LIB))

# LEF abstract, held to its blockages, its supply pins and the ports of the layout
$(VIEWS_DIR)/kf_observer.lef: $(FINAL_DB) $(VIEWS_DIR)/kf_observer_pins.txt flow/views.tcl flow/check_abstract.py \
                              $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(call view_session,view_abstract,views.tcl,VIEW_OUT=$(LAYOUT_DIR)/view_abstract.lef)
	$(PYTHON) flow/check_abstract.py $(LAYOUT_DIR)/view_abstract.lef --pin-order $(VIEWS_DIR)/kf_observer_pins.txt
	$(call stamp_view,#,,flow/views.tcl,$(LAYOUT_DIR)/view_abstract.lef,$(FINAL_DB))

# Pin order from the DEF of the routed database, with the table for the integration notes
$(VIEWS_DIR)/kf_observer_pins.txt: $(LAYOUT_DIR)/final.def flow/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py --def $< --out $@ --rst $(LAYOUT_DIR)/pin_order.rst

# Constraints of each mode, each in a session of its own
define sdc_view
$(VIEWS_DIR)/kf_observer_$(1).sdc: $(FINAL_DB) flow/sdc_view.tcl $(VIEW_SDC_$(1)) $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$$(call view_session,sdc_view_$(1),sdc_view.tcl,SDC=$(VIEW_SDC_$(1)) VIEW_MODE=$(1) VIEW_OUT=$(LAYOUT_DIR)/sdc_view_$(1).sdc)
	$$(call stamp_view,#,,flow/sdc_view.tcl,$(LAYOUT_DIR)/sdc_view_$(1).sdc,$(FINAL_DB) and $(VIEW_SDC_$(1)))
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,$(mode))))

# Each corner's timing model is written in a session of its own, because with several corners
# loaded the fast model gets the slow corner's delays. The session reads the SPEF view, so that
# the SoC's copy is the one that was timed.
timing_view_env = VIEW_CORNER=$(1) VIEW_LIBRARY=kf_observer_$(LIBERTY_$(1)) SLOW_LIBS="$(CORNER_LIBS_$(1))" \
                  VIEW_SPEF=$(VIEWS_DIR)/kf_observer_$(1).spef VIEW_OUT=$(LAYOUT_DIR)/timing_view_$(1).lib

define timing_view
$(VIEWS_DIR)/kf_observer_$(LIBERTY_$(1)).lib: $(FINAL_DB) $(VIEWS_DIR)/kf_observer_$(1).spef flow/timing_view.tcl \
                                             $(LAYOUT_SDC) $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$$(call view_session,timing_view_$(1),timing_view.tcl,$$(call timing_view_env,$(1)))
	$$(call stamp_view,/*,*/,flow/timing_view.tcl,$(LAYOUT_DIR)/timing_view_$(1).lib,$(FINAL_DB) and kf_observer_$(1).spef)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# Insertion delay and the worst arc of each port of every model, at the constraints' output load,
# for the comparison with sign-off timing
$(VIEWS_DIR)/%_summary.txt: $(VIEWS_DIR)/%.lib flow/model_summary.py
	$(PYTHON) flow/model_summary.py $< --load 0.020 --out $@ > /dev/null
	@grep insertion $@

# LIST OF VIEWS
$(VIEW_LIST): $(VIEW_FILES)
	@{ echo "# generated by flow/views.mk for make views; do not edit"; \
	   echo "# sha256 view generator"; \
	   for view in $(notdir $(VIEW_FILES)); do \
	       case $$view in \
	       *.gds) origin="flow/gds.py, from final.def merged with the cell and SRAM layouts";; \
	       *) origin=$$(head -n 1 $(VIEWS_DIR)/$$view | sed -E 's,^(#|//|/\*|\.\.) *generated by ,,; s, for make views.*,,; s,; do not edit.*,,');; \
	       esac; \
	       printf '%s %s %s\n' "$$(sha256sum < $(VIEWS_DIR)/$$view | cut -c1-64)" "$$view" "$$origin"; \
	   done; } > $@.new
	@mv -f $@.new $@
	@cat $@

# MODEL AGAINST SIGN-OFF
# After the whole sign-off run: each timing model's arcs and insertion delay against sign-off's
# slacks and mean clock arrival of the same layout, at every corner.
model-comparison: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kf_observer_$(LIBERTY_$(corner))_summary.txt)
	$(PYTHON) flow/compare_model.py --signoff $(SIGNOFF_WHOLE_DIR) \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(LIBERTY_$(corner))=$(VIEWS_DIR)/kf_observer_$(LIBERTY_$(corner))_summary.txt) \
	    --out $(LAYOUT_DIR)/model_comparison.txt > /dev/null
	@echo "model comparison: $(LAYOUT_DIR)/model_comparison.txt"
