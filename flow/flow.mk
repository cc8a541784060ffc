# Pasilla-CHZ flow targets

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/pasilla_chz/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/pasilla_chz/base
FLOW_CORES ?= 8

# Keep DFFHQx4 out of synthesis
# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Date the inputs by content
# Each flow target first gives unchanged inputs their recorded dates, so a
# fresh checkout reruns only the stages whose inputs changed.
FLOW_INPUT_DATES = $(FLOW_PROJECT)/flow/input_dates.sh $(FLOW_BUILD)/input_dates.txt

ORFS = $(MAKE) --no-print-directory -C $(FLOW_PROJECT) --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-finish
.PHONY: ci-place check-floorplan test-check-floorplan

flow-synth:
	$(FLOW_INPUT_DATES)
	$(ORFS) synth

flow-floorplan:
	$(FLOW_INPUT_DATES)
	$(ORFS) floorplan

flow-place:
	$(FLOW_INPUT_DATES)
	$(ORFS) place

flow-cts:
	$(FLOW_INPUT_DATES)
	$(ORFS) cts

flow-grt:
	$(FLOW_INPUT_DATES)
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

flow-route:
	$(FLOW_INPUT_DATES)
	$(ORFS) route

flow-finish:
	$(FLOW_INPUT_DATES)
	$(ORFS) finish

# Run the CI part through global placement
ci-place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	cd $(FLOW_PROJECT) && signoff run signoff/pasilla_chz.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(FLOW_BUILD)/signoff_early
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Check the legal placement
check-floorplan:
	$(ORFS) place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_LEGAL=1 $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_placed

# Expect the floorplan check to fail on each damaged case
# The second line of each case names the failure it must produce.
test-check-floorplan:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	@for case in $(FLOW_PROJECT)/tests/cases/floorplan_*.tcl; do \
	  stem=test_$$(basename $$case .tcl); \
	  expected=$$(sed -n '2s/^# Expected: //p' $$case); \
	  echo "test-check-floorplan: $$(basename $$case) expects '$$expected'"; \
	  if CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_CASE=$$case $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$$stem > /dev/null 2>&1; then \
	    echo "test-check-floorplan: $$(basename $$case) passed the check"; exit 1; \
	  fi; \
	  if ! grep -q -F "FAIL: $$expected" $(FLOW_LOGS)/$$stem.log; then \
	    echo "test-check-floorplan: $$(basename $$case) failed without '$$expected'"; exit 1; \
	  fi; \
	  echo "test-check-floorplan: $$(basename $$case) failed as expected"; \
	done

# Expect the tree stage's clock-pin check to stop on a pin left on no net,
# and its repair to put flop and clock-gate pins back on the tree
# (flow/clock_pins.tcl, tests/flow/clock_pins_test.tcl)
CLOCK_PINS_ODB ?= $(FLOW_RESULTS)/4_cts.odb
.PHONY: test-clock-pins
test-clock-pins:
	CLOCK_PINS_ODB=$(CLOCK_PINS_ODB) CLOCK_PINS_CASE=$(FLOW_PROJECT)/tests/cases/clock_pin_unconnected.tcl \
	  openroad -no_init -no_splash -exit -threads 4 $(FLOW_PROJECT)/tests/flow/clock_pins_test.tcl

# Timing and slew ECO on the routed database
# The ECO variant starts from the base run's routed database and its final
# report's extraction, and ends with the flow's own fill, final report and
# GDS steps.
FLOW_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/pasilla_chz/eco
.PHONY: flow-eco
flow-eco:
	$(FLOW_INPUT_DATES)
	$(MAKE) --no-print-directory -C $(FLOW_PROJECT) $(FLOW_ECO3_RESULTS)/6_final.gds

# Scripts that every ECO round reads
FLOW_ECO_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/,eco_lib.tcl parasitics.tcl layer_rc.tcl final_report_pre.tcl \
	final_report_cut.tcl cut_resistance.tcl clock_walk.tcl)

$(FLOW_ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/6_final.spef $(FLOW_PROJECT)/flow/eco.tcl $(FLOW_PROJECT)/flow/eco_clock.tcl $(FLOW_ECO_SCRIPTS)
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_ECO_RESULTS)/1_2_yosys.v
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_ECO_RESULTS)/scan_chains.txt
	ECO_SOURCE=$(FLOW_RESULTS)/5_route.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  ECO_SDC=$(FLOW_PROJECT)/constraints/pasilla_chz.sdc \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Later ECO rounds, each in a variant of its own
# A round extracts the previous round's routed database with the cut
# resistances, repairs on that extraction and reroutes its own changes and
# the nets near the previous round's last markers (flow/eco2.tcl).
# Arguments: variant, previous variant, the previous round's marker report,
# extraction log, round log.
define eco_round
$$(FLOW_BUILD)/results/asap7/pasilla_chz/$(1)/5_4_eco.spef: $$(FLOW_BUILD)/results/asap7/pasilla_chz/$(2)/5_route.odb \
	$$(FLOW_PROJECT)/flow/extract_cut.tcl $$(FLOW_PROJECT)/flow/cut_resistance.tcl
	mkdir -p $$(dir $$@)
	EXTRACT_ODB=$$< EXTRACT_SPEF=$$@ \
	  $$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(FLOW_PROJECT)/flow/extract_cut.tcl RUN_LOG_NAME_STEM=$(4)

$$(FLOW_BUILD)/results/asap7/pasilla_chz/$(1)/5_route.odb: $$(FLOW_BUILD)/results/asap7/pasilla_chz/$(1)/5_4_eco.spef \
	$$(FLOW_PROJECT)/flow/eco2.tcl $$(FLOW_PROJECT)/flow/eco_clock.tcl $$(FLOW_PROJECT)/flow/eco_wire.tcl $$(FLOW_ECO_SCRIPTS)
	cp $$(FLOW_BUILD)/results/asap7/pasilla_chz/$(2)/5_route.sdc $$(dir $$@)5_route.sdc
	cp $$(FLOW_BUILD)/results/asap7/pasilla_chz/$(2)/1_2_yosys.v $$(dir $$@)1_2_yosys.v
	cp $$(FLOW_BUILD)/results/asap7/pasilla_chz/$(2)/scan_chains.txt $$(dir $$@)scan_chains.txt
	ECO2_SOURCE=$$(FLOW_BUILD)/results/asap7/pasilla_chz/$(2)/5_route.odb ECO2_SPEF=$$< \
	  ECO2_MARKERS=$$(FLOW_BUILD)/reports/asap7/pasilla_chz/$(2)/$(3) \
	  ECO_SDC=$$(FLOW_PROJECT)/constraints/pasilla_chz.sdc \
	  $$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(FLOW_PROJECT)/flow/eco2.tcl RUN_LOG_NAME_STEM=$(5)
endef

# Second round (variant eco2), on the first round's layout
FLOW_ECO2_RESULTS = $(FLOW_BUILD)/results/asap7/pasilla_chz/eco2
$(eval $(call eco_round,eco2,eco,5_4_eco_drc.rpt,5_4_eco_extract,5_5_eco2))

# Third round (variant eco3)
# The second round's routing around the first round's markers moves many
# nets after its repair: in run fold-220 it rerouted 2,381 and the final
# report and sign-off then read setup -14.2 ps at SS on 4 endpoints, where its
# repair had estimated +7.2 ps. The third round repairs again on the second
# round's layout. With the second round's routing clean it reroutes only the
# nets that its own repair changes, and more only around markers that those
# leave. Its final layout is the one that is signed off.
FLOW_ECO3_RESULTS = $(FLOW_BUILD)/results/asap7/pasilla_chz/eco3
$(eval $(call eco_round,eco3,eco2,5_5_eco2_drc.rpt,5_5_eco2_extract,5_6_eco3))

$(FLOW_ECO3_RESULTS)/6_final.gds: $(FLOW_ECO3_RESULTS)/5_route.odb $(addprefix $(FLOW_PROJECT)/flow/,final_report_pre.tcl \
	final_report_cut.tcl cut_resistance.tcl)
	$(ORFS) FLOW_VARIANT=eco3 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Expect the ECO to stop before routing when its limit is below its size
# The same repair on the same routed database changed 289 nets of sbox-220
# against a limit of 862; at 0.1% of the signal nets it must stop with
# FLW-0954 and write no database. ECO_BASE_RESULTS names another run's
# results to try it on.
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
.PHONY: test-eco-limit
test-eco-limit:
	rm -rf $(FLOW_BUILD)/results/asap7/pasilla_chz/eco-limit
	@if ECO_REROUTE_PERCENT=0.1 ECO_SOURCE=$(ECO_BASE_RESULTS)/5_route.odb ECO_SPEF=$(ECO_BASE_RESULTS)/6_final.spef \
	  ECO_SDC=$(FLOW_PROJECT)/constraints/pasilla_chz.sdc \
	  $(ORFS) FLOW_VARIANT=eco-limit run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_limit > /dev/null 2>&1; then \
	  echo "test-eco-limit: the ECO went past its limit"; exit 1; \
	fi
	@grep -q "FLW-0954" $(FLOW_BUILD)/logs/asap7/pasilla_chz/eco-limit/5_4_eco_limit.log || \
	  { echo "test-eco-limit: the ECO failed without FLW-0954"; exit 1; }
	@test ! -e $(FLOW_BUILD)/results/asap7/pasilla_chz/eco-limit/5_route.odb || \
	  { echo "test-eco-limit: the ECO wrote a database"; exit 1; }
	@echo "test-eco-limit: the ECO stopped before routing, as expected"

# Expect the second round to stop when its round limit is reached
# At ECO2_MAX_ROUNDS=0 the round must stop with FLW-0972 before its first
# routing, with the first round's markers left, and write no database.
# ECO2_BASE_RESULTS and ECO2_BASE_REPORTS name another run's first round and
# extraction to try it on.
ECO2_BASE_RESULTS ?= $(FLOW_BUILD)/results/asap7/pasilla_chz
ECO2_BASE_REPORTS ?= $(FLOW_BUILD)/reports/asap7/pasilla_chz
.PHONY: test-eco2-limit
test-eco2-limit:
	rm -rf $(FLOW_BUILD)/results/asap7/pasilla_chz/eco2-limit $(FLOW_BUILD)/logs/asap7/pasilla_chz/eco2-limit
	@if ECO2_MAX_ROUNDS=0 ECO2_SOURCE=$(ECO2_BASE_RESULTS)/eco/5_route.odb ECO2_SPEF=$(ECO2_BASE_RESULTS)/eco2/5_4_eco.spef \
	  ECO2_MARKERS=$(ECO2_BASE_REPORTS)/eco/5_4_eco_drc.rpt ECO_SDC=$(FLOW_PROJECT)/constraints/pasilla_chz.sdc \
	  $(ORFS) FLOW_VARIANT=eco2-limit run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco2.tcl RUN_LOG_NAME_STEM=5_5_eco2_limit > /dev/null 2>&1; then \
	  echo "test-eco2-limit: the second round went past its round limit"; exit 1; \
	fi
	@grep -q "FLW-0972" $(FLOW_BUILD)/logs/asap7/pasilla_chz/eco2-limit/5_5_eco2_limit.log || \
	  { echo "test-eco2-limit: the second round failed without FLW-0972"; exit 1; }
	@test ! -e $(FLOW_BUILD)/results/asap7/pasilla_chz/eco2-limit/5_route.odb || \
	  { echo "test-eco2-limit: the second round wrote a database"; exit 1; }
	@grep "FLW-0972" $(FLOW_BUILD)/logs/asap7/pasilla_chz/eco2-limit/5_5_eco2_limit.log
	@echo "test-eco2-limit: the second round stopped at its round limit, as expected"
