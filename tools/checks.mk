# ---------------------------------------------------------------------------
# checks.mk: four-state reset check, scan flush test, bench on the netlist
# ---------------------------------------------------------------------------
# Included by the top Makefile and run from the repository root. Poppy runs
# these benches in four states, so every register starts unknown. Netlists run
# on the kit's cell models without specify blocks, from a run-time copy that
# covers every threshold voltage.

POPPY ?= poppy

CHECKS_DIR          := build/checks
CHECK_SIMULATOR      = $(POPPY) sim --threads 4 --timescale 1ns/1ps
CHECK_NETLIST_FLAGS := -nospecify

# The benches' device: lmm_stepper with nine macros unless CHECK_DUT names
# another top with the same ports and CHECK_MACROS its macro count
CHECK_DUT           ?=
CHECK_MACROS        ?=
CHECK_DEFINES        = $(if $(CHECK_DUT),-D LMM_DUT=$(CHECK_DUT)) $(if $(CHECK_MACROS),-D LMM_MACROS=$(CHECK_MACROS))

CELL_MODEL_DIR      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_LIST     := $(CHECKS_DIR)/cells/cells.f

$(CELL_MODEL_LIST): tests/scan/cell_models.tcl
	tclsh tests/scan/cell_models.tcl $(CELL_MODEL_DIR) $(CHECKS_DIR)/cells

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------
# The RTL, and the synthesized netlist, which its own rule keeps up to date
# with the RTL.

XCHECK_DIR     := $(CHECKS_DIR)/xcheck
XCHECK_NETLIST ?= build/synth/lmm_stepper.v
XCHECK_RTL_LIST ?=
# XCHECK_STITCHED=yes for a netlist after the stitch, whose scan_out is
# defined only in a shift: the bench leaves scan_out out
XCHECK_STITCHED ?=
XCHECK_NETLIST_ARGS = $(if $(filter yes,$(XCHECK_STITCHED)),+scan_stitched)

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

# XCHECK_RTL_CELLS=yes puts the cell models ahead of the RTL, for an RTL
# that instantiates kit cells (lmm_stepper_f60's SRAM clock gates)
XCHECK_RTL_CELLS ?=
XCHECK_RTL_CELL_LIST = $(if $(filter yes,$(XCHECK_RTL_CELLS)),$(CELL_MODEL_LIST))
XCHECK_RTL_FLAGS     = $(if $(filter yes,$(XCHECK_RTL_CELLS)),$(CHECK_NETLIST_FLAGS))

xcheck-rtl: $(XCHECK_RTL_CELL_LIST)
	tclsh tests/xcheck/run_xcheck.tcl rtl $(XCHECK_DIR) $(XCHECK_RTL_LIST) $(XCHECK_RTL_CELL_LIST) -- \
	  $(CHECK_SIMULATOR) $(XCHECK_RTL_FLAGS) $(CHECK_DEFINES) -f $(XCHECK_DIR)/rtl.f --top lmm_xcheck_tb

xcheck-netlist: $(XCHECK_NETLIST) $(CELL_MODEL_LIST)
	tclsh tests/xcheck/run_xcheck.tcl netlist $(XCHECK_DIR) $(XCHECK_NETLIST) $(CELL_MODEL_LIST) -- \
	  $(CHECK_SIMULATOR) $(CHECK_NETLIST_FLAGS) $(CHECK_DEFINES) $(XCHECK_NETLIST_ARGS) -f $(XCHECK_DIR)/netlist.f --top lmm_xcheck_tb

# ---------------------------------------------------------------------------
# Top-level bench on the synthesized netlist
# ---------------------------------------------------------------------------
# Every run of design.json's bench on the synthesized netlist, which its own
# rule keeps up to date with the RTL, from each start state of the flops:
# unknown (x), all ones (1) and three random draws. Sign-off's gatesim check
# runs the bench on this netlist and on the final one; this target needs no
# layout. BENCH_NETLIST names another netlist. Every start runs, and the
# target fails if one of them fails.

BENCH_NETLIST_DIR    := $(CHECKS_DIR)/bench_netlist
BENCH_NETLIST        ?= build/synth/lmm_stepper.v
BENCH_NETLIST_STARTS ?= x 1 random:1 random:2 random:3

.PHONY: bench-netlist
bench-netlist: $(BENCH_NETLIST) $(CELL_MODEL_LIST)
	@status=0; \
	for start in $(BENCH_NETLIST_STARTS); do \
	  folder=$(BENCH_NETLIST_DIR)/start_$$(echo $$start | tr : _); \
	  if [ $$start = x ]; then start_flag=""; else start_flag="-initreg $$start"; fi; \
	  echo "bench-netlist: flops start at $$start"; \
	  tclsh tests/netlist/run_bench.tcl $$folder $(BENCH_NETLIST) $(CELL_MODEL_LIST) -- \
	    $(CHECK_SIMULATOR) $(CHECK_NETLIST_FLAGS) $$start_flag -f $$folder/bench.f --top lmm_tb || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan flush test
# ---------------------------------------------------------------------------
# On the DEF of a layout stage after the stitch, which the flow target of that
# stage brings up to date: 3_place by default, the first such stage, and
# SCAN_STAGE=6_final for the signed-off layout with its clock tree and hold
# buffers, which make func-vt makes and this target reads as it stands. The chains are traced in the netlist and held to the stitch report
# before the shift.

SCAN_DIR         := $(CHECKS_DIR)/scan
SCAN_RESULTS     ?= $(if $(filter 6_final,$(SCAN_STAGE)),$(FLOW_SIGNOFF_RESULTS),$(FLOW_RESULTS))
SCAN_STAGE       ?= 3_place
SCAN_FLOW_TARGET  = $(if $(filter 6_final,$(SCAN_STAGE)),,$(word 2,$(subst _, ,$(SCAN_STAGE))))
SCAN_DEF         ?= $(SCAN_RESULTS)/$(SCAN_STAGE).def
SCAN_REPORT      ?= $(SCAN_RESULTS)/scan_chains.tsv
SCAN_NETLIST     := $(SCAN_DIR)/$(SCAN_STAGE).v

.PHONY: scan-flush
scan-flush: $(SCAN_FLOW_TARGET) $(CELL_MODEL_LIST)
	mkdir -p $(SCAN_DIR)
	LAYOUT_DEF=$(SCAN_DEF) NETLIST_OUT=$(SCAN_NETLIST) openroad -no_init -exit tests/scan/def_netlist.tcl \
	  > $(SCAN_DIR)/def_netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/def_netlist.log; exit 1; }
	tclsh tests/scan/trace_chains.tcl $(SCAN_NETLIST) $(SCAN_REPORT) $(CELL_MODEL_LIST) $(SCAN_DIR)
	tclsh tests/scan/run_scan.tcl $(SCAN_DIR) $(SCAN_NETLIST) $(CELL_MODEL_LIST) $(SCAN_DIR)/chains.args -- \
	  $(CHECK_SIMULATOR) $(CHECK_NETLIST_FLAGS) $(CHECK_DEFINES) -f $(SCAN_DIR)/flush.f --top lmm_scan_tb

# ---------------------------------------------------------------------------
# Scan mode with the macro pins watched
# ---------------------------------------------------------------------------
# The top-level bench's scan_mode run with a watch bound into every macro
# model (tests/scan_mode), which sign-off's bench, driving the ports alone,
# leaves out. SCAN_MODE_NETLIST=rtl runs the design file's RTL; a netlist
# path runs that netlist. Both run on the cell models without specify
# blocks, since the RTL instantiates the kit's clock gate ahead of each
# SRAM clock pin. The run fails on a macro enable at a clk edge while
# scan_en is 1.

SCAN_MODE_DESIGN  ?= designs/lmm_stepper_f60.json
SCAN_MODE_NETLIST ?= rtl
SCAN_MODE_DIR     ?= $(CHECKS_DIR)/scan_mode
SCAN_MODE_FLAGS    = $(CHECK_NETLIST_FLAGS)

.PHONY: scan-mode
scan-mode: $(CELL_MODEL_LIST)
	tclsh tests/scan_mode/run_scan_mode.tcl $(SCAN_MODE_DIR) $(SCAN_MODE_DESIGN) $(SCAN_MODE_NETLIST) $(CELL_MODEL_LIST) -- \
	  $(CHECK_SIMULATOR) $(SCAN_MODE_FLAGS) -f $(SCAN_MODE_DIR)/scan_mode.f --top lmm_tb

# ---------------------------------------------------------------------------
# SRAM clock edges against port accesses
# ---------------------------------------------------------------------------
# The check "edges against accesses" (specification, section 12.8): the
# top-level bench's workload run with a watch on each SRAM clock pin
# (tests/sram_edges), then each pin's rising edges against its port's
# accesses over the workload's steady window. SRAM_EDGES_SOURCE is rtl for
# the design file's RTL, an RTL file list (.f) or a netlist (.v); each runs
# on the cell models, which also give the RTL its kit clock gates, without
# specify blocks. SRAM_EDGES_HELD_OPEN names the held-open pin of a bad
# input (a file of tests/sram_edges/held_open_gate.py): the target then
# passes only when the check fails at that pin alone. The verdict is also
# written to SRAM_EDGES_DIR/verdict.txt.

SRAM_EDGES_DESIGN    ?= designs/lmm_stepper_f60.json
SRAM_EDGES_SOURCE    ?= rtl
SRAM_EDGES_DIR       ?= $(CHECKS_DIR)/sram_edges
SRAM_EDGES_PINS      ?= 20
SRAM_EDGES_HELD_OPEN ?=

.PHONY: sram-edges
sram-edges: $(CELL_MODEL_LIST)
	tclsh tests/sram_edges/run_sram_edges.tcl $(SRAM_EDGES_DIR) $(SRAM_EDGES_DESIGN) $(SRAM_EDGES_SOURCE) $(CELL_MODEL_LIST) -- \
	  $(CHECK_SIMULATOR) $(CHECK_NETLIST_FLAGS) -f $(SRAM_EDGES_DIR)/sram_edges.f --top lmm_tb
	python3 tests/sram_edges/sram_edges_verdict.py $(SRAM_EDGES_DIR)/events.txt $(SRAM_EDGES_DIR)/workload.log \
	  $(SRAM_EDGES_PINS) $(if $(SRAM_EDGES_HELD_OPEN),--held-open $(SRAM_EDGES_HELD_OPEN)) \
	  > $(SRAM_EDGES_DIR)/verdict.txt; status=$$?; cat $(SRAM_EDGES_DIR)/verdict.txt; exit $$status

# ---------------------------------------------------------------------------
# APB reset pulse across an LD_CMD read, RTL against a mutated copy
# ---------------------------------------------------------------------------
# The derivative's RTL and a copy with SHORT_RESET_MUTANT applied
# (scripts/mutant_rtl.py) run the same directed bench after a 32 ns and a
# 0.40 ns pulse of apb_presetn. The target passes when their ports agree
# after the specification's shortest reset and differ after the shorter
# pulse. One thread, so that it can run beside the mutant proofs. The cell
# models come with the macro models: the RTL instantiates the kit's clock
# gate ICGx2_ASAP7_75t_SL ahead of each SRAM clock pin.

SHORT_RESET_DIR    := $(CHECKS_DIR)/short_reset
SHORT_RESET_MUTANT ?= survivor_0

.PHONY: mutant-short-reset-f60
mutant-short-reset-f60: $(CELL_MODEL_LIST)
	rm -rf $(SHORT_RESET_DIR)
	mkdir -p $(SHORT_RESET_DIR)
	tclsh scripts/design_files.tcl $(F60_DESIGN_FILE) > $(SHORT_RESET_DIR)/rtl_list.f
	python3 scripts/mutant_rtl.py $(SHORT_RESET_MUTANT) $(F60_DESIGN_FILE) $(SHORT_RESET_DIR)/copy
	tclsh tests/mutants/run_short_reset.tcl $(SHORT_RESET_DIR) $(SHORT_RESET_DIR)/rtl_list.f $(SHORT_RESET_DIR)/copy/files.f \
	  $$(grep -v '^#' $(CELL_MODEL_LIST)) sim/fakeram7_256x256.sv sim/fakeregfile_128x64.sv -- \
	  $(POPPY) sim --threads 1 --timescale 1ns/1ps $(CHECK_NETLIST_FLAGS)
