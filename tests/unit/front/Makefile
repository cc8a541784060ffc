# Front-end unit tests

ROOT := ../../..
BUILD ?= $(ROOT)/build/rtl-front
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3
THREADS ?= 2
CASES ?= $(wildcard $(ROOT)/tests/cases/*.stim.hex)
RTL_DIR ?= $(ROOT)/rtl

# Testbench-only waivers: $random and integers are cut or widened into stimulus registers
TB_FLAGS := --binary --timing -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -j $(THREADS)

# Power up with random register and memory contents
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+7

MACROS := $(ROOT)/sim/macros/fakeregfile_32x46.v $(ROOT)/sim/macros/fakeregfile_64x64.v
CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v
FRONT := $(addprefix $(RTL_DIR)/,reset_tree.v reset_leaf.v input_capture.v config_regs.v sample_buffer.v \
  tap_stage.v tap_coefficients.v tap_ram.v clock_gate.v)

.PHONY: all macro tap front front-taps front-x faulty tap-gate

all: macro tap front front-taps front-x faulty tap-gate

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
	mkdir -p $(BUILD)/front$(1)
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

# Faulty copies of the front end, which the testbench assertions must stop
faulty:
	set -e; for patch in $(sort $(wildcard $(ROOT)/tests/cases/mutant_front_*.patch)); do \
	  ../faulty_run.sh $$patch $(BUILD)/faulty/$$(basename $$patch .patch) $(ROOT) front; \
	done

# Prove the tap stage clock gate and read enable equivalent under the slot rule
# The copy inverts valid_products in the gate enable. Task unruled drops the
# rule and must fail.
MUTANT_COPY := $(ROOT)/build/rtl-front/tap_stage_mutant.v
PROOF_TASKS := buffer mutant unruled read_enable

tap-gate:
	mkdir -p $(dir $(MUTANT_COPY))
	sed 's/^module tap_stage /module tap_stage_mutant /; s/next_valid | valid_products | valid_sum/next_valid | ~valid_products | valid_sum/' \
	  $(ROOT)/rtl/tap_stage.v > $(MUTANT_COPY)
	grep -q '~valid_products' $(MUTANT_COPY)
	set -e; for task in $(PROOF_TASKS); do \
	  sby -f -d $(BUILD)/tap-gate-$$task tap_gate.sby $$task > $(BUILD)/tap-gate-$$task.log; \
	  echo "tap-gate $$task: $$(grep -o 'DONE (.*)' $(BUILD)/tap-gate-$$task.log)"; \
	done
