# NETLIST SIMULATION
# Included by the Makefile, and runs alone as make -f tools/netsim.mk from the project root.
NETSIM ?= poppy
NETSIM_THREADS ?= 2
NETSIM_CPUS ?=
NETSIM_RUN = $(if $(NETSIM_CPUS),taskset -c $(NETSIM_CPUS)) $(NETSIM) sim -nospecify --threads $(NETSIM_THREADS)

BUILD ?= build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACROS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

NETSIM_MAKE := $(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST))
NETSIM_DIR ?= $(BUILD)/netsim
SCAN_SIM_NETLIST ?= $(BUILD)/layout/final.v
SCAN_SIM_CHAINS ?= $(NETSIM_DIR)/scan/chains.f
RESET_SIM_NETLIST ?= $(BUILD)/layout/final.v

# The kit's cell models run without their specify blocks, so every cell switches in zero
# time. FUNCTIONAL selects the SRAM models' view without timing checks.
NETSIM_MODELS = -DFUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# One simulation: its log goes to $(2), and it passes only on exit 0 with the bench's pass line.
define netsim
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	$(NETSIM_RUN) $(1) > $(2) 2>&1; \
	status=$$?; \
	grep -E '^(scan shift|reset x):|^(FATAL|ERROR|Error)' $(2); \
	echo "$(notdir $(basename $(2))) ended with $$status after $$(( $$(date +%s) - start )) s, log in $(2)"; \
	test $$status -eq 0 && grep -q '^$(3): pass' $(2)
endef

.PHONY: scan-sim scan-trace scan-shift reset-sim reset-sim-rtl reset-sim-netlist netsim-negative

# SCAN SHIFT
SCAN_SHIFT_RUN = --top scan_shift_tb tb/scan_shift_tb.sv $(SCAN_SIM_NETLIST) $(NETSIM_MODELS)

scan-sim: scan-trace
	$(call netsim,$(SCAN_SHIFT_RUN) -f $(NETSIM_DIR)/scan/chains.f,$(NETSIM_DIR)/scan/scan_shift.log,scan shift)

scan-trace:
	@test -s $(SCAN_SIM_NETLIST) || { echo "scan-trace: no netlist $(SCAN_SIM_NETLIST)"; exit 1; }
	@mkdir -p $(NETSIM_DIR)/scan
	@rm -f $(NETSIM_DIR)/scan/chains.f
	$(PYTHON) scripts/scan_chains.py $(SCAN_SIM_NETLIST) --settings flow/settings.tcl --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --plusargs $(NETSIM_DIR)/scan/chains.f

# The shift alone, with chain lengths from another trace.
scan-shift:
	@test -s $(SCAN_SIM_NETLIST) || { echo "scan-shift: no netlist $(SCAN_SIM_NETLIST)"; exit 1; }
	@test -s $(SCAN_SIM_CHAINS) || { echo "scan-shift: no chain lengths $(SCAN_SIM_CHAINS)"; exit 1; }
	$(call netsim,$(SCAN_SHIFT_RUN) -f $(SCAN_SIM_CHAINS),$(NETSIM_DIR)/scan/scan_shift.log,scan shift)

# OUTPUTS AFTER RESET
reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	@test -n "$(strip $(RTL_FILES))" || { echo "reset-sim-rtl: no RTL files"; exit 1; }
	$(call netsim,--top reset_x_tb tb/reset_x_tb.sv $(addprefix -I,$(RTL_INCLUDES)) $(addprefix -D,$(RTL_DEFINES)) \
	    $(RTL_FILES) $(NETSIM_MODELS),$(NETSIM_DIR)/reset/reset_rtl.log,reset x)

reset-sim-netlist:
	@test -s $(RESET_SIM_NETLIST) || { echo "reset-sim-netlist: no netlist $(RESET_SIM_NETLIST)"; exit 1; }
	$(call netsim,--top reset_x_tb tb/reset_x_tb.sv $(RESET_SIM_NETLIST) $(NETSIM_MODELS),$(NETSIM_DIR)/reset/reset_netlist.log,reset x)

# FAILS ON BAD COPIES
# Each copy must fail its check with the expected finding, not for some other reason: chain 3
# cut at its first scan input, in the trace and in the shift with the good lengths, and the
# reset of est_valid taken out of the netlist and of the RTL.
NEGATIVE_DIR = $(NETSIM_DIR)/negative

# Runs a target of this file on a bad copy; it must fail and print the pattern.
define expect_fail
	@echo "netsim-negative: $(1) on $(2)"
	@! $(NETSIM_MAKE) $(1) $(3) > $(NEGATIVE_DIR)/$(1).out 2>&1 || { echo "netsim-negative: $(1) passed"; exit 1; }
	@grep -E '$(4)' $(NEGATIVE_DIR)/$(1).out || { echo "netsim-negative: $(1) failed without the finding"; exit 1; }
endef

netsim-negative: scan-trace
	@mkdir -p $(NEGATIVE_DIR)/rtl
	sed 's/\.SCD(scan_in\[3\])/.SCD()/' $(SCAN_SIM_NETLIST) > $(NEGATIVE_DIR)/scan_cut.v
	$(call expect_fail,scan-trace,$(NEGATIVE_DIR)/scan_cut.v,SCAN_SIM_NETLIST=$(NEGATIVE_DIR)/scan_cut.v \
	    NETSIM_DIR=$(NEGATIVE_DIR)/trace,chain 3 broken)
	$(call expect_fail,scan-shift,$(NEGATIVE_DIR)/scan_cut.v,SCAN_SIM_NETLIST=$(NEGATIVE_DIR)/scan_cut.v \
	    SCAN_SIM_CHAINS=$(NETSIM_DIR)/scan/chains.f NETSIM_DIR=$(NEGATIVE_DIR),chain 3.* fail$$)
	perl -0pe 's/(\\u_est_out\.est_valid\$$\S*\s+\([^;]*?\.RESET_B\()[^)]*\)/$${1}1'"'"'b1)/' \
	    $(RESET_SIM_NETLIST) > $(NEGATIVE_DIR)/reset_cut.v
	$(call expect_fail,reset-sim-netlist,$(NEGATIVE_DIR)/reset_cut.v,RESET_SIM_NETLIST=$(NEGATIVE_DIR)/reset_cut.v \
	    NETSIM_DIR=$(NEGATIVE_DIR),unknown outputs.* est_valid)
	sed '/^      est_valid <= 1.b0;$$/d' rtl/kf_est_out.sv > $(NEGATIVE_DIR)/rtl/kf_est_out.sv
	$(call expect_fail,reset-sim-rtl,$(NEGATIVE_DIR)/rtl/kf_est_out.sv,NETSIM_DIR=$(NEGATIVE_DIR) \
	    RTL_FILES="$(patsubst rtl/kf_est_out.sv,$(NEGATIVE_DIR)/rtl/kf_est_out.sv,$(RTL_FILES))",unknown outputs.* est_valid)
	@echo "netsim-negative: pass, every bad copy failed with its finding"
