# Lane unit testbench

ROOT := $(realpath $(CURDIR)/../..)
BUILD_DIR := $(ROOT)/build/lane-tb
CASES := $(ROOT)/tests/cases/lane
PYTHON ?= python3
LANE ?= 0
LANE_SEED ?= 1

# Tests that fail and stay listed, each with its reason
KNOWN_MISSES ?= $(CURDIR)/known_misses.txt

.DEFAULT_GOAL := lanes
.PHONY: lanes lane checker-cases faults

# both lane parameters, each with its own build, then the result checks
lanes: checker-cases
	@status=0; \
	for lane in 0 1; do \
	    echo "lane-tb: lane $$lane"; \
	    $(MAKE) --no-print-directory lane LANE=$$lane || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "lane-tb: lane tests failed" >&2; exit 1; fi
	@echo "lane-tb: all lane tests passed"

# the simulation may fail, the result check decides
lane:
	@rm -f $(COCOTB_RESULTS_FILE)
	-@$(MAKE) --no-print-directory sim
	$(PYTHON) $(CURDIR)/check_results.py $(COCOTB_RESULTS_FILE) --tests $(CURDIR)/test_lane.py \
	    --known-misses $(KNOWN_MISSES) --lane $(LANE)

# the result checker must reject a failed, an empty and a short run, a listed
# miss that passes and a failure that is not listed
checker-cases:
	@for name in failed empty short; do \
	    if $(PYTHON) $(CURDIR)/check_results.py $(CASES)/results_$$name.xml \
	        --tests $(CURDIR)/test_lane.py >/dev/null 2>&1; then \
	        echo "lane-tb: checker accepted results_$$name.xml" >&2; exit 1; \
	    fi; \
	    echo "lane-tb: checker rejects results_$$name.xml"; \
	done
	@for name in miss_passed other_failed; do \
	    if $(PYTHON) $(CURDIR)/check_results.py $(CASES)/results_$$name.xml \
	        --tests $(CASES)/two_tests.py --known-misses $(CASES)/misses_second.txt \
	        >/dev/null 2>&1; then \
	        echo "lane-tb: checker accepted results_$$name.xml" >&2; exit 1; \
	    fi; \
	    echo "lane-tb: checker rejects results_$$name.xml with a listed miss"; \
	done
	@$(PYTHON) $(CURDIR)/check_results.py $(CASES)/results_miss_failed.xml \
	    --tests $(CASES)/two_tests.py --known-misses $(CASES)/misses_second.txt >/dev/null
	@echo "lane-tb: checker accepts results_miss_failed.xml with its listed miss"

# planted faults of the Murphi replays, outside CI
faults:
	$(PYTHON) $(CURDIR)/plant_fault.py --root $(ROOT) --build $(ROOT)/build/lane-faults

LANE_SOURCES ?= $(ROOT)/rtl/common/secded_72_64.v $(ROOT)/rtl/common/ebr_sdp.v $(ROOT)/rtl/common/slot_select.v \
	$(sort $(wildcard $(ROOT)/rtl/lane/*.v))
ifeq ($(filter %/placement_lane.v,$(LANE_SOURCES)),)
$(error placement_lane.v is not among the lane sources)
endif

SIM ?= verilator
TOPLEVEL_LANG := verilog
VERILOG_SOURCES := $(LANE_SOURCES)
COCOTB_TOPLEVEL := placement_lane
COCOTB_TEST_MODULES := test_lane
SIM_BUILD := $(BUILD_DIR)/sim$(LANE)
COCOTB_RESULTS_FILE := $(BUILD_DIR)/results$(LANE).xml

# Uninitialised state starts random, so a lane that relies on zeroed
# memories after reset fails here. Warnings are left to the lint target.
COMPILE_ARGS += -GLANE=$(LANE) -Wno-fatal --x-initial unique
COCOTB_PLUSARGS += +verilator+rand+reset+2 +verilator+seed+$(LANE_SEED)

export LANE LANE_SEED
export PYTHONPATH := $(ROOT)/model:$(CURDIR)$(if $(PYTHONPATH),:$(PYTHONPATH))
export PYTHONDONTWRITEBYTECODE := 1

include $(shell cocotb-config --makefiles)/Makefile.sim
