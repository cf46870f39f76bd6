# alder-rnic

alder-rnic is the FPGA image of a four-port gigabit RDMA receive NIC on a
Lattice ECP5-85 (LFE5U-85F, CABGA756, speed grade 8). Senders spray the
packets of each message over four RGMII links with the project's own UDP
transport, and the NIC places every message of 4,096 connections into host
buffers in on-board SDRAM and posts a completion record that the host reads
over its 64-bit local bus.

The design is specified in `doc/`, built unit by unit in `rtl/`, connected
in `rtl/top/alder_rnic_top.v`, and checked against an executable reference
model in `model/refmodel`. Every unit of the specification is built and
connected, and the receive path, calibration, PHY management and the core
registers work end to end in the top-level testbench. The full device does
not meet its clocks and, at 75 % of the LUTs, no longer finishes routing,
and the 4 us completion limit and the host bus input budget are not met: see
Status and Known issues.

## Test command

```
make test
```

`make test` is the CI test set, and `bash .ci/run` installs what it needs
(Debian packages, and cocotb and pytest in a fresh venv under `build/`) and
then runs it. Its parts run side by side, `JOBS` at a time (the number of
cores by default), each with its log in `build/test-logs/`, and the run fails
naming every part that did not pass. It checks the pin plan, runs the
reference model's unit tests and planted faults, lints every unit and the top
level with Verilator, runs every unit testbench, the top-level smoke test and
the short set of the top-level testbench, synthesizes the whole design, packs
it with nextpnr, checks every clock crossing of its netlist and the host bus
I/O registers of the packed design, checks the SDRAM capture bound, the
host bus check and the full-device summary on their own good and bad cases
(`make test-checks` and `make pack`), and runs the planted-fault check. It
needs Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and Python 3.11
on the path.

Runs outside CI:

| Target | What it does |
|---|---|
| `make -C tests/system long` | every top-level test at full length, with the SDRAM power-up of the specification (about 50 minutes) |
| `make -C tests/system rates` | the host read rate and worst-case completion latency tests alone, at full length (about 15 minutes) |
| `make -C tests/system plants` | runs each function test again with one of its checks planted wrong, and fails unless each fails |
| `make -C tests/lane faults` | plants nine RTL faults and checks that the matching Murphi counterexample replay fails |
| `make model` | builds and runs the Murphi models with rumur, and checks that planted protocol faults are found |
| `make ooc` | times every unit alone out of context, with every unit port registered, on three seeds (`ooc-lane`, `ooc-mac`, `ooc-sdram`, `ooc-pool`, `ooc-arbiter`, `ooc-mover`, `ooc-host`, `ooc-ack`) |
| `make check-ooc-ports` | checks the out-of-context port tables of `syn/ports` on good and bad cases |
| `make module-table` | the resource table per module instance and per unit against the estimates (`runs/module_table.md`) |
| `make full` | synthesizes, places and routes the whole device on the committed LPF, on `SEEDS` side by side (default the committed seed 2), with no allow-fail option; `FLOORPLAN=constraints/floorplan.py` adds the floorplan |
| `make capture-route` | routes each SDRAM channel alone with the sys PLL on its balls and checks its read capture paths from the SDF against the capture row of the crossing table (about 3 minutes) |
| `python3 scripts/check_crossings.py` | with `--report` and `--sdf`, also checks the routed delay of every crossing (see `doc/crossing_check.rst`); `make full` runs it on every routed seed, with `scripts/check_host_bus.py` |

## Documents

| Document | Contents |
|---|---|
| `doc/architecture.rst` | the architecture with every review fix, resources and budgets |
| `doc/transport.rst` | frame and header formats, window, NAKs, ACKs, timeouts, allocation |
| `doc/interface.rst`, `doc/registers.rst` | ports, host bus protocol, register map, records, ordering rules |
| `doc/pins.rst` | the frozen pin, bank and clock plan, PLL settings, SDRAM capture budget |
| `doc/clocking.rst` | clocks, every crossing with its synchronizer, the reset plan |
| `doc/design_review.rst` | every review finding with its fix and covering test or run |
| `doc/models.rst` | the two Murphi models, what they leave out and what they found |
| `doc/reference_model.rst` | the reference model's API for testbench writers |
| `doc/mac.rst`, `doc/sdram.rst`, `doc/pool_completion.rst`, `doc/arbiter.rst`, `doc/mover.rst`, `doc/host_target.rst`, `doc/ack_builder.rst` | unit specifications, with the receive delay calibration in `doc/mac.rst` |
| `doc/top_level.rst` | the top level's own logic: SDRAM request arbiters, the core register window, settings forwarding, PHY management, resets |
| `doc/crossing_check.rst` | the check of every clock crossing in the netlist and the routed design |

## Status

The figures below come from the runs recorded in `runs/` and from the
testbench runs named here, each with its commit. No line coverage run,
netlist simulation or four-state reset run of the whole device has been
made, and no full-length testbench run was made on the last commit.

### Specification

| Item | State |
|---|---|
| Transport, interface, registers, pin plan, clock and reset plan, architecture | written and committed |
| Design review table | every finding R1 to R12, N1 to N6, A1 to A10, B1 to B7, D1 to D5, E1 to E6, F1 to F5, G1 to G17, H1 to H9 and S1 to S31 with its fix and covering test or run; several are open (see Known issues) |
| Reference model | 199 unit tests pass, and 22 planted wrong answers are each caught (`make test-model`) |
| Murphi models | `make model` passes the message model (812,025 states) and the lane model in two configurations (3,095,951 and 1,004,059 states), each under 210 s, and finds each of ten planted faults (commit 2bd4fbe's models) |
| Pin, bank and clock plan | frozen. 324 port bits on 324 balls, every bank within its count, `make check-pins` passes and rejects 16 bad LPFs |
| Clock crossings | every crossing of the netlist belongs to a row of the crossing table in doc/clocking.rst, and the capture bound of 4.3 ns agrees with the committed PLL phase (`make pack` checks both); routed delays checked on full-device runs 2 and 4 against the bounds of that time, and the SDRAM read capture and write rows on each channel routed alone, with the DQ I/O registers timed at their IOLOGIC pins: 0.94 to 1.16 ns against 4.3 ns and 5.25 to 6.07 ns against 7.1 ns on seeds 1 to 3 (`runs/crossing_check.md`, commit 54af855) |
| Host bus timing | LAD and READY_N data and output enables leave I/O registers preset by the host interface reset (`make pack` checks the packed design); the inputs that reach READY_N in their own cycle miss their budget of 2.7 ns (known issue 29) |

### Top-level testbench

`tests/system` drives the whole top level under Verilator with four RGMII
sources (with per-port skew and PHY loopback), a clause 22 PHY management
model, both SDRAM channels checked by the project's SDRAM model, and a host
driver written from the register reference. Every payload byte, record, ACK
and NAK is compared with the reference model. Its tests are written from
the specification, apart from the RTL.

| Module | Tests | Short set (CI) | Full length |
|---|---|---|---|
| `test_system.py` | headline (minimum frames, four ports, one connection), random orders, sprayed 1,500- and 8-byte messages, one-lane queue, full size with host reads, descriptors during payload, four resets in mid-traffic, planted faults | 12 of 12 pass; headline 5.952 Mpps, no NAK, WRITE bursts A 1,716 and B 1,717 | 12 of 12 on commit c227283; headline 20,000 messages at 5.952 Mpps |
| `test_functions.py` | ECC injection and CONN_LOST, completions (TIMEOUT, LOST, LENGTH), CLOSE, FORCE_CLOSE and idle closes, interrupt moderation and INT_N, statistics and error log, an access in the first cycle after each of the four resets, counters cleared by the device reset, the first command after a device reset, lane 1 taking the last ring slot and the last descriptor of queue 0, lane 1's last ring slot beside probes of 24 lane-0 connections, NAK counters of connections opened during the statistics clear | 17 of 17 pass | the first 12 pass on commit e8bc6f2 (before the ECC_INJECT and counter fixes, which two tests then listed as misses); the other 5 not run at full length |
| `test_link.py` | calibration with a different skew per port and one out of range, MDIO at the pins, a read cut by a data-path reset, a write, reads and a write under polling cut by a data-path reset on a clause 22 PHY model without time-out, link loss and rejoin at line rate, TXC_SHIFT, NAK rate into a closed connection and a full ring, the core register window | 12 pass, 1 listed miss | 9 pass and 1 listed miss on commit b14bf8f, before the MDIO reset tests |
| `test_rates.py` | host read rate at full-size line rate, worst-case completion latency in the layouts of the review | `host_read_rate` passes (473.4 MB/s), 2 listed misses | on commit 77840e7: 473.0 MB/s of payload at full length with no NAK; records in SDRAM within 3.87 and 4.07 us, first poll that sees them about 6.2 us after the frame |

The short set of all four modules passed in CI on commit 144da1a.
`make -C tests/system plants` catches 18 of 18 planted checks of
`test_functions.py` (commit 161ebe2), and `test_link.py` and `test_rates.py`
feed each of their checks a bad input in CI.

### Units

Each unit is timed alone with `nextpnr-ecp5 --out-of-context --placer
static` after `synth_ecp5 -nowidelut`, inside a wrapper that registers every
unit port, against a clock a third above its own (core90 120 MHz, rxc and
sys125 167 MHz, host100 133 MHz). The independent testbench of a unit is
written from its specification, apart from the unit's RTL.

| Unit | Out of context, registered ports, worst of three seeds | Independent testbench | Record |
|---|---|---|---|
| Receive port (RGMII, MAC, parser, 16 KB buffer) | rxc 190.8, sys125 186.0, core90 313.1, host100 332.0 MHz, met | 18 of 18 | `runs/ooc_mac.md` |
| Receive delay calibration engine | core90 159.1 MHz, met | top-level calibration tests of `test_link.py` | `runs/ooc_mac.md` |
| Placement lane | core90 122.29, 124.44 and 120.80 MHz on seeds 1 to 3, met, but below the 124.55 MHz (seed 1) and 121.91 MHz (seed 3) of the lane before the claim repairs (commit 6ecbc8c) | 35 of 38 pass on each lane, 3 listed misses, nine planted faults caught by the Murphi replays | `runs/ooc_lane.md` |
| Connection check and four-port arbiter | core90 154.6 MHz, met | all pass | `runs/ooc_arbiter.md` |
| Descriptor pool | core90 134.4 to 139.0 MHz, met (commit 9eef619) | 23 of 23 with the writer, 18 planted faults caught | `runs/ooc_pool.md` |
| Completion writer | core90 114.0 to 116.6 MHz, **not met** on every seed, above the 112.0 and 108.3 MHz of seeds 1 and 2 before the claim repairs (commit 9eef619) | as above | `runs/ooc_pool.md` |
| Payload mover | sys125 168.2 MHz, met with 0.7 % margin | all pass | `runs/ooc_mover.md` |
| SDRAM controller | sys125 191.8 MHz, met | 12 of 12 | `runs/ooc_sdram.md` |
| Host bus target | host100 107.7 MHz and sys125 129.2 MHz on seed 1, **not met** (commit bbe84c0) | 32 of 32, 13 planted faults caught (commit bbe84c0) | `runs/ooc_host.md` |
| ACK and NAK builder | core90 126.9 MHz, met; 4,734 LUTs against the 2,500 estimate, which its script checks and fails | 11 of 11 and 4 smoke tests | `runs/ooc_ack.md` |
| SDRAM request arbiter (top level) | not timed alone | 11 of 11, 18 planted faults caught | `tests/memory_arbiter/README.md` |

Unless a row names another commit, the figures come from the runs on the RTL
of commit d20400a recorded in each file's section "Run on the current port
tables". The receive port, arbiter, mover, SDRAM controller and ACK builder
were not timed again on the RTL of this README's commit.

### Full device

Every unit is connected. Run 10 places the netlist of commit 99867b1, the
RTL of this README's commit (66,247 TRELLIS_COMB, 79 %, 49,640 flip-flops,
168 EBRs), on seeds 1 to 4. Seed 2, the committed seed, routed in 68
minutes and misses core90, sys125, rxc[0] to rxc[2] and host100, as the
table shows; seeds 3 and 4 stopped making progress with more than 210,000
arcs left, and seed 1 was stopped with 22,364 arcs left after 101 minutes
of routing, still gaining. On
seed 2 the bitstream packs, every ball passes the pin check, and the routed
crossing check passes every row of the crossing table, with the SDRAM capture row at 1.51 ns against 4.3 ns and the write
row at 5.85 ns against 7.1 ns; the host bus check fails (known issue 29).
Run 7 (commit 2b01eb6) is the last earlier run that routed, on seed 1 only,
and run 9 (commit 07bf14c) did not finish routing.

| Clock | Target | Run 4, seed 2 (00a4e3a) | Run 5, seed 2 (841bd4c) | Run 6, seed 2 (2bd4fbe) | Run 7, seed 1 (2b01eb6) | Run 10, seed 2 (99867b1) |
|---|---|---|---|---|---|---|
| core90 | 90 MHz | 64.53 **fail** | 88.65 **fail** | 67.45 **fail** | 88.10 **fail** | 82.20 **fail** |
| sys125 | 125 MHz | 85.08 **fail** | 103.14 **fail** | 116.35 **fail** | 97.19 **fail** | 100.98 **fail** |
| rxc[0] to rxc[3] | 125 MHz | 121.89, 127.24, 120.55, 143.99, **two fail** | 130.87, 121.17, 139.31, 122.61, **two fail** | 120.77, 117.55, 123.47, 117.08, **all fail** | 110.38, 115.55, 114.06, 111.33, **all fail** | 108.27, 100.76, 117.65, 128.78, **three fail** |
| host100 | 100 MHz | 100.54 | 98.75 **fail** | 104.01 | 91.49 **fail** | 76.28 **fail** |
| capture_a, capture_b | 125 MHz | 321.34, 301.20 | 312.70, 318.07 | 315.86, 313.68 | 305.06, 289.86 | 294.12, 252.65 |
| clk25 | 25 MHz | 185.19 | 233.64 | 216.59 | 195.12 | 179.28 |

See `runs/full_device.md` for the causes read from each run, the placer's
estimates of the seeds that did not route, the diagnostic runs 8 and 10 and
the floorplan trials, and `runs/full_device_run10.png` for the placement of
run 10, seed 2, with the units in colour.

## Known issues

Every missed target, failing test, part not yet built, waived check and
known weakness stands here, with its reason.

### Targets not met

1. **Full-device timing and routing.** No run meets every clock, so the
    sign-off rule (the committed seed and one of three others) is not met.
    Run 10, seed 2 (commit 99867b1, 79 % of the LUTs) reaches core90 82.20, sys125
    100.98, rxc 100.76 to 128.78 and host100 76.28 MHz, with routing three
    quarters or more of each worst path; the host100 and rxc paths start at
    reset registers whose nets cross the die, as in run 7, and the core90
    path is lane 0's restated claim. Seeds 3 and 4 of run 10 did not finish
    routing, and router2 and the heap placer at a density of 0.7 did no
    better in diagnostic runs, so the design is limited by congestion at
    this size. The next fixes are a reset register per unit that synthesis
    keeps apart and a smaller design (item 7). The floorplan of
    `constraints/floorplan.py` never finished placing and is not used by
    default (`runs/full_device.md`).
2. **Host read rate (S28), met in the short set and at full length.** Before
    commit 77840e7 the host read about 100 MB/s of payload at full-size line
    rate; with four line reads per channel, eight fills in the read-ahead
    and invalidations that overtake waiting beats it reads 473.0 MB/s at
    full length (2,000 messages per port, no NAK) and 473.4 MB/s in the
    short set (`runs/host_rate_latency.md`). The fresh review of the new
    read path found F1 to F5 (doc/design_review.rst and items below), and
    the host-unit testbench now checks the new ordering rule by its
    outcomes (30 of 30, nine planted faults caught).
3. **Completion latency of 4 us (S27, A1, D1).** With the new host read
    path, records reach SDRAM within 3.87 us of their frame in the budget
    layout and 4.02 to 4.07 us in the layout of review A1, and the first
    host poll that sees a record ends about 6.2 us after the frame, because
    the poll's line read waits behind the payload run under strict write
    priority (`completion_latency_worst_case`,
    `completion_latency_review_a1`, commit 77840e7, short set and full
    length). The latency cases also failed to create their burst of
    EXPIREs, for a reason not found, so the D1 part is not measured.
    doc/architecture.rst derives 4.09 us for the worst case.
4. **Unit timing out of context with registered ports.** The host target
    misses host100 and sys125 (107.7 and 129.2 MHz on seed 1 against 133
    and 167 MHz, commit bbe84c0) after four attempts. The completion writer
    misses core90 on every seed (114.0 to 116.6 MHz against 120 MHz, commit
    9eef619), on lane 0's claim or a reservation through lane 1's take
    select and the netting into the answer registers (8.6 to 8.8 ns); it is
    faster than before the claim repairs (112.0 and 108.3 MHz on seeds 1 and
    2), which the reservation charged one edge after W gave. The placement
    lane meets 120 MHz on seeds 1 to 3 (122.29, 124.44 and 120.80 MHz,
    commit 6ecbc8c) but stays below its figures before the claim repairs on
    seeds 1 and 3 (124.55 and 121.91 MHz) after two attempts, on the C2
    record select and the context write with routing three quarters of each
    path, and it costs 1,090 LUT4 more than the first attempt, 632 of them
    for the keep attributes that hold lane 1's slot select apart
    (`runs/ooc_lane.md`). The mover meets sys125 with 0.7 % margin.
5. **LUT budget.** The lanes (19,997 LUT positions against 11,000), the
    completion writer (8,310 against 2,000), the host target (9,143 against
    3,500), the SDRAM controllers with the mover (6,662 against 4,400) and
    the ACK builder (4,226 against 2,500, with four transmitters) exceed the
    specification's estimates, and the whole design takes 62,312 positions
    (`runs/module_table.md`, commit e00f959). `make ooc-ack` fails on its
    budget check.
6. **NAK rate.** A 70-byte NAK takes 90 byte times, so one port can answer
    at most 93 % of the minimum frames it refuses at line rate; the design
    guarantees 1.375 million NAKs per second per port (92.4 %) and counts the
    rest in NAK_DROPPED. When the refused stream fills the ring itself, the
    ACKs of the accepted messages share the transmitters and a port sends
    1.353 to 1.379 million (`nak_rate_full_ring_fresh_connections`).

### Not built yet

7. **Settings as narrow register writes.** The host target still passes
    the queue, port and global settings to core90 as one held bus of 1,683
    bits and takes queue status back as one of 820 bits, and the completion
    writer keeps its per-queue settings and state in flip-flops (368-bit
    `cring_base`, 256-bit `cring_consumer` and more). Sending settings once as
    register writes into RAM at the unit that uses them is not started.
8. **Release runs.** No line coverage, netlist simulation, four-state reset
    run in Icarus of the whole device or hold figure of the whole device has
    been made; nextpnr 0.11.1 reports setup only. The routed crossing check
    of the whole device, with the capture bound of 4.3 ns, and the routed
    host bus check ran on run 10, seed 2 only, whose clocks fail.
9. **Review B5 (probe across CLOSE, session epoch)** and **review B7 (a
    CLOSING state)** are not fixed. Both need context bits that only the
    second release's reserved fields could give, and B5 also a new opcode in
    the parser, the ACK builder and the sender (doc/design_review.rst).
10. **Review A4.** No design accounts for the strides of a message whose
    overflow way has an uncorrectable codeword. doc/architecture.rst states
    the loss: one buffer until a data-path reset.
11. The second release (a second stride size per queue and low-watermark
    interrupts) has not been started.

### Failing tests kept as listed misses

12. **Top-level testbench** (`tests/system`, `SYSTEM_KNOWN_MISSES`):
    `completion_latency_worst_case` and `completion_latency_review_a1`
    (target 3), and
    `nak_rate_full_ring_fresh_connections` (target 6).
13. **Lane testbench** (`tests/lane/known_misses.txt`):
    `murphi_lane_sweep_record_order` (S31: a SWEEP_CONN closes the idle
    buffer in the operation that queues the EXPIRE of an expired base, so
    the CLOSE record precedes the LOST record. doc/transport.rst and the
    host and port interface allow that order, but the replay checks rule
    L3 of the lane model, one action per visit, which the lane model and
    the reference model still follow),
    `review_b7_close_overlapping_sender` (B7, not fixed: CLOSE answers retry
    for as long as the sender starts MSN k + 1 before finishing k), and
    `review_d1_expire_burst`, which now stops on the bench's own pass window
    of 2,424 cycles, shorter than the sweep bound of 150,000 cycles that
    doc/architecture.rst states since the D1 fix.
14. **Lane, long random run** (`LANE_LONG=1`, outside CI) reports 49 late
    sweep actions on seed 1. The check grants every trial action up to three
    ring slots without counting the earlier ones, and judges lateness by its
    own pass window, not by the bound the specification now gives, so it
    does not yet encode the specification; the test is not changed.
15. **Out of context:** `make ooc-pool` (writer), `make ooc-host` and
    `make ooc-ack` (LUT budget) fail, as targets 4 and 5 say. `make
    ooc-lane` passes on commit 6ecbc8c.

### Weaknesses found by probes, reviews and reasoning

16. **Read epoch wrap (F1, critical, not fixed).** Four host interface
    resets in under a microsecond bring the 2-bit read epoch back to a value
    whose prefetch may still wait behind a write run, and a later read of
    another line in the same slot can then be served that prefetch's data.
17. **Prefetch past the message (F2, major, not fixed).** The read-ahead
    fetches to the end of its window, so with many connections each message
    starts with a miss; the fresh review estimates about 414 MB/s there,
    while `host_read_rate` uses one connection. The read and latency budgets
    of doc/architecture.rst are low by the terms of F3 and F4 (the derived
    worst latency is about 4.45 us).
18. **Claim answers (S26, H1).** Each lane states in C2 exactly what its
    operation takes, with ``claim_void`` for a packet that the window,
    duplicate or overrun test stops, and the writer and the pool net only
    what the operations ahead and lane 0 really take, so a probe or a
    refused operation holds back no slot or head
    (`ring_last_slot_lane0_probes` and the pool unit tests of
    doc/pool_completion.rst). Two refusals with a slot or head left remain
    by design: lane 1 is refused a descriptor that lane 0 is offered in the
    same cycle (the pool's lane rule), and a slot returned at the edge that
    ends a claim's E or C1 cycle counts only from the next claim. The
    transport definition does not yet list these causes of NO_BUFFER and
    RING_FULL (H1), and the top-level scoreboard takes the design's pool
    and slot answers as given. The lane Murphi model still nets two slots
    and a head per claim, so it does not check the exact claims. Lane 1's
    select is timed out of context only as part of the lane, and the keep
    attributes that hold it apart rest on how Yosys and ABC treat them.
    `test_link.py` still sends one message per connection before line rate,
    as the earlier, more conservative answers needed.
19. **Review E6.** The architecture's resource table sizes the pool's handle
    copy for two stride classes, while it holds one, and the copy's queue
    field and the writer's moved-record logic are redundant since the lanes
    keep their own queue table (E1).
20. **Tests not yet written** for the fixes of E1 (a damaged queue field,
    which ECC_INJECT cannot reach), E3, E4 (a reset of each kind in every
    cycle of a window access), the rest of B3, and a check of the sweep
    bound of 150,000 cycles.
21. **Core register window.** Every PORT_STATUS read shares its beat with
    CAL_CONTROL and waits for core90 (15 to 23 host100 cycles measured, 198
    at most). A window beat that starts within 80 host100 cycles after a host
    interface reset ends can be abandoned after 50 wait states (read 0,
    write dropped), and a write launched before the reset is still made.
22. **Calibration.** The delay line only delays the data, so data later than
    2.0 ns less setup past a centred eye cannot be corrected, and a PHY
    without internal delay depends on the unmeasured clock insertion delay.
    The 25 ps tap is an assumed figure. A LOAD holds the port in
    calibration mode for up to 29 us, and frames that arrive then are lost
    and not counted.
23. **PHY management.** MDIO read data is sampled 356 ns after the rising MDC
    edge, so the PHY's output delay and the board's round trip must stay
    below that. The DCSC insertion delay on `rgmii_txc` is an assumed figure
    below 0.5 ns, and the transmit sinks of the testbench allow 150 ps.
24. A frame duplicated by the network inside an in-flight message is
    counted twice (S1); the transport assumes no duplication.
25. A message whose every packet is lost, with no later message sent, gets
    no record until the sender sends a later message (S8, rule M7).
26. The lane reads the tick in stage C1 for expiry and in C2 for the stamps
    it writes, one cycle apart. No mismatch was seen.
27. The SDRAM request arbiter spends one idle cycle before every transfer,
    takes a read request at most every second cycle and holds a grant
    through a pause of its master. A master that withdrew valid after its
    grant would hang the channel; no master does, but nothing detects it.
28. The host-unit testbench counts line reads in flight at the SDRAM read
    port, which never exceeds the target's own count, so a fifth read whose
    earlier beats still wait in the channel buffer is caught only by its
    effect, a beat waiting past the bus model's limit (fault `fifth_read`).
29. **Host bus input budget, not met.** The clock and reset plan gives the
    host bus inputs that must reach READY_N and the LAD and READY_N enables
    in the cycle they are sampled a budget of 2.7 ns from the input buffer
    to the register's setup, derived from assumed figures (among them an
    input buffer delay of 0.2 to 1.0 ns that the SDF does not give). Routed
    alone on the host bus balls (`tests/cases/host_bus`, target case,
    commit 2075c50), BLAST_N, ADS_N, CS_N, LAD[1] and LBE_N[3:0] take 6.40
    to 7.25 ns to the READY_N I/O register, and W_R_N and LBE_N[6], which
    enter fabric registers, 2.86 and 3.00 ns. nextpnr does not time paths
    from pins, so the pin LUTs are placed about 38 columns from the pins,
    and BLAST_N fans out to all 64 LAD enables. Three attempts missed, the
    best with a placement region (3.65 ns for ADS_N, host100 then 81.6 MHz;
    `runs/host_bus_timing.md`). Registering these inputs in the I/O cells
    would change the bus protocol at the pins. Review G1 and G13 propose
    ways to shrink the set of same-cycle inputs (READY_N from cycle 2, a
    wait state on CONTROL beats, the LAD enables loaded on the falling edge,
    I/O input registers for W_R_N and LBE_N[7:4]); none is built. The
    recovery time of the enables' asynchronous preset is not timed, and the
    out-of-context runs give no hold figure.
30. The SDRAM, RGMII and host bus budgets rest on assumed data-sheet
    figures, marked as such in doc/pins.rst and doc/clocking.rst. The SDRAM
    parts must meet tRP and tRCD of 16 ns or less for the latency budget.
31. nextpnr 0.11.1 applies DRIVE only to LVCMOS33 outputs, so the LVCMOS25
    and LVCMOS18 outputs keep the default drive.
32. The 1 ms unlock limit before a PLL reset pulse has not been checked
    against the ECP5 lock time.
33. Statistics appear 1,686 ns after the last of 600 full-rate events in the
    host unit testbench, against the specification's 2 us.
34. The receive port supports gigabit RGMII only, and the IDDRX1F, DELAYF
    and DCSC simulation models are the project's own reading of the
    primitives.
35. The top-level testbench checks the SDRAM at its pins only, not the
    write-port transfer rule of doc/sdram.rst (the SDRAM unit testbench
    does). Its scoreboard cannot see sweeps that change only internal state,
    beyond the freeing of an ERROR connection's entries, which it applies
    itself.
36. The crossing check cannot time the LUT RAM write side of an
    `async_fifo` storage read. It times an I/O register that the SDF does
    not name at the IOLOGIC that nextpnr 0.11.1 names after the pad, and
    reports NOT TIMED if that name changes. Two of its I/O register paths (a
    crossing launched by an input register, and an I/O register without a
    pad cell) are not exercised by any case or design.
37. The planted fault 7 of the mover can take several minutes under load,
    because the mover's smoke testbench keeps running after its first
    error.

38. The capture sum takes the setup of the sys125 register from the
    Trellis timing data, which give 0 ns for the D and M inputs of a fabric
    register, so no data-sheet setup figure is in it. The capture row was
    routed only with each SDRAM channel alone, where nothing else competes
    near the pins, the skew between sys125 and the capture clocks is covered
    only by the assumed 0.3 ns of the bound, and capture hold is not
    checked.
39. The reference model and the lane Murphi model still take one action per
    SWEEP_CONN visit, while doc/transport.rst and the lane take each action
    that applies (an idle close in the visit that queues an EXPIRE).
40. A CLOSE makes at most three passes and answers retry when its third
    pass still finds that base has moved (review G2), so under a line-rate
    stream of its connection it answers retry until the stream pauses
    (`close_under_line_rate_stream`, 52 cycles). The reference model and
    the benches accept that retry whenever base moved after the command was
    taken, which is wider than the lane's own condition. No test sends a
    packet between the passes in other patterns, and no Murphi model covers
    them (G10).
41. The register side takes the kept command result's sequence number while
    the data path is in reset, so that a command ended by a data-path reset
    cannot leave a stale match; no directed test covers that case.
42. Three top-level tests depend on testbench timing that the specification
    does not give: `nak_counters_opened_in_clear` needs the shortened
    start-up of the testbench to reach the statistics clear (it fails saying
    so if it does not), `mdio_datapath_reset` aims its reset by the
    supervisor's measured latency of 135 to 165 ns, and
    `ring_last_slot_lane1` allows 2 us for the writer to take a consumer
    write.

43. **PHY management after a loss of lock (G17).** No reset stops the MDIO
    master, so a frame under way at a data-path reset runs to its end with
    its result dropped (`mdio_write_cut_by_datapath_reset` and the other
    cut-frame tests). After a loss of lock of PLL core the rest of that
    frame is timed by the unlocked clock, so its MDC phases are not
    guaranteed. Only one cut position per field, on the PHYs of ports 0 and
    1, is tested, and the other top-level tests use a PHY model that counts
    bits without checking the preamble.
44. **Review G11.** A HOST_IF_RESET write releases the READY_N enable in the
    idle cycle after the beat instead of driving READY_N high, as before the
    enables moved into I/O registers, and the INT_N enable leaves a fabric
    register.
45. The statistics queue RAM takes one EBR that the resource table of
    doc/architecture.rst does not count (G6), and the handle copy's EBR
    count differs between doc/architecture.rst and doc/pool_completion.rst
    (G16, with E6).

46. **Queue taken out of use (H4, major, not fixed).** Disabling and
    enabling a queue sets its credit back to the ring size while records
    may be unconsumed, so later records can overwrite them; the host and
    port interface gives no procedure for taking a queue out of use.
47. **Double-bit error on a disabled queue (H5, major, not fixed).** A
    connection whose queue-table queue is disabled (queue 0 for one never
    opened since the reset) and whose context gets a double-bit error
    claims its CONN_LOST on that queue for ever, so every OPEN, READ and
    FORCE_CLOSE of it answers retry until a data-path reset.
48. **Stamps while the ring stays full (H9, not fixed).** While EXPIRE (c,
    base) finds no slot, nothing holds the base and high stamps, so after
    256 ticks the base no longer looks expired and its LOST record can come
    up to one timeout late once the ring frees.
49. The completion writer charges a reservation to the credit one edge
    after stage W and counts it in every answer and in `ring_full` until
    then; the pool unit testbench checks the answers, but no top-level test
    aims at a claim in that cycle.

### Waived or skipped checks

50. The planted-fault table lists fault 2 (the reset value of `frame_ok` in
    the receive MAC) as equivalent: `frame_ok` is read only with
    `frame_end`, so the fault cannot change an output. It is not run.

## Commits of these figures

`bash .ci/run` passed on a clean clone of commit 144da1a with CI=true and an
empty HOME, `make test` taking 1,105 s (all 19 parts). The commits after
it change this README and the run records only. The RTL of commit 144da1a is
that of commit 99867b1, on which full-device run 10 was made; the lane's
out-of-context figures come from commit 6ecbc8c and the pool's and writer's
from commit 9eef619, whose units are the same RTL. The full-length
testbench runs name older commits and were not run again.
