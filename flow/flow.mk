# ---------------------------------------------------------------------------
# flow.mk: layout flow targets, floorplan to final
# ---------------------------------------------------------------------------
# Each target runs the make flow of OpenROAD-flow-scripts up to its stage,
# with the project's configuration and hooks, then writes that stage's DEF.
# The synthesized netlist and the flow constraints enter as the flow's
# synthesis results; a newer netlist or constraint file restarts the flow,
# and a changed hook restarts its stage.

include tools/layout.mk

FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_CONFIG   ?= $(CURDIR)/flow/config.mk

# Flow variants of the chain from scratch: the stages to the routed GDS,
# the ECO on the routed database and the Vt recovery. The 937.5 MHz part
# uses base, eco and vt; the 1,066.7 MHz grade (flow/grade.mk) names its own.
FLOW_BASE_VARIANT ?= base
FLOW_ECO_VARIANT  ?= eco
FLOW_VT_VARIANT   ?= vt
# The flow's design name, which names its results folder: the derivative
# (flow/f60.mk) sets its own.
FLOW_DESIGN       ?= lmm_stepper
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/$(FLOW_DESIGN)/$(FLOW_BASE_VARIANT)
FLOW_NETLIST  ?= build/synth/lmm_stepper.v
FLOW_SDC      ?= constraints/lmm_stepper.sdc

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. Barred cells never stand in the layout: the platform's xp and x1p
# cells, and DFFHQx4, which has no scan twin. Scan flops and clock gates
# stand in it by design (the scan swap's, synthesis's) and are kept from the
# repairs alone. The fill cells are xp cells too, laid by the filler step
# from the platform's list; the layout check leaves them out.
FLOW_BARRED_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
FLOW_DONT_USE     := $(FLOW_BARRED_CELLS) SDF* ICG*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_BASE_VARIANT) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Compared by content, so a netlist from elsewhere, older or not, restarts too.
# Where the synthesis targets are included, the netlist's own rule keeps it
# up to date with the RTL first.
flow_input = if ! cmp -s $(1) $(2); then \
	echo "flow: new $(notdir $(1)), the flow starts anew"; \
	mkdir -p $(FLOW_RESULTS); rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*; \
	cp $(1) $(2); fi

.PHONY: flow-netlist
flow-netlist: $(FLOW_NETLIST) $(FLOW_SDC)
	@$(call flow_input,$(FLOW_NETLIST),$(FLOW_RESULTS)/1_2_yosys.v)
	@$(call flow_input,$(FLOW_SDC),$(FLOW_RESULTS)/1_2_yosys.sdc)

# ---------------------------------------------------------------------------
# Stale results
# ---------------------------------------------------------------------------
# A step's result goes when the content of the configuration or of one of
# its hooks differs from what made it. Each step's result has a stamp file
# beside it (STEP.inputs) with the sha256 of those files as they were; a
# result without a stamp goes too. These rules compare no dates. The
# flow's own makefile still does: a result older than the one before it
# is made again, and so is the power grid step when PDN_TCL is newer than
# its result, as it is in a fresh checkout over an earlier build folder.
FLOW_FLOORPLAN_HOOKS           ?= flow/outline.tcl flow/floorplan.tcl
FLOW_HOOKS_2_1_floorplan        = $(FLOW_FLOORPLAN_HOOKS)
FLOW_PDN_HOOK                  ?= flow/pdn.tcl
FLOW_HOOKS_2_4_floorplan_pdn    = $(FLOW_PDN_HOOK)
FLOW_HOOKS_3_1_place_gp_skip_io = flow/scan_swap.tcl
FLOW_HOOKS_3_3_place_gp         = flow/scan_stitch.tcl
FLOW_CTS_HOOKS                 ?= $(GRADE_1067_CTS_HOOKS)
FLOW_HOOKS_4_1_cts              = $(FLOW_CTS_HOOKS)
FLOW_GRT_HOOKS                 ?=
FLOW_HOOKS_5_1_grt              = $(FLOW_GRT_HOOKS)
FLOW_STEPS                      = 2_1_floorplan 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_3_place_gp 4_1_cts 5_1_grt

flow_inputs_sum = $$(cat $(FLOW_CONFIG) $(FLOW_HOOKS_$(1)) | sha256sum | cut -d' ' -f1)

flow_stale = if [ -f $(FLOW_RESULTS)/$(1).odb ] && \
	[ "$(call flow_inputs_sum,$(1))" != "$$(cat $(FLOW_RESULTS)/$(1).inputs 2>/dev/null)" ]; then \
	echo "flow: the inputs of $(1) changed"; rm -f $(FLOW_RESULTS)/$(1).odb; fi

# After a stage: each step whose result now exists gets the stamp of the
# inputs that it was made from.
flow_stamp = $(foreach step,$(FLOW_STEPS),if [ -f $(FLOW_RESULTS)/$(step).odb ]; then \
	echo "$(call flow_inputs_sum,$(step))" > $(FLOW_RESULTS)/$(step).inputs; fi;)

.PHONY: flow-inputs
flow-inputs: flow-netlist
	@$(foreach step,$(FLOW_STEPS),$(call flow_stale,$(step));)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# DEF of a stage's database
flow_def = ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def \
	$(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_WORK)/$(1).def.log

.PHONY: floorplan place cts route final eco
floorplan: flow-inputs
	$(FLOW_MAKE) floorplan
	@$(flow_stamp)
	$(call flow_def,2_floorplan)

place: flow-inputs
	$(FLOW_MAKE) place
	@$(flow_stamp)
	$(call flow_def,3_place)

cts: flow-inputs
	$(FLOW_MAKE) cts
	@$(flow_stamp)
	$(call flow_def,4_cts)

route: flow-inputs
	$(FLOW_MAKE) route
	@$(flow_stamp)
	$(call flow_def,5_route)

final: flow-inputs
	$(FLOW_MAKE) finish
	@$(flow_stamp)

# ECO: the eco variant takes the base variant's routed database, repairs it
# with flow/eco.tcl and runs the final stages and the GDS merge on it. A
# chain with a stage between the route and the ECO names that stage's
# target (FLOW_ECO_PREREQ) and its results (FLOW_ECO_START).
FLOW_ECO_RESULTS     := $(FLOW_WORK)/results/asap7/$(FLOW_DESIGN)/$(FLOW_ECO_VARIANT)
FLOW_ECO_PREREQ      ?=
FLOW_ECO_START       ?= $(FLOW_RESULTS)
eco: final $(FLOW_ECO_PREREQ)
	rm -rf $(FLOW_ECO_RESULTS)
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_ECO_START)/5_route.odb $(FLOW_ECO_START)/5_route.sdc $(FLOW_ECO_RESULTS)/
	$(FLOW_MAKE) FLOW_VARIANT=$(FLOW_ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(FLOW_MAKE) FLOW_VARIANT=$(FLOW_ECO_VARIANT) do-finish do-gds
	cp $(FLOW_RESULTS)/scan_chains_tree.tsv $(FLOW_ECO_RESULTS)/scan_chains.tsv

# Vt recovery: the vt variant takes the eco variant's routed database, swaps
# cells to slower threshold voltages of the same footprint with
# flow/vt_recovery.tcl and runs the final stages and the GDS merge on it.
# Its final database is the signed-off layout.
FLOW_VT_RESULTS      := $(FLOW_WORK)/results/asap7/$(FLOW_DESIGN)/$(FLOW_VT_VARIANT)
.PHONY: vt
vt: eco
	rm -rf $(FLOW_VT_RESULTS)
	mkdir -p $(FLOW_VT_RESULTS)
	cp $(FLOW_ECO_RESULTS)/5_route.odb $(FLOW_ECO_RESULTS)/5_route.sdc $(FLOW_VT_RESULTS)/
	$(FLOW_MAKE) FLOW_VARIANT=$(FLOW_VT_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/vt_recovery.tcl RUN_LOG_NAME_STEM=5_5_vt_recovery run
	$(FLOW_MAKE) FLOW_VARIANT=$(FLOW_VT_VARIANT) do-finish do-gds
	cp $(FLOW_ECO_RESULTS)/scan_chains.tsv $(FLOW_VT_RESULTS)/

# ---------------------------------------------------------------------------
# Release 1.0, the start of the functional ECO
# ---------------------------------------------------------------------------
# Release 1.0's final layout is rebuilt from its commit: the commit's files
# are extracted into build/release_1.0, its own `make vt` runs there, and
# the final DEF must have the digest of the released layout (run 32) before
# the database, SDC, GDS and scan chain report are copied to its start/.
RELEASE_1_0_COMMIT     := 6b1083b
RELEASE_1_0_DEF_SHA256 := 136f5fde14bd09b192203c2af69ab38ba510a5758515170957cca3473ab502f9
RELEASE_1_0_SOURCE     := $(CURDIR)/build/release_1.0
RELEASE_1_0_RESULTS     = $(RELEASE_1_0_SOURCE)/build/flow/results/asap7/lmm_stepper/vt
RELEASE_1_0_START      := $(RELEASE_1_0_SOURCE)/start

.PHONY: release-1.0
release-1.0: $(RELEASE_1_0_START)/6_final.odb

$(RELEASE_1_0_START)/6_final.odb:
	@if [ ! -f $(RELEASE_1_0_SOURCE)/Makefile ]; then \
	  mkdir -p $(RELEASE_1_0_SOURCE); \
	  git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_SOURCE); fi
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_SOURCE) vt
	echo "$(RELEASE_1_0_DEF_SHA256)  $(RELEASE_1_0_RESULTS)/6_final.def" | sha256sum --check
	mkdir -p $(RELEASE_1_0_START)
	cp $(RELEASE_1_0_RESULTS)/6_final.def $(RELEASE_1_0_RESULTS)/6_final.gds $(RELEASE_1_0_RESULTS)/6_final.sdc \
	  $(RELEASE_1_0_RESULTS)/scan_chains.tsv $(RELEASE_1_0_START)/
	cp $(RELEASE_1_0_RESULTS)/6_final.odb $@

# ---------------------------------------------------------------------------
# Release 1.1, the start of the metal-only ECO
# ---------------------------------------------------------------------------
# Release 1.1's final layout is rebuilt from its commit in the same way: the
# commit's files are extracted into build/release_1.1, release 1.0 is made
# here first and linked into that tree (the extracted tree is no git
# checkout, so its own release-1.0 rule could not extract 6b1083b), and its
# own `make func-vt` runs there. The final DEF must have the digest of the
# released layout (runs 42 to 44) before the database, SDC, GDS, Verilog,
# SPEF, LEF and the chain and cell reports are copied to its start/.
RELEASE_1_1_COMMIT     := 93fd601
RELEASE_1_1_DEF_SHA256 := 27fac066cb7424b415b5334f07bd79f5f1bf06bb5456832fbbb25de0ffb4c770
RELEASE_1_1_SOURCE     := $(CURDIR)/build/release_1.1
RELEASE_1_1_RESULTS     = $(RELEASE_1_1_SOURCE)/build/flow/results/asap7/lmm_stepper/func_vt
RELEASE_1_1_START      := $(RELEASE_1_1_SOURCE)/start

.PHONY: release-1.1
release-1.1: $(RELEASE_1_1_START)/6_final.odb

$(RELEASE_1_1_START)/6_final.odb: $(RELEASE_1_0_START)/6_final.odb
	@if [ ! -f $(RELEASE_1_1_SOURCE)/Makefile ]; then \
	  mkdir -p $(RELEASE_1_1_SOURCE); \
	  git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_SOURCE); fi
	mkdir -p $(RELEASE_1_1_SOURCE)/build
	ln -sfn $(RELEASE_1_0_SOURCE) $(RELEASE_1_1_SOURCE)/build/release_1.0
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_SOURCE) func-vt
	echo "$(RELEASE_1_1_DEF_SHA256)  $(RELEASE_1_1_RESULTS)/6_final.def" | sha256sum --check
	mkdir -p $(RELEASE_1_1_START)
	cp $(RELEASE_1_1_RESULTS)/6_final.def $(RELEASE_1_1_RESULTS)/6_final.gds $(RELEASE_1_1_RESULTS)/6_final.sdc \
	  $(RELEASE_1_1_RESULTS)/6_final.v $(RELEASE_1_1_RESULTS)/6_final.spef \
	  $(RELEASE_1_1_RESULTS)/scan_chains.tsv $(RELEASE_1_1_RESULTS)/eco_cells.tsv $(RELEASE_1_1_START)/
	cp $(RELEASE_1_1_RESULTS)/6_final.odb $@

# Release 1.1's hand-off LEF, made in release 1.1's tree by that tree's own
# rules from its final database, for make lef-compare
RELEASE_1_1_LEF := $(RELEASE_1_1_START)/handoff_1.1.lef

.PHONY: release-1.1-lef
release-1.1-lef: $(RELEASE_1_1_LEF)

$(RELEASE_1_1_LEF): $(RELEASE_1_1_START)/6_final.odb
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_SOURCE) build/handoff/lmm_stepper.lef
	cp $(RELEASE_1_1_SOURCE)/build/handoff/lmm_stepper.lef $@

# ---------------------------------------------------------------------------
# The signed-off layout of lmm_stepper
# ---------------------------------------------------------------------------
# The 937.5 MHz part is laid out from scratch by the chain above: the vt
# variant's final database is its signed-off layout. Its [frozen] check
# holds release 1.2's outline, pins and pin order, against release 1.2's
# final DEF, which make release-1.2 (flow/grade.mk) rebuilds from its
# commit and checks by digest.
FLOW_SIGNOFF_RESULTS := $(FLOW_VT_RESULTS)

# The ECOs of the earlier releases are not part of this build: release
# 1.1's functional ECO on release 1.0 (flow/eco_function.tcl, make func-vt)
# runs at commit 93fd601, and release 1.2's metal-only ECO on release 1.1
# (flow/eco_metal.tcl, flow/eco_metal_patch.tcl, flow/eco_metal_route.tcl,
# flow/eco_metal_splice.tcl, make metal-eco) at commit 8ecbac8. The rules
# release-1.1 and release-1.2 extract those commits and run them there.

# ---------------------------------------------------------------------------
# Own checks, picture and early sign-off on the stage DEFs
# ---------------------------------------------------------------------------
FLOW_VIEW = FLOW_CONFIG=$(FLOW_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit

# A check passes only when the script ran to its end and counted no failure.
# The report is check_STAGE.txt, or check_NAME.txt with a third argument.
flow_check = LAYOUT_DEF=$(1) LAYOUT_STAGE=$(2) LAYOUT_BARRED_CELLS='$(FLOW_BARRED_CELLS)' \
	$(FLOW_VIEW) scripts/check_layout.tcl > $(FLOW_WORK)/check_$(or $(3),$(2)).txt 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error|  chain|[0-9]+ failed)' $(FLOW_WORK)/check_$(or $(3),$(2)).txt; \
	test $$status -eq 0 && grep -q '^0 failed' $(FLOW_WORK)/check_$(or $(3),$(2)).txt

.PHONY: check-floorplan check-place check-final utilization layout-picture early-place
check-floorplan: floorplan
	$(call flow_check,$(FLOW_RESULTS)/2_floorplan.def,floorplan)

check-place: place
	$(call flow_check,$(FLOW_RESULTS)/3_place.def,place)

# The signed-off layout, read as the flow left it: this target runs no stage.
CHECK_FINAL_NAME ?= final
check-final:
	$(call flow_check,$(FLOW_SIGNOFF_RESULTS)/6_final.def,final,$(CHECK_FINAL_NAME))

utilization: place
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def \
	  $(FLOW_VIEW) scripts/utilization.tcl > $(FLOW_WORK)/utilization.txt 2>&1
	grep -A8 '^Die' $(FLOW_WORK)/utilization.txt

layout-picture: place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def LAYOUT_PICTURE=$(CURDIR)/doc/layout.png \
	  $(FLOW_VIEW) flow/picture.tcl

# The picture of the signed-off layout, spare cells marked, as the README
# shows it; this target runs no stage.
LAYOUT_PICTURE_FILE ?= doc/layout.png
.PHONY: layout-picture-final
layout-picture-final:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_SIGNOFF_RESULTS)/6_final.def LAYOUT_PICTURE=$(CURDIR)/$(LAYOUT_PICTURE_FILE) \
	  $(FLOW_VIEW) flow/picture.tcl

early-place: place
	signoff run signoff/lmm_stepper.toml --early $(FLOW_RESULTS)/3_place.def --out $(FLOW_WORK)/signoff.early

# Timing at SS and power at TT of the placed design
.PHONY: report-place
report-place: place
	$(foreach corner,SS TT,LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_SDC=$(FLOW_SDC) \
	  REPORT_CORNER=$(corner) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT_TOOL) -exit flow/report_place.tcl > $(FLOW_WORK)/report_place_$(corner).txt 2>&1 || exit 1;)
	grep -A3 '^Corner' $(FLOW_WORK)/report_place_SS.txt

# Feed points of the sign-off's IR drop on the final grid; the configuration
# holds the output under [power].
.PHONY: power-sources
power-sources: vt
	tclsh scripts/power_sources.tcl $(FLOW_SIGNOFF_RESULTS)/6_final.def > $(FLOW_WORK)/power_sources.toml
	cat $(FLOW_WORK)/power_sources.toml
