# Host target unit testbench

ROOT := $(realpath $(CURDIR)/../..)
BUILD_DIR ?= $(ROOT)/build/host-unit-tb
RTL_ROOT ?= $(ROOT)
PYTHON ?= python3
HOST_SEED ?= 1
ONLY ?=
# Tests that fail and stay listed in the README
KNOWN_MISSES ?=
comma := ,
SIM_LOG := $(BUILD_DIR)/sim.log

.DEFAULT_GOAL := host
.PHONY: host tests checker-cases faults

# run every step, fail if any failed
host:
	@status=0; \
	for step in checker-cases tests faults; do \
	    echo "host-unit: $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "host-unit: $$step FAILED" >&2; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "host-unit: FAILED" >&2; exit 1; fi
	@echo "host-unit: all checks passed"

# let the simulation fail, the result check decides
tests:
	@mkdir -p $(BUILD_DIR)
	@rm -rf $(COCOTB_RESULTS_FILE) $(SIM_LOG)
	-@$(MAKE) --no-print-directory sim
	$(PYTHON) $(CURDIR)/check_results.py $(COCOTB_RESULTS_FILE) --tests $(CURDIR)/test_host_unit.py \
	    --log $(SIM_LOG) --only "$(ONLY)" $(addprefix --known-miss ,$(KNOWN_MISSES))

checker-cases:
	$(PYTHON) $(CURDIR)/check_results.py --self-test $(ROOT)/tests/cases/host_unit

faults:
	$(PYTHON) $(CURDIR)/plant_fault.py --root $(ROOT) --build $(BUILD_DIR)/faults

HOST_SOURCES := $(sort $(wildcard $(RTL_ROOT)/rtl/common/*.v $(RTL_ROOT)/rtl/host/*.v))
ifeq ($(filter %/host_target.v,$(HOST_SOURCES)),)
$(error host_target.v is not among the sources under $(RTL_ROOT)/rtl/host)
endif

SIM ?= icarus
TOPLEVEL_LANG := verilog
VERILOG_SOURCES := $(CURDIR)/host_unit_harness.v $(HOST_SOURCES)
COCOTB_TOPLEVEL := host_unit_harness
COCOTB_TEST_MODULES := test_host_unit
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

export HOST_SEED
export PYTHONPATH := $(CURDIR):$(ROOT)/tests/models$(if $(PYTHONPATH),:$(PYTHONPATH))
export PYTHONDONTWRITEBYTECODE := 1

include $(shell cocotb-config --makefiles)/Makefile.sim
