# Top-level testbench

The testbench drives `alder_rnic_top` from `system_harness.v` under
Verilator through cocotb. Four RGMII sources, with receive clocks offset
from -100 to +80 ppm, play frames that the reference model's sender
schedules. Sinks decode every ACK and NAK frame on the transmit pins. Both
SDRAM channels are checked by the project's SDRAM model
(`tests/models/sdram_model.py`): the harness keeps the storage of the first
16 MB in Verilog and logs every pin cycle that is not idle, and Python
replays the log every microsecond so that the model sees every edge. A host
driver written from the register reference (`nic_driver.py`) brings the
device up through the shared host bus model, posts descriptors, takes
records by phase bit and reads payload back.

Every payload byte, record, ACK and NAK is compared with the reference
model. `lane_probe.v` reports the order in which the two lanes commit and
the pool's answers, which the model takes as given, and everything expected
comes from the model.

`test_functions.py` holds the tests of functions that only the top level
can show: context ECC injection and CONN_LOST, TIMEOUT, LOST and LENGTH
records, CLOSE, FORCE_CLOSE and idle buffer closes, interrupt moderation and
INT_N, the statistics window and the error log, and an access in the first
cycle after each of the four resets. Its checks are plain functions, and
`test_function_checks_catch_planted_faults` feeds each of them a bad input.
`make -C tests/system plants` runs each test again with `SYSTEM_PLANT`
naming one of its checks, which then expects a wrong value, and fails unless
every such run fails.
`SYSTEM_FUNCTIONS` runs only the named tests of that file, and the run then
fails, so a selection never passes for the whole set.

## Running

```
make -C tests/system          # short set, as CI runs it
make -C tests/system long     # full lengths and SDRAM power-up
make -C tests/system plants   # each live planted check of test_functions.py
```

Restricted to two cores (`taskset`), the short set took 7.4 minutes with a
fresh build on commit 1072345, the long set 28.6 minutes on commit cd746cd
and the planted checks 2.4 minutes on commit 6d2e6f1.

`SYSTEM_SEED` changes the random choices, and `SYSTEM_KNOWN_MISSES` lists
tests that are known to fail, which must still run and fail. The Makefile
sets it, with the reason of each miss. The runner fails on a missing, short
or unreadable results file, and on a known miss that names no test.

## Limits

Verilator has two states, so bus drive enables come from probes of the I/O
cells, and the host bus model checks READY_N by level only. The harness
counts READY_N driven outside an access instead. The bus model reaches about
280 MB/s of host reads. Each test starts with a device reset and a
data-path reset, and the SDRAM model's power-up wait is set to the
shortened `SDRAM_POWER_UP_CYCLES` of the short set.
