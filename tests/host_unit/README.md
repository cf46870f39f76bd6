# Host target unit testbench

This testbench checks the host bus target `host_target` against the host and
port interface, the register reference and the host bus target description.
It was written from those documents and the port list of
`rtl/host/host_target.v`, so it shares no assumption with the RTL or with the
smoke test in `tests/host/`.

The harness (`host_unit_harness.v`) gives the target the pins that the board
sees: READY_N is released to Z outside an access, INT_N is driven low or
released, and LAD exists both as separate data and enable signals and as one
resolved net. It also adds `sdram_last_accepted` for the target's own last
beats to the pulses of the other masters, derives `device_reset_core` from
`device_reset` through a `sync_reset` on core90 as `clock_reset` does, and it
can corrupt the bus pins on purpose (`pin_fault`, `force_ready_low`) so that
the checks of the bus model can be seen to fail. The bench (`host_bench.py`) models everything around the
target in Python, and `test_host_unit.py` holds the tests.

## Running

```
make -C tests/host_unit
```

This runs three steps and fails if any of them fails: the self-test of the
result check on the samples in `tests/cases/host_unit/`, the tests in Icarus,
and the planted faults. Scratch output goes to `build/host-unit-tb/`, and the
whole run takes about 80 s. You can run one step with
`make -C tests/host_unit tests`, pick tests with `ONLY=test_a,test_b`, change
the random choices with `HOST_SEED` and list tests that are known to fail with
`KNOWN_MISSES="test_a test_b"`. A listed miss must still run and fail. The
list is empty by default.

The result check fails the run when a declared test is missing, failed, ran
twice or was not declared, when the results file cannot be read or is short,
when the log has no regression summary and when the log holds an ERROR
report. It prints the cause of every failed test.

## Host bus model

`tests/models/host_bus_model.py` is a cocotb master for the host local bus,
shared with the top-level testbench. Every access checks the device's side of
the protocol and raises `HostBusError` (an `AssertionError`) with the time,
the cycle and the access at the first breach.

| Call or attribute | Use |
|---|---|
| `HostBus(clock, lad_in, lad_out, lad_oe, lbe_n, ads_n, w_r_n, blast_n, cs_n, ready_n, log=None)` | the master, created once the device reset has been applied |
| `await bus.write(address, beats, byte_enables=None)` | 1 to 32 beats of 64 bits, byte enables active high (bit i writes byte lane i), all bytes by default |
| `await bus.read(address, count)` | returns the beats as a list of integers |
| `expect_beats=n, abandon_cycles=20` | keyword arguments of both, for an access that the device must abandon after n beats (host interface reset) |
| `await bus.ignored_access(address, write=False, chip_select=True, cycles=16)` | an address phase that the device must not answer, for another target or during a reset |
| `await bus.idle(cycles)` | places the next address phase exactly after these idle cycles |
| `bus.wait_cycles` | wait states per kind of beat: `register_read`, `register_write`, `doorbell`, `sdram_read`, `sdram_write`, with `beats`, `total`, `longest` and a printable summary |
| `bus.last_cycles` | completion cycle of every beat of the last access, counted from the address phase |
| `bus.datapath_ready` | bool, callable or signal that tells the model whether STATUS.DATAPATH_READY is 1, True by default |
| `bus.ready_tristate` | True when `ready_n` reads Z while released; set it to False for a pulled-up net, and only a low level is then checked |
| `bus.stall_limit` | cycles that an SDRAM beat may wait while DATAPATH_READY is 0 before the model gives up, 100,000 by default |
| `bus.raise_in_background`, `bus.report_level`, `bus.errors` | how breaches found between accesses are raised and logged, and the list of every breach |

You can connect LAD in two ways. With separate signals, `lad_out` and
`lad_oe` are the device's data and drive enable and `lad_in` is what the
device samples. The model then drives a fixed pattern on `lad_in` in every
cycle in which the host has released LAD, so a sample in the wrong cycle shows
up as wrong data. With one resolved net, pass the same handle as `lad_out` and
`lad_oe`. The model releases LAD by writing Z to `lad_in`, so `lad_in` must be
a reg or net that drives the LAD net alone (`assign lad = lad_in;`), and the
device's drive shows on the net as bits that are not Z. A bit that is X while
the host drives LAD is reported as contention.

| Check | Rule |
|---|---|
| READY_N while not selected | released in the address phase, from cycle k+2 after the last beat k, and between accesses (the model watches value changes, so an idle bus costs nothing) |
| READY_N during the access | driven from cycle 1 to k+1, high in k+1 |
| earliest beat | register read in cycle 3, register write in cycle 2, SDRAM read in cycle 4, SDRAM write in cycle 2, later beats one per cycle at the earliest |
| register latency | register beats never wait, except a DRING_PRODUCER beat, which waits like an SDRAM write |
| wait limit | while DATAPATH_READY is 1, every SDRAM and doorbell beat completes within 1,000 cycles of the previous beat, or of the address phase for the first |
| LAD turnaround | never driven by the device on a write, in the address phase, in cycle 1 or before the first beat of a read, or after the last beat; always driven from the first to the last beat of a read, with known data at every beat |
| abandoned access | no beat after the expected ones, READY_N and LAD released at the end of the window |

The wait limit counts from the previous beat, and from the cycle in which
DATAPATH_READY was last 0 when that is later. The model cannot know whether a
queue is enabled, so it allows every DRING_PRODUCER beat to wait.

## Models around the target

| Port group | Model |
|---|---|
| SDRAM write port | write_ready 1 in 80 % of the sys125 cycles, and 0 for 3.3 us in the write-run tests. Every beat is checked: a byte enabled, the mapped channel, the next address of its transfer and no transfer across a line. Transfers of other masters are numbered with `sdram_last_accepted` in cycles with write_ready 0, and each transfer commits in order 10 to 60 cycles after its last beat (250 to 400 in the doorbell test). |
| SDRAM read port | read_ready 1 in 70 % of the cycles. Data are taken when the read is accepted and return in order 8 to 30 cycles later (a test can set another latency), eight beats in a row with tag 0. Beats with other tags appear in 5 % of the free cycles and must be ignored. A test can hold every answer. |
| Mover and records | invalidations of one line or of every line on the mover's port, and record writes as transfers of another master with a `record_written` pulse. The handshake time of every invalidation is kept for the checks of the read ordering below. |
| Lanes | cmd_ready random per lane, results 5 to 40 core90 cycles later, with a context pattern for READ. Statistics and ECC events issue only while `stat_space` is 1 and leave seven cycles later, as from a lane pipeline. |
| Pool and writer | doorbells are recorded with their time, and `dring_consumer`, `interrupt_toggle` and `clock_present` are set by the tests |
| Resets | CONTROL.DATAPATH_RESET goes through a supervisor model that holds the data path 720 ns after release. The SDRAM models report ready 250 sys125 cycles (2 us) after the release and the lanes report context ready after 300 core90 cycles, which shortens the 202 us start-up of the device. `interface_reset` is driven only by the tests, because the host target times the HOST_IF_RESET window itself and the top level does not feed `register_host_reset` to the reset supervisor. A test can apply the device reset again with `device_reset()`. |

## Read ordering checks

The SDRAM model checks the outcomes of the ordering rule of doc/host_target.rst
(Read data and invalidations) on every SDRAM read that a test makes through
the bus model, rather than how the target orders its crossing.

| Check | Fails when |
|---|---|
| old line | a beat of a read whose address phase comes 24 or more host100 cycles after the handshake of an invalidation of its line (or of every line) returns the value that the beat held before its last change, while the model holds another value and the beat has not changed since the handshake |
| stale fill | a beat served after a handshake equals a beat of a line read of that line that the port had accepted before the handshake cycle and not yet delivered, and the model now holds another value |
| reads in flight | a line read is accepted on a channel while four earlier reads of that channel still have beats to deliver at the port |

A read counts at the port only until its last beat is delivered, while the
target counts it until the beat enters the return crossing, so the port
count is never above the target's own. A read delivered whole before the
handshake can still wait ahead of the crossing, but its beats cannot be told
apart from those of a line held before, so the stale fill check does not
cover it. The old line check is what covers such a read.

## Tests

| Test | Checks |
|---|---|
| test_datapath_reset_first_read | the first SDRAM read after the device reset, issued with a write still posted and the data path in reset, completes cleanly after the release |
| test_reset_values | every global, port and queue register after the reset in 32-beat bursts, the port and transmit counter inputs, STATUS, the cleared statistics window and TIME_US |
| test_register_rules | read only, clamps at both ends of every ranged global field and their core90 copies, reserved bits, BUS_PARTIAL, unmapped reads and writes, BUS_WRAP, BUS_LONG, the full error log with ERRLOG_LOST and ERRLOG_POP, W1C, ECC_INJECT armed once and dropped while armed |
| test_port_registers | the address registers of four ports and their outputs, TXC_SHIFT, PHY_RESET, PORT_RESET and PORT_STATUS |
| test_queue_lock | clamps of a disabled queue, ENABLE with its fields, locked writes logged as CONFIG_LOCKED only when they change a value |
| test_sdram_data | single beats and bursts of 1 to 32 beats with random byte enables on both channels, a wrapping write, and every beat found on the write port at the channel and address of the map |
| test_read_ahead | a miss, a hit in cycle 4, six prefetched 32-beat blocks in cycles 4 to 35, and two alternating 8 KB streams with no line fetched twice |
| test_host_write_invalidates | a host write to a held line, to a line whose fill is held in flight in the SDRAM model, and reads straight after writes |
| test_mover_invalidates | a mover invalidation of a held line and of a line whose fill is in flight, each followed by a record that the host reads before the payload, and an invalidation of every line with fills queued behind stalled reads |
| test_invalidation_ordering | six invalidations, of one line and of every line, for a held line on each channel while line reads are in flight on both channels with answers held 150 to 260 cycles, and a read of the line whose address phase comes 24 host100 cycles after the handshake returns the mover's data |
| test_doorbell_ordering | a doorbell after descriptor writes on both channels reaches `doorbell_valid` only after every earlier write committed, the limit of 2^n descriptors, a disabled queue, and ENABLE, bases and DRING_PRODUCER in one burst |
| test_commands | OPEN of a disabled queue refused at once, OPEN, READ with CMD_CONTEXT, CLOSE answered RETRY and FORCE_CLOSE through the lanes, CMD_DONE, CMD_OVERRUN |
| test_statistics | every event code of both lanes, the NAK counters of the opening queue, ECC counters and log entries, 600 events at the full lane rate shown within 2 us, and reads during updates that never mix two updates |
| test_statistics_open_early | four OPENs on queues 5 and 6 while STATS_READY is 0 and one OPEN while the engine counts 200 events, then one NAK per connection, counted on the queue of its OPEN and not on queue 0 |
| test_interrupt | INT_N within 3 cycles of INT_ENABLE and of a W1C write, PHY_INT as a level, a queue toggle, a lost receive clock with PORT_RESET and its log entry |
| test_wait_limits | 32-beat reads and writes during repeated 3.3 us stalls of both SDRAM ports, within the 1,000-cycle limit, with the data read back |
| test_host_interface_reset | HOST_IF_RESET ignores an address phase during the reset, keeps registers and posted writes and sets INT_STATUS, and a read abandoned by `interface_reset` leaves later reads correct |
| test_host_reset_first_cycle | an address phase in cycle k+17 after the HOST_IF_RESET beat k is served |
| test_host_reset_in_burst | the beat after the HOST_IF_RESET beat of a burst is abandoned |
| test_datapath_reset | NOT_READY of a running and of a new command, queue enable and indexes cleared, settings kept, a doorbell dropped, an SDRAM read held until DATAPATH_READY, no posted write from before the reset on the write port after it, and a queue and doorbell working afterward |
| test_command_after_device_reset | with one, two, three and four commands answered before a device reset, the last a READ answered RETRY: CMD_STATUS and CMD_CONTEXT read 0 after the reset, BUSY of the first READ stays 1 for 200 cycles while the lane holds it, and once the lane has answered, CMD_STATUS and CMD_CONTEXT hold its own result and context |
| test_shared_lad | register and SDRAM accesses with the model on one resolved LAD net |
| test_model_* | ten tests in which the harness corrupts the pins or the SDRAM model stalls, and each must make the bus model raise its own message |

test_datapath_reset_first_read comes first in the file, because registers
left set by earlier tests in the same simulation hide the X that it finds.
Every other test starts from the device reset of `start()` and can run in
any place.

The bus model checks were each seen to fail on a bad input in these tests:
READY_N released late (`pin_fault` 1), a beat in cycle 1 (2), LAD driven in
the turnaround on separate signals and on the shared net (3), unknown read
data (4), a register beat missing in cycle 3 (5), READY_N low between
accesses (`force_ready_low`), an SDRAM read held past 1,000 cycles, a device
that answers an access it must ignore, and a device that completes a beat of
an access it should abandon.

## Planted faults

`plant_fault.py` copies `rtl/host` and `rtl/common` to
`build/host-unit-tb/faults/`, changes one line in each copy (a few lines for
the holding register and for the two channels) and runs the test that must
catch it. The step fails if
a fault survives or its test does not run.

| Fault | Caught by |
|---|---|
| the doorbell does not wait for the commits | test_doorbell_ordering |
| a host write does not clear read-ahead slots | test_host_write_invalidates |
| a host write clears held lines but not pending fills | test_host_write_invalidates |
| invalidations from the mover and the records are ignored | test_mover_invalidates |
| an invalidation does not mark the reads of its line in flight as stale | test_mover_invalidates |
| a channel takes a fifth line read | test_mover_invalidates |
| RING_FULL NAKs count as NO_BUFFER NAKs | test_statistics |
| the queue field takes no OPEN until STATS_READY is 1 | test_statistics_open_early |
| a result of any sequence number ends the command | test_command_after_device_reset, with one command before the reset |
| a READ leaves the context as it was | test_command_after_device_reset, with one command before the reset |
| the device reset leaves the result in core90 | test_command_after_device_reset |
| LAD stays driven while a read is in progress | test_reset_values |
| a holding register in front of `host_memory` completes the mover's invalidation handshake at once, and `host_memory` lets the invalidation in only when no line read is in flight | test_invalidation_ordering |

A fault of test_command_after_device_reset counts as caught only when the
failure names the check that the fault breaks. The nested runs list no
misses.

The holding register alone no longer breaks the rule. The invalidation then
enters the crossing one sys125 cycle after the handshake, still ahead of
every waiting beat, and a read accepted in the handshake cycle is marked stale
as well. The fault therefore also makes the invalidation wait for the reads in
flight, as the first version of the target did.

The fifth read is caught by the bus model's 1,000-cycle wait limit, because
its beats overwrite those of an earlier read in the channel buffer. The
reads in flight check did not fire on it, because the SDRAM model had
delivered the beats of an earlier read before the target let them into the
crossing. In a scratch copy of the bench with the limit of that check set
to three, test_invalidation_ordering failed on a line read accepted on
channel A while three earlier reads were still out, so the port does see four.

## Result

The last run with `HOST_SEED=1` on commit d7cc5a3 with the host target fixes
of the next commit passed 29 of 29 tests, and all six planted faults were
caught. An earlier run on commit 4c91358 failed three tests, which those
fixes address: the HOST_IF_RESET window came one cycle late, the beat after a
HOST_IF_RESET beat completed, and READY_N was unknown after a data-path reset
that an SDRAM read had waited through.

test_invalidation_ordering was added on the RTL of commit 2d9cd83. With
`HOST_SEED` 1 the run passed 30 of 30 tests and caught all seven planted
faults, and the test alone passed with seeds 2 and 3. Every invalidation was
accepted 127 to 220 sys125 cycles after it was raised, and its read came 24.0
to 24.8 host100 cycles after the handshake. The holding register was caught
by the check of the SDRAM model at the handshake. In a scratch copy of the
bench without that check, the same fault returned the old line to the read
24.6 host100 cycles after the handshake, so the read catches it as well.

The bench was brought to the current ordering rule on the RTL of commit
d5f1f1e, where the earlier bench failed test_mover_invalidates and
test_invalidation_ordering on its handshake check and could not plant
write_keeps_fill. `make test-host-unit` on commit b6fc339 passed 30 of 30
tests with `HOST_SEED` 1 and caught all nine planted faults, and the tests
passed 30 of 30 with seeds 2 and 3. Every invalidation was accepted 2 sys125
cycles after it was raised, its read came 24.0 to 24.8 host100 cycles after
the handshake and returned the payload, and the port saw four line reads in
flight on each channel.

test_statistics_open_early was first run on the RTL of commit 07bf14c, where
it failed with NO_BUFFER_NAKS 1 and RING_FULL_NAKS 2 on queue 0, because the
statistics engine kept only the last of the OPENs that ended during the
clear. `make test-host-unit` on commit ec2cdfd, which writes the queue of
every OPEN at once, passed 31 of 31 tests with `HOST_SEED` 1 and caught all
ten planted faults. Seeds 2 and 3 were not run.

test_command_after_device_reset was added on the RTL of commit 6c96784,
where it fails. After each of its four device resets, CMD_STATUS read 0 but
CMD_CONTEXT still held the context of the READ before the reset. With four
commands before the reset, BUSY of the first READ after it fell within 40
cycles while the lane held that READ, and CMD_STATUS read 0x01540022, the
RETRY of the READ before the reset, with that READ's context. Once the lane
had answered, CMD_CONTEXT held the new context, but RESULT stayed RETRY.
With one to three commands before the reset, BUSY stayed 1 and the result
was the new command's. `make -C tests/host_unit` on that RTL passed 31 of 32
tests with `HOST_SEED` 1, test_command_after_device_reset failing as the
listed miss, and caught all twelve planted faults. Seeds 2 and 3 were not
run.

The order of the tests was tried in scratch copies of the same bench on that
RTL. With test_statistics_open_early moved after test_statistics,
test_datapath_reset failed on CMD_STATUS 0x00200400 where NOT_READY was
expected. Every test passed when each test that issues commands first ran
one CLOSE to its lane answer, also in a copy with
test_command_after_device_reset before test_commands and
test_statistics_open_early before test_statistics.

Commit b2d69da clears the result in core90 with the device reset, and commit
bbe84c0 makes the register side take the sequence number of the kept result
while the data path is in reset. The bench was then run with
test_statistics_open_early after test_statistics and without the leading
CLOSE. `make test-host-unit` on the RTL of commit bbe84c0 passed 32 of 32
tests with `HOST_SEED` 1 and caught all thirteen planted faults, and the
tests passed 32 of 32 with `HOST_SEED` 2. Seed 3 was not run. The RTL of
commit b2d69da alone passed the same tests with both seeds. In each case of
test_command_after_device_reset, CMD_STATUS and CMD_CONTEXT read 0 after the
reset, BUSY stayed 1 while the lane held the READ, and CMD_STATUS then read
0x0151_0020 to 0x0154_0020, the DONE of that READ.

| Figure | Value |
|---|---|
| first beat of a read-ahead miss | cycle 32 |
| longest SDRAM read wait during 3.3 us stalls | 397 cycles |
| longest SDRAM write wait during 3.3 us stalls | 363 cycles |
| statistics shown after the last of 600 full-rate events | 1,686 ns, against the specification's 2 us |

## Not covered

No test ends several commands in a row with data-path resets, so the
sequence number that the register side takes from the kept result in each
data-path reset is not checked. Interrupt moderation is seen only through
`interrupt_toggle`, and a new event
in the same cycle as its W1C write is not produced. The CRING_CONSUMER range
rule, the record-write queue when it is full, a host interface reset with
writes still in the posting queue, MDIO and calibration (not built), the PLL
lock bits and PLL_UNLOCK entries, and statistics beyond eight connections are
not exercised. The DETAIL of BUS_PARTIAL and CONFIG_LOCKED is accepted as
either the register offset or its bus address, and the NO_DESCRIPTOR bit of
QUEUE_STATUS is not checked after reset, because the register reference
leaves both open. SDRAM contents are undefined after a data-path reset, so
the data of the read held through it are not compared. The SDRAM model takes
read data when the read is accepted and does not hold a read behind a write
to the same line as the controller does. The read ordering checks see the read ports
only, so a read whose beats wait in the target's channel buffer is counted
and marked by the target alone. A host read within 24 host100 cycles of a
handshake may return the old line of a fill that ended before it, so only
the stale fill check applies to it. The record-write invalidations are not
checked apart from the mover's.
