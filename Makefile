# Pasilla-CHZ

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pasilla_chz.toml

include flow/flow.mk
include scripts/checks.mk

.PHONY: all ci ci-checks model-tests signoff-ci checks test-checks views test model vectors check-vectors unit bench lint equiv synth place cts route final views write-views trial-top signoff clean

all: final

# Model, coefficient tables and vectors
model:
	$(PYTHON) model/design_coefficients.py
	$(PYTHON) tests/model/test_model.py
	$(PYTHON) tests/review/check_review.py --self-test

vectors:
	$(PYTHON) model/gen_vectors.py

# Regenerate the committed tables and vectors and fail if they differ
check-vectors:
	$(PYTHON) model/design_coefficients.py
	$(PYTHON) model/gen_vectors.py
	git diff --exit-code -- rtl/tap_coefficients.v rtl/sub_coefficients.v model/coefficients.py tests/cases

# Unit tests of the RTL engineers
# BUILD=DIR puts each unit's results in a folder of its own below DIR
unit:
	$(MAKE) -C tests/unit/front $(if $(BUILD),BUILD=$(abspath $(BUILD))/rtl-front)
	$(MAKE) -C tests/unit/fft16 $(if $(BUILD),BUILD=$(abspath $(BUILD))/rtl-fft16)
	$(MAKE) -C tests/unit/farrow $(if $(BUILD),BUILD=$(abspath $(BUILD))/rtl-farrow)
	$(MAKE) -C tests/unit/subbank $(if $(BUILD),BUILD=$(abspath $(BUILD))/rtl-subbank)
	$(MAKE) -C tests/unit/gates $(if $(BUILD),BUILD=$(abspath $(BUILD))/rtl-gates)

# Top-level testbench on the RTL
bench:
	tb/run_bench.sh

lint:
	verilator --lint-only -Wall --top-module pasilla_chz rtl/*.v sim/macros/*.v sim/cells/*.v

# Formal equivalence of the Farrow register file and of the gated tap and
# sub-bank RAMs with their frozen versions
equiv:
	$(MAKE) -C tests/formal equiv test-equiv ram-gates test-ram-gates $(if $(BUILD),BUILD=$(abspath $(BUILD))/formal)

# Own checks of what signoff does not measure
checks: own-checks
test-checks: test-own-checks

# Flow stages
synth: flow-synth
place: flow-place
cts: flow-cts
route: flow-route
final: flow-finish

# Routed-database ECO in three rounds (variants eco, eco2 and eco3): timing
# and slew repair; then, on an extraction with cut resistances, the clock
# tree's slew repair, a timing touch-up and a reroute around the first
# round's markers; then the same on the second round's extraction, rerouting
# only its own changes. Sign-off, the own checks and the views read eco3's
# final layout.
eco: final
	$(MAKE) --no-print-directory flow-eco

# What CI runs on every landing
ci:
	.ci/run

ci-checks: model-tests check-vectors equiv signoff-ci ci-place test-check-floorplan

model-tests:
	$(PYTHON) tests/model/test_model.py
	$(PYTHON) tests/review/check_review.py --self-test

signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Hand-off views of the final layout
VIEWS_RESULTS := $(CURDIR)/build/flow/results/asap7/pasilla_chz/eco3
VIEWS_OUT := $(CURDIR)/build/views

views: eco
	$(MAKE) --no-print-directory write-views

# Write the views from VIEWS_RESULTS without running the flow
write-views:
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    PROJECT_DIR=$(CURDIR) VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      openroad -no_init -no_splash -exit -threads 4 flow/views.tcl || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  PROJECT_DIR=$(CURDIR) VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_OUT=$(VIEWS_OUT) VIEWS_MODE=$$mode \
	    openroad -no_init -no_splash -exit -threads 4 scripts/mode_sdc.tcl || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/pasilla_chz.gds
	$(PYTHON) scripts/view_checksums.py $(VIEWS_OUT)
	@echo "views: $(VIEWS_OUT) holds GDS, LEF, Liberty (func and shift at SS, TT, FF), netlist, SPEF and SDC (func, shift)"

# Eight-instance trial top on the views, with its bad inputs
trial-top:
	tests/trial_top/run.sh $(VIEWS_OUT) build/trial-top

# Whole run from a clean checkout to GDS and the views, then sign-off (which
# compares the committed views with the ones just built) and the own checks
signoff: views
	status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/bench build/signoff
