# ---------------------------------------------------------------------------
# f60.mk: the long-tenor derivative lmm_stepper_f60, synthesis to layout
# ---------------------------------------------------------------------------
# Included by the top Makefile. The derivative is the top lmm_stepper_f60,
# the stepper with 60 forwards as instance u_stepper, synthesized at the
# 937.5 MHz part's period and laid out from scratch with flow/config_f60.mk
# in a work folder of its own, build/flow_f60. Its stages run as flow
# variants: f60 to the routed GDS, f60_eco for the repair on the routed
# database, f60_vt for the Vt recovery, whose final database is the
# derivative's signed-off layout.

F60_DESIGN      := lmm_stepper_f60
F60_DESIGN_FILE := designs/lmm_stepper_f60.json
F60_SYNTH_DIR   := build/synth_f60
F60_NETLIST     := $(F60_SYNTH_DIR)/$(F60_DESIGN).v
F60_CONFIG      := $(CURDIR)/flow/config_f60.mk
F60_WORK        := $(CURDIR)/build/flow_f60
F60_RESULTS     := $(F60_WORK)/results/asap7/$(F60_DESIGN)/f60
F60_FINAL       := $(F60_WORK)/results/asap7/$(F60_DESIGN)/f60_vt
F60_MACROS      := fakeram7_256x256 fakeregfile_128x64
F60_SIGNOFF     := signoff/lmm_stepper_f60.toml

# RTL of the design file, in compile order
F60_RTL_FILES    = $(shell tclsh scripts/design_files.tcl $(F60_DESIGN_FILE))

# ---------------------------------------------------------------------------
# Synthesis at 1,066.7 ps
# ---------------------------------------------------------------------------
# The synthesis script of the 937.5 MHz part with the derivative's top and
# macros; units are counted one level below the top's u_stepper.
.PHONY: synth-f60
synth-f60: $(F60_NETLIST)

$(F60_NETLIST): $(F60_DESIGN_FILE) $(F60_RTL_FILES) $(SYNTH_TCL) $(SDC_FILE) scripts/design_files.tcl
	mkdir -p $(F60_SYNTH_DIR)
	tclsh scripts/design_files.tcl $(F60_DESIGN_FILE) > $(F60_SYNTH_DIR)/files.f
	SYNTH_TOP=$(F60_DESIGN) SYNTH_MACROS='$(F60_MACROS)' SYNTH_UNIT_LEVEL=1 SDC_GRADE=937 SDC_PART=f60 \
	  $(GATESYN) $(SYNTH_TCL) $(F60_SYNTH_DIR)/files.f $(F60_SYNTH_DIR) full \
	  > $(F60_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(F60_SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(F60_SYNTH_DIR)/synth.log

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# Each runs the 937.5 MHz part's stage target with the derivative's design
# name, netlist, configuration, hooks, work folder and variants.
F60_FLOORPLAN_HOOKS = flow/outline.tcl flow/floorplan_f60.tcl
F60_GRT_HOOKS       = flow/grt_f60.tcl flow/grt_f60_end.tcl
F60_CTS_HOOKS       = flow/repair_f60.tcl flow/state_clock_branch.tcl $(GRADE_1067_CTS_HOOKS)

F60_MAKE = LAYOUT_MACROS='$(F60_MACROS)' LAYOUT_MACRO_COUNTS='4 8' SDC_PART=f60 $(MAKE) --no-print-directory SDC_GRADE=937 \
	FLOW_DESIGN=$(F60_DESIGN) FLOW_WORK=$(F60_WORK) \
	FLOW_CONFIG=$(F60_CONFIG) FLOW_NETLIST=$(F60_NETLIST) \
	FLOW_BASE_VARIANT=f60 FLOW_ECO_VARIANT=f60_eco FLOW_VT_VARIANT=f60_vt \
	FLOW_FLOORPLAN_HOOKS='$(F60_FLOORPLAN_HOOKS)' FLOW_PDN_HOOK=flow/pdn_f60.tcl \
	FLOW_CTS_HOOKS='$(F60_CTS_HOOKS)' FLOW_GRT_HOOKS='$(F60_GRT_HOOKS)'

.PHONY: floorplan-f60 place-f60 cts-f60 route-f60 final-f60 eco-f60 vt-f60
floorplan-f60 place-f60 cts-f60 route-f60 final-f60 eco-f60 vt-f60: %-f60: $(F60_NETLIST)
	$(F60_MAKE) $*

# ---------------------------------------------------------------------------
# Reports and checks of the derivative's stages
# ---------------------------------------------------------------------------
# Timing at SS and power at TT of the placed design (build/flow_f60/
# report_place_*.txt), utilization of the placement, the layout picture
# of the final stage, and the feed points of the final grid.
.PHONY: report-place-f60 utilization-f60 power-sources-f60
report-place-f60 utilization-f60: %-f60: $(F60_NETLIST)
	$(F60_MAKE) $*

# The layout check (scripts/check_layout.tcl) on the floorplan, the
# placement and the final layout, with the derivative's macros: four
# loading and eight state macros. The final layout is read as the flow
# left it.
.PHONY: check-floorplan-f60 check-place-f60 check-final-f60
check-floorplan-f60 check-place-f60: %-f60: $(F60_NETLIST)
	$(F60_MAKE) $*

check-final-f60:
	$(F60_MAKE) FLOW_SIGNOFF_RESULTS=$(F60_FINAL) CHECK_FINAL_NAME=final check-final

power-sources-f60:
	tclsh scripts/power_sources.tcl $(F60_FINAL)/6_final.def > $(F60_WORK)/power_sources.toml
	cat $(F60_WORK)/power_sources.toml

# The final stage's own reports, read as the flow left them: vt-mix,
# clock-gating, clock-report, hold-cells, layout-reports. The derivative's
# clock report runs at TT as well, for the SRAM clock pins' rise slew
# behind their clock gates (specification, section 12); the other parts
# keep SS and FF. The constraints load as in the derivative's flow
# (SDC_PART=f60, SDC_GRADE=937).
F60_REPORTS = FLOW_SIGNOFF_RESULTS=$(F60_FINAL) FLOW_CONFIG=$(F60_CONFIG) LAYOUT_MACROS='$(F60_MACROS)' \
	LAYOUT_MACRO_COUNTS='4 8' REPORT_CORNERS='SS FF TT' SDC_PART=f60 SDC_GRADE=937 \
	REPORT_DIR=$(CURDIR)/build/reports/f60

f60-report-%:
	LAYOUT_MACROS='$(F60_MACROS)' $(MAKE) --no-print-directory $(F60_REPORTS) $*

.PHONY: layout-picture-f60
layout-picture-f60:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(F60_FINAL)/6_final.def LAYOUT_PICTURE=$(CURDIR)/doc/layout_f60.png \
	  LAYOUT_MACROS='$(F60_MACROS)' FLOW_CONFIG=$(F60_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit flow/picture.tcl

# ---------------------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------------------
# Constraints against the limits in every mode and corner, on the placed DEF
.PHONY: early-f60
early-f60: place-f60
	$(SIGNOFF) run $(F60_SIGNOFF) --early $(F60_RESULTS)/3_place.def --out build/signoff/early_f60

# ---------------------------------------------------------------------------
# Scan flush test and four-state reset check
# ---------------------------------------------------------------------------
# The 937.5 MHz part's own checks (tools/checks.mk) on the derivative's
# final layout, read as the flow left it, in folders of the derivative. The
# benches take the top lmm_stepper_f60 and its twelve macros (four loading,
# eight state) by their defines; the macro models are sim/fakeram7_256x256.sv
# and sim/fakeregfile_128x64.sv, the macro instances lie under u_stepper.
# scan-flush-f60 writes the netlist of the final DEF, traces the 8 chains
# and holds them to the stitch report, then shifts them. xcheck-f60 runs the
# reset bench on the design file's RTL and on the final netlist
# (F60_XCHECK_NETLIST names another netlist), whose scan_out is left out:
# after the stitch it is defined only in a shift (F60_XCHECK_STITCHED=no
# checks it, as on the synthesized netlist).
F60_CHECKS_DIR      := build/checks_f60
F60_MACRO_TOTAL     := 12
F60_XCHECK_NETLIST  ?= $(F60_FINAL)/6_final.v
F60_XCHECK_STITCHED ?= yes
F60_RTL_LIST        := $(F60_CHECKS_DIR)/rtl_files.f

F60_CHECKS = FLOW_SIGNOFF_RESULTS=$(F60_FINAL) LAYOUT_MACROS='$(F60_MACROS)' CHECKS_DIR=$(F60_CHECKS_DIR) \
	CHECK_DUT=$(F60_DESIGN) CHECK_MACROS=$(F60_MACRO_TOTAL)

# scan-mode-f60 runs the bench's scan_mode run with the macro pins watched,
# on the RTL, or with F60_SCAN_MODE_NETLIST=synth on the synthesized
# netlist (scan_en gates the macro enables alone) or =final on the final
# DEF's netlist, which scan-flush-f60 writes (the chains shift).
F60_SCAN_MODE_NETLIST ?= rtl
F60_SCAN_MODE_SOURCE   = $(if $(filter synth,$(F60_SCAN_MODE_NETLIST)),$(F60_NETLIST),$(if $(filter final,$(F60_SCAN_MODE_NETLIST)),$(F60_CHECKS_DIR)/scan/6_final.v,rtl))

.PHONY: scan-flush-f60 xcheck-f60 scan-mode-f60
scan-mode-f60:
	$(MAKE) --no-print-directory CHECKS_DIR=$(F60_CHECKS_DIR) SCAN_MODE_DESIGN=$(F60_DESIGN_FILE) \
	  SCAN_MODE_NETLIST=$(F60_SCAN_MODE_SOURCE) SCAN_MODE_DIR=$(F60_CHECKS_DIR)/scan_mode_$(F60_SCAN_MODE_NETLIST) scan-mode

scan-flush-f60:
	$(MAKE) --no-print-directory $(F60_CHECKS) scan-flush SCAN_STAGE=6_final

# sram-edges-f60 runs the check "edges against accesses" (specification,
# section 12.8) on the RTL, or with F60_SRAM_EDGES_NETLIST=synth on the
# synthesized netlist or =final on the final DEF's netlist, which
# scan-flush-f60 writes. sram-edges-bad-f60 runs it on the bad input, a copy
# of the same design with state macro 3's write clock gate held open
# (tests/sram_edges/held_open_gate.py), and passes only when the check fails
# at that pin alone.
F60_SRAM_EDGES_NETLIST ?= rtl
F60_SRAM_EDGES_SOURCE   = $(if $(filter synth,$(F60_SRAM_EDGES_NETLIST)),$(F60_NETLIST),$(if $(filter final,$(F60_SRAM_EDGES_NETLIST)),$(F60_CHECKS_DIR)/scan/6_final.v,rtl))
F60_SRAM_EDGES_BAD_DIR  = $(F60_CHECKS_DIR)/sram_edges_bad_$(F60_SRAM_EDGES_NETLIST)
F60_SRAM_EDGES_BAD_COPY = $(F60_SRAM_EDGES_BAD_DIR)/copy/$(if $(filter rtl,$(F60_SRAM_EDGES_SOURCE)),files.f,$(notdir $(F60_SRAM_EDGES_SOURCE)))
F60_SRAM_EDGES_NEEDS    = $(if $(filter synth,$(F60_SRAM_EDGES_NETLIST)),$(F60_NETLIST))

.PHONY: sram-edges-f60 sram-edges-bad-f60
sram-edges-f60: $(F60_SRAM_EDGES_NEEDS)
	$(MAKE) --no-print-directory CHECKS_DIR=$(F60_CHECKS_DIR) SRAM_EDGES_DESIGN=$(F60_DESIGN_FILE) \
	  SRAM_EDGES_SOURCE=$(F60_SRAM_EDGES_SOURCE) SRAM_EDGES_DIR=$(F60_CHECKS_DIR)/sram_edges_$(F60_SRAM_EDGES_NETLIST) sram-edges

sram-edges-bad-f60: $(F60_SRAM_EDGES_NEEDS)
	rm -rf $(F60_SRAM_EDGES_BAD_DIR)
	python3 tests/sram_edges/held_open_gate.py \
	  $(if $(filter rtl,$(F60_SRAM_EDGES_SOURCE)),rtl $(F60_DESIGN_FILE),netlist $(F60_SRAM_EDGES_SOURCE)) $(F60_SRAM_EDGES_BAD_DIR)/copy
	$(MAKE) --no-print-directory CHECKS_DIR=$(F60_CHECKS_DIR) SRAM_EDGES_DESIGN=$(F60_DESIGN_FILE) \
	  SRAM_EDGES_SOURCE=$(F60_SRAM_EDGES_BAD_COPY) SRAM_EDGES_DIR=$(F60_SRAM_EDGES_BAD_DIR) \
	  SRAM_EDGES_HELD_OPEN=$(F60_SRAM_EDGES_BAD_DIR)/copy/held_open.txt sram-edges

xcheck-f60:
	mkdir -p $(F60_CHECKS_DIR)
	tclsh scripts/design_files.tcl $(F60_DESIGN_FILE) > $(F60_RTL_LIST)
	$(MAKE) --no-print-directory $(F60_CHECKS) XCHECK_RTL_LIST=$(F60_RTL_LIST) XCHECK_RTL_CELLS=yes \
	  XCHECK_NETLIST=$(F60_XCHECK_NETLIST) XCHECK_STITCHED=$(F60_XCHECK_STITCHED) xcheck

# ---------------------------------------------------------------------------
# Hand-off views of the derivative
# ---------------------------------------------------------------------------
include flow/f60_handoff.mk

# ---------------------------------------------------------------------------
# Release v1.2-f60, the start of the power revision's frozen check
# ---------------------------------------------------------------------------
# The power revision keeps v1.2-f60's outline, pins and pin order. The
# released layout is rebuilt from its commit: the commit's files are
# extracted into build/release_f60, and that tree's own `make vt-f60` runs
# there, from synthesis to the Vt recovery's final layout, in the tree's
# own build folder. The tree's vt rule copies the scan chain report last,
# so that report marks a finished build. The final DEF must have the
# digest of the released layout (tag v1.2-f60, run 174's layout) before the
# DEF, database, GDS, SDC, netlist and scan chain report are copied to its
# start/. The DEF is copied last: the sign-off's [frozen] check reads it,
# and it stands there only after a passing digest check.
RELEASE_F60_COMMIT     := f306e22
RELEASE_F60_DEF_SHA256 := e1935996fca5ded7abfcb3aff5660d61a64d12114d0a9d160f0b7ed90edfdd9a
RELEASE_F60_SOURCE     := $(CURDIR)/build/release_f60
RELEASE_F60_RESULTS    := $(RELEASE_F60_SOURCE)/build/flow_f60/results/asap7/$(F60_DESIGN)/f60_vt
RELEASE_F60_START      := $(RELEASE_F60_SOURCE)/start

.PHONY: release-f60
release-f60: $(RELEASE_F60_START)/6_final.def

# The released tree's build, from its own committed files
$(RELEASE_F60_RESULTS)/scan_chains.tsv:
	@if [ ! -f $(RELEASE_F60_SOURCE)/Makefile ]; then \
	  mkdir -p $(RELEASE_F60_SOURCE); \
	  git archive $(RELEASE_F60_COMMIT) | tar -x -C $(RELEASE_F60_SOURCE); fi
	$(MAKE) --no-print-directory -C $(RELEASE_F60_SOURCE) vt-f60

# The digest check, then the copies; sha256sum --check exits 1 on a
# different digest and on a missing DEF, and the rule stops there.
$(RELEASE_F60_START)/6_final.def: $(RELEASE_F60_RESULTS)/scan_chains.tsv
	echo "$(RELEASE_F60_DEF_SHA256)  $(RELEASE_F60_RESULTS)/6_final.def" | sha256sum --check
	mkdir -p $(RELEASE_F60_START)
	cp $(RELEASE_F60_RESULTS)/6_final.odb $(RELEASE_F60_RESULTS)/6_final.gds $(RELEASE_F60_RESULTS)/6_final.sdc \
	  $(RELEASE_F60_RESULTS)/6_final.v $(RELEASE_F60_RESULTS)/scan_chains.tsv $(RELEASE_F60_START)/
	cp $(RELEASE_F60_RESULTS)/6_final.def $@

# ---------------------------------------------------------------------------
# Whole sign-off of the derivative
# ---------------------------------------------------------------------------
# Everything from the committed files: the rebuilt release v1.2-f60 that
# the [frozen] check reads (make release-f60, made once), synthesis, the
# layout through the Vt recovery and GDS, the final DEF's digest, the
# hand-off views, the sign-off command with the derivative's
# configuration, and the project's own checks on the final layout, each
# writing to folders of the derivative. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv; SIGNOFF_ARGS=--release judges the release bars.
F60_SIGNOFF_OUT := build/signoff/lmm_stepper_f60
F60_REPORT_DIR  := $(CURDIR)/build/reports/f60

.PHONY: signoff-f60 checks-f60
signoff-f60: release-f60 vt-f60
	sha256sum $(F60_FINAL)/6_final.def
	$(MAKE) --no-print-directory handoff-f60
	$(SIGNOFF) run $(F60_SIGNOFF) -j 4 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory checks-f60

# The own checks after the derivative's sign-off: Vt mix, clock gating,
# clock report, hold cells and clock paths of the final layout, the SRAM
# gates' enables and the hold from scan_en into apb_pclk, the split
# of sign-off's power figure, the spare-cell clusters, the layout check of
# the final DEF, the hand-off LEF's pin reach from a top, the scan flush
# test, the SRAM clock edges against accesses on the final DEF's netlist,
# which the scan flush test writes, and the four-state reset check.
checks-f60:
	$(MAKE) --no-print-directory f60-report-layout-reports f60-report-clock-paths f60-report-sram-gate-timing \
	  f60-report-scan-en-hold
	$(MAKE) --no-print-directory f60-report-power-split SIGNOFF_OUT=$(F60_SIGNOFF_OUT) \
	  POWER_SPLIT_LIMITS=signoff/lmm_stepper_f60.limits.toml POWER_SPLIT_OUT=$(F60_REPORT_DIR)/power_split.txt
	$(MAKE) --no-print-directory f60-report-spare-report SPARE_DEF=$(F60_FINAL)/6_final.def \
	  SPARE_DIR=$(F60_REPORT_DIR)/spares
	$(MAKE) --no-print-directory check-final-f60 lef-reach-f60
	$(MAKE) --no-print-directory scan-flush-f60
	$(MAKE) --no-print-directory sram-edges-f60 F60_SRAM_EDGES_NETLIST=final
	$(MAKE) --no-print-directory xcheck-f60

# ---------------------------------------------------------------------------
# Power over the whole workload
# ---------------------------------------------------------------------------
# The configuration judges power over the workload's steady window
# ([power] from_ns and to_ns). The whole workload's figure, for the
# integration notes, comes from a copy of the configuration without the
# window, written into the build folder and run for power alone.
F60_WHOLE_CONFIG := build/signoff_config/lmm_stepper_f60_whole.toml

.PHONY: power-whole-f60
power-whole-f60:
	mkdir -p $(dir $(F60_WHOLE_CONFIG))
	grep -v -E '^(from_ns|to_ns)[[:space:]]*=' $(F60_SIGNOFF) > $(F60_WHOLE_CONFIG)
	signoff run $(F60_WHOLE_CONFIG) --only power -j 4 --out build/signoff/power_whole_f60

# ---------------------------------------------------------------------------
# Global route alone
# ---------------------------------------------------------------------------
# The stages up to the flow's global route step (5_1_grt), without the
# detailed route: the congestion of a floorplan or grid change is judged
# there. flow-grt runs in the sub-make with the derivative's variables.
.PHONY: grt-f60 flow-grt
grt-f60: $(F60_NETLIST)
	$(F60_MAKE) flow-grt

flow-grt: flow-inputs
	$(FLOW_MAKE) grt
	@$(flow_stamp)

# ---------------------------------------------------------------------------
# Congestion picture of the loading channels
# ---------------------------------------------------------------------------
# The global route step's database as DEF, then flow/congestion_f60.tcl:
# the viewer's heat map 'Routing Congestion' over the loading macros, with
# the edges of the flow's last congestion report of that step as markers.
# The viewer's route takes the flow's global route hook again
# (F60_CONGESTION_HOOK; empty for a layout made without it). The picture is
# drawn from the work folder as it stands: this target runs no stage (make
# grt-f60 first). F60_CONGESTION_PICTURE names the picture.
F60_CONGESTION_PICTURE ?= doc/f60_congestion_after.png
F60_CONGESTION_REPORT  ?= $(F60_WORK)/reports/asap7/$(F60_DESIGN)/f60/congestion_post_recover_power.rpt
F60_CONGESTION_DEF     := $(F60_WORK)/congestion_5_1_grt.def
F60_CONGESTION_HOOK    ?= flow/grt_f60.tcl

.PHONY: congestion-picture-f60
congestion-picture-f60:
	ODB_FILE=$(F60_RESULTS)/5_1_grt.odb DEF_FILE=$(F60_CONGESTION_DEF) \
	  $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(F60_WORK)/congestion_def.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_DEF=$(F60_CONGESTION_DEF) \
	  CONGESTION_REPORT=$(F60_CONGESTION_REPORT) CONGESTION_PICTURE=$(CURDIR)/$(F60_CONGESTION_PICTURE) \
	  CONGESTION_HOOK=$(F60_CONGESTION_HOOK) \
	  openroad -exit flow/congestion_f60.tcl > $(F60_WORK)/congestion_picture.log 2>&1 \
	  || (tail -5 $(F60_WORK)/congestion_picture.log; exit 1)
	grep '^congestion_f60:' $(F60_WORK)/congestion_picture.log
