# Host read rate and completion latency

`tests/system/test_rates.py` runs the whole receive path in the top-level
testbench (Verilator, the reference model and the project's SDRAM model)
and measures what the host sees. The short set ran with
`make -C tests/system` and the full length with `make -C tests/system rates`,
both on commit d985c78, which changes no RTL. `make -C tests/system long`
on commit c227283 (the same tests) repeated the full-length figures exactly,
and every test of `test_system.py` passed at full length in that run
(46.6 minutes in all). **Neither target is met.**
The host reads about 100 MB/s of payload while the ports deliver 473 MB/s,
and the last record reaches SDRAM up to 4.27 us (the budget's layout) and
4.36 us (review A1) after its frame end, against the specification's 4 us.
The three tests stand as known misses in `tests/system/Makefile`.

## Host read rate

Four ports deliver full-size frames of one connection at line rate. The host
polls the completion ring four records at a time and reads each payload as
soon as its record is visible. Every access starts in the earliest cycle the
bus allows, and the access log shows no other idle cycle.

| Figure | Short set, 100 messages per port | Full length, 2,000 per port |
|---|---|---|
| Offered payload | 473.3 MB/s | 473.3 MB/s |
| Payload read while frames arrive, before any NAK | 100.6 MB/s (1,245 us) | 98.8 MB/s (first 15.1 ms) |
| Payload read, least-squares fit over the run | 304.9 MB/s | 300.0 MB/s |
| Bus cycles in wait states while frames arrive | 84 % | 60 %, both phases |
| NAK frames | none | 19 RING_FULL, 2,880 WINDOW |
| Data bus use, channel A and B | 32.3 %, 32.3 % | 32.5 %, 32.5 % |

Once the frames stop, the host reads at about 550 MB/s. At full length the
completion ring fills after about 15 ms, the lane NAKs with RING_FULL and
then WINDOW, and while nothing is written the host reads at about 556 MB/s,
so the whole-run figures mix both phases. 471 of the 8,000 messages were
still unread when the run stopped at its limit of 40 ms.

The host waits for the read-ahead, and the read-ahead waits for line reads.
In the short set while frames arrive:

```
rate: cause: while frames arrived the host read 101 MB/s. 84% of the bus cycles were wait
states, and the read-ahead held a beat 91478 host100 cycles on lines being fetched and 12717
on lines neither held nor fetched. It fetched 4351 lines to serve 2259 lines' worth of beats,
after 232 invalidations of every line. A line read stayed in flight 31 sys125 cycles on
average (one per channel), the next read waited 50138 cycles for it, and invalidations
waited 39384 cycles for a read in flight
```

Three things hold the bus:

1. Each channel has one host line read in flight at a time, and the SDRAM
   controller serves it only when no write line is waiting. A line read
   therefore stays in flight 27 to 31 sys125 cycles on average, and the
   next one waits behind it in 32 % (short set) to 42 % (full length) of
   all cycles. The controller takes every read from the arbiter at once, so
   the wait is in its own scheduler.
2. An invalidation is passed to host100 only while neither channel has a
   line read in flight, and no read is issued while an invalidation waits.
   The mover's queue of 8 invalidations overflows during a pass, which
   sends an invalidation of every line 232 times in 1.2 ms (2,912 times in
   24.6 ms at full length), and each of those drops the whole read-ahead.
3. Invalidations clear a slot in both streams without comparing the line
   (doc/host_target.rst), so payload written 2 KB ahead of the host can
   drop lines the host is about to read. This was not counted apart from
   the second cause. Together they made the read-ahead fetch 1.9 (short
   set) and 1.2 (full length) lines for every line it served.

The read budget of `doc/architecture.rst` (655 MB/s with the write runs)
assumes that the read-ahead keeps 2 KB through a write run and refills
between runs. Neither holds here.

## Completion latency

Four messages end together, one per port, with every condition of the
worst case in place: 13 blocks (budget layout) or 12 full blocks (review A1)
of each last packet on channel A, four buffers in four rows of bank 0, a
burst of EXPIREs (3 to 8 in lane 0 around the last packets), a refresh due
550 ns after the frame end, and the host reading payload and polling. The
ranges cover the short set and the full-length run, which differ only in
what ran before the case.

| Step, from the end of the frame at the pins | Budget | Budget layout | Review A1 |
|---|---|---|---|
| Lane commit of the last packet | 0.20 us | 0.20 to 0.28 us | 0.19 to 0.28 us |
| First payload WRITE on channel A | 0.35 us | 0.47 to 0.49 us | 0.52 to 0.54 us |
| Last payload beat on channel A | 3.59 us | 3.67 to 3.68 us | 3.77 to 3.80 us |
| Refresh on channel A | inside the run | 3.69 to 3.71 us, after the run | 2.12 to 2.15 us |
| Invalidations of the moves accepted | not counted | up to 3.95 us | up to 3.99 us |
| Record's last beat in SDRAM | 3.89 us | 4.15 to 4.27 us | 4.18 to 4.36 us |
| First host poll that sees it | about 0.1 us later | 6.8 to 8.4 us | 9.0 to 9.4 us |

The payload run itself is close to the budget. The records are late because
a move counts as committed only after the invalidations of its lines have
been accepted, and the host path accepts an invalidation only while neither
channel has a host line read in flight. Host line reads wait in the
controller behind the released write lines, so in the 8.2 us that the test
samples cycle by cycle, an invalidation waited for a read in flight in 670
to 800 sys125 cycles. The mover's invalidations were accepted only 12 to 15
times in that window (eight lines, then one invalidation of every line),
the last at 3.95 to 3.99 us, and every commit and record release came after
it. The controller also postpones a refresh that falls due in the run until
no write line is released, which in the budget layout puts it between the
run and the records. The host's polls are later still, because the
TIMEOUT records of the EXPIRE burst and the same invalidation wait hold its
line reads off.

## Not checked

- One seed only (`SYSTEM_SEED=1`). The latency cases are directed, and the
  rate runs are deterministic from run to run.
- The budget's started host READ in the 12 cycles before the first payload
  WRITE did not occur in any run. A host read burst was on the bus at that
  WRITE, a host line read was in flight on channel A at it in one of the
  four runs, and host line reads were in flight during every run.
- A mover transfer waiting at the arbiter in front of a record was not
  created. No record waited more than 1 cycle at an arbiter in either
  layout, because the records are released only after the last pass.
- The channel load counts data beats only, not command cycles.

## Eight fills outstanding and invalidations ahead of the beats

The three causes above were fixed together in `rtl/host`, and the mover was
left as it was:

1. Each SDRAM channel now takes up to four host line reads in flight, with
   a 32-beat buffer per channel in `host_memory`, and the read-ahead keeps up
   to eight fills outstanding with a 3-bit generation per slot. The depth is
   derived in the host read bandwidth budget of `doc/architecture.rst` from
   the 71 host100 cycles that a fill took on average in the committed
   version's run below (70 in the first version's).
2. An invalidation enters the return crossing in the cycle of its handshake,
   ahead of every waiting beat, and line reads are issued whether or not an
   invalidation waits. `invalidate_ready` is the inverse of the crossing's
   registered full flag. The mover's queue no longer overflows, so no
   invalidation of every line was sent.
3. The read-ahead compares an invalidation with the window of each stream
   and clears the slot only where the window holds the line.

A first version dropped a fill in host100 whenever an invalidation of its
line found it pending. The rate and latency tests ran with it, but the short
set's `datapath_reset_mid_traffic` failed: the host needed 176 us to see its
first 100 small messages, one read access waited 2,385 bus cycles, and no
frame arrived wholly inside the data-path reset, which the test needs. A
fill was pending for 70 host100 cycles on average, so a ring line that
receives a record every few hundred nanoseconds can lose fill after fill,
even those that reached the SDRAM after the record write. This is the likely
cause, and it was not counted.
In the version committed, sys125 marks as stale only the beats of its own
reads of the line that are in flight at the handshake, the read-ahead drops
those, and an invalidation clears only the valid bit. The rule is stated in
five steps in `doc/host_target.rst`.

The host unit testbench's SDRAM port model still asserts the old mechanism,
that an invalidation is accepted only after every beat of every earlier line
read has been returned, so `test_mover_invalidates` and
`test_invalidation_ordering` fail on that assertion. With the assertion
taken out of a scratch copy of the testbench (not committed), all 30 tests
pass, and every one of the six cases of `test_invalidation_ordering` read
the payload 24.2 to 24.8 host100 cycles after a handshake that came 2 sys125
cycles after the invalidation was raised.

The short set of `test_rates.py` (seed 1) ran on both versions, the
committed one on the RTL of commit 77840e7:

```
rate: offered 473.3 MB/s, host read 473.4 MB/s of payload, lag 6982 to 23024 ns, lag trend 780 ns
rate: cause: while frames arrived the host read 460 MB/s. 25% of the bus cycles were wait
states, ... It fetched 9934 lines to serve 10330 lines' worth of beats, after 0 invalidations
of every line.
latency budget: worst record in SDRAM 3796 ns after its frame end
latency a1: worst record in SDRAM 4013 ns after its frame end
```

| Figure, short set | Before | First version | Committed |
|---|---|---|---|
| Payload read, least-squares fit over the run | 304.9 MB/s | 473.7 MB/s | 473.4 MB/s |
| Payload read while frames arrive | 100.6 MB/s | 460.0 MB/s | 460 MB/s |
| Bus cycles in wait states while frames arrive | 84 % | 26 % | 25 % |
| Lines fetched per line's worth of beats served | 1.9 | 0.97 | 0.96 |
| Invalidations of every line | 232 | 0 | 0 |
| NAK frames | none | none | none |
| Record's last beat in SDRAM, budget layout | 4.15 to 4.27 us | 3.57 to 3.89 us | 3.63 to 3.80 us |
| Record's last beat in SDRAM, review A1 | 4.18 to 4.36 us | 3.47 to 4.02 us | 3.46 to 4.01 us |
| First host poll that sees the record, budget layout | 6.8 to 8.4 us | 6.33 us | 6.36 us |
| First host poll that sees the record, review A1 | 9.0 to 9.4 us | 6.03 us | 6.12 us |

`make -C tests/system rates` at full length (seed 1, 2,000 messages per port)
on commit 77840e7 took 19 minutes:

```
rate: offered 473.3 MB/s, host read 473.3 MB/s of payload, lag 6780 to 24424 ns, lag trend -48 ns
rate: while frames arrive (24613 us), the host read 7996 messages, 473.0 MB/s of payload
rate: read-ahead fills take 70 host100 cycles on average
latency budget: worst record in SDRAM 3870 ns after its frame end
latency a1: worst record in SDRAM 4071 ns after its frame end
```

| Figure, full length | Before | Committed |
|---|---|---|
| Payload read while frames arrive | 98.8 MB/s (first 15.1 ms) | 473.0 MB/s (24.6 ms) |
| Payload read, least-squares fit over the run | 300.0 MB/s | 473.3 MB/s |
| NAK frames | 19 RING_FULL, 2,880 WINDOW | none |
| Bus cycles in wait states while frames arrive | 60 % | 26 % |
| Lines fetched per line's worth of beats served | 1.2 | 0.99 |
| Record's last beat in SDRAM, budget layout | 4.15 to 4.27 us | 3.61 to 3.87 us |
| Record's last beat in SDRAM, review A1 | 4.18 to 4.36 us | 3.47 to 4.07 us |
| First host poll that sees the record, budget layout and A1 | 6.8 to 8.4 and 9.0 to 9.4 us | 6.26 and 6.18 us |

At full length the budget layout also missed its EXPIRE burst (2 EXPIREs
around the last packets, at least 3 wanted).

`host_read_rate` passes in both runs and has left the known misses of
`tests/system/Makefile`. Both latency tests still fail. In the budget layout
every record is in SDRAM within 3.80 us, but the host's first poll that sees
one ends 6.36 us after the frame end. The poll before it ended at 1.20 us,
and the bulk read that the host made next waited on the bus for line reads
held behind the payload run (the longest read access waited 331 bus cycles).
A scratch copy of the test that printed the host's accesses (not
committed, short set, RTL of commit 77840e7) showed where the time goes in
the budget layout:

```
debug access sdram_read 0x00200040 count 8 from +1149 to +1279 ns
debug access sdram_read 0x00400300 count 32 from +1279 to +5169 ns
debug access sdram_read 0x00200040 count 8 from +5169 to +6249 ns
```

The host's bulk read of 256 bytes in buffer 0x400000 held the bus for
3.9 us. The read-ahead did not hold its lines, and host line reads wait
while write lines are released, so the read ended only after the payload
run. The poll behind it then took 1.08 us more, while TIMEOUT records were
still being written. The poll limit is therefore set by the host's own bus
access as much as by the record, and strict write priority keeps any
read path from serving such a line during the run. In review A1 one record reaches SDRAM 4,013 ns after its frame
end, and the run did not create the EXPIRE burst that the test wants (0
EXPIREs around the last packets, at least 3 wanted). The sweep timing of the
test was not examined, so why the burst moved is not known.

A record that reaches SDRAM at 3.80 us leaves 200 ns for a poll to fetch its
line and return it on the bus. That is about the least that the controller's
decision, the CAS latency, eight beats, the crossing and the bus take
together, so the poll limit of the budget layout has almost no room even
without the wait above.

## Out-of-context timing of the host target

`make ooc-host` stops before synthesis on this branch and on its base
commit e081500, because `syn/ports/host_target.csv` lacks 14 ports of the
core register window, the ECC injection and the core log (for example
`core_register_valid`, `inject_done` and `link_up`). The table was not
changed here. For the figures below a scratch copy of it listed those ports
on core90 (three of them crossing into host100), and `syn/ooc_host.sh` ran
on seeds 1 to 3 with registered ports against 133, 167 and 120 MHz.

| Figure | Base, e081500 | Commit 77840e7 |
|---|---|---|
| host100, seed 1 / 2 / 3 | 109.0 / 108.5 / 114.3 MHz | 106.8 / 102.9 / 104.5 MHz |
| sys125, seed 1 / 2 / 3 | 155.5 / 170.8 / 179.4 MHz | 135.8 / 136.4 / 128.6 MHz |
| core90, seed 1 / 2 / 3 | 184.9 / 186.9 / 168.3 MHz | 166.5 / 170.5 / 141.7 MHz |
| LUT, FF, LUT RAM, EBR | 9,207, 16,767, 268, 21 | 10,053, 17,021, 306, 21 |

Both miss host100 and the out-of-context sys125 target, and the new read
path costs up to 50 MHz of sys125 out of context, although every seed stays
above the device's 125 MHz. On seeds 1 and 2 the sys125 path runs from
`issued_b` through the room compare, `read_valid` and the start of a read
into the clear of a stale mark (7.36 ns on seed 1). On seed 3 it runs from
the mover's invalidation through `invalidate_pending` into the merge. On
host100 seed 3 ends in the 3-bit generation increment of the read-ahead
(`request_slot` into `generation_1`, 9.57 ns), and seeds 1 and 2 in the
register file, as on the base.

A register for the room of each channel, set from both outcomes of a start,
was tried and not kept. It gave 121.9, 121.9 and 129.4 MHz on sys125,
because the register then took the merge's push of a beat, which waits on
the record queue, through the sent counter. The paths that start at the
record queue (its pointers and LUT RAM into `invalidate_pending` and the
stale compare) are the next to register.
