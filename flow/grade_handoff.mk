# ---------------------------------------------------------------------------
# grade_handoff.mk: hand-off views of the grade lmm_stepper_1067
# ---------------------------------------------------------------------------
# Included from flow/grade.mk. The 1,066.7 MHz grade takes the 937.5 MHz
# part's place in the array, so its views keep the cell, module and
# library names lmm_stepper; the files are named lmm_stepper_1067 so that
# a copied file still names its grade. The views are made by the rules of
# flow/handoff.mk, run with the grade's folders, file stem, SDC grade and
# core period. The layout is the grade's Vt-recovered final stage, or the
# folder that HANDOFF_RESULTS names on the command line or in the
# environment.

GRADE_1067_HANDOFF_DEFAULT  = $(FLOW_WORK)/results/asap7/lmm_stepper/g1067_vt
GRADE_1067_HANDOFF_RESULTS  = $(if $(filter command environment%,$(origin HANDOFF_RESULTS)),$(HANDOFF_RESULTS),$(GRADE_1067_HANDOFF_DEFAULT))
GRADE_1067_HANDOFF_DIR     ?= build/handoff_1067
GRADE_1067_HANDOFF_WORK    ?= build/handoff_work_1067
GRADE_1067_HANDOFF_NAME    := lmm_stepper_1067

# The grade's views set sdc_grade 1067, and its functional core period is
# 937.5 ps.
GRADE_1067_HANDOFF_MAKE = $(MAKE) --no-print-directory \
	HANDOFF_RESULTS=$(GRADE_1067_HANDOFF_RESULTS) \
	HANDOFF_DIR=$(GRADE_1067_HANDOFF_DIR) \
	HANDOFF_WORK=$(GRADE_1067_HANDOFF_WORK) \
	HANDOFF_NAME=$(GRADE_1067_HANDOFF_NAME) \
	HANDOFF_SDC_GRADE=1067 \
	HANDOFF_CORE_PERIOD=937.5 \
	HANDOFF_REPORT_DIR=$(GRADE_1067_HANDOFF_WORK)/reports

.PHONY: handoff-1067
handoff-1067:
	$(GRADE_1067_HANDOFF_MAKE) handoff

# ---------------------------------------------------------------------------
# LEF against release 1.2's
# ---------------------------------------------------------------------------
# The grade keeps the 937.5 MHz part's outline, pins and pin order. Its LEF
# is compared with release 1.2's hand-off LEF, which make release-1.2-lef
# makes in release 1.2's own tree from its rebuilt, digest-checked layout.
# Every difference is printed. A difference of a pin, of a macro statement
# or a macro in one file only fails the target. The obstructions follow the
# grade's own routing, so their differences are printed as allowed (OBS).
GRADE_1067_LEF             = $(GRADE_1067_HANDOFF_DIR)/$(GRADE_1067_HANDOFF_NAME).lef
GRADE_1067_REFERENCE_LEF  ?= $(RELEASE_1_2_LEF)
GRADE_1067_LEF_ALLOW      ?= OBS
GRADE_1067_LEF_COMPARE_DIR ?= $(CURDIR)/build/reports/lef_compare_1067

.PHONY: lef-compare-1067
lef-compare-1067: $(GRADE_1067_REFERENCE_LEF)
	@test -n "$(PYTHON_EXE)" || { echo "lef-compare-1067: PYTHON_EXE, a Python with the layout module, is not set"; exit 1; }
	$(GRADE_1067_HANDOFF_MAKE) $(GRADE_1067_LEF)
	mkdir -p $(GRADE_1067_LEF_COMPARE_DIR)
	$(PYTHON_EXE) scripts/lef_compare.py $(foreach kind,$(GRADE_1067_LEF_ALLOW),--allow $(kind)) \
	    $(abspath $(GRADE_1067_REFERENCE_LEF)) $(abspath $(GRADE_1067_LEF)) \
	    > $(GRADE_1067_LEF_COMPARE_DIR)/lef_compare.txt 2>&1; status=$$?; \
	cat $(GRADE_1067_LEF_COMPARE_DIR)/lef_compare.txt; test $$status -eq 0
