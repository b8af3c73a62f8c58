UNIT_BUILD ?= $(CURDIR)/build/unit
UNIT_SEED ?= 11
UNIT_FMA_COUNT ?= 250000
UNIT_DIVSQRT_COUNT ?= 120000
PYTHON ?= python3

FMA_FILES := tests/unit/fma_tb.sv rtl/kf_fma.sv
DIVSQRT_FILES := tests/unit/divsqrt_tb.sv rtl/kf_divsqrt.sv rtl/kf_divsqrt_core.sv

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

# SIMULATOR
unit-poppy:
	poppy sim --top fma_tb $(FMA_FILES)
	poppy sim --top divsqrt_tb $(DIVSQRT_FILES)

# VERILATOR
$(UNIT_BUILD)/fma/Vfma_tb: $(FMA_FILES)
	mkdir -p $(UNIT_BUILD)/fma
	verilator --binary --timing -Wno-fatal -j 4 --top-module fma_tb -Mdir $(UNIT_BUILD)/fma $(FMA_FILES)

$(UNIT_BUILD)/divsqrt/Vdivsqrt_tb: $(DIVSQRT_FILES)
	mkdir -p $(UNIT_BUILD)/divsqrt
	verilator --binary --timing -Wno-fatal -j 4 --top-module divsqrt_tb -Mdir $(UNIT_BUILD)/divsqrt $(DIVSQRT_FILES)

unit-verilator: $(UNIT_BUILD)/fma/Vfma_tb $(UNIT_BUILD)/divsqrt/Vdivsqrt_tb
	$(UNIT_BUILD)/fma/Vfma_tb
	$(UNIT_BUILD)/divsqrt/Vdivsqrt_tb

# LARGE RANDOM SETS, NOT COMMITTED
unit-random: $(UNIT_BUILD)/fma/Vfma_tb $(UNIT_BUILD)/divsqrt/Vdivsqrt_tb
	mkdir -p $(UNIT_BUILD)/random
	$(PYTHON) tests/unit/gen_vectors.py fma --count $(UNIT_FMA_COUNT) --seed $(UNIT_SEED) --out $(UNIT_BUILD)/random/fma.hex
	$(PYTHON) tests/unit/gen_vectors.py divsqrt --count $(UNIT_DIVSQRT_COUNT) --seed $(UNIT_SEED) --out $(UNIT_BUILD)/random/divsqrt.hex
	poppy sim --top fma_tb $(FMA_FILES) +vectors=$(UNIT_BUILD)/random/fma.hex
	poppy sim --top divsqrt_tb $(DIVSQRT_FILES) +vectors=$(UNIT_BUILD)/random/divsqrt.hex
	$(UNIT_BUILD)/fma/Vfma_tb +vectors=$(UNIT_BUILD)/random/fma.hex
	$(UNIT_BUILD)/divsqrt/Vdivsqrt_tb +vectors=$(UNIT_BUILD)/random/divsqrt.hex
