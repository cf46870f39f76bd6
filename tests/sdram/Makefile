# SDRAM controller testbench

ROOT := $(realpath $(CURDIR)/../..)
BUILD_DIR := $(ROOT)/build/sdram-tb
CASES := $(ROOT)/tests/cases/sdram
MUTANT_DIR := $(BUILD_DIR)/mutant
MUTANT_SOURCES := $(addprefix $(MUTANT_DIR)/rtl/,$(notdir $(sort $(wildcard $(ROOT)/rtl/sdram/*.v))))
PYTHON ?= python3
CHECK := $(PYTHON) $(CURDIR)/check_results.py
TESTS := $(CURDIR)/test_sdram.py

# Tests that fail and stay listed in the README
KNOWN_MISSES :=

.PHONY: check model-faults checker-cases tests mutant

# every step runs, and any failure fails the whole
check:
	@status=0; \
	echo "sdram-tb: model planted faults"; \
	$(MAKE) --no-print-directory model-faults || status=1; \
	echo "sdram-tb: result checker cases"; \
	$(MAKE) --no-print-directory checker-cases || status=1; \
	echo "sdram-tb: controller tests"; \
	$(MAKE) --no-print-directory tests || status=1; \
	echo "sdram-tb: controller with a shortened tRP counter"; \
	$(MAKE) --no-print-directory mutant || status=1; \
	if [ $$status -ne 0 ]; then echo "sdram-tb: FAILED" >&2; exit 1; fi; \
	echo "sdram-tb: all checks passed"

model-faults:
	$(PYTHON) $(CURDIR)/model_faults.py

# the checker must reject failed, empty, skipped, short and unreadable results
checker-cases:
	@for name in failed empty skipped passed truncated; do \
	    if $(CHECK) $(CASES)/results_$$name.xml --tests $(TESTS) >/dev/null 2>&1; then \
	        echo "sdram-tb: checker accepted results_$$name.xml" >&2; exit 1; \
	    fi; \
	    echo "sdram-tb: checker rejects results_$$name.xml"; \
	done
	@for name in passed other_failure empty skipped truncated; do \
	    if $(CHECK) $(CASES)/results_$$name.xml --tests $(TESTS) \
	        --expect-failure init_then_every_bank --reason "SDRAM model violation" >/dev/null 2>&1; then \
	        echo "sdram-tb: checker took results_$$name.xml for a caught fault" >&2; exit 1; \
	    fi; \
	    echo "sdram-tb: checker finds no caught fault in results_$$name.xml"; \
	done
	$(CHECK) $(CASES)/results_failed.xml --tests $(TESTS) \
	    --expect-failure init_then_every_bank --reason "SDRAM model violation"

tests:
	rm -f $(BUILD_DIR)/results.xml
	-$(MAKE) --no-print-directory sim
	$(CHECK) $(BUILD_DIR)/results.xml --tests $(TESTS) $(addprefix --known-miss ,$(KNOWN_MISSES))

# A copy of the RTL with PRECHARGE to ACTIVE one cycle short must fail in the SDRAM model
mutant:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/rtl
	cp $(ROOT)/rtl/sdram/*.v $(MUTANT_DIR)/rtl/
	sed -i "s/T_RP = 4'd1;/T_RP = 4'd0;/" $(MUTANT_DIR)/rtl/sdram_scheduler.v
	@if cmp -s $(ROOT)/rtl/sdram/sdram_scheduler.v $(MUTANT_DIR)/rtl/sdram_scheduler.v; then \
	    echo "sdram-tb: tRP counter not found, no fault planted" >&2; exit 1; \
	fi
	-$(MAKE) --no-print-directory sim SIM_BUILD=$(MUTANT_DIR)/sim \
	    COCOTB_RESULTS_FILE=$(MUTANT_DIR)/results.xml COCOTB_TEST_FILTER=init_then_every_bank \
	    SDRAM_SOURCES="$(ROOT)/sim/ecp5_primitives_sdram.v $(MUTANT_SOURCES)"
	$(CHECK) $(MUTANT_DIR)/results.xml --tests $(TESTS) \
	    --expect-failure init_then_every_bank --reason "SDRAM model violation"

SIM ?= icarus
TOPLEVEL_LANG := verilog
SDRAM_SOURCES ?= $(ROOT)/sim/ecp5_primitives_sdram.v $(sort $(wildcard $(ROOT)/rtl/sdram/*.v))
VERILOG_SOURCES = $(SDRAM_SOURCES) $(CURDIR)/sdram_bench_top.v
COCOTB_TOPLEVEL := sdram_bench_top
COCOTB_TEST_MODULES := test_sdram
SIM_BUILD ?= $(BUILD_DIR)/sim
COCOTB_RESULTS_FILE ?= $(BUILD_DIR)/results.xml

export PYTHONPATH := $(ROOT)/tests/models:$(CURDIR)$(if $(PYTHONPATH),:$(PYTHONPATH))
export PYTHONDONTWRITEBYTECODE := 1

include $(shell cocotb-config --makefiles)/Makefile.sim

.DEFAULT_GOAL := check
