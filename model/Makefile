# ---------------------------------------------------------------------------
# Makefile: C model, case generator, tests and generated files
# ---------------------------------------------------------------------------

BUILD  ?= ../build/model
ROOT   := ..
CC     := gcc
CFLAGS := -std=c11 -O2 -Wall -Wextra -Wpedantic
LDLIBS := -lm
PYTHON ?= python3

HEADERS   := lmm_model.h lmm_dwu_table.h lmm_profile.h
GENERATED := rtl/lmm_dwu_table.sv model/lmm_dwu_table.h tests/cases

.PHONY: all test table cases check-generated clean

all: $(BUILD)/lmm_gen $(BUILD)/test_model

# Objects and programs
$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: %.c $(HEADERS) | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/lmm_gen: $(BUILD)/lmm_gen.o $(BUILD)/lmm_model.o $(BUILD)/lmm_profile.o
	$(CC) $(CFLAGS) $^ -o $@ $(LDLIBS)

$(BUILD)/test_model: $(BUILD)/test_model.o $(BUILD)/lmm_model.o $(BUILD)/lmm_profile.o
	$(CC) $(CFLAGS) $^ -o $@ $(LDLIBS)

# Unit, table, accuracy and scheduler checks
test: $(BUILD)/test_model
	$(BUILD)/test_model

# Drift-weight table for the RTL and the model
table:
	$(PYTHON) gen_dwu_table.py --rtl $(ROOT)/rtl/lmm_dwu_table.sv --header lmm_dwu_table.h

# Every case of tests/cases/cases.list; lines starting with # are comments
cases: $(BUILD)/lmm_gen
	cd $(ROOT) && grep -v -e '^#' -e '^[[:space:]]*$$' tests/cases/cases.list | \
	while read -r line; do \
	    $(abspath $(BUILD))/lmm_gen $$line || exit 1; \
	done

# Regenerated files must equal the committed ones, and none may be new
check-generated: table cases
	cd $(ROOT) && git diff --exit-code -- $(GENERATED)
	cd $(ROOT) && ! git status --porcelain -- $(GENERATED) | grep .

clean:
	rm -f $(BUILD)/*.o $(BUILD)/lmm_gen $(BUILD)/test_model
