# ---------------------------------------------------------------------------
# grade_spares.mk: spare-cell stage of lmm_stepper_1067
# ---------------------------------------------------------------------------
# Included by flow/grade.mk. The g1067_spare variant takes the grade's
# routed database (the g1067 variant's 5_route.odb) and adds release 1.1's
# spare-cell clusters with flow/spares_1067.tcl, every spare flop on an
# ungated leaf of clk. The stage fails on a spare flop behind a clock gate,
# a route violation or a register beyond the clusters' reach, and then
# leaves no database in the variant, so that no later stage takes the copy
# without spares. This target runs no earlier stage: the grade's routed
# database must be there.

GRADE_1067_SPARE_VARIANT := g1067_spare
GRADE_1067_SPARE_RESULTS := $(FLOW_WORK)/results/asap7/lmm_stepper/$(GRADE_1067_SPARE_VARIANT)

# The flow's make with the grade's configuration, netlist and constraints
spares-1067: FLOW_CONFIG  = $(GRADE_1067_CONFIG)
spares-1067: FLOW_NETLIST = $(GRADE_1067_NETLIST)
spares-1067: export SDC_GRADE = 1067

.PHONY: spares-1067
spares-1067:
	@test -f $(GRADE_1067_RESULTS)/5_route.odb || (echo "spares-1067: no routed database $(GRADE_1067_RESULTS)/5_route.odb"; exit 1)
	rm -rf $(GRADE_1067_SPARE_RESULTS)
	mkdir -p $(GRADE_1067_SPARE_RESULTS)
	cp $(GRADE_1067_RESULTS)/5_route.odb $(GRADE_1067_RESULTS)/5_route.sdc $(GRADE_1067_SPARE_RESULTS)/
	$(FLOW_MAKE) FLOW_VARIANT=$(GRADE_1067_SPARE_VARIANT) \
	  RUN_SCRIPT=$(CURDIR)/flow/spares_1067.tcl RUN_LOG_NAME_STEM=5_4_spares run \
	  || (rm -f $(GRADE_1067_SPARE_RESULTS)/5_route.odb $(GRADE_1067_SPARE_RESULTS)/5_route.sdc; exit 1)
