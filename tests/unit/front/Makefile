# Front-end unit tests

ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl-front
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3
THREADS ?= 2
CASES ?= $(wildcard $(ROOT)/tests/cases/*.stim.hex)

# Testbench-only waivers: $random and integers are cut or widened into stimulus registers
TB_FLAGS := --binary --timing -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -j $(THREADS)

# Power up with random register and memory contents
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+7

MACROS := $(ROOT)/sim/macros/fakeregfile_32x46.v $(ROOT)/sim/macros/fakeregfile_64x64.v
CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v
FRONT := $(addprefix $(ROOT)/rtl/,reset_tree.v input_capture.v config_regs.v sample_buffer.v \
  tap_stage.v tap_coefficients.v tap_ram.v clock_gate.v)

.PHONY: all macro tap front front-taps front-x

all: macro tap front front-taps front-x

macro:
	$(VERILATOR) $(TB_FLAGS) --top-module macro_tb -Mdir $(BUILD)/macro \
	  macro_tb.v $(MACROS) $(CELLS) $(ROOT)/rtl/clock_gate.v
	$(BUILD)/macro/Vmacro_tb

# Every sample value on every branch of the first, a middle and the last stage
tap:
	set -e; for stage in 0 3 5; do \
	  $(VERILATOR) $(TB_FLAGS) -GTAP=$$stage --top-module tap_tb -Mdir $(BUILD)/tap$$stage \
	    tap_tb.v $(ROOT)/rtl/tap_stage.v $(ROOT)/rtl/tap_coefficients.v $(ROOT)/rtl/clock_gate.v $(CELLS); \
	  $(BUILD)/tap$$stage/Vtap_tb; \
	done

# Build and run the front end for one TAPS value over every case
define front_run
	$(VERILATOR) $(TB_FLAGS) --x-assign unique --x-initial unique -GTAPS=$(1) --top-module front_tb \
	  -Mdir $(BUILD)/front$(1) front_tb.v $(FRONT) $(MACROS) $(CELLS)
	set -e; for stimulus in $(CASES); do \
	  name=$$(basename $$stimulus .stim.hex); \
	  $(BUILD)/front$(1)/Vfront_tb $(RUN_FLAGS) +stimulus=$$stimulus +log=$(BUILD)/front$(1)/$$name.log; \
	  $(PYTHON) front_check.py --taps $(1) $$stimulus $(BUILD)/front$(1)/$$name.log; \
	done
endef

front:
	$(call front_run,6)

front-taps:
	$(call front_run,4)
	$(call front_run,8)

# Four-state run, where a register that the reset should clear shows as X
front-x:
	mkdir -p $(BUILD)/front-x
	$(IVERILOG) -g2005 -s front_tb -o $(BUILD)/front-x/front_tb front_tb.v $(FRONT) $(MACROS) $(CELLS)
	set -e; for stimulus in $(CASES); do \
	  name=$$(basename $$stimulus .stim.hex); \
	  $(VVP) -n $(BUILD)/front-x/front_tb +stimulus=$$stimulus +log=$(BUILD)/front-x/$$name.log; \
	  $(PYTHON) front_check.py $$stimulus $(BUILD)/front-x/$$name.log; \
	done
