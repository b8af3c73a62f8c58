# EQUIVALENCE
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR = $(BUILD)/equiv
EQUIV_CPUS ?= 0-$(shell expr $(EQUIV_THREADS) - 1)
EQUIV_RSS_GB ?= 16
EQUIV_CLOCKS = core_clk fabric_clk
EQUIV_LIBS = $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
EQUIV_REF = $(SYNTH) ref --threads $(EQUIV_THREADS)

# Every netlist after the scan swap has scan, so any netlist but the synthesized one is taken
# to have it. The check then holds the design in functional mode and drops scan_out on both
# sides, since the chains are not in the RTL.
EQUIV_SCAN ?= $(if $(filter $(abspath $(SYNTH_NETLIST)),$(abspath $(EQUIV_NETLIST))),no,yes)
EQUIV_HOLD = $(if $(filter yes,$(EQUIV_SCAN)),scan_en=0 test_mode=0)
EQUIV_REMOVED = $(if $(filter yes,$(EQUIV_SCAN)),scan_out)

.PHONY: equiv

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real path of the build folder with every input copied one folder below.
equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@start=$$(date +%s); \
	work=$$(realpath $(EQUIV_DIR)); \
	netlist=$$(realpath $(EQUIV_NETLIST)) || exit 1; \
	taskset -c $(EQUIV_CPUS) $(EQUIV_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) -o $$work/in/ref.v --findings $$work/in/ref.findings \
	    $(RTL_FILES) > $$work/ref.log 2>&1 \
	|| { echo "equivalence FAIL: the reference was not written, see $(EQUIV_DIR)/ref.log"; exit 1; }; \
	if [ -n "$(EQUIV_HINTS)" ]; then \
	    test -f $(EQUIV_HINTS)/hints.lec || { echo "equivalence FAIL: no hints in $(EQUIV_HINTS)"; exit 1; }; \
	    cp -r $(EQUIV_HINTS) $$work/in/stages; \
	fi; \
	$(PYTHON) tools/equiv_job.py job --work $$work --top $(TOP) --netlist $$netlist \
	    --findings $$work/in/ref.findings --liberty $$(realpath $(EQUIV_LIBS)) --clock $(EQUIV_CLOCKS) \
	    $(if $(EQUIV_HOLD),--hold $(EQUIV_HOLD)) $(if $(EQUIV_REMOVED),--remove-port $(EQUIV_REMOVED)) \
	    $(if $(EQUIV_HINTS),--hints in/stages) --threads $(EQUIV_THREADS) --wall-s $(EQUIV_WALL_S) \
	    --rss-gb $(EQUIV_RSS_GB) > $$work/job.log 2>&1 \
	|| { echo "equivalence FAIL: no job written, see $(EQUIV_DIR)/job.log"; exit 1; }; \
	(cd $$work && taskset -c $(EQUIV_CPUS) $(EQUIV_RUN) job.yaml > run.log 2>&1); \
	status=$$?; \
	$(PYTHON) tools/equiv_job.py summary --work $$work --report-dir $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) \
	    --status $$status --seconds $$(( $$(date +%s) - start )) $(if $(EQUIV_HOLD),--hold $(EQUIV_HOLD)) \
	    > $$work/summary.txt; \
	result=$$?; \
	cat $$work/summary.txt; \
	exit $$result
