# ---------------------------------------------------------------------------
# grade.mk: the 1,066.7 MHz grade lmm_stepper_1067, synthesis to layout
# ---------------------------------------------------------------------------
# Included by the top Makefile. The grade is release 1.2's RTL synthesized
# and laid out from scratch at a core period of 937.5 ps (SDC_GRADE = 1067)
# on the 937.5 MHz part's outline. Its stages run as flow variants of their
# own in the same work folder as the 937.5 MHz part's: g1067 to the routed
# GDS, with the spare-cell clusters before the tree (flow/cts_1067.tcl),
# g1067_eco for the repair on the routed database, g1067_vt for the Vt
# recovery, whose final database is the grade's signed-off layout.

GRADE_1067_SYNTH_DIR := build/synth_1067
GRADE_1067_NETLIST   := $(GRADE_1067_SYNTH_DIR)/lmm_stepper.v
GRADE_1067_CONFIG    := $(CURDIR)/flow/config_1067.mk
GRADE_1067_RESULTS   := $(FLOW_WORK)/results/asap7/lmm_stepper/g1067
GRADE_1067_FINAL     := $(FLOW_WORK)/results/asap7/lmm_stepper/g1067_vt

# ---------------------------------------------------------------------------
# Synthesis at 937.5 ps
# ---------------------------------------------------------------------------
.PHONY: synth-1067
synth-1067: $(GRADE_1067_NETLIST)

$(GRADE_1067_NETLIST): $(RTL_LIST) $(RTL_FILES) $(SYNTH_TCL) $(SDC_FILE)
	mkdir -p $(GRADE_1067_SYNTH_DIR)
	SDC_GRADE=1067 $(GATESYN) $(SYNTH_TCL) $(RTL_LIST) $(GRADE_1067_SYNTH_DIR) full \
	  > $(GRADE_1067_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(GRADE_1067_SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(GRADE_1067_SYNTH_DIR)/synth.log

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# Each runs the 937.5 MHz part's stage target with the grade's netlist,
# configuration and variants.
GRADE_1067_MAKE = $(MAKE) --no-print-directory SDC_GRADE=1067 \
	FLOW_CONFIG=$(GRADE_1067_CONFIG) FLOW_NETLIST=$(GRADE_1067_NETLIST) \
	FLOW_BASE_VARIANT=g1067 FLOW_ECO_VARIANT=g1067_eco FLOW_VT_VARIANT=g1067_vt \
	FLOW_PDN_HOOK=flow/pdn_1067.tcl FLOW_CTS_HOOKS='$(GRADE_1067_CTS_HOOKS)'

# Hooks of the tree step, whose content restarts it
GRADE_1067_CTS_HOOKS = flow/cts_1067.tcl flow/cts.tcl flow/spares_1067.tcl flow/spare_cells.tcl \
	flow/repair_1067.tcl flow/clock_port_buffer.tcl flow/repair.tcl flow/spares_check_1067.tcl flow/scan_reorder.tcl flow/parasitics.tcl


.PHONY: floorplan-1067 place-1067 cts-1067 route-1067 final-1067 eco-1067 vt-1067
floorplan-1067 place-1067 cts-1067 route-1067 final-1067 eco-1067 vt-1067: %-1067: $(GRADE_1067_NETLIST)
	$(GRADE_1067_MAKE) $*

# ---------------------------------------------------------------------------
# Release 1.2, the start of the grade's frozen check
# ---------------------------------------------------------------------------
# The grade keeps release 1.2's outline, pins and pin order. Release 1.2's
# final layout is rebuilt from its commit in the same way as release 1.1's:
# the commit's files are extracted into build/release_1.2, releases 1.0 and
# 1.1 are made here first and linked into that tree, and its own
# `make metal-eco` runs there. The final DEF must have the digest of the
# released layout (runs 48 to 52) before the DEF, database, SDC and GDS are
# copied to its start/.
RELEASE_1_2_COMMIT     := 8ecbac8
RELEASE_1_2_DEF_SHA256 := ef0d3d9345fb16874685ebffb62c8e13431e2597d806b5e5b933a72392d9c949
RELEASE_1_2_SOURCE     := $(CURDIR)/build/release_1.2
RELEASE_1_2_RESULTS     = $(RELEASE_1_2_SOURCE)/build/flow/results/asap7/lmm_stepper/metal_eco
RELEASE_1_2_START      := $(RELEASE_1_2_SOURCE)/start

.PHONY: release-1.2
release-1.2: $(RELEASE_1_2_START)/6_final.odb

$(RELEASE_1_2_START)/6_final.odb: $(RELEASE_1_1_START)/6_final.odb
	@if [ ! -f $(RELEASE_1_2_SOURCE)/Makefile ]; then \
	  mkdir -p $(RELEASE_1_2_SOURCE); \
	  git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_SOURCE); fi
	mkdir -p $(RELEASE_1_2_SOURCE)/build
	ln -sfn $(RELEASE_1_0_SOURCE) $(RELEASE_1_2_SOURCE)/build/release_1.0
	ln -sfn $(RELEASE_1_1_SOURCE) $(RELEASE_1_2_SOURCE)/build/release_1.1
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_SOURCE) metal-eco
	echo "$(RELEASE_1_2_DEF_SHA256)  $(RELEASE_1_2_RESULTS)/6_final.def" | sha256sum --check
	mkdir -p $(RELEASE_1_2_START)
	cp $(RELEASE_1_2_RESULTS)/6_final.def $(RELEASE_1_2_RESULTS)/6_final.gds $(RELEASE_1_2_RESULTS)/6_final.sdc \
	  $(RELEASE_1_2_RESULTS)/6_final.v $(RELEASE_1_2_RESULTS)/scan_chains.tsv $(RELEASE_1_2_START)/
	cp $(RELEASE_1_2_RESULTS)/6_final.odb $@

# Release 1.2's hand-off LEF, made in release 1.2's tree by that tree's own
# rules from its final database, for the grade's LEF comparison
RELEASE_1_2_LEF := $(RELEASE_1_2_START)/handoff_1.2.lef

.PHONY: release-1.2-lef
release-1.2-lef: $(RELEASE_1_2_LEF)

$(RELEASE_1_2_LEF): $(RELEASE_1_2_START)/6_final.odb
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_SOURCE) build/handoff/lmm_stepper.lef
	cp $(RELEASE_1_2_SOURCE)/build/handoff/lmm_stepper.lef $@

# ---------------------------------------------------------------------------
# Hand-off views of the grade
# ---------------------------------------------------------------------------
include flow/grade_handoff.mk
