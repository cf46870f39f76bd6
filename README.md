# alder-rnic

alder-rnic is the FPGA image of a four-port gigabit RDMA receive NIC on a
Lattice ECP5-85 (LFE5U-85F, CABGA756, speed grade 8). Senders spray the
packets of each message over four RGMII links with the project's own UDP
transport, and the NIC places every message of 4,096 connections into host
buffers in on-board SDRAM and posts a completion record that the host reads
over its 64-bit local bus.

The design is specified in `doc/`, built unit by unit in `rtl/`, connected
in `rtl/top/alder_rnic_top.v`, and checked against an executable reference
model in `model/refmodel`. The whole receive path works end to end in the
top-level testbench, but the full device does not meet its clocks yet: see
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
it with nextpnr and checks every clock crossing of its netlist, and runs the
planted-fault check. It needs Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog and Python 3.11 on the path.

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
| `python3 scripts/check_crossings.py` | with `--report` and `--sdf`, also checks the routed delay of every crossing (see `doc/crossing_check.rst`) |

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
testbench runs named here, on the commits named at the end of this section.
No line coverage run, netlist simulation or four-state reset run of the
whole device has been made.

### Specification

| Item | State |
|---|---|
| Transport, interface, registers, pin plan, clock and reset plan, architecture | written and committed |
| Design review table | every finding R1 to R12, N1 to N6, A1 to A10, B1 to B7, D1 to D5 and S1 to S12 with its fix and covering test or run; several are open (see Known issues) |
| Reference model | 197 unit tests pass, and 19 planted wrong answers are each caught (`make test-model`) |
| Murphi models | `make model` passes both models (812,025, 3,095,951 and 482,434 states, each under 150 s) and finds each of nine planted faults |
| Pin, bank and clock plan | frozen. 324 port bits on 324 balls, every bank within its count, `make check-pins` passes and rejects 16 bad LPFs |
| Clock crossings | every crossing of the netlist belongs to a row of the crossing table in doc/clocking.rst (`make pack` checks it); routed delays checked on full-device runs 2 and 4, where every clock pair passes and the per-crossing SDF part fails on the DQ I/O registers (item 39, `runs/crossing_check.md`) |

### Top-level testbench

`tests/system` drives the whole top level under Verilator with four RGMII
sources, both SDRAM channels checked by the project's SDRAM model, and a
host driver written from the register reference. Every payload byte, record,
ACK and NAK is compared with the reference model. The lanes' commit order is
taken from the lane ports, and everything expected comes from the model.

| Test | Short set (CI) | Full length |
|---|---|---|
| Headline: minimum frames, four ports at line rate, one connection, sprayed with skew | passes: 5.952 Mpps offered and committed, no NAK, no drop, WRITE bursts A 1,716 and B 1,717 | passes: 20,000 messages at 5.952 Mpps, each committed 92 to 492 ns after its frame, WRITE bursts A 20,527 and B 20,524 |
| Random orders and skews over many connections | passes | passes |
| 1,500-byte and 8-byte sprayed messages, one link 1.5 us late, no SET_FULL | passes | passes |
| Receive queue used by one lane only, pops in ring order | passes | passes |
| Full-size frames with the host reading payload and records | passes | passes: 400 messages, host reads 281 MB/s, no poll found a record missing later than 362 ns after its frame's end |
| Descriptors posted during full-size payload on both channels | passes | passes |
| Data-path, host interface, port and device reset in mid-traffic | pass | pass; the device reset first failed on a 150 us limit for DATAPATH_READY, shorter than the 200 us SDRAM power-up of the specification, and passes with the limit set from it |
| Planted faults of the testbench (12) | all caught | all caught |

The short set takes about 4.5 minutes. The full-length results come from
`make -C tests/system long` on commit 00a4e3a.

### Units

Each unit is timed alone with `nextpnr-ecp5 --out-of-context --placer
static` after `synth_ecp5 -nowidelut`, against a clock a third above its
own (core90 120 MHz, rxc and sys125 167 MHz, host100 133 MHz). The
independent testbench of a unit is written from its specification by an
engineer who did not write the RTL.

| Unit | Out of context, worst of three seeds | Independent testbench | Record |
|---|---|---|---|
| Receive port (RGMII, MAC, parser, 16 KB buffer) | rxc 174.2, sys125 193.8, core90 294.3, host100 380.1 MHz (four seeds), met | 18 of 18 | `runs/ooc_mac.md` |
| Placement lane | core90 124.8 MHz, met (run 27) | 17 of 17 on each lane | `runs/ooc_lane.md` |
| Connection check and four-port arbiter | core90 163.4 MHz, met | all pass | `runs/ooc_arbiter.md` |
| Descriptor pool | core90 127.9, sys125 282.7 MHz, met | 14 of 15 with the writer, one listed miss | `runs/ooc_pool.md` |
| Completion writer | core90 128.3, sys125 219.2 MHz, met | as above | `runs/ooc_pool.md` |
| Payload mover | core90 180.8, sys125 169.1 MHz, met | all pass | `runs/ooc_mover.md` |
| SDRAM controller | sys125 189.5 MHz, met | 11 of 12, one listed miss | `runs/ooc_sdram.md` |
| Host bus target | host100 106.2 MHz and sys125 145.6 MHz, **not met** (run 14, on the RTL before the read-ahead fix of commit 00a4e3a, which was not timed alone) | 29 of 29 | `runs/ooc_host.md` |
| ACK and NAK builder | core90 122.0, sys125 171.4 MHz, met | 11 of 11 | `runs/ooc_ack.md` |
| SDRAM request arbiter (top level) | not timed alone | 11 of 11, 18 planted faults caught | `tests/memory_arbiter/README.md` |

### Full device

Every unit is connected. Run 4 (commit 00a4e3a) takes 56,267 of 83,640 LUTs
(67 %), 43,422 flip-flops and 164 of 208 EBRs, and seeds 1 and 2 both route
with router1 in 15 to 17 minutes.

| Clock | Target | Run 4, seed 2 | Run 4, seed 1 |
|---|---|---|---|
| core90 | 90 MHz | 64.53 MHz **fail** | 69.27 MHz **fail** |
| sys125 | 125 MHz | 85.08 MHz **fail** | 98.63 MHz **fail** |
| rxc[0] to rxc[3] | 125 MHz | 121.89, 127.24, 120.55, 143.99 MHz, **two fail** | 125.03, 123.69, 124.63, 124.12 MHz, **three fail** |
| host100 | 100 MHz | 100.54 MHz | 92.12 MHz **fail** |
| capture_a, capture_b | 125 MHz | 321.34, 301.20 MHz | 281.85, 293.94 MHz |
| clk25 | 25 MHz | 185.19 MHz | 185.25 MHz |

The pin check of the routed design passes. See `runs/full_device.md`, with
runs 2 and 3, and `runs/full_device_run4.png`.

The RTL, the constraints and the flow scripts have not changed since commit
00a4e3a. Full-device run 4, the full-length top-level tests and the short
set quoted above were made on that commit, and the full-length device reset
test again on commit a93fa8b after its limit was corrected. The unit figures
come from the runs named in their records. `bash .ci/run` passed on a clean
clone of commit a93fa8b with CI=true and an empty HOME in 416 s, of which
`make test` took 403 s. The commit after it changes this README only.

## Known issues

Every missed target, failing test, part not yet built, waived check and
known weakness stands here, with its reason.

### Targets not met

1. **Full-device timing.** Run 4 misses core90 (64.5 and 69.3 against
    90 MHz on seeds 2 and 1), sys125 (85.1 and 98.6 against 125 MHz), rxc on
    two or three ports (120.6 to 124.6 against 125 MHz), and host100 on seed
    1 (92.1 against 100 MHz). The core90 path runs from a lane's claim
    through the completion writer's slot answer back into the lane's stage
    C2 decision (S9); its fix changes the claim protocol of the lane, the
    pool and the writer and is not made. The sys125 path runs from the host
    target's return crossing through its full flag into the mover's
    invalidations, and needs a registered almost-full flag or a holding
    register that keeps the read ordering; a first holding register failed
    the host smoke test and was withdrawn. Runs 2 to 4 record the misses.
2. **Routing.** In runs 2 and 3 only seed 2 finished routing; seeds 1, 3
    and 4 with router1 and seed 1 with router2 (4 threads) still had 11,000
    to 155,000 overused wires after an hour and were stopped. In run 4 both
    seeds tried routed in 15 to 17 minutes. No congestion map was recorded.
3. **Host bus target timing out of context.** host100 reaches 106.2 to
    115.6 MHz against 133 MHz and sys125 145.6 to 150.4 MHz against
    167 MHz in run 14, after three different attempts and two rounds of
    functional fixes (`runs/ooc_host.md`). The sys125 path is the return
    crossing's full flag, as in item 1.
4. **Completion latency of 4 us is at risk.** The hand budget of
    `doc/architecture.rst` gives 3.89 us, two worked cases of review A1 give
    about 4.03 us, and review D1 adds up to 0.6 us when many EXPIREs are
    queued ahead of a packet. A record can also wait behind a mover
    transfer of up to 183 beats at the SDRAM request arbiter (about 1.55 us
    before controller stalls). No run has measured the worst case; the
    full-size test sees every record within 362 ns of its frame's end.
5. **LUT budget.** Several units exceed the specification's estimates: the
    lane about 8,100 LUT4 against 5,500, the completion writer 8,767 LUTs
    against 2,000, the host target 8,302 against 3,500, and the payload
    mover 4,324 LUTs that the plan counts inside the 4,400 of both SDRAM
    controllers. The whole device takes 56,295 LUTs (67 %).

### Not built yet

6. **Receive delay calibration.** The DELAYF tap is tied to 0. The training
    in PHY loopback, its registers (CAL_CONTROL, CAL_RESULT, CAL_DONE) and
    its crossings are not built, and the ACK builder cannot send training
    frames.
7. **MDIO master and link-down reset.** Not built. MDC stays low and MDIO
    released, and the port reset follows the receive clock and
    CONTROL.PORT_RESET only.
8. **CONTROL.TXC_SHIFT** has no effect. The transmit clock phase is chosen
    by the TXC_SHIFTED parameter at build time.
9. **Counters without registers.** The arbiter's per-port counts (placed,
    discarded, disabled, in reset) and the ACK builder's dropped NAK and
    frame pulses reach no register.
10. **Release runs.** No line coverage, netlist simulation, four-state reset
    run in Icarus of the whole device, external interface timing check or
    run of four seeds that all route has been made. The routed crossing
    check ran on runs 2 and 4 only.
11. **Murphi counterexample replays.** The files in `tests/cases/murphi/`
    are not replayed by any testbench yet.
12. The second release (a second stride size per queue and low-watermark
    interrupts) has not been started.

### Failing tests kept as listed misses

13. **Lane, long random run** (`LANE_LONG=1`, outside CI). Two RTL faults
    that it exposed are fixed (the expire queue dropped requests, and a set
    with several expired ways pinned the set sweep). It still reports late
    sweep actions, 49, 19 and 5 times on seeds 1 to 3. Of these, all but two
    are EXPIREs without a ring slot, which the transport specification
    allows to wait for a later visit, because the testbench grants every
    trial action up to three slots without counting the earlier ones. The
    other two came 20 cycles after the testbench's pass window, whose
    budget of 2 cycles per action the specification does not give. The
    test is not changed.
14. **SDRAM controller:** `transfer_with_address_gaps` fails. The test
    writes gapped beats inside one transfer, which doc/sdram.rst forbids,
    and expects the skipped beats masked.
15. **Pool and writer:** `test_random_soak` asks for 1,000 records and the
    writer writes 844 on seed 1 (608 on seed 3). Whether the threshold or
    the release rate is at fault is open.

### Weaknesses found by probes, reviews and reasoning

16. **Reopen after FORCE_CLOSE with a full ring (reviews B2 and D3,
    critical).** An overflow entry whose EXPIRE finds no ring slot keeps its
    8-bit stamp, which wraps after 256 ticks, so a reopened connection can
    match it. Not fixed; the proposed fix is in doc/design_review.rst.
17. **EXPIREs ahead of packets (review D1, critical).** See item 4. Not
    fixed.
18. **Run of lost messages under continuing traffic (review B3).** A new base
    timed from the high stamp can wait a second timeout while the sender
    keeps sending. Not fixed.
19. **Probe across CLOSE and sessions (review B5).** A probe to a closed
    connection gets NAK CLOSED, a sender with no acknowledged message cannot
    probe, and the header carries no session epoch. Not fixed.
20. **Overflow hash (review B6).** Connections with equal c[3:1] whose MSNs
    differ by a fixed offset share up to half of the sets. Not fixed.
21. **Graceful CLOSE (review B7).** A sender that always overlaps messages
    keeps CLOSE answering retry. Not fixed.
22. **Sweep state (reviews D4, D5).** One register holds the set to read
    again, so a newer revisit can delay an older one's way by a pass, and
    the sweep period figures of doc/interface.rst predate the EXPIRE queue
    bound (the derived worst pass is about 17 ticks, within the 100-tick
    MSG_TIMEOUT limit).
23. A double-bit error in an overflow way hides its owner, so the strides
    of that message never get a record (review A4).
24. A frame duplicated by the network inside an in-flight message is
    counted twice (S1); the transport assumes no duplication.
25. A message whose every packet is lost, with no later message sent, gets
    no record until the sender sends a later message (S8, rule M7).
26. Lane 1 can answer NO_BUFFER or RING_FULL while one descriptor or slot
    is left, because it assumes lane 0 may take it (rule L7).
27. The pool answers `pop_available` from its two head registers only, so a
    claim right after two pops of one queue is NAKed NO_BUFFER.
28. The ACK builder has one transmit engine for four ports (1.56 M frames/s)
    and drops NAKs under a burst; its 512-slot table shares a slot between
    connections 512 apart, so an ACK can go out early. A timed ACK may leave
    up to 1 us before ACK_TIME, and a busy transmitter merges requests, while
    doc/transport.rst states the count and time rules without these
    tolerances.
29. The lane reads the tick in stage C1 for expiry and in C2 for the stamps
    it writes, one cycle apart. No mismatch was seen.
30. The SDRAM request arbiter spends one idle cycle before every transfer
    (89.5 % port use under a mixed full load), takes a read request at most
    every second cycle, and holds a grant through a pause of its master. A
    master that withdrew valid after its grant would hang the channel; no
    master does, but nothing detects it.
31. The out-of-context runs do not time unit ports or I/O cells, which hid
    the core90 path of item 1, and nextpnr reports no hold figure. The host
    bus pin paths (BLAST_N, ADS_N, CS_N into READY_N and the LAD enable) are
    not timed.
32. The SDRAM, RGMII and host bus budgets rest on assumed data-sheet
    figures, marked as such in doc/pins.rst and doc/clocking.rst. The SDRAM
    parts must meet tRP and tRCD of 16 ns or less for the latency budget.
33. nextpnr 0.11.1 applies DRIVE only to LVCMOS33 outputs, so the 93
    LVCMOS25 and LVCMOS18 outputs keep the default drive.
34. The 1 ms unlock limit before a PLL reset pulse has not been checked
    against the ECP5 lock time.
35. The host read path peaks at 692 MB/s with the bus rules of
    doc/interface.rst (S3). The top-level testbench's bus model reaches only
    about 280 MB/s, so the 478 MB/s read condition is not reproduced.
36. Statistics appear 1,686 ns after the last of 600 full-rate events in the
    host unit testbench, against the specification's 2 us.
37. The receive port supports gigabit RGMII only, and its IDDRX1F and
    DELAYF simulation models are the project's own reading of the primitives.
38. The top-level testbench does not cover calibration, MDIO, ECC injection
    and CONN_LOST, TIMEOUT, LENGTH and FORCE_CLOSE records, or interrupts and
    moderation, and does not see sweeps that change only stamps. Its record
    latency is an upper bound from the host's polls. Its start-up waits a
    fixed 400 or 150 us for DATAPATH_READY instead of a limit derived from
    the SDRAM power-up, and a held SDRAM read is limited by the bus model's
    1 ms, which the specification does not give.
39. The crossing check cannot time the LUT RAM write side of an
    `async_fifo` storage read. Its SDF part fails on run 4 with 640
    findings, because the DQ I/O registers are not in the SDF under their
    names; their crossing is covered only by the report's worst sys125 to
    capture figure (5.83 ns against 7.1 ns).
40. The planted fault 7 of the mover takes 491 to 819 s under load, close to
    its 1,200 s time-out, because the mover's smoke testbench keeps running
    after its first error.

### Waived or skipped checks

41. The planted-fault table lists fault 2 (the reset value of `frame_ok` in
    the receive MAC) as equivalent: `frame_ok` is read only with
    `frame_end`, so the fault cannot change an output. It is not run.
