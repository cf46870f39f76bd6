# Descriptor pool and completion writer unit testbench

ROOT := $(realpath $(CURDIR)/../..)
BUILD_DIR ?= $(ROOT)/build/pool-tb
RTL_ROOT ?= $(ROOT)
CASES := $(ROOT)/tests/cases/pool
PYTHON ?= python3
POOL_SEED ?= 1

# Tests that fail and stay listed in the README
KNOWN_MISSES ?=
ONLY ?=
comma := ,
SIM_LOG := $(BUILD_DIR)/sim.log
CHECK := $(PYTHON) $(CURDIR)/check_results.py --tests $(CURDIR)/test_pool.py
CASE_CHECK := $(PYTHON) $(CURDIR)/check_results.py --tests $(CASES)/declared_tests.py

.DEFAULT_GOAL := pool
.PHONY: pool tests checker-cases faults

# every step runs, the status covers all of them
pool:
	@status=0; \
	for step in checker-cases tests faults; do \
	    echo "pool-tb: $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "pool-tb: $$step FAILED" >&2; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "pool-tb: FAILED" >&2; exit 1; fi
	@echo "pool-tb: all checks passed"

# the simulation may fail, the result check decides
tests:
	@mkdir -p $(BUILD_DIR)
	@rm -f $(COCOTB_RESULTS_FILE) $(SIM_LOG)
	-@$(MAKE) --no-print-directory sim
	$(CHECK) $(COCOTB_RESULTS_FILE) --log $(SIM_LOG) --only "$(ONLY)" \
	    $(addprefix --known-miss ,$(KNOWN_MISSES))

# the result check must reject a failed, a short and an empty run, RTL errors and a
# listed miss that passes, and accept a clean run and a listed miss that fails
checker-cases:
	@for name in failed short empty rtl_error; do \
	    if $(CASE_CHECK) $(CASES)/results_$$name.xml --log $(CASES)/sim_$$name.log >/dev/null 2>&1; then \
	        echo "pool-tb: the check accepted the $$name case" >&2; exit 1; \
	    fi; \
	    echo "pool-tb: the check rejects the $$name case"; \
	done
	@$(CASE_CHECK) $(CASES)/results_passed.xml --log $(CASES)/sim_passed.log >/dev/null \
	    || { echo "pool-tb: the check rejected a clean run" >&2; exit 1; }
	@echo "pool-tb: the check accepts a clean run"
	@if $(CASE_CHECK) $(CASES)/results_passed.xml --log $(CASES)/sim_passed.log \
	        --known-miss test_shared_pops >/dev/null 2>&1; then \
	    echo "pool-tb: the check accepted a listed miss that passes" >&2; exit 1; \
	fi
	@echo "pool-tb: the check rejects a listed miss that passes"
	@$(CASE_CHECK) $(CASES)/results_failed.xml --log $(CASES)/sim_miss.log \
	    --known-miss test_shared_pops >/dev/null \
	    || { echo "pool-tb: the check rejected a listed miss that fails" >&2; exit 1; }
	@echo "pool-tb: the check accepts a listed miss that fails"

# planted faults in copies of the RTL must each fail the tests
faults:
	$(PYTHON) $(CURDIR)/plant_fault.py --root $(ROOT) --build $(BUILD_DIR)

POOL_SOURCES := $(RTL_ROOT)/rtl/common/async_fifo.v $(RTL_ROOT)/rtl/common/sync_bit.v \
	$(RTL_ROOT)/rtl/common/ebr_sdp.v $(RTL_ROOT)/rtl/common/slot_select.v \
	$(sort $(wildcard $(RTL_ROOT)/rtl/pool/*.v $(RTL_ROOT)/rtl/completion/*.v))

SIM ?= verilator
TOPLEVEL_LANG := verilog
VERILOG_SOURCES := $(CURDIR)/pool_harness.v $(POOL_SOURCES)
COCOTB_TOPLEVEL := pool_harness
COCOTB_TEST_MODULES := test_pool
ifneq ($(ONLY),)
COCOTB_TEST_FILTER := '[.]($(subst $(comma),|,$(ONLY)))$$'
endif
COCOTB_HDL_TIMEUNIT := 1ps
COCOTB_HDL_TIMEPRECISION := 1ps
SIM_BUILD ?= $(BUILD_DIR)/sim
COCOTB_RESULTS_FILE ?= $(BUILD_DIR)/results.xml
SIM_CMD_SUFFIX := 2>&1 | tee $(SIM_LOG)

# Uninitialised state starts random, so logic that relies on zeroed
# registers after reset fails here.
ifeq ($(SIM),verilator)
COMPILE_ARGS += -Wno-fatal --x-initial unique
BUILD_ARGS += -j8
COCOTB_PLUSARGS += +verilator+rand+reset+2 +verilator+seed+$(POOL_SEED)
endif

export POOL_SEED
export PYTHONPATH := $(CURDIR)$(if $(PYTHONPATH),:$(PYTHONPATH))
export PYTHONDONTWRITEBYTECODE := 1

include $(shell cocotb-config --makefiles)/Makefile.sim
