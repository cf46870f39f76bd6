# Top-level testbench

ROOT := $(realpath $(CURDIR)/../..)
PYTHON ?= python3

export PYTHONPATH := $(ROOT)/model$(if $(PYTHONPATH),:$(PYTHONPATH))

# Tests that fail and stay in, each with its reason
# host_read_rate: the host reads about 100 MB/s while four ports deliver 473 MB/s of payload,
#   because read-ahead fills wait behind payload writes and invalidations
# completion_latency_worst_case, completion_latency_review_a1: records reach SDRAM later
#   than 4 us after the frame end, because payload invalidations wait for a host line read
#   held behind the write run
# nak_rate_full_ring_fresh_connections: the ACKs of the messages that fill the ring
#   leave on the same transmitters during the refused burst, and a port sends
#   fewer than the 1.375 million NAKs per second guaranteed
SYSTEM_KNOWN_MISSES ?= host_read_rate,completion_latency_worst_case,completion_latency_review_a1,nak_rate_full_ring_fresh_connections
export SYSTEM_KNOWN_MISSES

.PHONY: check long rates plants

# short set, as CI runs it
check:
	$(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_system.py \
	    $(CURDIR)/test_functions.py $(CURDIR)/test_rates.py $(CURDIR)/test_link.py

# full-length runs, with the SDRAM power-up wait of the specification
long:
	SYSTEM_LONG=1 BUILD_DIR=$(ROOT)/build/system-long \
	    $(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_system.py::test_system \
	    $(CURDIR)/test_functions.py::test_functions \
	    $(CURDIR)/test_rates.py::test_rates \
	    $(CURDIR)/test_link.py::test_link

# host read rate and worst-case completion latency alone, at full length
rates:
	SYSTEM_LONG=1 BUILD_DIR=$(ROOT)/build/system-long \
	    $(PYTHON) -m pytest -q -s -p no:cacheprovider $(CURDIR)/test_rates.py::test_rates

# each planted check of test_functions.py must make its test fail, outside CI
plants:
	cd $(CURDIR) && $(PYTHON) test_functions.py plants
