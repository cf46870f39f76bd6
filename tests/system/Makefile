# Top-level testbench

ROOT := $(realpath $(CURDIR)/../..)
PYTHON ?= python3

export PYTHONPATH := $(ROOT)/model$(if $(PYTHONPATH),:$(PYTHONPATH))

# Tests that fail on the present design, which must still run and fail
# nak_rate_full_ring_fresh_connections: the ACKs of the messages that fill the ring
#   leave on the same transmitters during the refused burst, and a port sends
#   fewer than the 1.375 million NAKs per second guaranteed
SYSTEM_KNOWN_MISSES ?= nak_rate_full_ring_fresh_connections
export SYSTEM_KNOWN_MISSES

.PHONY: check long

# short set, as CI runs it
check:
	$(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_system.py $(CURDIR)/test_link.py

# full-length runs, with the SDRAM power-up wait of the specification
long:
	SYSTEM_LONG=1 BUILD_DIR=$(ROOT)/build/system-long \
	    $(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_system.py::test_system $(CURDIR)/test_link.py::test_link
