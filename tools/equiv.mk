# EQUIVALENCE
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NEGATIVE_DIR = $(BUILD)/equiv_negative
EQUIV_CPUS ?= 0-$(shell expr $(EQUIV_THREADS) - 1)
EQUIV_RSS_GB ?= 16
EQUIV_CLOCKS = core_clk fabric_clk
EQUIV_LIBS = $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
EQUIV_REF = $(SYNTH) ref --threads $(EQUIV_THREADS)

# Every netlist after the scan swap has scan, so any netlist but the synthesized one is taken
# to have it. Such a netlist is proved in two steps: the synthesized netlist against the RTL,
# then the layout netlist against the synthesized one in functional mode, register by register.
EQUIV_SCAN ?= $(if $(filter $(abspath $(EQUIV_SYNTH_NETLIST)),$(abspath $(EQUIV_NETLIST))),no,yes)
EQUIV_HOLD = scan_en=0 test_mode=0

.PHONY: equiv equiv-negative

# The checker refuses a path through a symbolic link and inputs in its own folder, so each step
# runs in the real path of its folder with every input copied one folder below.

# Step against the RTL: folder, netlist
define equiv_rtl
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@start=$$(date +%s); \
	work=$$(realpath $(1)); \
	netlist=$$(realpath $(2)) || exit 1; \
	taskset -c $(EQUIV_CPUS) $(EQUIV_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	    -o $$work/in/ref.v --findings $$work/in/ref.findings $(RTL_FILES) > $$work/ref.log 2>&1 \
	|| { echo "equivalence FAIL: the reference was not written, see $(1)/ref.log"; exit 1; }; \
	if [ -n "$(EQUIV_HINTS)" ]; then \
	    test -f $(EQUIV_HINTS)/hints.lec || { echo "equivalence FAIL: no hints in $(EQUIV_HINTS)"; exit 1; }; \
	    cp -r $(EQUIV_HINTS) $$work/in/stages; \
	fi; \
	$(PYTHON) tools/equiv_job.py job --work $$work --top $(TOP) --netlist $$netlist \
	    --findings $$work/in/ref.findings --liberty $$(realpath $(EQUIV_LIBS)) --clock $(EQUIV_CLOCKS) \
	    $(if $(EQUIV_HINTS),--hints in/stages) --threads $(EQUIV_THREADS) --wall-s $(EQUIV_WALL_S) \
	    --rss-gb $(EQUIV_RSS_GB) > $$work/job.log 2>&1 \
	|| { echo "equivalence FAIL: no job written, see $(1)/job.log"; exit 1; }; \
	(cd $$work && taskset -c $(EQUIV_CPUS) $(EQUIV_RUN) job.yaml > run.log 2>&1); \
	status=$$?; \
	$(PYTHON) tools/equiv_job.py summary --work $$work --report-dir $(1) --netlist $(2) \
	    --status $$status --seconds $$(( $$(date +%s) - start )) > $$work/summary.txt; \
	result=$$?; \
	cat $$work/summary.txt; \
	exit $$result
endef

# Step against the synthesized netlist: folder, netlist, job options, expected verdict
define equiv_gates
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@start=$$(date +%s); \
	work=$$(realpath $(1)); \
	netlist=$$(realpath $(2)) || exit 1; \
	golden=$$(realpath $(EQUIV_SYNTH_NETLIST)) || exit 1; \
	$(PYTHON) tools/equiv_job.py job --work $$work --top $(TOP) --netlist $$netlist --golden $$golden \
	    --liberty $$(realpath $(EQUIV_LIBS)) --clock $(EQUIV_CLOCKS) --hold $(EQUIV_HOLD) $(3) \
	    --threads $(EQUIV_THREADS) --wall-s $(EQUIV_WALL_S) --rss-gb $(EQUIV_RSS_GB) > $$work/job.log 2>&1 \
	|| { echo "equivalence FAIL: no job written, see $(1)/job.log"; cat $$work/job.log; exit 1; }; \
	(cd $$work && taskset -c $(EQUIV_CPUS) $(EQUIV_RUN) job.yaml > run.log 2>&1); \
	status=$$?; \
	$(PYTHON) tools/equiv_job.py summary --work $$work --report-dir $(1) --netlist $(2) \
	    --golden $(EQUIV_SYNTH_NETLIST) --status $$status --seconds $$(( $$(date +%s) - start )) \
	    --hold $(EQUIV_HOLD) --expect $(4) > $$work/summary.txt; \
	result=$$?; \
	cat $$work/summary.txt; \
	exit $$result
endef

equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST)
	$(call equiv_rtl,$(EQUIV_DIR)/rtl,$(EQUIV_SYNTH_NETLIST))
	$(if $(filter yes,$(EQUIV_SCAN)),$(call equiv_gates,$(EQUIV_DIR)/gates,$(EQUIV_NETLIST),,equivalent))

# One AND2 before a register on an output port becomes an OR2 in the copy of the netlist, and
# the step against the synthesized netlist has to find the difference.
equiv-negative: $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST)
	$(call equiv_gates,$(EQUIV_NEGATIVE_DIR),$(EQUIV_NETLIST),--mutate,different)
