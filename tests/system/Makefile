# Top-level testbench

ROOT := $(realpath $(CURDIR)/../..)
PYTHON ?= python3

export PYTHONPATH := $(ROOT)/model$(if $(PYTHONPATH),:$(PYTHONPATH))

.PHONY: check long

# short set, as CI runs it
check:
	$(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_system.py $(CURDIR)/test_link.py

# full-length runs, with the SDRAM power-up wait of the specification
long:
	SYSTEM_LONG=1 BUILD_DIR=$(ROOT)/build/system-long \
	    $(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_system.py::test_system $(CURDIR)/test_link.py::test_link
