# alder-rnic build and test

PYTHON ?= python3
BUILD := build
JOBS ?= $(shell nproc)
export PYTHONPATH := $(CURDIR)/model
export TMPDIR ?= /tmp

# Write no bytecode into the tree, because parts of the test set run side by
# side and import the same modules.
export PYTHONDONTWRITEBYTECODE := 1

# Keep CI and BUILD_NUMBER from the tests. When either is set, pytest prints a
# full difflib diff of every failed comparison, and a planted fault in the
# reference model then takes minutes instead of seconds to report.
unexport CI BUILD_NUMBER

PRIMITIVES := $(sort $(wildcard sim/ecp5_primitives*.v))
COMMON := rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/toggle_handshake.v \
	rtl/common/async_fifo.v rtl/common/secded_72_64.v rtl/common/ebr_sdp.v rtl/common/slot_select.v
MAC_RTL := $(sort $(wildcard rtl/mac/*.v))
LANE_RTL := $(sort $(wildcard rtl/lane/*.v))
SDRAM_RTL := $(sort $(wildcard rtl/sdram/*.v))
POOL_RTL := $(sort $(wildcard rtl/pool/*.v rtl/completion/*.v))
ARBITER_RTL := $(sort $(wildcard rtl/arbiter/*.v))
MOVER_RTL := $(sort $(wildcard rtl/mover/*.v))
HOST_RTL := $(sort $(wildcard rtl/host/*.v))
ACK_RTL := $(sort $(wildcard rtl/ack/*.v))
LINK_RTL := $(sort $(wildcard rtl/link/*.v))
TOP_RTL := $(sort $(wildcard rtl/top/*.v))
LINT := verilator --lint-only -Wall --timing

.PHONY: test test-checks lint check-pins test-model test-mac test-lane test-sdram test-pool test-arbiter \
	test-mover test-host test-host-unit test-memory-arbiter test-ack test-top test-system pack full module-table mutants model ooc \
	ooc-lane ooc-mac ooc-sdram ooc-pool ooc-arbiter ooc-mover ooc-host ooc-ack check-ooc-ports \
	capture-route clean

# CI test set, longest parts first so that they start first
TEST_PARTS := mutants test-system test-lane test-sdram test-arbiter test-pool test-mover test-mac \
	test-host-unit test-memory-arbiter test-model test-ack test-host test-top pack lint check-pins check-ooc-ports \
	test-checks
TEST_LOGS := $(BUILD)/test-logs
.PHONY: $(addprefix part-,$(TEST_PARTS))

# Every part runs, JOBS at a time, with its output in its own log. A part
# passes only if it leaves its pass mark, so a part that never ran fails.
test:
	@rm -rf $(TEST_LOGS)
	@mkdir -p $(TEST_LOGS)
	@echo "make test: $(words $(TEST_PARTS)) parts, $(JOBS) at a time, logs in $(TEST_LOGS)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(JOBS) $(addprefix part-,$(TEST_PARTS)); \
	failed=""; \
	for part in $(TEST_PARTS); do \
	    [ -f $(TEST_LOGS)/$$part.passed ] || failed="$$failed $$part"; \
	done; \
	for part in $$failed; do \
	    echo "make test: ---- log of $$part ----"; \
	    cat $(TEST_LOGS)/$$part.log 2>/dev/null || echo "make test: $$part left no log"; \
	    echo "make test: ---- end of the log of $$part ----"; \
	done; \
	echo "make test: wall time $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "make test: FAILED:$$failed" >&2; exit 1; fi
	@echo "make test: all $(words $(TEST_PARTS)) parts passed"

# run one part of the test set
$(addprefix part-,$(TEST_PARTS)): part-%:
	@echo "make test: $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* >$(TEST_LOGS)/$*.log 2>&1; then \
	    touch $(TEST_LOGS)/$*.passed; \
	    echo "make test: $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	    echo "make test: $* FAILED in $$(( $$(date +%s) - start )) s, log $(TEST_LOGS)/$*.log"; \
	fi

# pin plan against the Trellis database, the generator and the top level
check-pins:
	$(PYTHON) scripts/pinplan.py --check
	$(PYTHON) scripts/check_pins.py constraints/alder_rnic.lpf --top rtl/top/alder_rnic_top.v

# reference model unit tests and planted faults
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model
	$(PYTHON) tests/model/plant_faults.py

# Verilator lint of every unit and of the top level
lint:
	$(LINT) --top-module rx_port $(PRIMITIVES) $(COMMON) $(MAC_RTL)
	$(LINT) --top-module placement_lane $(COMMON) $(LANE_RTL)
	$(LINT) --top-module sdram_controller $(PRIMITIVES) $(SDRAM_RTL)
	$(LINT) --top-module descriptor_pool $(COMMON) $(POOL_RTL)
	$(LINT) --top-module completion_writer $(COMMON) $(POOL_RTL)
	$(LINT) --top-module port_arbiter $(COMMON) $(ARBITER_RTL)
	$(LINT) --top-module payload_mover $(COMMON) $(MOVER_RTL)
	$(LINT) --top-module host_target $(COMMON) $(HOST_RTL)
	$(LINT) --top-module ack_builder $(COMMON) $(ACK_RTL)
	$(LINT) --top-module mdio_master $(COMMON) $(LINK_RTL)
	$(LINT) --top-module alder_rnic_top $(PRIMITIVES) $(COMMON) $(MAC_RTL) $(LANE_RTL) \
		$(SDRAM_RTL) $(POOL_RTL) $(ARBITER_RTL) $(MOVER_RTL) $(HOST_RTL) $(ACK_RTL) $(LINK_RTL) \
		$(TOP_RTL)

# unit testbenches
test-mac:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/mac
	$(MAKE) -C tests/mac_unit

test-lane:
	$(MAKE) -C tests/lane

test-sdram:
	$(MAKE) -C tests/sdram

test-pool:
	bash tests/pool/run.sh
	$(MAKE) -C tests/pool_unit

test-arbiter:
	bash tests/arbiter/run.sh
	$(MAKE) -C tests/arbiter_unit

test-mover:
	bash tests/mover/run.sh
	$(MAKE) -C tests/mover_unit

test-host:
	bash tests/host/run.sh

test-host-unit:
	$(MAKE) -C tests/host_unit

test-memory-arbiter:
	$(MAKE) -C tests/memory_arbiter

test-ack:
	bash tests/ack/run.sh
	$(MAKE) -C tests/ack_unit

# top-level smoke test of clocks and resets, built apart from the pack run in build/top
test-top:
	BUILD_DIR=$(CURDIR)/$(BUILD)/top-smoke $(PYTHON) -m pytest -q -p no:cacheprovider tests/top

# top-level testbench against the reference model
test-system:
	$(MAKE) -C tests/system

# capture bound and full-device summary against their own cases
test-checks:
	bash tests/cases/capture/run.sh
	bash tests/cases/summary/run.sh

# whole-design synthesis and pack, the crossings of its netlist and its host bus I/O registers
pack:
	bash syn/pnr_full.sh --pack-only
	$(PYTHON) scripts/check_crossings.py --netlist $(BUILD)/top/alder_rnic_top.json --structure-only
	bash tests/cases/crossings/run.sh
	$(PYTHON) scripts/check_host_bus.py --placed $(BUILD)/top/packed.json --structure-only
	bash tests/cases/host_bus/run.sh

# full place and route of every seed in SEEDS side by side, outside CI
SEEDS ?= 2
full:
	SEEDS="$(SEEDS)" bash syn/pnr_full.sh

# resources per module instance against the estimates, outside CI
module-table:
	$(PYTHON) scripts/module_table.py --out $(BUILD)/module_table --table $(BUILD)/module_table/module_table.md

# planted faults
mutants:
	$(PYTHON) scripts/mutants.py run --jobs $(JOBS)

# routed capture transfer of each SDRAM channel alone on its balls, outside CI
capture-route:
	bash syn/capture_route.sh

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi ROOT=$(CURDIR) all faults

# port check of the out-of-context wrappers against its own cases
check-ooc-ports:
	bash tests/cases/ooc_ports/run.sh

# out-of-context timing of each unit, outside CI
ooc: ooc-lane ooc-mac ooc-sdram ooc-pool ooc-arbiter ooc-mover ooc-host ooc-ack

ooc-lane:
	bash syn/ooc_lane.sh

ooc-mac:
	bash syn/ooc_mac.sh

ooc-sdram:
	bash syn/ooc_sdram.sh

ooc-pool:
	bash syn/ooc_pool.sh

ooc-arbiter:
	bash syn/ooc_arbiter.sh

ooc-mover:
	bash syn/ooc_mover.sh

ooc-host:
	bash syn/ooc_host.sh

ooc-ack:
	bash syn/ooc_ack.sh

clean:
	rm -rf $(BUILD)/*
