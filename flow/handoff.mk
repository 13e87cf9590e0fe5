# ---------------------------------------------------------------------------
# handoff.mk: hand-off views of the final layout
# ---------------------------------------------------------------------------
# Included by the top Makefile and run from the repository root. The views
# come from the final database and GDS of HANDOFF_RESULTS, by default the
# signed-off layout after the ECO and the Vt recovery, which `make vt`
# makes; HANDOFF_RESULTS=FOLDER on the command line takes another layout.
# Each view is written in build/handoff_work, checked, and only then copied
# to build/handoff, so that folder holds checked views alone.
# Another speed grade of the block (flow/grade_handoff.mk) runs these rules
# with its own folders, file stem, SDC grade and core period; the long-tenor
# derivative (flow/f60_handoff.mk) with its own design, macros and SDC part
# as well.

HANDOFF_RESULTS ?= $(FLOW_SIGNOFF_RESULTS)
HANDOFF_ODB      = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS      = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_DESIGN  := lmm_stepper
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC     := constraints/lmm_stepper.sdc

# File stem of the views; the cell, module and library keep HANDOFF_DESIGN
HANDOFF_NAME    ?= $(HANDOFF_DESIGN)

# Macro masters of the layout, whose typical Liberty views the timing runs
# read at every corner and whose LEF the Vt-mix report reads
HANDOFF_MACROS  ?= fakeram_256x128 fakeregfile_128x64

# Speed grade that the SDC views set ahead of the constraints (sdc_grade).
# Empty for the 937.5 MHz part: its views set none and read as the
# constraints' default grade.
HANDOFF_SDC_GRADE ?=

# Part that the SDC views set ahead of the constraints (sdc_part). Empty
# for lmm_stepper and its grade: their views set none and read as the
# constraints' default part.
HANDOFF_SDC_PART ?=

# Signal pins of the LEF: empty to keep the obstructions as they are,
# "clear" to cut them back in front of each pin that stands back from its
# edge, over the pin widened by HANDOFF_PIN_SPACING on each side, the
# kit's spacing in um between a minimum wire and a wide shape on M4 to M7
# (flow/handoff_lef.tcl)
HANDOFF_PIN_EDGE    ?=
HANDOFF_PIN_SPACING ?= 0.072

# Header line of the LEF and Liberty views: empty to keep the writer's,
# "neutral" to put in its place a line that names the make target and the
# layout's digest (flow/handoff_header.tcl); the Vt-mix view then loses the
# report's banner and paths as well
HANDOFF_HEADER ?=
HANDOFF_TARGET ?= handoff

# Functional core period that the read-back checks expect, in ps
HANDOFF_CORE_PERIOD ?= 1066.667

# Folder of the Vt-mix report of the final stage
HANDOFF_REPORT_DIR ?= build/reports/6_final

# The top layer of the power grid, whose straps are the supply pins
HANDOFF_SUPPLY_LAYER := M9

# Clock ports, and the port that the functional mode holds by case analysis
HANDOFF_CLOCKS  := clk apb_pclk
HANDOFF_HELD    := scan_en

HANDOFF_STEM     = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_WORKSTEM = $(HANDOFF_WORK)/$(HANDOFF_DESIGN)

# A layout run takes the speed grade and the part from the SDC files,
# HANDOFF_SDC_GRADE and HANDOFF_SDC_PART alone, never from an SDC_GRADE or
# SDC_PART left in the environment. Each run and check names the design and
# its macros by HANDOFF_DESIGN and HANDOFF_MACROS.
HANDOFF_NAMES   = HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_MACROS='$(HANDOFF_MACROS)'
HANDOFF_LAYOUT  = env -u SDC_GRADE -u SDC_PART $(HANDOFF_NAMES) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_WORK=$(HANDOFF_WORK) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT_TOOL) -exit

HANDOFF_VIEWS = $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).lib $(HANDOFF_STEM)_$(corner).spef) \
	$(HANDOFF_STEM)_func.sdc $(HANDOFF_STEM)_shift.sdc $(HANDOFF_STEM)_vt_mix.txt

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@echo "handoff: views of $(HANDOFF_RESULTS), bytes"
	@wc -c $(HANDOFF_VIEWS)

# ---------------------------------------------------------------------------
# Layout of the views
# ---------------------------------------------------------------------------
# The stamp holds the sha256 of the database and the GDS. It is written
# anew only when they differ from what the views were made of, so another
# layout remakes every view, whatever the dates of its files.

HANDOFF_STAMP := $(HANDOFF_WORK)/layout.sha256

.PHONY: handoff-layout
handoff-layout:
	mkdir -p $(HANDOFF_WORK)
	sha256sum $(HANDOFF_ODB) $(HANDOFF_GDS) | cut -d' ' -f1 > $(HANDOFF_STAMP).new
	if cmp -s $(HANDOFF_STAMP).new $(HANDOFF_STAMP); then rm $(HANDOFF_STAMP).new; \
	else echo "handoff: new layout $(HANDOFF_RESULTS)"; mv $(HANDOFF_STAMP).new $(HANDOFF_STAMP); fi

$(HANDOFF_STAMP): handoff-layout
	@test -s $@

# Copy of a checked view into HANDOFF_DIR: as it is, or with the neutral
# header of HANDOFF_HEADER=neutral, which names the target and the final
# DEF's sha256 (kept in HANDOFF_DIGEST, made anew with the stamp)
HANDOFF_DIGEST = $(if $(filter neutral,$(HANDOFF_HEADER)),$(HANDOFF_WORK)/def.sha256)

$(HANDOFF_WORK)/def.sha256: $(HANDOFF_STAMP)
	sha256sum $(HANDOFF_RESULTS)/6_final.def | cut -d' ' -f1 > $@

handoff_copy = $(if $(filter neutral,$(HANDOFF_HEADER)),tclsh flow/handoff_header.tcl $(1) $(2) $(3) \
	"make $(HANDOFF_TARGET)" "$$(cat $(HANDOFF_DIGEST))",cp $(2) $(3))

# ---------------------------------------------------------------------------
# Vt-mix report
# ---------------------------------------------------------------------------
# The report of the signed-off layout, copied only once it has passed.

.PHONY: $(HANDOFF_STEM)_vt_mix.txt
$(HANDOFF_STEM)_vt_mix.txt: $(HANDOFF_DIGEST)
	LAYOUT_MACROS='$(HANDOFF_MACROS)' $(MAKE) --no-print-directory vt-mix REPORT_STAGE=6_final \
	    REPORT_RESULTS=$(HANDOFF_RESULTS) REPORT_DIR=$(CURDIR)/$(HANDOFF_REPORT_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_copy,vt_mix,$(HANDOFF_REPORT_DIR)/vt_mix.txt,$@)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

$(HANDOFF_STEM).gds: $(HANDOFF_GDS) $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@
	cmp $(HANDOFF_GDS) $@

# ---------------------------------------------------------------------------
# Abstract, netlist, outline, ports, layers and supply straps of the final database
# ---------------------------------------------------------------------------

HANDOFF_DATABASE_FILES = $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORKSTEM).v $(HANDOFF_WORK)/outline.txt \
	$(HANDOFF_WORK)/ports.tsv $(HANDOFF_WORK)/netlist.txt $(HANDOFF_WORK)/layers.tsv $(HANDOFF_WORK)/supplies.tsv

$(HANDOFF_DATABASE_FILES) &: $(HANDOFF_STAMP) flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_DATABASE_FILES)
	HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) $(HANDOFF_LAYOUT) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/abstract.log; rm -f $(HANDOFF_DATABASE_FILES); exit 1; }
	grep "^handoff_abstract" $(HANDOFF_WORK)/abstract.log

# ---------------------------------------------------------------------------
# LEF: the abstract cut to the L and clear of its pins, with the supply straps as pins
# ---------------------------------------------------------------------------

HANDOFF_OUTLINE_TCL := flow/handoff_outline.tcl

# Where the LEF opens approaches to its pins, the GDS must hold no metal in
# any open area of the LEF (scripts/lef_gds.py, with KLayout's Python)
HANDOFF_LAYER_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_LEF_GDS = test -n "$(PYTHON_EXE)" || { echo "handoff: PYTHON_EXE, a Python with KLayout, is not set"; exit 1; }; \
	$(PYTHON_EXE) scripts/lef_gds.py $(HANDOFF_WORKSTEM).lef $(HANDOFF_GDS) $(HANDOFF_WORK)/outline.txt $(HANDOFF_LAYER_TECH) \
	    | tee $(HANDOFF_WORK)/check_lef_gds.txt; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF_STEM).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/outline.txt $(HANDOFF_WORK)/ports.tsv \
	    $(HANDOFF_WORK)/layers.tsv $(HANDOFF_WORK)/supplies.tsv \
	    flow/handoff_lef.tcl flow/handoff_check.tcl $(HANDOFF_OUTLINE_TCL) $(HANDOFF_DIGEST) \
	    $(if $(HANDOFF_PIN_EDGE),$(HANDOFF_GDS) scripts/lef_gds.py)
	mkdir -p $(HANDOFF_DIR)
	tclsh flow/handoff_lef.tcl $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/outline.txt $(HANDOFF_WORK)/layers.tsv \
	    $(HANDOFF_WORKSTEM).lef $(if $(HANDOFF_PIN_EDGE),$(HANDOFF_PIN_EDGE) $(HANDOFF_PIN_SPACING))
	$(HANDOFF_NAMES) HANDOFF_PIN_EDGE=$(HANDOFF_PIN_EDGE) HANDOFF_PIN_SPACING=$(HANDOFF_PIN_SPACING) tclsh flow/handoff_check.tcl lef $(HANDOFF_WORKSTEM).lef $(HANDOFF_WORK)/outline.txt $(HANDOFF_WORK)/ports.tsv \
	    $(HANDOFF_WORK)/layers.tsv $(HANDOFF_WORK)/supplies.tsv $(HANDOFF_SUPPLY_LAYER) \
	    | tee $(HANDOFF_WORK)/check_lef.txt; test $${PIPESTATUS[0]} -eq 0
	$(if $(HANDOFF_PIN_EDGE),$(HANDOFF_LEF_GDS))
	$(call handoff_copy,lef,$(HANDOFF_WORKSTEM).lef,$@)

# ---------------------------------------------------------------------------
# SPEF, one layout run a corner
# ---------------------------------------------------------------------------
# The run reads the SPEF back and checks it, and fails on a miss.

.PRECIOUS: $(HANDOFF_WORKSTEM)_%.spef

$(HANDOFF_WORKSTEM)_%.spef: $(HANDOFF_STAMP) flow/handoff_extract.tcl flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_WORK)
	rm -f $@
	HANDOFF_CORNER=$* $(HANDOFF_LAYOUT) flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
	    || { tail -8 $(HANDOFF_WORK)/extract_$*.log; rm -f $@; exit 1; }
	grep -E "^(PASS|FAIL|[0-9]+ failed)" $(HANDOFF_WORK)/extract_$*.log

$(HANDOFF_STEM)_%.spef: $(HANDOFF_WORKSTEM)_%.spef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Clock arrival of the layout, and the constraints by mode
# ---------------------------------------------------------------------------
# The constraints count the port budgets from the mean clock arrival, which
# the sign-off's SDC procedures measure as the constraints are read. The
# arrival run measures it on the final database with the SPEF of every
# corner, and the hand-off SDC files hold its figures in place of the
# procedures. Both read the constraints at HANDOFF_SDC_GRADE and
# HANDOFF_SDC_PART where they are set.

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORKSTEM)_$(corner).spef)

$(HANDOFF_WORK)/arrival.tsv: $(HANDOFF_STAMP) $(HANDOFF_SPEFS) $(HANDOFF_SDC) flow/handoff_arrival.tcl
	rm -f $@
	HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)" \
	    HANDOFF_SDC_GRADE=$(HANDOFF_SDC_GRADE) HANDOFF_SDC_PART=$(HANDOFF_SDC_PART) \
	    $(HANDOFF_LAYOUT) flow/handoff_arrival.tcl > $(HANDOFF_WORK)/arrival.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|Error|[0-9]+ failed)" $(HANDOFF_WORK)/arrival.log; \
	    test $$status -eq 0 || { rm -f $@; exit 1; }

$(HANDOFF_WORKSTEM)_func.sdc $(HANDOFF_WORKSTEM)_shift.sdc $(HANDOFF_WORK)/views.sdc &: $(HANDOFF_SDC) \
	    $(HANDOFF_WORK)/arrival.tsv flow/handoff_sdc.tcl
	$(HANDOFF_NAMES) tclsh flow/handoff_sdc.tcl $(HANDOFF_SDC) $(HANDOFF_WORK)/arrival.tsv $(HANDOFF_WORK) $(HANDOFF_NAME) \
	    '$(HANDOFF_SDC_GRADE)' '$(HANDOFF_SDC_PART)'

# ---------------------------------------------------------------------------
# Liberty, one layout run a corner
# ---------------------------------------------------------------------------
# The run checks the corner's SPEF again as it reads it, and times the
# model from the views' constraints.

.PRECIOUS: $(HANDOFF_WORKSTEM)_%.lib

$(HANDOFF_WORKSTEM)_%.lib: $(HANDOFF_STAMP) $(HANDOFF_WORKSTEM)_%.spef $(HANDOFF_WORK)/views.sdc \
	    flow/handoff_corner.tcl flow/handoff_spef.tcl
	rm -f $@
	HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF=$(HANDOFF_WORKSTEM)_$*.spef \
	    $(HANDOFF_LAYOUT) flow/handoff_corner.tcl > $(HANDOFF_WORK)/corner_$*.log 2>&1 \
	    || { tail -8 $(HANDOFF_WORK)/corner_$*.log; rm -f $@; exit 1; }
	grep -E "^(PASS|FAIL|worst|[0-9]+ failed)" $(HANDOFF_WORK)/corner_$*.log

$(HANDOFF_STEM)_%.lib: $(HANDOFF_WORKSTEM)_%.lib $(HANDOFF_WORK)/ports.tsv flow/handoff_check.tcl $(HANDOFF_OUTLINE_TCL) \
	    $(HANDOFF_DIGEST)
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_NAMES) tclsh flow/handoff_check.tcl liberty $< $(HANDOFF_WORK)/ports.tsv $* "$(HANDOFF_CLOCKS)" "$(HANDOFF_HELD)" \
	    | tee $(HANDOFF_WORK)/check_lib_$*.txt; test $${PIPESTATUS[0]} -eq 0
	$(call handoff_copy,liberty,$<,$@)

# ---------------------------------------------------------------------------
# Constraints read where the sign-off is not installed
# ---------------------------------------------------------------------------
# Each mode's file is read by plain OpenSTA in a scratch folder that holds
# copies of the netlist, the constraints, the SS SPEF, the port list and
# the kit's SS Liberty of the cells and of HANDOFF_MACROS, with the
# environment cleared but for the mode, the design's name and the core
# period. The session refuses any source command, and fails on an error or
# a warning of the read.

HANDOFF_STA        ?= $(shell command -v sta)
HANDOFF_STANDALONE := $(HANDOFF_WORK)/standalone
HANDOFF_STA_LIBS    = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2[012]*.lib*))) \
	$(foreach macro,$(HANDOFF_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(HANDOFF_WORK)/check_standalone.txt: $(HANDOFF_WORKSTEM).v $(HANDOFF_WORKSTEM)_func.sdc $(HANDOFF_WORKSTEM)_shift.sdc \
	    $(HANDOFF_WORKSTEM)_SS.spef $(HANDOFF_WORK)/ports.tsv flow/handoff_standalone.tcl
	rm -rf $(HANDOFF_STANDALONE) $@
	test -x "$(HANDOFF_STA)"
	mkdir -p $(HANDOFF_STANDALONE)/lib
	cp $(HANDOFF_WORKSTEM).v $(HANDOFF_WORKSTEM)_func.sdc $(HANDOFF_WORKSTEM)_shift.sdc $(HANDOFF_WORKSTEM)_SS.spef \
	    $(HANDOFF_WORK)/ports.tsv flow/handoff_standalone.tcl $(HANDOFF_STANDALONE)/
	cp $(HANDOFF_STA_LIBS) $(HANDOFF_STANDALONE)/lib/
	for mode in func shift; do \
	    (cd $(HANDOFF_STANDALONE) && env -i HOME=$(abspath $(HANDOFF_STANDALONE)) PATH=/usr/bin:/bin HANDOFF_MODE=$$mode \
	        HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_CORE_PERIOD=$(HANDOFF_CORE_PERIOD) $(HANDOFF_STA) -no_init -no_splash -threads 4 -exit handoff_standalone.tcl) \
	        > $(HANDOFF_STANDALONE)/$$mode.log 2>&1; \
	    echo "$$mode: exit $$?" >> $(HANDOFF_STANDALONE)/status.txt; \
	done
	tclsh flow/handoff_check.tcl standalone $(HANDOFF_STANDALONE) "func shift" | tee $@.part; \
	    test $${PIPESTATUS[0]} -eq 0 || { rm -f $@.part; exit 1; }
	mv $@.part $@

# ---------------------------------------------------------------------------
# Netlist and constraints, read back
# ---------------------------------------------------------------------------

HANDOFF_READ_BACK = $(HANDOFF_STEM).v $(HANDOFF_STEM)_func.sdc $(HANDOFF_STEM)_shift.sdc

$(HANDOFF_READ_BACK) &: $(HANDOFF_WORKSTEM).v $(HANDOFF_WORKSTEM)_func.sdc $(HANDOFF_WORKSTEM)_shift.sdc \
	    $(HANDOFF_WORK)/netlist.txt $(HANDOFF_WORK)/ports.tsv $(HANDOFF_WORK)/check_standalone.txt flow/handoff_readback.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORE_PERIOD=$(HANDOFF_CORE_PERIOD) $(HANDOFF_LAYOUT) flow/handoff_readback.tcl > $(HANDOFF_WORK)/readback.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|Error|[0-9]+ failed)" $(HANDOFF_WORK)/readback.log; test $$status -eq 0
	cp $(HANDOFF_WORKSTEM).v $(HANDOFF_STEM).v
	cp $(HANDOFF_WORKSTEM)_func.sdc $(HANDOFF_STEM)_func.sdc
	cp $(HANDOFF_WORKSTEM)_shift.sdc $(HANDOFF_STEM)_shift.sdc

# ---------------------------------------------------------------------------
# Comparison of two LEF abstracts
# ---------------------------------------------------------------------------
# Macro statements, pins and their shapes, and the obstructions by layer of
# LEF_A and LEF_B; any difference fails the target. LEF_B is this layout's
# hand-off LEF by default, and LEF_A has no default: it names the abstract
# of the release to compare with. LEF_ALLOW names kinds of difference that
# are printed as allowed, OBS for a layout whose obstructions follow its own
# routing.
LEF_B           ?= $(HANDOFF_STEM).lef
LEF_ALLOW       ?=
LEF_COMPARE_DIR := $(CURDIR)/build/reports/lef_compare

.PHONY: lef-compare
lef-compare:
	@test -n "$(LEF_A)" || { echo "lef-compare: LEF_A, the abstract to compare with, is not set"; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "lef-compare: PYTHON_EXE, a Python with the layout module, is not set"; exit 1; }
	mkdir -p $(LEF_COMPARE_DIR)
	$(PYTHON_EXE) scripts/lef_compare.py $(foreach kind,$(LEF_ALLOW),--allow $(kind)) \
	    $(abspath $(LEF_A)) $(abspath $(LEF_B)) > $(LEF_COMPARE_DIR)/lef_compare.txt 2>&1; status=$$?; \
	cat $(LEF_COMPARE_DIR)/lef_compare.txt; test $$status -eq 0
