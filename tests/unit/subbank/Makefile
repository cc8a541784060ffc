# Sub-bank and output merge unit tests

ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl-subbank
VERILATOR ?= verilator
PYTHON ?= python3
THREADS ?= 2
SEED ?= 1
FRAMES ?= 3000
BEATS ?= 20000

TB_FLAGS := --binary --timing -j $(THREADS)

CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v
MACROS := $(ROOT)/sim/macros/fakeregfile_64x64.v
SUBBANK := $(addprefix $(ROOT)/rtl/,sub_bank.v sub_filter.v sub_ram.v sub_coefficients.v fft8.v clock_gate.v)
MERGE := $(addprefix $(ROOT)/rtl/,output_merge.v clock_gate.v)

.PHONY: all lint subbank merge

all: lint subbank merge

lint:
	$(VERILATOR) --lint-only -Wall --top-module fft8 $(ROOT)/rtl/fft8.v $(ROOT)/rtl/clock_gate.v $(CELLS)
	$(VERILATOR) --lint-only -Wall --top-module sub_filter $(ROOT)/rtl/sub_filter.v \
	  $(ROOT)/rtl/sub_coefficients.v $(ROOT)/rtl/clock_gate.v $(CELLS)
	$(VERILATOR) --lint-only -Wall --top-module sub_bank $(SUBBANK) $(CELLS) $(MACROS)
	$(VERILATOR) --lint-only -Wall --top-module output_merge $(MERGE) $(CELLS)

subbank:
	mkdir -p $(BUILD)/subbank
	$(VERILATOR) $(TB_FLAGS) --top-module subbank_tb -Mdir $(BUILD)/subbank \
	  subbank_tb.v $(SUBBANK) $(CELLS) $(MACROS)
	$(PYTHON) subbank_test.py --sim $(BUILD)/subbank/Vsubbank_tb --work $(BUILD)/subbank \
	  --seed $(SEED) --frames $(FRAMES)

merge:
	mkdir -p $(BUILD)/merge
	$(VERILATOR) $(TB_FLAGS) --top-module merge_tb -Mdir $(BUILD)/merge \
	  merge_tb.v $(MERGE) $(CELLS)
	$(PYTHON) merge_test.py --sim $(BUILD)/merge/Vmerge_tb --work $(BUILD)/merge \
	  --seed $(SEED) --beats $(BEATS)
