# ---------------------------------------------------------------------------
# units.mk: unit testbenches of the datapath, built and run
# ---------------------------------------------------------------------------
# Run from the repository root. Each bench is built by Verilator from its own
# file list and passes only when it prints BENCH PASS and no BENCH FAIL.

UNIT_BUILD   ?= build/units
UNIT_THREADS ?= 4
UNIT_BENCHES := lmm_dwu_tb lmm_drift_tb lmm_update_tb lmm_carry_tb

include tests/units/apb.mk

.PHONY: unit-tests
unit-tests: $(addprefix $(UNIT_BUILD)/,$(addsuffix .pass,$(UNIT_BENCHES))) units-apb

$(UNIT_BUILD)/%.pass: tests/units/%.f tests/units/%.sv tests/units/lmm_unit_ref_pkg.sv $(shell cat rtl/files.f)
	mkdir -p $(UNIT_BUILD)/$*
	verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $* -Mdir $(UNIT_BUILD)/$* -o $* -f tests/units/$*.f > $(UNIT_BUILD)/$*/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*/build.log; exit 1; }
	$(UNIT_BUILD)/$*/$* > $(UNIT_BUILD)/$*/run.log 2>&1 || { tail -10 $(UNIT_BUILD)/$*/run.log; exit 1; }
	grep -qx "BENCH PASS" $(UNIT_BUILD)/$*/run.log || { tail -10 $(UNIT_BUILD)/$*/run.log; exit 1; }
	! grep -q "BENCH FAIL" $(UNIT_BUILD)/$*/run.log || { tail -10 $(UNIT_BUILD)/$*/run.log; exit 1; }
	echo "$*: BENCH PASS"
	touch $@
