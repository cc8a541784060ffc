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
CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.v $(ROOT)/sim/cells/ICGx4_ASAP7_75t_R.v
FRONT := $(addprefix $(RTL_DIR)/,reset_tree.v reset_leaf.v input_capture.v config_regs.v sample_buffer.v \
  tap_stage.v tap_coefficients.v tap_ram.v ram_clock_gate.v clock_gate.v)

.PHONY: all macro tap front front-taps front-x faulty tap-gate

all: macro tap front front-taps front-x faulty tap-gate

macro:
	mkdir -p $(BUILD)
	$(VERILATOR) $(TB_FLAGS) --top-module macro_tb -Mdir $(BUILD)/macro \
	  macro_tb.v $(MACROS) $(CELLS) $(ROOT)/rtl/clock_gate.v
	$(BUILD)/macro/Vmacro_tb

# Every sample value on every branch of the first, a middle and the last stage
tap:
	mkdir -p $(BUILD)
	set -e; for stage in 0 3 5; do \
	  $(VERILATOR) $(TB_FLAGS) -GTAP=$$stage --top-module tap_tb -Mdir $(BUILD)/tap$$stage \
	    tap_tb.v $(RTL_DIR)/tap_stage.v $(RTL_DIR)/tap_coefficients.v $(RTL_DIR)/clock_gate.v $(CELLS); \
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
	set -e; for patch in $(sort $(wildcard $(ROOT)/tests/cases/mutant_front_*.patch) $(wildcard faulty_*.patch)); do \
	  ../faulty_run.sh $$patch $(BUILD)/faulty/$$(basename $$patch .patch) $(ROOT) front; \
	done

# Prove the tap stage clock gate and read enable equivalent under the slot rule
# The first copy inverts valid_products in the gate enable. Stage 3 is proved
# equal to release 1.0's, which reads on every slot, while the RAM word holds
# from a pair's I edge to its Q edge. Task unruled drops the slot rule, task
# unheld lets the word change within a pair, and task read_faulty reads on
# the Q slot: all three must fail, as must the sample buffer copy whose Q
# slot takes the next branch.
TAP_GATE := $(BUILD)/tap-gate
PROOF_TASKS := buffer mutant read_enable
FAULTY_TASKS := unruled unheld read_faulty buffer_faulty

tap-gate:
	mkdir -p $(TAP_GATE)
	sed 's/^module tap_stage /module tap_stage_mutant /; s/next_valid | valid_products | valid_sum/next_valid | ~valid_products | valid_sum/' \
	  $(RTL_DIR)/tap_stage.v > $(TAP_GATE)/tap_stage_mutant.v
	grep -q '~valid_products' $(TAP_GATE)/tap_stage_mutant.v
	sed 's/assign read_enable = slot_valid & ~slot_quadrature;/assign read_enable = slot_valid \& slot_quadrature;/' \
	  $(RTL_DIR)/tap_stage.v > $(TAP_GATE)/tap_stage_read_faulty.v
	! cmp -s $(RTL_DIR)/tap_stage.v $(TAP_GATE)/tap_stage_read_faulty.v
	sed 's/slot_branch <= slot\[4:1\];/slot_branch <= slot[3:0];/' $(RTL_DIR)/sample_buffer.v > $(TAP_GATE)/sample_buffer_faulty.v
	! cmp -s $(RTL_DIR)/sample_buffer.v $(TAP_GATE)/sample_buffer_faulty.v
	sed 's|^\.\./\.\./\.\./rtl/|$(abspath $(RTL_DIR))/|; s|^\.\./\.\./\.\./|$(abspath $(ROOT))/|; s|^\(tap_gate_miter\.sv\)$$|$(CURDIR)/\1|; s|^\(tap_stage_frozen\.v\)$$|$(CURDIR)/\1|' \
	  tap_gate.sby > $(TAP_GATE)/tap_gate.sby
	@for batch in "$(PROOF_TASKS)" "$(FAULTY_TASKS)"; do \
	  echo "tap-gate: running $$batch side by side, logs in $(TAP_GATE)"; \
	  for task in $$batch; do \
	    (cd $(TAP_GATE) && sby -f -d $$task tap_gate.sby $$task > $$task.log 2>&1; echo $$? > $$task.status) & \
	  done; wait; \
	done
	@set -e; for task in $(PROOF_TASKS) $(FAULTY_TASKS); do \
	  done_line=$$(grep -o 'DONE (.*)' $(TAP_GATE)/$$task.log || echo 'no result'); \
	  case " $(FAULTY_TASKS) " in \
	    *" $$task "*) want=FAIL;; \
	    *) want=PASS;; \
	  esac; \
	  if [ "$$(cat $(TAP_GATE)/$$task.status)" != 0 ] || ! grep -q "^$$want" $(TAP_GATE)/$$task/status; then \
	    echo "tap-gate $$task: FAIL: expected $$want, got $$done_line (log $(TAP_GATE)/$$task.log)"; exit 1; \
	  fi; \
	  echo "tap-gate $$task: $$done_line, $$want as expected"; \
	done
