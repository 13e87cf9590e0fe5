# ---------------------------------------------------------------------------
# apb.mk: unit testbench of the APB side, built and run
# ---------------------------------------------------------------------------

# Run from the repository root: make -f tests/units/apb.mk
# Each seed sets the phase of the core clock against apb_pclk and the
# random start state of every register.

APB_UNIT_BUILD   ?= build/apb
APB_UNIT_THREADS ?= 2
APB_UNIT_SEEDS   ?= 1 2 3 4 5 6 7 8

APB_TB_FILES  := $(shell cat tests/units/lmm_apb_tb.f)
APB_TB_BINARY := $(APB_UNIT_BUILD)/obj/lmm_apb_tb

.PHONY: units-apb
units-apb: $(APB_TB_BINARY)
	@for seed in $(APB_UNIT_SEEDS); do \
	  log=$(APB_UNIT_BUILD)/seed_$$seed.log; \
	  $(APB_TB_BINARY) +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep -qx "BENCH PASS" $$log || { tail -5 $$log; exit 1; }; \
	  ! grep -q "BENCH FAIL" $$log || { tail -5 $$log; exit 1; }; \
	  echo "lmm_apb_tb seed $$seed: BENCH PASS"; \
	done

# Build
$(APB_TB_BINARY): $(APB_TB_FILES) tests/units/lmm_apb_tb.f
	mkdir -p $(APB_UNIT_BUILD)
	verilator --binary --timing --timescale 1ps/1ps -j $(APB_UNIT_THREADS) \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module lmm_apb_tb -Mdir $(APB_UNIT_BUILD)/obj -o lmm_apb_tb \
	  -f tests/units/lmm_apb_tb.f > $(APB_UNIT_BUILD)/build.log 2>&1 \
	  || { tail -20 $(APB_UNIT_BUILD)/build.log; exit 1; }
