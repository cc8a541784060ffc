# Formal checks

ROOT := ../..
BUILD ?= $(abspath $(ROOT)/build/formal)
SBY ?= sby
THREADS ?= 2

.PHONY: all equiv test-equiv ram-gates test-ram-gates

all: equiv test-equiv ram-gates test-ram-gates

# Prove the register file equal to the frozen one at its ports
equiv:
	mkdir -p $(BUILD)
	@echo "equiv: proving the register file equal to the frozen one, log in $(BUILD)/history_equiv"
	$(SBY) -f -j $(THREADS) -d $(BUILD)/history_equiv history_equiv.sby equiv
	@echo "equiv: proving it again with scan_en free, log in $(BUILD)/history_scan"
	$(SBY) -f -j $(THREADS) -d $(BUILD)/history_scan history_equiv.sby scan
	@echo "equiv: PASS: the read data of all three ports are proved equal, with scan_en low and with it free"

# Run the same check on the faulty copies, which must give counterexamples
test-equiv:
	mkdir -p $(BUILD)
	@echo "test-equiv: running the check on the faulty register file, log in $(BUILD)/history_faulty.log"
	@status=0; \
	$(SBY) -f -j $(THREADS) -d $(BUILD)/history_faulty history_equiv.sby faulty > $(BUILD)/history_faulty.log 2>&1 || status=$$?; \
	grep -E 'summary|DONE' $(BUILD)/history_faulty.log | sed 's/^/test-equiv:   /'; \
	if [ $$status -ne 2 ] || ! grep -q '^FAIL ' $(BUILD)/history_faulty/status; then \
	  echo "test-equiv: FAIL: the check did not fail on the faulty copy (sby exit $$status)"; exit 1; \
	fi; \
	if ! grep -q -E 'Assert failed in history_equiv: read_data[012]_equal' $(BUILD)/history_faulty.log; then \
	  echo "test-equiv: FAIL: the faulty copy failed without a read data mismatch"; exit 1; \
	fi; \
	if [ ! -s $(BUILD)/history_faulty/engine_0/trace.vcd ]; then \
	  echo "test-equiv: FAIL: no counterexample trace in $(BUILD)/history_faulty/engine_0"; exit 1; \
	fi; \
	echo "test-equiv: PASS: the faulty copy fails with a counterexample in $(BUILD)/history_faulty/engine_0/trace.vcd"
	@echo "test-equiv: running the check on the copy whose word 17 gate misses port 1's writes, log in $(BUILD)/history_gate_faulty.log"
	@status=0; \
	$(SBY) -f -j $(THREADS) -d $(BUILD)/history_gate_faulty history_equiv.sby gate_faulty > $(BUILD)/history_gate_faulty.log 2>&1 || status=$$?; \
	grep -E 'summary|DONE' $(BUILD)/history_gate_faulty.log | sed 's/^/test-equiv:   /'; \
	if [ $$status -ne 2 ] || ! grep -q '^FAIL ' $(BUILD)/history_gate_faulty/status; then \
	  echo "test-equiv: FAIL: the check did not fail on the gate faulty copy (sby exit $$status)"; exit 1; \
	fi; \
	if ! grep -q -E 'Assert failed in history_equiv: same_words\[17\]\.word_equal' $(BUILD)/history_gate_faulty.log; then \
	  echo "test-equiv: FAIL: the gate faulty copy failed without a mismatch of word 17"; exit 1; \
	fi; \
	if [ ! -s $(BUILD)/history_gate_faulty/engine_0/trace.vcd ]; then \
	  echo "test-equiv: FAIL: no counterexample trace in $(BUILD)/history_gate_faulty/engine_0"; exit 1; \
	fi; \
	echo "test-equiv: PASS: the gate faulty copy fails with a counterexample in $(BUILD)/history_gate_faulty/engine_0/trace.vcd"

# Prove the gated tap and sub-bank RAMs equal to release 1.0's at their ports
# Tasks tap and sub run on the gate's simulation model, tap_latch and
# sub_latch on a transparent latch. Each also proves that the register file's
# clocks pulse only on the edges that their enables open.
RAM_PROOFS := tap sub tap_latch sub_latch

ram-gates:
	mkdir -p $(BUILD)
	@set -e; for task in $(RAM_PROOFS); do \
	  echo "ram-gates: proving $$task, log in $(BUILD)/ram_gate_$$task.log"; \
	  status=0; \
	  $(SBY) -f -d $(BUILD)/ram_gate_$$task ram_gate_equiv.sby $$task > $(BUILD)/ram_gate_$$task.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(BUILD)/ram_gate_$$task/status; then \
	    echo "ram-gates: FAIL: $$task not proved (sby exit $$status)"; exit 1; \
	  fi; \
	  grep -o 'successful proof.*' $(BUILD)/ram_gate_$$task.log | sed "s/^/ram-gates:   $$task: /"; \
	done
	@echo "ram-gates: PASS: read data equal to release 1.0's and clocks gated by their enables, from any register-file contents"

# Run the proof on faulty copies, each of which must give a counterexample
# tap_faulty gates the write clock by the read enable and sub_faulty the read
# clock by the write enable, both compared at the read data alone; tap_open
# and sub_open hold one gate open, which only the clock check sees.
RAM_FAULTS := tap_faulty:read_data_equal sub_faulty:read_data_equal tap_open:write_clock_gated sub_open:read_clock_gated

test-ram-gates:
	mkdir -p $(BUILD)
	@set -e; for fault in $(RAM_FAULTS); do \
	  task=$${fault%%:*}; check=$${fault#*:}; \
	  echo "test-ram-gates: running $$task, expecting $$check to fail"; \
	  status=0; \
	  $(SBY) -f -d $(BUILD)/ram_gate_$$task ram_gate_equiv.sby $$task > $(BUILD)/ram_gate_$$task.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^FAIL' $(BUILD)/ram_gate_$$task/status; then \
	    echo "test-ram-gates: FAIL: $$task gave no counterexample (sby exit $$status)"; exit 1; \
	  fi; \
	  if ! grep -q "failed assertion [a-z_]*_equiv\.$$check " $(BUILD)/ram_gate_$$task.log; then \
	    echo "test-ram-gates: FAIL: $$task failed without $$check"; exit 1; \
	  fi; \
	  echo "test-ram-gates:   $$task: $$check fails, trace $(BUILD)/ram_gate_$$task/engine_0/trace.vcd"; \
	done
	@echo "test-ram-gates: PASS: every faulty copy fails"
