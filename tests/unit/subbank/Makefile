# Sub-bank and output merge unit tests

ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl-subbank
VERILATOR ?= verilator
PYTHON ?= python3
THREADS ?= 2
SEED ?= 1
FRAMES ?= 3000
BEATS ?= 20000
RTL_DIR ?= $(ROOT)/rtl

TB_FLAGS := --binary --timing -j $(THREADS)

CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v $(ROOT)/sim/cells/ICGx4_ASAP7_75t_R.v
MACROS := $(ROOT)/sim/macros/fakeregfile_64x64.v
SUBBANK := $(addprefix $(RTL_DIR)/,sub_bank.v sub_filter.v sub_ram.v sub_coefficients.v fft8.v fft8_twiddle.v clock_gate.v ram_clock_gate.v)
MERGE := $(addprefix $(RTL_DIR)/,output_merge.v clock_gate.v)

.PHONY: all lint subbank merge faulty filter-low-bit

all: lint subbank merge faulty filter-low-bit

lint:
	$(VERILATOR) --lint-only -Wall --top-module fft8 $(ROOT)/rtl/fft8.v $(ROOT)/rtl/fft8_twiddle.v $(ROOT)/rtl/clock_gate.v $(CELLS)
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

# Faulty copies of the sub-bank and the output merge, which the testbench
# assertions must stop
faulty:
	set -e; for patch in $(sort $(wildcard $(ROOT)/tests/cases/mutant_subbank_*.patch)); do \
	  ../faulty_run.sh $$patch $(BUILD)/faulty/$$(basename $$patch .patch) $(ROOT) subbank; \
	done
	set -e; for patch in $(sort $(wildcard $(ROOT)/tests/cases/mutant_merge_*.patch)); do \
	  ../faulty_run.sh $$patch $(BUILD)/faulty/$$(basename $$patch .patch) $(ROOT) merge; \
	done

# Prove that bit 0 of partial_low reaches no register: the copy with it
# inverted must be equivalent, and the copy with bit 2 inverted must not
LOW_BIT_COPY := $(ROOT)/build/rtl-subbank/sub_filter_low_bit.v

filter-low-bit:
	mkdir -p $(dir $(LOW_BIT_COPY))
	sed 's/{{9{partial_low\[24\]}}, partial_low}/{{9{partial_low[24]}}, partial_low[24:1], ~partial_low[0]}/' \
	  $(ROOT)/rtl/sub_filter.v > $(LOW_BIT_COPY)
	! cmp -s $(ROOT)/rtl/sub_filter.v $(LOW_BIT_COPY)
	yosys -q -l $(BUILD)/filter_low_bit.log -s filter_low_bit.ys > /dev/null
	@echo "filter-low-bit: bit 0 inverted is equivalent: $$(grep -m 1 'Equivalence successfully proven' $(BUILD)/filter_low_bit.log)"
	sed 's/{{9{partial_low\[24\]}}, partial_low}/{{9{partial_low[24]}}, partial_low[24:3], ~partial_low[2], partial_low[1:0]}/' \
	  $(ROOT)/rtl/sub_filter.v > $(LOW_BIT_COPY)
	! yosys -q -l $(BUILD)/filter_bit2.log -s filter_low_bit.ys > /dev/null 2>&1
	grep -q 'ERROR: Found 1 unproven' $(BUILD)/filter_bit2.log
	@echo "filter-low-bit: bit 2 inverted is not: $$(grep -m 1 'ERROR: Found 1 unproven' $(BUILD)/filter_bit2.log)"
	rm -f $(LOW_BIT_COPY)
