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

.PHONY: spef clock-report hold-share utilization views exit-criterion model-comparison model-notes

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

$(VIEWS_DIR)/kf_observer_%.spef: $(LAYOUT_DIR)/view_%.spef
	$(call stamp_view,//,,flow/view_spef.tcl,$<,$(LAYOUT_DIR)/final.def at the $* corner)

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

# SIGN-OFF'S TIMING SET-UP FOR THE VIEWS
# The timing views are written with what sign-off times the layout with, so that the SoC reads
# from them the slacks that sign-off reads: sign-off's libraries, which for this kit are the flow
# platform's standard cells (an older release of the kit's, whose delays differ by up to 0.05 ns
# on a port path) and the kit's SRAM views, and sign-off's parasitics. Sign-off extracts with its
# own timer from the final DEF, with each cut layer's resistance from the technology LEF, and
# scales one extraction to its corners through the capacitance unit.
SIGNOFF_TIMER ?= openroad
MODEL_TIMER ?= sta
SIGNOFF_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
VIEW_LIBS_slow = $(call SIGNOFF_STDCELL_LIB,$(LIBERTY_slow)) $(MACRO_SLOW_LIBS)
VIEW_LIBS_typ = $(call SIGNOFF_STDCELL_LIB,$(LIBERTY_typ)) $(MACRO_TYP_LIBS)
VIEW_LIBS_fast = $(call SIGNOFF_STDCELL_LIB,$(LIBERTY_fast)) $(MACRO_FAST_LIBS)
VIEW_SPEF_SCALES = slow 1.12 typ 1 fast 0.88
VIEW_SPEF_FILES = $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/view_$(corner).spef)

$(LAYOUT_DIR)/view_spef.sha: $(LAYOUT_DIR)/final.def FORCE
	$(call content_stamp,$(LAYOUT_DIR)/final.def flow/view_spef.tcl $(RC_RULES) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),view spef $(VIEW_SPEF_SCALES))

# One session of sign-off's timer, on one thread as sign-off runs it (about three minutes)
$(VIEW_SPEF_FILES) &: $(LAYOUT_DIR)/view_spef.sha
	@echo "view_spef: log in $(LAYOUT_DIR)/view_spef.log"
	@start=$$(date +%s); \
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" RC_RULES=$(RC_RULES) \
	    VIEW_DEF=$(LAYOUT_DIR)/final.def VIEW_SPEF_DIR=$(LAYOUT_DIR) VIEW_SPEF_SCALES="$(VIEW_SPEF_SCALES)" \
	    $(SIGNOFF_TIMER) -no_init -no_splash -threads 1 -exit flow/view_spef.tcl > $(LAYOUT_DIR)/view_spef.log 2>&1; \
	status=$$?; grep -E '^(view_spef|Error)' $(LAYOUT_DIR)/view_spef.log; \
	echo "view_spef ended with $$status after $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# Each corner's timing model is written in a session of its own, because with several corners
# loaded the fast model gets the slow corner's delays. The session reads the SPEF view, so that
# the SoC's copy is the one that was timed, and the constraints with their derates; the model
# writer puts the derates into the port checks, and flow/derate_model.py then puts them into the
# clock-to-output arcs, which the writer leaves at nominal delay.
timing_view_env = VIEW_CORNER=$(1) VIEW_LIBRARY=kf_observer_$(LIBERTY_$(1)) SLOW_LIBS="$(VIEW_LIBS_$(1))" \
                  VIEW_SPEF=$(VIEWS_DIR)/kf_observer_$(1).spef VIEW_OUT=$(LAYOUT_DIR)/timing_view_$(1).lib

define timing_view
$(VIEWS_DIR)/kf_observer_$(LIBERTY_$(1)).lib: $(FINAL_DB) $(VIEWS_DIR)/kf_observer_$(1).spef flow/timing_view.tcl \
                                             flow/derate_model.py $(LAYOUT_SDC) $(VIEW_LIBS_$(1)) $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$$(call view_session,timing_view_$(1),timing_view.tcl,$$(call timing_view_env,$(1)))
	$(PYTHON) flow/derate_model.py $(LAYOUT_DIR)/timing_view_$(1).lib --sdc $(LAYOUT_DIR)/timing_view_$(1).sdc \
	    --out $(LAYOUT_DIR)/timing_view_$(1)_derated.lib
	$$(call stamp_view,/*,*/,flow/timing_view.tcl and flow/derate_model.py,$(LAYOUT_DIR)/timing_view_$(1)_derated.lib,$(FINAL_DB) and kf_observer_$(1).spef)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# Insertion delay and the worst arc of each port of every model, at the constraints' output load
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
# After the whole sign-off run, at every corner: each port's slack on the layout, timed as sign-off
# times it in a session of its own (sign-off's table keeps each endpoint's worst path only, so it
# holds no input's slack), and each port's slack when the timing model alone is timed at the same
# boundary; then the comparison, which fails where a model is more than 20 ps optimistic.
MODEL_RUN ?= $(shell git describe --tags --always 2>/dev/null)
# The top Makefile sets the same folder after it includes the flow, too late for the rules below.
SIGNOFF_WHOLE_DIR ?= $(BUILD)/signoff/whole
PORT_SLACK_FILES = $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/port_slack_$(LIBERTY_$(corner)).tsv)
MODEL_SLACK_FILES = $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/model_slack_$(LIBERTY_$(corner)).tsv)

# The three corners' sessions run side by side, each on one thread, in about four minutes.
$(PORT_SLACK_FILES) &: $(SIGNOFF_WHOLE_DIR)/report.json $(LAYOUT_DIR)/final.def flow/port_slack.tcl $(LAYOUT_SDC)
	@echo "port_slack: logs in $(LAYOUT_DIR)/port_slack_CORNER.log"
	@start=$$(date +%s); sessions=""; \
	for corner in $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_$(corner))); do \
	    sram=$$(echo $$corner | sed 's/fast_1p32V_m40C/fast_1p32V_m55C/'); \
	    env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	        PORT_LIBS="$(call SIGNOFF_STDCELL_LIB,$$corner) $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$$sram.lib)" \
	        PORT_DEF=$(LAYOUT_DIR)/final.def PORT_SPEF=$(SIGNOFF_WHOLE_DIR)/parasitics/$$corner.spef \
	        PORT_SDC="$(LAYOUT_SDC)" PORT_CORNER=$$corner PORT_MODE=func PORT_ROOT=$(CURDIR) \
	        PORT_SLACK_OUT=$(LAYOUT_DIR)/port_slack_$$corner.tsv \
	        $(SIGNOFF_TIMER) -no_init -no_splash -threads 1 -exit flow/port_slack.tcl \
	        > $(LAYOUT_DIR)/port_slack_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; \
	status=0; for session in $$sessions; do wait $$session || status=1; done; \
	grep -hE '^(port_slack|Error)' $(LAYOUT_DIR)/port_slack_*.log; \
	echo "port_slack ended with $$status after $$(( $$(date +%s) - start )) s"; test $$status -eq 0

define model_slack
$(LAYOUT_DIR)/model_slack_$(LIBERTY_$(1)).tsv: $(VIEWS_DIR)/kf_observer_$(LIBERTY_$(1)).lib $(LAYOUT_DIR)/port_slack_$(LIBERTY_$(1)).tsv \
                                             flow/model_ports.py flow/model_slack.tcl flow/model_summary.py
	$(PYTHON) flow/model_ports.py $$< --boundary $(LAYOUT_DIR)/port_slack_$(LIBERTY_$(1)).tsv \
	    --verilog $(LAYOUT_DIR)/model_bench_$(1).v --sdc $(LAYOUT_DIR)/model_bench_$(1).sdc
	env MODEL_LIBS="$(call SIGNOFF_STDCELL_LIB,$(LIBERTY_$(1))) $$<" MODEL_VERILOG=$(LAYOUT_DIR)/model_bench_$(1).v \
	    MODEL_SDC=$(LAYOUT_DIR)/model_bench_$(1).sdc MODEL_CELL=kf_observer_bench MODEL_SLACK_OUT=$$@ \
	    $(MODEL_TIMER) -no_init -no_splash -exit flow/model_slack.tcl > $(LAYOUT_DIR)/model_slack_$(1).log 2>&1 \
	    || { tail $(LAYOUT_DIR)/model_slack_$(1).log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_slack,$(corner))))

model-comparison: $(MODEL_SLACK_FILES) $(PORT_SLACK_FILES) \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kf_observer_$(LIBERTY_$(corner))_summary.txt)
	$(PYTHON) flow/compare_model.py --signoff $(SIGNOFF_WHOLE_DIR) --run "$(MODEL_RUN)" \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(LIBERTY_$(corner)) --model $(LAYOUT_DIR)/model_slack_$(LIBERTY_$(corner)).tsv \
	        --ports $(LAYOUT_DIR)/port_slack_$(LIBERTY_$(corner)).tsv --summary $(VIEWS_DIR)/kf_observer_$(LIBERTY_$(corner))_summary.txt) \
	    --out $(LAYOUT_DIR)/model_comparison.txt --rst $(LAYOUT_DIR)/model_figures.rst
	@echo "model comparison: $(LAYOUT_DIR)/model_comparison.txt"

# The figures of the integration notes (doc/model_figures.rst) from the last comparison
model-notes: $(LAYOUT_DIR)/model_comparison.txt
	cp $(LAYOUT_DIR)/model_figures.rst doc/model_figures.rst
