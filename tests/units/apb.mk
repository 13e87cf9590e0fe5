# ---------------------------------------------------------------------------
# apb.mk: unit testbench of the APB side, built and run
# ---------------------------------------------------------------------------

# Run from the repository root: make -f tests/units/apb.mk
# Each seed sets the phase of the core clock against apb_pclk and the
# random start state of every register.

BUILD_DIR ?= build/apb
THREADS   ?= 2
SEEDS     ?= 1 2 3 4 5 6 7 8

TB_FILES  := $(shell cat tests/units/lmm_apb_tb.f)
TB_BINARY := $(BUILD_DIR)/obj/lmm_apb_tb

.PHONY: units-apb
units-apb: $(TB_BINARY)
	@for seed in $(SEEDS); do \
	  $(TB_BINARY) +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(BUILD_DIR)/seed_$$seed.log 2>&1 || { tail -5 $(BUILD_DIR)/seed_$$seed.log; exit 1; }; \
	  grep -qx "BENCH PASS" $(BUILD_DIR)/seed_$$seed.log || { tail -5 $(BUILD_DIR)/seed_$$seed.log; exit 1; }; \
	  ! grep -q "BENCH FAIL" $(BUILD_DIR)/seed_$$seed.log || { tail -5 $(BUILD_DIR)/seed_$$seed.log; exit 1; }; \
	  echo "seed $$seed: BENCH PASS"; \
	done

# Build
$(TB_BINARY): $(TB_FILES) tests/units/lmm_apb_tb.f
	verilator --binary --timing --timescale 1ps/1ps -j $(THREADS) \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module lmm_apb_tb -Mdir $(BUILD_DIR)/obj -o lmm_apb_tb \
	  -f tests/units/lmm_apb_tb.f > $(BUILD_DIR)/build.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/build.log; exit 1; }
