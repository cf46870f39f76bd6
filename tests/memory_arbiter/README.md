# SDRAM request arbiter unit testbench

This testbench checks `memory_arbiter`, the request arbiter in front of each
SDRAM controller, against the SDRAM requests section of the top-level
description and the port rules of the SDRAM controller. It was written from
those documents and the port list of `rtl/top/memory_arbiter.v` alone. The
RTL body was read only afterwards, to plant the faults listed below.

The bench drives the arbiter directly in Icarus through cocotb. It models
the three write masters (mover, completion writer, host), the two read
masters (descriptor fetch, host) and the controller side, whose
`write_ready` and `read_ready` are random with runs of long stalls. Every
cycle is driven at the falling edge. Before the rising edge the bench samples
every output, then inverts all five valids and samples again, then inverts
both controller readys and samples a third time. A ready or a controller-side
output that changes between these samples has a combinational path from that
input.

Each beat that a master hands over is queued for that master. A beat at the
controller must equal the next queued beat of exactly one master, in address,
data, mask and last. The same holds for read requests, which are matched by
line address and then checked for their tag. The bench counts
`last_accepted` the way a master does, so each master knows the number of its
transfer when its last beat is taken, and that number must equal the order in
which the controller sees the transfer's last beat.

## Running

```
make -C tests/memory_arbiter
```

This runs three steps and fails if any of them fails: the self-test of the
result check on the samples in `tests/cases/memory_arbiter/`, the tests, and
the planted faults. Scratch output goes to `build/memory-arbiter-tb/`. The
whole run takes about 95 s on this machine, of which the tests take 50 s and
the faults, four at a time, about 42 s. You can run one step with
`make -C tests/memory_arbiter tests`, pick tests with
`ONLY=test_reads,test_rotation`, and change every seed with `ARBITER_SEED`.

The result check fails the run when a declared test is missing, failed, ran
twice or was not declared, when the log has no regression summary, and when
a test other than a known miss logged an ERROR line. A known miss is listed
in `KNOWN_MISSES` of the Makefile with the checks it may fail on. It must
fail, and on those checks alone, so a new fault in the same test still fails
the run, and a known miss that starts to pass fails the run until you take it
off the list.

## Checks

Every check runs in every test unless the table says otherwise.

| Check | Fails when |
|---|---|
| beat_match | a controller beat is not the next beat of any master (lost, duplicated, changed, reordered or stale after reset) |
| interleave | a beat of one master arrives inside another master's transfer |
| undelivered | a beat or read request is still in flight 6,000 cycles after the traffic stops |
| one_grant | beats of two write masters are taken in one cycle |
| ready_comb | a write master's ready changes with any valid, `write_ready` or `read_ready` in the same cycle |
| port_comb | `write_*`, `read_valid`, `read_address` or `read_tag` change between clock edges |
| hold | a beat or request offered to the controller is withdrawn or changed before it is taken |
| last_accepted | `last_accepted` is not 1 in exactly the cycles in which a master's last beat is taken |
| transfer_number | the count of `last_accepted` pulses before a master's last beat differs from the controller's transfer number |
| record_written | `record_last_accepted` is not 1 in exactly the cycles of a completion writer's last beat, or `record_line` is not that beat's line |
| starvation | a waiting write master sees a third transfer of the others start |
| read_starvation | a waiting read master sees a second request of the other master taken |
| read_held | more than one read request is held, or both are taken in one cycle |
| read_match | a request at the controller is not the next request of either master |
| read_tag | the descriptor fetch does not carry tag 1 or the host does not carry tag 0 |
| unknown | a ready, a valid or a pulse output is X or Z after the first reset |
| coverage | a test did not produce the traffic, stalls or resets it relies on |
| latency | test_latency_alone and test_reset_mid_traffic only: a first beat is not taken exactly one cycle after its valid rises while no grant is held, or a transfer has a bubble with the controller ready |
| rotation, wait_cycles | test_rotation only: grants under full load do not follow mover, completion writer, host, or a wait exceeds the other two transfers plus 3 cycles |
| read_alternation | test_reads only: a read master is served twice in a row while both wait |
| reset_ready | test_reset_ready only: any master's ready is 1 in a cycle with `reset` asserted |
| read_ready_comb | test_read_ready_registered only: a read master's ready changes with any valid in the same cycle |

The bounds of the starvation checks follow from the rotation, in which a
master that starts waiting can see at most one transfer of each other master
start before its own. The wait bound in cycles counts one idle cycle before
each of the three transfers.

## Tests

| Test | Traffic |
|---|---|
| test_latency_alone | each write master alone, 40 transfers of 1 to 12 beats, then each read master alone |
| test_rotation | all write masters always waiting, with transfers of 16 (mover), 2 (record) and 8 (host) beats |
| test_starvation | two write masters always waiting with long transfers, the third asking at a rate of 0.1 |
| test_write_stalls | random transfers with gaps inside them, `write_ready` 1 in 40 % of cycles plus long stalls |
| test_reads | both read masters always waiting with random `read_ready`, then random reads beside writes |
| test_reset_mid_traffic | six resets of 1 to 4 cycles with the skid buffer and the read register full, and every master asking in the first cycle after each reset |
| test_reset_ready | twelve resets of 1 to 3 cycles at random moments in random traffic |
| test_read_ready_registered | both read masters asking at random |
| test_soak_seed1 to 3 | ten phases of 800 cycles with new random loads, gaps, lengths and stalls each, and a reset after a phase with a chance of 0.25 |

Mover transfers are 1 to 183 beats long, host transfers 1 to 8, and every
record is two beats at a 16-byte slot. A master keeps its valid up until the
beat is taken, as the arbiter requires.

## Results

These figures come from the default run (`ARBITER_SEED=1`) on the arbiter
with Git blob `5abbe88`. All eleven tests pass, and all 18 planted faults are
caught.

| Figure | Value |
|---|---|
| first beat after valid, no grant held | 1 cycle for every transfer |
| write port use, one master with back-to-back transfers | 82.8 % |
| write port use, full load of 16, 2 and 8 beats | 89.5 % (26 beats in 29 cycles) |
| longest wait under full load, mover, record, host | 13, 27, 21 cycles (bounds 13, 27, 21) |
| longest record wait with stalls (soak seed 1) | 485 cycles |
| read request wait, one read master alone | fetch 1 to 2 cycles, host 0 to 2 cycles |
| read requests taken, both read masters waiting, `read_ready` 1 in half the cycles | 342 in 1,500 cycles |

The rotation is by transfer, not by beat. A record that starts to wait just
after its turn waits for a host transfer of up to 8 beats and a mover
transfer of up to 183 beats, with three idle cycles, which is 194 cycles
(1.55 us) before any stall of the controller.

## Known misses

There are none, and `KNOWN_MISSES` is empty. The first run of this bench
failed test_reset_ready on reset_ready and test_read_ready_registered on
read_ready_comb. The arbiter was then changed for both. Every ready is now
gated by `reset`, and the two read masters are offered the place in the read
register in turns by a registered turn bit, so neither read ready depends on
a valid. Both tests now pass on their own checks.

The place is offered in turns even when the other read master is idle, so
a read master that asks alone can wait up to two cycles. A request is held
for at least one cycle before the place opens again, which limits the
register to one request every two cycles.

## Planted faults

`plant_fault.py` copies the arbiter to `build/memory-arbiter-tb/faults/`,
changes one line in each copy and runs the test that must catch it. The read
register fault changes two lines, because the read readys and the register
load are separate in the RTL. A fault counts as caught only when the test
fails and names every check in the last column. The step fails if a fault
survives, its line is not found, or its test does not run.

| Fault | Test | Checks named |
|---|---|---|
| grant released after every beat | test_rotation | interleave |
| grant never released | test_latency_alone | undelivered, coverage |
| record ready without the grant | test_rotation | one_grant |
| mover keeps its turn | test_starvation | starvation |
| mover keeps its turn | test_rotation | rotation, wait_cycles |
| mover ready gated by its own valid | test_latency_alone | ready_comb |
| grant waits for an empty skid buffer | test_latency_alone | latency |
| `write_valid` gated by `write_ready` | test_write_stalls | port_comb |
| `write_ready` ignored | test_write_stalls | beat_match, hold |
| `last_accepted` taken at the controller side | test_write_stalls | last_accepted, transfer_number |
| `record_last_accepted` for every master | test_rotation | record_written |
| `record_line` one bit off | test_rotation | record_written |
| grant not reset | test_latency_alone | unknown |
| skid buffer not reset | test_reset_mid_traffic | beat_match |
| fetch tag 0 | test_reads | read_tag |
| fetch address taken from the host | test_reads | read_match |
| read ready given and register loaded while a request is held | test_reads | read_held |
| read turn given to the fetch whenever it asks | test_reads | read_alternation, read_starvation |

## Not covered

The bench checks combinational paths only from the valids and the two
controller readys, not from addresses, data or `last`. It does not model the
SDRAM controller, so `write_committed` and read data are outside it, and it
does not test the top level's channel selection. A master that drops its
valid after it was granted breaks the arbiter's rule and is not exercised.
The soak tests were not run against the planted faults. Only Icarus was run.
