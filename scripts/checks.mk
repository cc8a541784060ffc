# Pasilla-CHZ own checks

SHELL := /bin/bash

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_MAKEFILE := $(CHECKS_PROJECT)/scripts/checks.mk
CHECKS_RESULTS ?= $(CHECKS_PROJECT)/build/flow/results/asap7/pasilla_chz/eco3
CHECKS_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_DESIGN ?= $(CHECKS_ODB)
CHECKS_CHAINS ?= $(wildcard $(CHECKS_RESULTS)/scan_chains.txt)
CHECKS_SPEF ?= $(wildcard $(CHECKS_RESULTS)/6_final.spef)
CHECKS_TREE_ODB ?= $(CHECKS_ODB)
CHECKS_BUILD ?= $(CHECKS_PROJECT)/build/checks
CHECKS_THREADS ?= 3
CHECKS_ACTIVITY ?= $(CHECKS_PROJECT)/build/signoff/pasilla_chz/activity/activity.tcl
CHECKS_POWER_WORK ?= $(CHECKS_BUILD)/power_table
CHECKS_POWER_LABEL ?= workload
CHECKS_POWER_WINDOW ?= $(CHECKS_PROJECT)/signoff/pasilla_chz.toml
CHECKS_POWER_COMPARE ?=
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_EXPECT = $(CHECKS_PROJECT)/tests/checks/expect_failure.sh
CHECKS_CASES = $(CHECKS_PROJECT)/tests/cases
CHECKS_TEST_BUILD = $(CHECKS_BUILD)/tests

CHECKS_LIST = check-scan-shift check-scan-enable check-reset check-history-area check-history-read-slack \
              check-slvt-share check-outline check-clock-slew check-macro-clock
CHECKS_TESTS = test-scan-shift test-scan-enable test-reset test-history-area test-history-read-slack \
               test-slvt-share test-outline test-clock-slew test-macro-clock

.PHONY: own-checks test-own-checks clock-tree-fixture power-table test-power-table tree-power $(CHECKS_LIST) $(CHECKS_TESTS)

# Run a check with its log
# A tool that stops without a verdict still fails the target.
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(2) 2>&1 | tee $(CHECKS_BUILD)/$(1).log || { echo "$(1): FAIL (exit status $$?, log $(CHECKS_BUILD)/$(1).log)"; exit 1; }
endef

# Run every check, then fail if one failed
own-checks:
	@failed=""; \
	for target in $(CHECKS_LIST); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

check-scan-shift:
	$(call run_check,scan_shift,$(PYTHON) $(CHECKS_PROJECT)/scripts/scan_shift.py $(CHECKS_DESIGN) \
	  $(if $(CHECKS_CHAINS),--chains $(CHECKS_CHAINS)) --work $(CHECKS_BUILD)/scan --threads $(CHECKS_THREADS))

# Scan enable paths: every pin that scan_en reaches is timed, setup at SS and
# hold at FF, in some sign-off mode, with no negative slack. Without
# CHECKS_SPEF, CHECKS_PARASITICS = placement times a placed database with
# ideal clocks.
check-scan-enable:
	$(call run_check,scan_enable,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_PARASITICS=$(CHECKS_PARASITICS) \
	  CHECK_WORK=$(CHECKS_BUILD)/scan_enable CHECK_THREADS=$(CHECKS_THREADS) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/scan_enable.tcl)

check-reset:
	$(call run_check,reset_check,$(PYTHON) $(CHECKS_PROJECT)/scripts/reset_check.py --work $(CHECKS_BUILD)/reset)

check-history-area:
	$(call run_check,history_area,CHECK_ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/history_area.tcl)

check-history-read-slack:
	$(call run_check,history_read_slack,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/history_read_slack.tcl)

check-slvt-share:
	$(call run_check,slvt_share,CHECK_ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/slvt_share.tcl)

check-outline:
	$(call run_check,outline,CHECK_ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/outline.tcl)

check-clock-slew:
	$(call run_check,clock_slew,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_WORK=$(CHECKS_BUILD)/clock_slew \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_slew.tcl)

check-macro-clock:
	$(call run_check,macro_clock,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/macro_clock.tcl)

# Clock-net spacing against the tree's non-default rule
# The ECO's routing loses the rule or its tapers, so the nets and tapers of
# the base layout apply (CHECKS_RULE_ODB).
CHECKS_RULE_ODB ?= $(dir $(CHECKS_RESULTS))base/6_final.odb
.PHONY: check-clock-spacing test-clock-spacing
check-clock-spacing:
	$(call run_check,clock_spacing,CHECK_ODB=$(CHECKS_ODB) CHECK_RULE_ODB=$(CHECKS_RULE_ODB) CHECK_WORK=$(CHECKS_BUILD)/clock_spacing \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_spacing.tcl)

# Clock insertion delay, skew and port registers by corner
# CHECKS_PARASITICS = placement or global_route measures a database without
# an extraction; left empty, the report reads CHECKS_SPEF where one is set.
# The report also judges skew and insertion delay at CHECKS_LIMIT_CORNER,
# so it fails where they are over the limits. CHECKS_CORNERS left empty
# measures SS, FF and TT.
CHECKS_PARASITICS ?=
CHECKS_CORNERS ?=
CHECKS_SKEW_LIMIT ?= 50
CHECKS_INSERTION_LIMIT ?= 340
CHECKS_LIMIT_CORNER ?= SS
CHECKS_TREE_LIMITS = CHECK_SKEW_LIMIT=$(CHECKS_SKEW_LIMIT) CHECK_INSERTION_LIMIT=$(CHECKS_INSERTION_LIMIT) \
                     CHECK_LIMIT_CORNER=$(CHECKS_LIMIT_CORNER)
.PHONY: clock-tree-report clock-tree-levels
clock-tree-report:
	$(call run_check,clock_tree,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_PARASITICS=$(CHECKS_PARASITICS) \
	  CHECK_CORNERS="$(CHECKS_CORNERS)" $(CHECKS_TREE_LIMITS) \
	  CHECK_WORK=$(CHECKS_BUILD)/clock_tree CHECK_THREADS=$(CHECKS_THREADS) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_tree_report.tcl)

# Clock tree by level, gated subtrees, delay buffers and root nets
# CHECKS_CORNERS is SS when left empty; CHECKS_PATH_COUNT sets how many of
# the earliest and the latest registers get their tree paths.
CHECKS_PATH_COUNT ?= 20
clock-tree-levels:
	$(call run_check,clock_tree_levels,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_PARASITICS=$(CHECKS_PARASITICS) \
	  CHECK_CORNERS="$(CHECKS_CORNERS)" CHECK_PATH_COUNT=$(CHECKS_PATH_COUNT) \
	  CHECK_WORK=$(CHECKS_BUILD)/clock_tree_levels CHECK_THREADS=$(CHECKS_THREADS) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_tree_levels.tcl)

# Clock skew and insertion delay against the designed tree's targets
# The limits hold on the final extraction, so the check fails without
# CHECKS_SPEF unless CHECKS_PARASITICS names an estimate. It is not among
# the own checks: the designed tree is deferred, and the tree builder's
# tree of release 1.1's flow misses the skew limit.
check-clock-tree:
	$(call run_check,check_clock_tree,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_PARASITICS=$(or $(CHECKS_PARASITICS),spef) \
	  CHECK_CORNERS="$(CHECKS_CORNERS)" $(CHECKS_TREE_LIMITS) \
	  CHECK_WORK=$(CHECKS_BUILD)/check_clock_tree CHECK_THREADS=$(CHECKS_THREADS) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_tree_report.tcl)

# Run the late-branch case at the limit corner only
test-clock-tree:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_TREE_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_PARASITICS=$(CHECKS_PARASITICS) \
	  CHECK_CASE=$(CHECKS_CASES)/clock_tree_late_branch.tcl CHECK_CORNERS=$(CHECKS_LIMIT_CORNER) $(CHECKS_TREE_LIMITS) \
	  CHECK_WORK=$(CHECKS_TEST_BUILD)/clock_tree CHECK_THREADS=$(CHECKS_THREADS) $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/clock_tree_late_branch.tcl $(CHECKS_TEST_BUILD)/clock_tree_late_branch.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_tree_report.tcl

# Run every check on its bad input, each of which must fail
test-own-checks:
	@failed=""; \
	for target in $(CHECKS_TESTS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "test-own-checks: PASS"

# The constraints before the shift mode left scan_en free
test-scan-enable:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_PARASITICS=$(CHECKS_PARASITICS) \
	  CHECK_SDC=$(CHECKS_CASES)/scan_en_held.sdc CHECK_WORK=$(CHECKS_TEST_BUILD)/scan_enable CHECK_THREADS=$(CHECKS_THREADS) \
	  $(CHECKS_EXPECT) $(CHECKS_CASES)/scan_en_held.sdc $(CHECKS_TEST_BUILD)/scan_en_held.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/scan_enable.tcl

test-scan-shift:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_CASE=$(CHECKS_CASES)/scan_si_rewired.tcl CHECK_NETLIST=$(CHECKS_TEST_BUILD)/scan_si_rewired.v \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/tests/checks/case_netlist.tcl > $(CHECKS_TEST_BUILD)/scan_si_rewired_netlist.log 2>&1
	@grep '^case:' $(CHECKS_TEST_BUILD)/scan_si_rewired_netlist.log
	$(CHECKS_EXPECT) $(CHECKS_CASES)/scan_si_rewired.tcl $(CHECKS_TEST_BUILD)/scan_si_rewired.log \
	  $(PYTHON) $(CHECKS_PROJECT)/scripts/scan_shift.py $(CHECKS_TEST_BUILD)/scan_si_rewired.v \
	  $(if $(CHECKS_CHAINS),--chains $(CHECKS_CHAINS)) --work $(CHECKS_TEST_BUILD)/scan --threads $(CHECKS_THREADS)

# Patch a copy of the RTL, never the RTL itself
test-reset:
	rm -rf $(CHECKS_TEST_BUILD)/reset_rtl
	mkdir -p $(CHECKS_TEST_BUILD)/reset_rtl
	cp -r $(CHECKS_PROJECT)/rtl $(CHECKS_TEST_BUILD)/reset_rtl/
	patch -p1 -d $(CHECKS_TEST_BUILD)/reset_rtl < $(CHECKS_PROJECT)/tests/checks/reset_gate_without_reset.patch
	$(CHECKS_EXPECT) $(CHECKS_PROJECT)/tests/checks/reset_gate_without_reset.patch $(CHECKS_TEST_BUILD)/reset_gate_without_reset.log \
	  $(PYTHON) $(CHECKS_PROJECT)/scripts/reset_check.py --rtl $(CHECKS_TEST_BUILD)/reset_rtl/rtl --work $(CHECKS_TEST_BUILD)/reset

test-history-area:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_CASE=$(CHECKS_CASES)/history_area_fourfold.tcl $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/history_area_fourfold.tcl $(CHECKS_TEST_BUILD)/history_area_fourfold.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/history_area.tcl

test-history-read-slack:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(CHECKS_CASES)/history_read_uncertainty.sdc $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/history_read_uncertainty.sdc $(CHECKS_TEST_BUILD)/history_read_uncertainty.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/history_read_slack.tcl

test-slvt-share:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_CASE=$(CHECKS_CASES)/slvt_all_swapped.tcl $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/slvt_all_swapped.tcl $(CHECKS_TEST_BUILD)/slvt_all_swapped.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/slvt_share.tcl

test-outline:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_CASE=$(CHECKS_CASES)/outline_turned.tcl $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/outline_turned.tcl $(CHECKS_TEST_BUILD)/outline_turned.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/outline.tcl

# The slew case needs a database with a clock tree
test-clock-slew:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_TREE_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(CHECKS_CASES)/clock_slew_limit.sdc CHECK_WORK=$(CHECKS_TEST_BUILD)/clock_slew \
	  $(CHECKS_EXPECT) $(CHECKS_CASES)/clock_slew_limit.sdc $(CHECKS_TEST_BUILD)/clock_slew_limit.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_slew.tcl
	CHECK_ODB=$(CHECKS_TREE_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(CHECKS_CASES)/clock_slew_unlimited.sdc CHECK_WORK=$(CHECKS_TEST_BUILD)/clock_slew \
	  $(CHECKS_EXPECT) $(CHECKS_CASES)/clock_slew_unlimited.sdc $(CHECKS_TEST_BUILD)/clock_slew_unlimited.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_slew.tcl

# Build a plain clock tree on a placed database for the slew case
clock-tree-fixture:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_FIXTURE=$(CHECKS_TEST_BUILD)/clock_tree_fixture.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/tests/checks/clock_tree_fixture.tcl > $(CHECKS_TEST_BUILD)/clock_tree_fixture.log 2>&1

test-macro-clock:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CASE=$(CHECKS_CASES)/macro_clock_on_leaf.tcl $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/macro_clock_on_leaf.tcl $(CHECKS_TEST_BUILD)/macro_clock_on_leaf.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/macro_clock.tcl
	CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CASE=$(CHECKS_CASES)/macro_clock_gate_fed_late.tcl $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/macro_clock_gate_fed_late.tcl $(CHECKS_TEST_BUILD)/macro_clock_gate_fed_late.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/macro_clock.tcl

# The spacing cases run on the base layout, which passes
test-clock-spacing:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_RULE_ODB) CHECK_CASE=$(CHECKS_CASES)/clock_spacing_wire_moved.tcl $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/clock_spacing_wire_moved.tcl $(CHECKS_TEST_BUILD)/clock_spacing_wire_moved.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_spacing.tcl
	CHECK_ODB=$(CHECKS_RULE_ODB) CHECK_CASE=$(CHECKS_CASES)/clock_spacing_rule_shrunk.tcl $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/clock_spacing_rule_shrunk.tcl $(CHECKS_TEST_BUILD)/clock_spacing_rule_shrunk.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/clock_spacing.tcl

# Power by unit, class and clock gate at TT with sign-off's workload activity
# CHECKS_POWER_COMPARE names the work folder of an earlier table whose
# totals go beside these. CHECKS_POWER_WINDOW gives the cycle count of
# sign-off's power window; leave it empty for an activity over another span.
power-table:
	$(call run_check,power_table_measure,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_PARASITICS=$(CHECKS_PARASITICS) CHECK_ACTIVITY=$(CHECKS_ACTIVITY) \
	  CHECK_WORK=$(CHECKS_POWER_WORK) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/power_table.tcl)
	$(call run_check,power_table,$(PYTHON) $(CHECKS_PROJECT)/scripts/power_table.py --work $(CHECKS_POWER_WORK) \
	  --limits $(CHECKS_PROJECT)/signoff/pasilla_chz.limits.toml $(if $(CHECKS_POWER_WINDOW),--window $(CHECKS_POWER_WINDOW)) \
	  --label $(CHECKS_POWER_LABEL) $(if $(CHECKS_POWER_COMPARE),--compare $(CHECKS_POWER_COMPARE)))

# Power of the clock tree's cells at TT with the activity of another netlist
# CHECKS_PARASITICS = placement gives a dry run on a database before global
# routing. CHECKS_TREE_POWER_COMPARE names the work folder of a power table
# of the same database, parasitics and activity, whose rows C4 and C5 the
# figures must match.
CHECKS_TREE_POWER_WORK ?= $(CHECKS_BUILD)/tree_power
CHECKS_TREE_POWER_COMPARE ?=
tree-power:
	$(call run_check,tree_power,CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_PARASITICS=$(CHECKS_PARASITICS) CHECK_ACTIVITY=$(CHECKS_ACTIVITY) \
	  CHECK_COMPARE=$(CHECKS_TREE_POWER_COMPARE) CHECK_WORK=$(CHECKS_TREE_POWER_WORK) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/tree_power.tcl)

test-power-table:
	@mkdir -p $(CHECKS_TEST_BUILD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_ACTIVITY=$(CHECKS_CASES)/power_table_truncated.tcl \
	  CHECK_WORK=$(CHECKS_TEST_BUILD)/power_table $(CHECKS_EXPECT) \
	  $(CHECKS_CASES)/power_table_truncated.tcl $(CHECKS_TEST_BUILD)/power_table_truncated.log \
	  $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/power_table.tcl
