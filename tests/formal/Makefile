# Formal checks

ROOT := ../..
BUILD ?= $(abspath $(ROOT)/build/formal)
SBY ?= sby
THREADS ?= 2

.PHONY: all equiv test-equiv

all: equiv test-equiv

# Prove the register file equal to the frozen one at its ports
equiv:
	mkdir -p $(BUILD)
	@echo "equiv: proving the register file equal to the frozen one, log in $(BUILD)/history_equiv"
	$(SBY) -f -j $(THREADS) -d $(BUILD)/history_equiv history_equiv.sby equiv
	@echo "equiv: PASS: the read data of all three ports are proved equal"

# Run the same check on the faulty copy, which must give a counterexample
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
