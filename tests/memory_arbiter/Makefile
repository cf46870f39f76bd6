# SDRAM request arbiter unit testbench

ROOT := $(realpath $(CURDIR)/../..)
BUILD_DIR ?= $(ROOT)/build/memory-arbiter-tb
RTL_ROOT ?= $(ROOT)
CASES := $(ROOT)/tests/cases/memory_arbiter
PYTHON ?= python3
ARBITER_SEED ?= 1

# Each known miss, given as test:check, must fail on the named check alone
KNOWN_MISSES ?=
ONLY ?=
comma := ,
SIM_LOG := $(BUILD_DIR)/sim.log

.DEFAULT_GOAL := memory-arbiter
.PHONY: memory-arbiter tests checker-cases faults

# run every step, fail if any failed
memory-arbiter:
	@status=0; \
	for step in checker-cases tests faults; do \
	    echo "memory-arbiter-tb: $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "memory-arbiter-tb: $$step FAILED" >&2; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "memory-arbiter-tb: FAILED" >&2; exit 1; fi
	@echo "memory-arbiter-tb: all checks passed"

# let the simulation fail, the result check decides
tests:
	@mkdir -p $(BUILD_DIR)
	@rm -rf $(COCOTB_RESULTS_FILE) $(SIM_LOG) $(SIM_BUILD)
	-@$(MAKE) --no-print-directory sim
	$(PYTHON) $(CURDIR)/check_results.py $(COCOTB_RESULTS_FILE) --tests $(CURDIR)/test_memory_arbiter.py \
	    --log $(SIM_LOG) --only "$(ONLY)" $(addprefix --known-miss ,$(KNOWN_MISSES))

checker-cases:
	$(PYTHON) $(CURDIR)/check_results.py --self-test $(CASES)

faults:
	$(PYTHON) $(CURDIR)/plant_fault.py --root $(ROOT) --build $(BUILD_DIR)/faults

SIM ?= icarus
TOPLEVEL_LANG := verilog
VERILOG_SOURCES := $(RTL_ROOT)/rtl/top/memory_arbiter.v
COCOTB_TOPLEVEL := memory_arbiter
COCOTB_TEST_MODULES := test_memory_arbiter
ifneq ($(ONLY),)
COCOTB_TEST_FILTER := '[.]($(subst $(comma),|,$(ONLY)))$$'
endif
COCOTB_HDL_TIMEUNIT := 1ps
COCOTB_HDL_TIMEPRECISION := 1ps
# Set these outright, because cocotb exports them and a nested run for a
# planted fault would otherwise build over the clean design's simulation.
override SIM_BUILD := $(BUILD_DIR)/sim
override COCOTB_RESULTS_FILE := $(BUILD_DIR)/results.xml
SIM_CMD_SUFFIX := 2>&1 | tee $(SIM_LOG)

export ARBITER_SEED
export PYTHONPATH := $(CURDIR)$(if $(PYTHONPATH),:$(PYTHONPATH))
export PYTHONDONTWRITEBYTECODE := 1

include $(shell cocotb-config --makefiles)/Makefile.sim
