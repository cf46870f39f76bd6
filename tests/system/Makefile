# Top-level testbench

ROOT := $(realpath $(CURDIR)/../..)
PYTHON ?= python3

export PYTHONPATH := $(ROOT)/model$(if $(PYTHONPATH),:$(PYTHONPATH))

# Known misses, which must still run and fail
export SYSTEM_KNOWN_MISSES ?=

.PHONY: check long plants

# short set, as CI runs it
check:
	$(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_system.py \
	    $(CURDIR)/test_functions.py

# full-length runs, with the SDRAM power-up wait of the specification
long:
	SYSTEM_LONG=1 BUILD_DIR=$(ROOT)/build/system-long \
	    $(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_system.py::test_system \
	    $(CURDIR)/test_functions.py::test_functions

# each planted check of test_functions.py must make its test fail, outside CI
plants:
	cd $(CURDIR) && $(PYTHON) test_functions.py plants
