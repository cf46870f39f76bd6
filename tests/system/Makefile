# Top-level testbench

ROOT := $(realpath $(CURDIR)/../..)
PYTHON ?= python3

export PYTHONPATH := $(ROOT)/model$(if $(PYTHONPATH),:$(PYTHONPATH))

# Tests that fail and stay in, each with its reason
# completion_latency_worst_case, completion_latency_review_a1: the host's first poll that
#   sees a record ends about 6 us after the frame end, because its ring line read waits
#   behind the write run and the TIMEOUT records that follow it, and in review A1 the
#   record reaches SDRAM 4.02 us after the frame end
# nak_rate_full_ring_fresh_connections: the ACKs of the messages that fill the ring
#   leave on the same transmitters during the refused burst, and a port sends
#   fewer than the 1.375 million NAKs per second guaranteed
# mdio_write_cut_by_datapath_reset, mdio_read_cut_by_datapath_reset,
#   mdio_poll_write_cut_by_datapath_reset: a data-path reset drops the MDIO frame under way
#   while the PHYs stay out of reset, so the PHYs finish it with the first bits of the next
#   frame, which then has too short a preamble to be answered (a cut read also leaves the
#   PHY driving MDIO against the device), and with polling on that port loses its link
SYSTEM_KNOWN_MISSES ?= completion_latency_worst_case,completion_latency_review_a1,nak_rate_full_ring_fresh_connections,mdio_write_cut_by_datapath_reset,mdio_read_cut_by_datapath_reset,mdio_poll_write_cut_by_datapath_reset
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
