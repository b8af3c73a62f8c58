UNIT_BUILD ?= $(CURDIR)/build/unit
UNIT_SEED ?= 11
UNIT_FMA_COUNT ?= 250000
UNIT_DIVSQRT_COUNT ?= 120000
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

FMA_FILES := tests/unit/fma_tb.sv rtl/kf_fma.sv
DIVSQRT_FILES := tests/unit/divsqrt_tb.sv rtl/kf_divsqrt.sv rtl/kf_divsqrt_core.sv
SEQ_FILES := rtl/kf_pkg.sv rtl/kf_seq.sv rtl/kf_registers.sv rtl/kf_address_gen.sv rtl/kf_sram_256x48.sv \
             rtl/kf_clock_gate.sv tests/unit/sg13g2_slgcp_1.sv \
             $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SEQ_HALT_FILES := $(SEQ_FILES) tests/unit/seq_halt_tb.sv
AHB_FILES := rtl/kf_ahb.sv rtl/kf_sync.sv
AHB_RESET_FILES := $(AHB_FILES) tests/unit/ahb_reset_tb.sv

.PHONY: unit unit-model unit-poppy unit-verilator unit-random unit-vectors unit-lint

unit: unit-lint unit-model unit-poppy unit-verilator

# MODEL
unit-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_fp32.py

# COMMITTED VECTORS
unit-vectors:
	$(PYTHON) tests/unit/gen_vectors.py fma --count 3000 --seed 1 --out tests/cases/fma_vectors.hex
	$(PYTHON) tests/unit/gen_vectors.py divsqrt --count 2000 --seed 1 --out tests/cases/divsqrt_vectors.hex

# LINT
unit-lint:
	verilator --lint-only -Wall rtl/kf_fma.sv
	verilator --lint-only -Wall --top-module kf_divsqrt rtl/kf_divsqrt.sv rtl/kf_divsqrt_core.sv
	verilator --lint-only -Wall --top-module kf_seq tests/unit/lint.vlt $(SEQ_FILES)
	verilator --lint-only -Wall --top-module kf_ahb $(AHB_FILES)

# SIMULATOR
unit-poppy:
	poppy sim --top fma_tb $(FMA_FILES)
	poppy sim --top divsqrt_tb $(DIVSQRT_FILES)
	poppy sim --top seq_halt_tb $(SEQ_HALT_FILES)
	poppy sim --top ahb_reset_tb $(AHB_RESET_FILES)

# VERILATOR
$(UNIT_BUILD)/fma/Vfma_tb: $(FMA_FILES)
	mkdir -p $(UNIT_BUILD)/fma
	verilator --binary --timing -Wno-fatal -j 4 --top-module fma_tb -Mdir $(UNIT_BUILD)/fma $(FMA_FILES)

$(UNIT_BUILD)/divsqrt/Vdivsqrt_tb: $(DIVSQRT_FILES)
	mkdir -p $(UNIT_BUILD)/divsqrt
	verilator --binary --timing -Wno-fatal -j 4 --top-module divsqrt_tb -Mdir $(UNIT_BUILD)/divsqrt $(DIVSQRT_FILES)

$(UNIT_BUILD)/seq_halt/Vseq_halt_tb: $(SEQ_HALT_FILES)
	mkdir -p $(UNIT_BUILD)/seq_halt
	verilator --binary --timing -Wno-fatal -j 4 --top-module seq_halt_tb -Mdir $(UNIT_BUILD)/seq_halt $(SEQ_HALT_FILES)

$(UNIT_BUILD)/ahb_reset/Vahb_reset_tb: $(AHB_RESET_FILES)
	mkdir -p $(UNIT_BUILD)/ahb_reset
	verilator --binary --timing -Wno-fatal -j 4 --top-module ahb_reset_tb -Mdir $(UNIT_BUILD)/ahb_reset $(AHB_RESET_FILES)

unit-verilator: $(UNIT_BUILD)/fma/Vfma_tb $(UNIT_BUILD)/divsqrt/Vdivsqrt_tb $(UNIT_BUILD)/seq_halt/Vseq_halt_tb \
                $(UNIT_BUILD)/ahb_reset/Vahb_reset_tb
	$(UNIT_BUILD)/fma/Vfma_tb
	$(UNIT_BUILD)/divsqrt/Vdivsqrt_tb
	$(UNIT_BUILD)/seq_halt/Vseq_halt_tb
	$(UNIT_BUILD)/ahb_reset/Vahb_reset_tb

# LARGE RANDOM SETS, NOT COMMITTED
unit-random: $(UNIT_BUILD)/fma/Vfma_tb $(UNIT_BUILD)/divsqrt/Vdivsqrt_tb
	mkdir -p $(UNIT_BUILD)/random
	$(PYTHON) tests/unit/gen_vectors.py fma --count $(UNIT_FMA_COUNT) --seed $(UNIT_SEED) --out $(UNIT_BUILD)/random/fma.hex
	$(PYTHON) tests/unit/gen_vectors.py divsqrt --count $(UNIT_DIVSQRT_COUNT) --seed $(UNIT_SEED) --out $(UNIT_BUILD)/random/divsqrt.hex
	poppy sim --top fma_tb $(FMA_FILES) +vectors=$(UNIT_BUILD)/random/fma.hex
	poppy sim --top divsqrt_tb $(DIVSQRT_FILES) +vectors=$(UNIT_BUILD)/random/divsqrt.hex
	$(UNIT_BUILD)/fma/Vfma_tb +vectors=$(UNIT_BUILD)/random/fma.hex
	$(UNIT_BUILD)/divsqrt/Vdivsqrt_tb +vectors=$(UNIT_BUILD)/random/divsqrt.hex
