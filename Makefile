# ---------------------------------------------------------------------------
# Makefile: model, bench, synthesis, layout, checks and sign-off
# ---------------------------------------------------------------------------
# Every target runs from the repository root. Results go under build/, which
# is never committed. `make test` is what continuous integration runs.

SHELL   := /bin/bash
SIGNOFF ?= signoff
CONFIG  := signoff/lmm_stepper.toml

.PHONY: all model model-test cases check-generated bench function coverage mutants test signoff

all: model-test bench synth

# ---------------------------------------------------------------------------
# Model, drift-weight table and test cases
# ---------------------------------------------------------------------------

model:
	$(MAKE) -C model all

model-test:
	$(MAKE) -C model test

cases:
	$(MAKE) -C model cases

check-generated:
	$(MAKE) -C model check-generated

# ---------------------------------------------------------------------------
# Bench, coverage and mutants through sign-off's function checks
# ---------------------------------------------------------------------------
# Each partial run writes to a folder of its own, since a run empties it.

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

coverage:
	$(SIGNOFF) run $(CONFIG) --only design,bench,coverage --out build/signoff/coverage

mutants:
	$(SIGNOFF) run $(CONFIG) --only design,bench,mutants --out build/signoff/mutants

# The landing's function checks in one run
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The same checks of the long-tenor derivative lmm_stepper_f60: its design
# file runs the bench on lmm_stepper_f60 with the derivative's cases.
CONFIG_F60 := signoff/lmm_stepper_f60.toml

.PHONY: bench-f60 coverage-f60 mutants-f60 function-f60

bench-f60:
	$(SIGNOFF) run $(CONFIG_F60) --only lock,design,bench --out build/signoff/bench_f60

coverage-f60:
	$(SIGNOFF) run $(CONFIG_F60) --only design,bench,coverage --out build/signoff/cov_f60

mutants-f60:
	$(SIGNOFF) run $(CONFIG_F60) --only design,bench,mutants --out build/signoff/mutants_f60

function-f60:
	$(SIGNOFF) run $(CONFIG_F60) --only lock,design,bench,coverage,mutants --out build/signoff/function_f60

# ---------------------------------------------------------------------------
# Unit testbenches
# ---------------------------------------------------------------------------

include tests/units/units.mk

# ---------------------------------------------------------------------------
# Synthesis, layout and own checks
# ---------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include flow/grade.mk
include flow/f60.mk
include tools/checks.mk
include flow/reports.mk
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

test:
	bash scripts/run_checks.sh

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Everything from the RTL to the signed-off GDS: release 1.2's layout
# rebuilt from its commit and checked by digest (the start of the frozen
# check), the part's synthesis and layout from scratch, the hand-off views,
# the sign-off command and the project's own checks on that layout (the
# hold from scan_en into apb_pclk among them), then the hand-off LEF against
# release 1.2's, rebuilt in release 1.2's own tree.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: release-1.2 vt
	$(MAKE) handoff
	$(SIGNOFF) run $(CONFIG) -j 4 $(SIGNOFF_ARGS)
	$(MAKE) power-split check-final layout-reports utilization xcheck scan-en-hold
	$(MAKE) scan-flush SCAN_STAGE=6_final
	$(MAKE) spare-report
	$(MAKE) release-1.2-lef
	$(MAKE) lef-compare LEF_A=$(RELEASE_1_2_LEF) LEF_ALLOW=OBS

# ---------------------------------------------------------------------------
# Whole sign-off of the 1,066.7 MHz grade
# ---------------------------------------------------------------------------
# Release 1.2 rebuilt from its commit and checked by digest (the start of
# the frozen check), the grade's synthesis and layout from scratch, its
# hand-off views, the sign-off command with the grade's configuration, and
# the project's own checks on the grade's layout, each writing to folders
# of the grade. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv under the grade's name.
CONFIG_1067 := signoff/lmm_stepper_1067.toml
# The layout check reads the routing layers from flow/config.mk, which the
# grade's configuration includes and does not change.
GRADE_1067_CHECKS = FLOW_SIGNOFF_RESULTS=$(GRADE_1067_FINAL) SDC_GRADE=1067 \
	FLOW_NETLIST=$(GRADE_1067_NETLIST) \
	REPORT_DIR=$(CURDIR)/build/reports/g1067 SPARE_DIR=$(CURDIR)/build/reports/g1067/spares \
	CHECKS_DIR=build/checks_1067 CHECK_FINAL_NAME=final_1067 XCHECK_NETLIST=$(GRADE_1067_NETLIST) \
	SIGNOFF_OUT=build/signoff/lmm_stepper_1067 POWER_SPLIT_LIMITS=signoff/lmm_stepper_1067.limits.toml \
	POWER_SPLIT_OUT=build/reports/g1067/power_split.txt

# An own check of the grade's layout: make grade-1067-TARGET runs TARGET
# (check-final, layout-reports, power-split, xcheck, spare-report, ...)
# with the grade's results, constraints and report folders.
grade-1067-%:
	$(MAKE) $(GRADE_1067_CHECKS) $*

# The own checks after the grade's sign-off
.PHONY: checks-1067
checks-1067:
	$(MAKE) grade-1067-power-split grade-1067-check-final grade-1067-layout-reports grade-1067-xcheck
	$(MAKE) grade-1067-scan-en-hold
	$(MAKE) grade-1067-scan-flush SCAN_STAGE=6_final
	$(MAKE) grade-1067-spare-report SPARE_DEF=$(GRADE_1067_FINAL)/6_final.def
	$(MAKE) release-1.2-lef
	$(MAKE) lef-compare-1067

.PHONY: signoff-1067
signoff-1067: release-1.2 vt-1067
	$(MAKE) handoff-1067
	$(SIGNOFF) run $(CONFIG_1067) -j 4 $(SIGNOFF_ARGS)
	$(MAKE) checks-1067
