# ---------------------------------------------------------------------------
# reports.mk: own layout reports on a stage's DEF
# ---------------------------------------------------------------------------
# Vt mix, clock gating, clock tree at both corners and hold cells of one
# stage of the flow's results, written to build/reports/STAGE/, and the
# spare cells of a layout, written to build/reports/spares/. The final
# stage is the signed-off one, after the ECO. The DEF is
# read as the flow left it: these targets never run the flow. The final
# stage is timed with its SPEF, earlier ones with placement estimates.

REPORT_STAGE   ?= 6_final
REPORT_RESULTS ?= $(if $(filter 6_final,$(REPORT_STAGE)),$(FLOW_SIGNOFF_RESULTS),$(FLOW_RESULTS))
REPORT_DIR     ?= $(CURDIR)/build/reports/$(REPORT_STAGE)
REPORT_DEF     := $(REPORT_RESULTS)/$(REPORT_STAGE).def
REPORT_SPEF    := $(if $(filter 6_final,$(REPORT_STAGE)),$(REPORT_RESULTS)/6_final.spef)
REPORT_CORNERS := SS FF

# A report passes only when its script ran to its end and counted no failure.
report_run = mkdir -p $(REPORT_DIR); \
	LAYOUT_DEF=$(REPORT_DEF) LAYOUT_SDC=$(CURDIR)/$(FLOW_SDC) LAYOUT_SPEF=$(REPORT_SPEF) $(3) \
	  $(FLOW_VIEW) -threads 4 scripts/$(1).tcl > $(REPORT_DIR)/$(2).txt 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error|\[ERROR|  |[0-9]+ failed)' $(REPORT_DIR)/$(2).txt; \
	test $$status -eq 0 && grep -q '^0 failed' $(REPORT_DIR)/$(2).txt

.PHONY: vt-mix clock-gating clock-report hold-cells clock-paths layout-reports sram-gate-timing
vt-mix:
	$(call report_run,vt_mix,vt_mix)

clock-gating:
	$(call report_run,clock_gating,clock_gating)

# One session a corner; both run before the target fails
clock-report:
	failed=0; \
	$(foreach corner,$(REPORT_CORNERS),{ $(call report_run,clock_report,clock_report_$(corner),REPORT_CORNER=$(corner)); } || failed=1;) \
	test $$failed -eq 0

hold-cells:
	$(call report_run,hold_cells,hold_cells)

# The SRAM clock gates' enables in the functional mode: setup at SS, hold
# at FF, one session a corner (lmm_stepper_f60; fails where no gate is found)
sram-gate-timing:
	failed=0; \
	$(foreach corner,SS FF,{ $(call report_run,sram_gate_timing,sram_gate_timing_$(corner),REPORT_CORNER=$(corner) SDC_MODE=func); } || failed=1;) \
	test $$failed -eq 0

# Hold from scan_en into the apb_pclk registers and clock gates at FF, in
# the two modes in which scan_en is free: shift and the flow's mode
.PHONY: scan-en-hold
scan-en-hold:
	failed=0; \
	$(foreach mode,shift flow,{ $(call report_run,scan_en_hold,scan_en_hold_$(mode),REPORT_CORNER=FF SDC_MODE=$(mode)); } || failed=1;) \
	test $$failed -eq 0

# The tree's path to each SRAM clock pin and its early nodes by region, at
# FF, where the SRAM advance floor binds
clock-paths:
	$(call report_run,clock_paths,clock_paths_FF,REPORT_CORNER=FF)

layout-reports: vt-mix clock-gating clock-report hold-cells

# Split of the sign-off's power figure: the macros' Liberty power, the
# specification's macro power that the limits add, clock, registers, logic
# and leakage. Reads the whole sign-off's output folder.
SIGNOFF_OUT        ?= build/signoff/lmm_stepper
POWER_SPLIT_LIMITS ?= signoff/lmm_stepper.limits.toml
POWER_SPLIT_OUT    ?= build/reports/power_split.txt

.PHONY: power-split
power-split:
	mkdir -p $(dir $(POWER_SPLIT_OUT))
	tclsh scripts/power_split.tcl $(SIGNOFF_OUT) $(POWER_SPLIT_LIMITS) | tee $(POWER_SPLIT_OUT); \
	test $${PIPESTATUS[0]} -eq 0

# Spare-cell clusters of a layout: count, area, kinds, reach from the
# registers, ties and the flops' clocks; after a change in metal alone, the
# spares used by cluster, those left by kind and cluster, and the reach to a
# free spare of each kind. SPARE_DEF names the DEF, by default that of
# REPORT_STAGE.
SPARE_DEF ?= $(REPORT_DEF)
SPARE_DIR ?= $(CURDIR)/build/reports/spares

.PHONY: spare-report
spare-report:
	mkdir -p $(SPARE_DIR)
	LAYOUT_DEF=$(abspath $(SPARE_DEF)) LAYOUT_BARRED_CELLS='$(FLOW_BARRED_CELLS)' \
	  $(FLOW_VIEW) -threads 4 scripts/spare_report.tcl > $(SPARE_DIR)/spare_report.txt 2>&1; status=$$?; \
	grep -E '^(Spare|PASS|FAIL|Error|\[ERROR|  |[0-9]+ failed)' $(SPARE_DIR)/spare_report.txt; \
	test $$status -eq 0 && grep -q '^0 failed' $(SPARE_DIR)/spare_report.txt

# Layer-by-layer difference of two GDS files of the block, flattened: merged
# polygons and labels in A only and in B only, and the layers that differ.
# By default release 1.1's final GDS against the signed-off one. A layer
# named in GDS_EXPECT_SAME that differs fails the target. A change in metal
# alone keeps GDS_FIXED_LAYERS: the front end, V0, the implant and Vt
# layers, the cell boundary and die area, and the power layers above the
# signal layers (V7, M8, V8, M9).
GDS_A           ?= $(RELEASE_1_1_START)/6_final.gds
GDS_B           ?= $(FLOW_SIGNOFF_RESULTS)/6_final.gds
GDS_EXPECT_SAME ?=
GDS_FIXED_LAYERS := well fin GATE GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY DIEAREA V7 M8 V8 M9
GDS_COMPARE_DIR := $(CURDIR)/build/reports/gds_compare
GDS_PYTHON      ?= $(PYTHON_EXE)

.PHONY: gds-compare
gds-compare:
	@test -n "$(GDS_PYTHON)" || { echo "gds-compare: PYTHON_EXE, a Python with the layout module, is not set"; exit 1; }
	mkdir -p $(GDS_COMPARE_DIR)
	$(GDS_PYTHON) scripts/gds_compare.py $(abspath $(GDS_A)) $(abspath $(GDS_B)) --threads 4 \
	  $(if $(strip $(GDS_EXPECT_SAME)),--expect-same '$(strip $(GDS_EXPECT_SAME))') \
	  > $(GDS_COMPARE_DIR)/gds_compare.txt 2>&1; status=$$?; \
	cat $(GDS_COMPARE_DIR)/gds_compare.txt; test $$status -eq 0
