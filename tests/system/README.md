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
cycle after each of the four resets.

`ring_last_slot_lane1` fills a ring of 16 records from lane 1 on queue 0,
one message at a time, and `descriptor_last_lane1` takes the last descriptor
of queue 0 from lane 1 while lane 0 runs only its sweep. Before each packet
of the lane 1 connection, a copy of the reference model is asked what the
packet gets when the lane is offered exactly the free ring slots (ring size
less the records reserved and not returned) and the descriptors fetched and
not popped. The packet must get that answer, and the NAK frames of the
connection must match in number. `nak_counters_opened_in_clear` opens two
connections on queue 3 while STATUS.STATS_READY is still 0, which the
shortened start-up reaches, and expects their RING_FULL NAKs on queue 3.

`ring_last_slot_lane0_probes` opens 24 even connections and one odd
connection on queue 0, with a ring of 16 records, 16 KB buffers and 64-byte
strides. MSN 0 of every even connection completes, and the odd connection
then fills the ring to one free slot while the host reads every record
without returning it. Each of 16 rounds sends one probe (MSN 0 with
ACK_REQUEST) of each even connection, eight back to back on each of ports
0, 2 and 3, and the odd connection's next message on port 1 at a random
moment within that burst. The host then returns one record and waits 3 us.
The message must be accepted at its first try in every round, and its
answers and NAK frames must match the model at the exact count of free
slots. On commit af64d28 the test passed all 16 rounds in 11 s with the
shortened start-up and in 17 s with the production start-up
(`SYSTEM_LONG=1`). On the RTL of commit 1377f2a, the message got NAK
RING_FULL with one slot free in round 1 in both start-ups.

`device_reset_command_result` runs one to four commands to their lane
answers, the last a CLOSE of a closed connection that the lane refuses, and
then applies a device reset and issues a READ. Its first CMD_STATUS read
with BUSY 0 must start after the lane's answer in the probe log, and once
the lane has answered, CMD_STATUS must show the READ with RESULT DONE. On
commit 6c96784 the READ after four commands read BUSY 0 at 146,318 ns,
before the lane answered at 146,448 ns, and showed REFUSED, the result of
the CLOSE before the reset. The other three cases passed, and the test took
about 5 s. With the planted check `first command`, which expects RETRY, the
other three cases failed as well. The command result is now cleared by the
device reset, and the test passes.

The checks of `test_functions.py` are plain functions, and
`test_function_checks_catch_planted_faults` feeds each of them a bad input.
`make -C tests/system plants` runs each test again with `SYSTEM_PLANT`
naming one of its checks, which then expects a wrong value, and fails unless
every such run fails.
`SYSTEM_FUNCTIONS` runs only the named tests of that file, and the run then
fails, so a selection never passes for the whole set.

## Links and PHY management

`test_link.py` covers the receive delay calibration, PHY management, link
loss and rejoin, CONTROL.TXC_SHIFT, the NAK rate at line rate and the core
register window. Each RGMII source can skew RXD and RX_CTL against RXC
(`skew_ps`, the skew s of doc/mac.rst) and, in PHY loopback, replays every
frame that its port transmits once the sink has taken it whole.
`phy_model.py` answers clause 22 frames for the four PHYs on phy_mdc and
phy_mdio, with registers 0 and 1, the loopback bit (which reports the link
down, as many PHYs do) and the latched-low link status of register 1. It
checks the MDC and MDIO timing of every frame at the pins. By default it
drives each read bit only in a 20 ns window around the sample point of the
specification, so a sample taken elsewhere reads wrong data.

`mdio_datapath_reset` sets CONTROL.DATAPATH_RESET during a read of
register 0 so that the reset reaches the core about 100 ns into a high phase
of MDC. The supervisor raises the core90 and sys125 resets together, so the
test times the reset by the sys125 reset of channel A. A read of register 1
is written 2 us after the reset ends, while the first read still runs, and
MDIO_STATUS must then show BUSY alone. At the pin every MDC phase must last
at least 160 ns, and the first read must keep its 200 ns phases to its 64th
rising edge. 200 ns after its last falling edge MDIO_STATUS must still show
BUSY alone with MDIO_DONE clear, although the PHY answered 0x1140, and the
device must not drive MDIO in the 400 ns gap. The PHY model must see exactly
the two reads whole, and the second must return register 1.

On the master of commit 1377f2a, which ends the frame with the phase under
way, the test fails. The first read stops after 7 rising MDC edges, the PHY
model takes the second read's bits as the rest of it, and the second read
gets NO_ANSWER (MDIO_STATUS 0xffff0002). With the master of commit
0f7a07d the test passes, and the second read starts to drive MDIO 400.0 ns
after the last falling edge of the first, at 68,115.6 ns.

With `strict=True` the PHYs take MDIO as clause 22 does. They count ones
at each rising MDC edge, and a frame starts only at a 0 after at least 32
ones. It then runs its 32 bits from the start bits whatever MDC does in
between, since clause 22 has no time-out. A write takes effect at its last
data bit, and only a frame that had its whole preamble is answered. In this
mode the frames at the pins are split at idle gaps and checked for timing
only, and `drive_overlaps` gives the spans in which the device and a PHY
drove MDIO together.

Three tests cut a frame with a data-path reset while the PHYs stay out of
reset, each on the strict model:

| Test | Cut | Passes when |
|---|---|---|
| `mdio_write_cut_by_datapath_reset` | a write of 0x7BFA to register 5 (holding 0x0000) in period 57, polling off | the register holds 0x0000 or 0x7BFA and the next read returns it with NO_ANSWER 0 |
| `mdio_read_cut_by_datapath_reset` | a read in period 47 (turnaround), and another in period 55 (data bits) | the read of another register after each returns its value with NO_ANSWER 0, and MDIO is never driven by both sides |
| `mdio_poll_write_cut_by_datapath_reset` | the write above, with every port polled | the register as above, and after two rounds of polls no port has LINK_UP 0, PORT_RESET set or LINK_DOWN logged |

Each holds DATAPATH_RESET for 3 us and fails if the reset did not reach the
core in the intended field of the frame. On the master of commit 1377f2a all
three fail: the write leaves 0x7BFF and the next read gets NO_ANSWER, each
cut read is followed by NO_ANSWER and a span in which both sides drive
MDIO, and with polling on port 0 is put in reset with LINK_DOWN logged.

The sinks sample 2 ns after each TXC edge while CONTROL.TXC_SHIFT is 0, as a
PHY that adds the transmit clock delay, and at the edges when it is 1. They
also decode training frames and record where the data change within a TXC
half period.

## Running

```
make -C tests/system          # short set, as CI runs it
make -C tests/system long     # full lengths and SDRAM power-up, every module
make -C tests/system rates    # test_rates.py alone at full length
make -C tests/system plants   # each live planted check of test_functions.py
```

Restricted to two cores (`taskset`), the short set took 7.4 minutes with a
fresh build on commit 1072345, the long set 28.6 minutes on commit cd746cd
and the planted checks 2.4 minutes on commit 6d2e6f1.

On commit 952f9dd the short set of `test_link.py` took 130 s of simulation
after the 189 s of `test_system.py`, and its full lengths took 306 s.

`SYSTEM_SEED` changes the random choices, and `SYSTEM_KNOWN_MISSES` lists
tests that are known to fail, which must still run and fail. The Makefile
sets it with the reason for each entry. The runner fails on a missing,
short or unreadable results file, and on a known miss that names no test.

## Host read rate and completion latency

`test_rates.py` measures what the host sees at full load. It uses the same
harness, and `rate_probe.v` adds free-running counters that the tests read
as differences over a window:

| Counter group | Clock | What it counts |
|---|---|---|
| arbiter, per channel | sys125 | beats, transfers and waits of the mover, the completion writer and the host, host and descriptor line reads, write port beats and stalls, the longest record wait |
| read-ahead | host100 | accesses, beats served, cycles a beat waits on a line that is neither held nor fetched or on one being fetched, demand fetches, prefetches, invalidations |
| host line reads | sys125 | cycles a line read waits for an invalidation or for its channel's read in flight, cycles an invalidation waits for a read in flight, reads in flight per channel |

The host of these tests polls the completion ring four records at a time and
reads every payload as soon as its record is visible. Each access starts in
the earliest cycle that the bus protocol allows (cycle k + 2 after a last
beat in cycle k), which the bus model's access log shows. The test fails if
the host leaves any other idle cycle.

| Test | Load | Passes when |
|---|---|---|
| `host_read_rate` | one connection, full-size frames at line rate on four ports, 100 messages per port (2,000 at full length) | the payload read, rated by a least-squares fit of bytes against read time, is at least 473 MB/s, the offered rate is at least 473 MB/s, the host's lag grows by less than one frame time, and no port drops a frame or sends a NAK |
| `completion_latency_worst_case` | four messages whose last 1,456-byte packets end together, one per port, 48 bytes into block 17 of an 8 KB region (the latency budget's layout) | every record's last beat is written to SDRAM, and read by a host poll, within 4 us of the end of its frame at the RGMII pins, and no poll started later than that misses it |
| `completion_latency_review_a1` | the same with the last packets at block 3 of an 8 KB region (review A1), 12 full blocks on channel A | as above |

The latency cases are built from the worst cases of the design review.
Message 0 of each connection fills its buffer up to the layout's start, and
the four buffers lie in four rows of bank 0. 32 connections of lane 0 leave
about 360 messages partly received in one tick while the sweep is stopped,
and the sweep is restarted 1.5 us before the frames end, so that a burst of
EXPIREs is issued while the last packets arrive. A refresh of channel A
falls due 550 ns after the frame end, and the host keeps reading payload and
polling the ring throughout. The test fails unless the run shows every one
of these conditions:

* the last packets put 13 (budget) or 12 (review A1) blocks on channel A,
* the four frames end within 50 ns of each other,
* at least 3 EXPIREs issue in lane 0 from 1 us before the frame end to the
  last packet's commit,
* a refresh of channel A falls between its first payload WRITE and the last
  record,
* a host read burst is on the bus at that WRITE, and a host line read is in
  flight on channel A during the run.

Each test logs where the time went, the bus cycles by use, every counter
above and each channel's load (busy cycles and WRITE and READ bursts by
payload, ring and descriptor addresses). The checks of both tests are shown
planted bad inputs by `test_rate_checks_reject_bad_inputs`, and the result
check by `test_rates_results_check_rejects_bad_files`, neither of which
needs a simulator. The figures of the latest runs and their causes are in
`runs/host_rate_latency.md`.

## Limits

Verilator has two states, so bus drive enables, and the device's drive of
MDIO, come from probes of the I/O cells, and the host bus model checks
READY_N by level only. The harness counts READY_N driven outside an access
instead. Each test starts with a device reset and a
data-path reset, and the SDRAM model's power-up wait is set to the
shortened `SDRAM_POWER_UP_CYCLES` of the short set.
