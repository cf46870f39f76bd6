==================
Clocks and resets
==================

alder-rnic runs in eleven clocks. The 25 MHz oscillator feeds two PLLs, one
for the 125 MHz memory and transmit clocks and one for the 90 MHz placement
core. The host's bus clock passes through a third PLL in zero-delay mode, and
each PHY supplies its own receive clock. Every signal that passes from one
clock to another goes through one of five synchronizers, and every crossing
is listed below with the routed-delay bound that sign-off checks.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 11 24 13 9 14 29

   * - Clock
     - Source
     - Frequency
     - PLL output
     - Network
     - Logic
   * - clk25
     - Oscillator on ball C5 (bank 7, input of the ULC PLL)
     - 25 MHz
     -
     - Dedicated PLL input, and a DCCA to the core PLL
     - Reference of PLL sys and PLL core, reset supervisor
   * - sys125
     - PLL sys (ULC)
     - 125 MHz
     - CLKOP
     - Primary
     - Payload mover, both SDRAM controllers, record release,
       store-and-forward read side, RGMII transmit, SDRAM clock outputs
   * - txc90
     - PLL sys
     - 125 MHz, 90°
     - CLKOS
     - Primary
     - rgmii_txc output registers through the DCS while CONTROL.TXC_SHIFT
       is 1
   * - capture_a
     - PLL sys
     - 125 MHz, 333°
     - CLKOS2
     - Primary
     - DQ input registers of SDRAM channel A and the fabric register
       behind them
   * - capture_b
     - PLL sys
     - 125 MHz, 333°
     - CLKOS3
     - Primary
     - The same for channel B
   * - core90
     - PLL core (URC), fed with clk25 through the DCCA
     - 90 MHz
     - CLKOP
     - Primary
     - Connection check and arbiter, lanes, pool, completion writer, ACK and
       NAK builder, clock-activity monitors, MDIO master, tick counter
   * - host100
     - PLL host (LRC), fed from host_clk on ball AD32, zero delay
     - 100 MHz
     - CLKOP
     - Primary
     - Host bus target, registers, statistics, error log, read-ahead
   * - rxc[0], rxc[1]
     - PHY 0 on ball R7 (PCLKT6_0), PHY 1 on ball P5 (PCLKT6_1)
     - 125 MHz ±100 ppm
     -
     - Dedicated clock input, primary
     - Receive path of the port (MAC, parser, store-and-forward write side)
   * - rxc[2], rxc[3]
     - PHY 2 on ball R6 (GR_PCLK6_0), PHY 3 on ball U6 (GR_PCLK6_1)
     - 125 MHz ±100 ppm
     -
     - General routing, then primary
     - Receive path of the port

doc/pins.rst gives the PLL dividers and phases, the DCCA that promotes clk25
for the core PLL, and the SDRAM read capture budget. The general routing in
front of rxc[2] and rxc[3] has no delay bound in the data sheet, so every
port passes RXD and RX_CTL through a delay line that is calibrated in PHY
loopback (see the port reset below).

The device drives three clock outputs:

* rgmii_txc[n] leaves an ODDRX1F on the output of a dynamic clock select
  (DCSC), which is txc90, 2 ns after the data, when CONTROL.TXC_SHIFT is 1,
  and sys125, in phase with the data, when it is 0.
* sdram_a_clk and sdram_b_clk leave an ODDRX1F on sys125 with D0 = 0 and
  D1 = 1, so the parts see sys125 inverted.
* phy_mdc is a data output of core90, divided to 2.5 MHz, which toggles only
  during a management transaction. It leaves a core90 register with no
  logic behind it, as do the MDIO output and its enable.

The DCS runs in its glitchless mode (DCSMODE POS). TXC_SHIFT reaches its two
select inputs through a two-flop synchronizer in sys125. As the project
reads Lattice's description of the primitive, the DCS switches at a rising
edge of the clock in use and holds its output high until the next rising
edge of the other clock, so rgmii_txc gets one long high phase and never a
runt pulse. sim/ecp5_primitives_dcsc.v models it so, with an insertion delay
of 100 ps that is a figure for the model only. The real insertion delay is
given neither by nextpnr nor by the Trellis timing data. The RGMII transmit
timing assumes that it stays below 0.5 ns, an assumed figure that must be
measured on the board.

No data passes between sys125 and txc90. The registers on the DCS output
drive constant data and only move the edge.

MDIO changes with the falling MDC edge, 200 ns away from either rising edge.
Data from a PHY enters a two-flop synchronizer in core90, and the master
takes it 32 core90 cycles after the rising MDC edge that launched it, 56 ns
after the latest output time of clause 22 (PHY management in
doc/interface.rst).


Clock crossings
===============

Synchronizers
-------------

You must use one of these for every signal that leaves its clock domain.
The first four are the modules ``async_fifo``, ``toggle_handshake``,
``sync_bit`` and ``sync_reset`` of rtl/common.

Asynchronous FIFO with Gray pointers (``async_fifo``)
    For queues whose pointers move by one per entry. The Gray pointer leaves
    a flop of the source clock and enters the first of two ``sync_bit``
    flops with no logic between them. Every bit's routed delay must be
    shorter than the smaller of the two clock periods, because the pointer can
    move in every source cycle and only one bit may be in flight when the
    destination samples it. When the storage is distributed RAM, the path
    from the write clock through the RAM to the read side must be shorter
    than two destination periods, the least time that the write pointer takes
    to reach the reader. Storage in EBR has no fabric path between the clocks.

Held value with toggle handshake (``toggle_handshake``)
    For multi-bit values that jump, such as the frame pointers of the
    store-and-forward buffer and the register settings. The source loads the
    value and toggles its request at the same edge, and holds it until the
    acknowledge comes back. The destination passes the request through two
    flops and takes the value in the next cycle. The handshake then starts
    again with the current value, so the destination copy follows the source
    within one round trip. The value bus must be shorter than one destination
    period.

Two-flop synchronizer (``sync_bit``)
    For single-bit levels, and for buses of levels whose bits are independent
    of each other (such as per-queue interrupt requests). The path into the
    first flop must be shorter than one destination period, which keeps the
    settling time of the second flop.

Reset synchronizer (``sync_reset``)
    A reset is asserted asynchronously and released after two edges of the
    destination clock for the supervisor's domain and device resets, and
    after three for the resets of the receive ports in rxc[n]. Only the
    asynchronous pin crosses, so there is no routed-delay bound.

Fixed-phase transfer
    For the SDRAM read data from capture_a and capture_b into sys125, which
    come from the same PLL. It is bounded by the hand budget below and a
    testbench assertion.

The bounds use these periods, rounded down to cover frequency offset: rxc[n]
7.9 ns, sys125 8.0 ns, host100 10.0 ns and core90 11.1 ns.

Crossing table
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 10 20

   * - From, to
     - Signals
     - Synchronizer
     - Bound (ns)
     - Checked by
   * - rxc[n] to core90
     - Header descriptors
     - FIFO, Gray write pointer
     - 7.9
     - Crossing check, drifting-clock tests
   * - core90 to rxc[n]
     - Header FIFO read pointer
     - Gray
     - 7.9
     - Crossing check
   * - rxc[n] to core90
     - Receive-clock activity (rxc divided by 16)
     - Two-flop
     - 11.1
     - Crossing check, lost-clock test
   * - core90 to rxc[n]
     - Port reset
     - Reset synchronizer
     - none
     - Port reset tests
   * - core90 to rxc[n]
     - Calibration mode
     - Two-flop
     - 7.9
     - Crossing check, calibration tests
   * - rxc[n] to core90
     - Training frame counts and the calibration mode in force
     - Held value
     - 11.1
     - Crossing check, calibration tests
   * - core90 to the port's delay line
     - Delay line load, step and direction (LOADN, MOVE, DIRECTION)
     - None, the taps move only in calibration mode
     - none
     - Calibration tests
   * - rxc[n] to sys125
     - Frame data
     - Dual-clock EBR, each port timed in its own clock
     - none
     - Drifting-clock tests
   * - rxc[n] to sys125
     - Committed frame pointer
     - Held value
     - 8.0
     - Crossing check, drifting-clock tests
   * - sys125 to rxc[n]
     - Freed frame pointer
     - Held value
     - 7.9
     - Crossing check, drifting-clock tests
   * - rxc[n] to host100
     - Port counters
     - Held value
     - 10.0
     - Crossing check
   * - host100 to rxc[n]
     - Port address registers
     - Held value
     - 7.9
     - Crossing check
   * - core90 to sys125
     - Move commands with their records, descriptor fetch requests
     - FIFOs, Gray
     - 8.0
     - Crossing check, top-level tests
   * - core90 to sys125
     - ACK, NAK and training frames, one at a time for each port
     - Held value
     - 8.0
     - Crossing check, top-level tests
   * - sys125 to core90
     - Fetched descriptors, doorbells after their writes, records written
       (for interrupt moderation)
     - FIFOs, Gray
     - 8.0
     - Crossing check, top-level tests
   * - host100 to sys125
     - SDRAM reads, writes and doorbells in one FIFO, and the ACK builder's
       port settings in another
     - FIFO, Gray
     - 8.0
     - Crossing check, doorbell ordering test
   * - host100 to sys125
     - CONTROL.TXC_SHIFT, to the select of the transmit clock
     - Two-flop
     - 8.0
     - Crossing check
   * - sys125 to host100
     - Read data and invalidations, in one FIFO
     - FIFO, Gray
     - 8.0
     - Crossing check, read-ahead tests
   * - sys125 to host100
     - Transmit counters TX_ACK and TX_NAK of every port
     - Held value
     - 10.0
     - Crossing check
   * - sys125 to host100
     - SDRAM ready per channel
     - Two-flop
     - 10.0
     - Crossing check
   * - host100 to core90
     - Host commands
     - FIFO, Gray
     - 10.0
     - Crossing check
   * - host100 to core90
     - Lane, pool and port settings, port reset bits, error injection,
       requests of the core register window
     - Held value
     - 11.1
     - Crossing check
   * - core90 to host100
     - Statistics events, error log requests of core90 units
     - FIFOs, Gray
     - 10.0
     - Crossing check
   * - core90 to host100
     - Queue status and command results (820 bits), answers of the core
       register window (66 bits)
     - Held value
     - 10.0
     - Crossing check
   * - core90 to host100
     - Interrupt requests per queue, port status, context ready, CAL_DONE
       and MDIO_DONE toggles, calibrating and link state per port
     - Two-flop
     - 10.0
     - Crossing check
   * - capture_a, capture_b to sys125
     - SDRAM read data
     - Fixed phase
     - 4.3
     - Hand budget, testbench assertion, crossing check
   * - sys125 to capture_a, capture_b
     - SDRAM write data and output enables into the DQ I/O registers, and
       the data-path reset of those registers
     - Fixed phase
     - 7.1
     - Hand budget, crossing check
   * - clk25 to every domain
     - Domain resets
     - Reset synchronizer
     - none
     - Reset tests
   * - sys125 to rxc[n]
     - Data-path reset of the receive port
     - Reset synchronizer
     - none
     - Reset tests
   * - host100 to clk25
     - CONTROL.DATAPATH_RESET as a reset cause
     - Two-flop
     - none
     - Data path reset tests
   * - clk25 to core90, sys125
     - Host interface reset state, for the far ends of the host FIFOs
     - Two-flop
     - 8.0
     - Crossing check
   * - core90, sys125 to clk25
     - Acknowledges of the host interface reset state
     - Two-flop
     - none
     - Reset tests
   * - host_reset_n to host100, sys125, core90, rxc[n]
     - Device reset of the registers, of the command result in core90, of
       the transmit counters, of the arbiter's header counters, of the ACK
       builder's counters, of MDIO_POLL, of the delay taps and of the
       receive ports' frame counters
     - Reset synchronizer
     - none
     - Reset tests
   * - Pins to clk25
     - PLL LOCK, host_reset_n
     - Two-flop
     - none
     - Reset tests
   * - Pins to host100
     - PLL LOCK (STATUS), phy_int_n
     - Two-flop
     - none
     - Crossing check
   * - Pins to core90
     - phy_mdio read data into the MDIO master
     - Two-flop
     - none
     - Crossing check

The ACK builder also passes its dropped frames to sys125 as a 2-bit Gray
count through two-flop synchronizers, for the ``frame_dropped`` output that
testbenches count. Nothing in the top level reads that output, so synthesis
removes the crossing and the table has no row for it. Give it a row if the top
level ever uses ``frame_dropped``.

The calibration engine adds three crossings per port. The calibration mode
goes from core90 to rxc[n] through two flops. The receive path takes it only
between frames and returns the mode in force with its training frame counts
as one held value. The load, step and direction of the five delay lines go
from core90 registers straight to the DELAYF pins with no synchronizer,
because the engine moves them only after the port reports calibration mode,
while the receive path passes nothing on. The engine sets DIRECTION a core90
cycle before MOVE rises and holds it a cycle after MOVE falls, so the line
samples a settled value.

Invalidations and read data
---------------------------

Payload and record writes send invalidations from sys125 to host100 in the
same FIFO as the read data, so that a fill that returns after a write can
never overtake its invalidation. sys125 never waits on this FIFO. If the FIFO
is full when an invalidation is due, sys125 sets a flag and later queues one
entry that tells the host side to drop every held line and every outstanding
fill. This discards more than needed but never keeps a stale line, and it
keeps the payload path independent of the host clock. The write side takes
the FIFO's full flag from a register that rises at 15 of its 16 entries, so
the synchronized read pointer does not reach the mover's handshake.

Fixed-phase capture
-------------------

Each DQ bit is taken by a register in its I/O cell on the rising edge of the
capture clock (333°), by a fabric register on the falling edge of the capture
clock (153° of sys125), and then by a sys125 register on the next rising
edge. The second step is a half cycle inside the capture clock and nextpnr
times it. The last step is the crossing. It has 4.6 ns from the falling
capture edge to the next sys125 edge, and 3.4 ns from the sys125 edge before
it, so its hold side is met by construction.

The capture bound is the time from the falling capture edge to the next
sys125 edge less 0.3 ns. The 0.3 ns is the skew between sys125 and a capture
clock, an assumed figure of the read capture budget in doc/pins.rst. The
clock-to-output delay of the fabric register, the routed delay and the setup
time of the sys125 register must add up to no more than the bound, which the
crossing table gives for the committed phase. Routed alone on its balls, the
worst capture path takes 0.97 ns on channel A and 1.02 ns on channel B
(runs/crossing_check.md, fourth run, commit 3debac1). No routed figure of the
full device exists for this path on the present RTL.

The DQ output and output-enable registers share the I/O cell's clock, so
they also run on the capture clock. Write data and enables cross from sys125
to the capture clock at a fixed phase, with 7.4 ns from the sys125 edge to
the capture edge, and the budget of that path is 7.1 ns. Routed alone on its
balls, the worst write path takes 5.71 ns on channel A and 5.25 ns on
channel B, timed at the pins of the DQ IOLOGIC (runs/crossing_check.md,
fifth run, commit 54af855).

If a channel's phase is trimmed, in 9° steps, the falling capture edge must
stay between 45° and 180° of sys125. The capture bound then follows from the
new edge by the same rule, and each step moves it by 0.2 ns. The crossing
check derives the bound from the phases of PLL sys in the netlist and fails
when the crossing table gives another figure, so a trim changes the bound in
the table and nowhere else.

The top-level testbench asserts at the start that each capture phase lies in
that range. On every read it asserts that beat k reaches the sys125 read
data exactly 5 + k cycles after the READ command is on the pins, and that it
equals the word that the SDRAM model drove.

Host bus timing
---------------

The host PLL runs in zero-delay mode, so host100 at the end of the clock tree
is in step with host_clk at the ball. The period is 10.0 ns. Every bus output
leaves a register of its I/O cell on the rising edge: LAD, READY_N and the
output enables of both. The enable registers are preset asynchronously by the
host interface reset, so the drivers are released as soon as the reset rises,
even while host100 is stopped. An ECP5 I/O cell has one reset for all its
registers, so the LAD and READY_N data registers take the same reset.

The bus inputs are taken by fabric registers on the rising edge. ADS_N, CS_N,
BLAST_N, LAD[1] and LBE_N[3:0] must reach READY_N, its enable, the LAD enable
and the HOST_IF_RESET window in the cycle in which they are sampled (Host
local bus in doc/interface.rst), so they pass LUTs in front of their
registers. nextpnr packs an input register into an I/O cell only when
the pad has no other load, and these pins and the address bits, which feed
the copies of the address-phase register, have several. The few pins that
have a single register load are taken the same way, so one budget covers
every input.

Every figure below is assumed and must be confirmed against the host's data
sheet and the ECP5 data sheet (the ECP5 figures are those of the read capture
budget in doc/pins.rst, taken for LVCMOS33 until the LVCMOS18 figures are
known). The SDF that nextpnr writes gives the input buffer no delay and the
primary clock network no skew, so the buffer has a figure of its own and the
clock at every host100 register is taken as the clock at the I/O cells.

======================================================  ==========
Figure (assumed)                                        ns
======================================================  ==========
Host clock to output, minimum and maximum               1.0, 5.0
Host input setup and hold                               3.0, 1.0
Board flight time, minimum and maximum                  0.5, 1.0
PLL phase error and jitter at the I/O cells             0.3
ECP5 clock to pad, minimum and maximum                  1.2, 2.6
ECP5 input setup and hold at the pad                    0.6, 0.6
ECP5 input buffer, pad to routing, minimum and maximum  0.2, 1.0
======================================================  ==========

An input changes at the ball at most 5.0 + 1.0 ns after the edge, and it must
be set up in its register 0.3 ns before the next one. After the input buffer,
the routed path from the buffer through any LUTs to the register, with the
register's setup time, therefore has a budget of 10.0 - (5.0 + 1.0 + 0.3 +
1.0) = 2.7 ns. An input changes at the ball at least 1.0 + 0.5 ns after the
edge, so the hold slack of a path is its earliest routed arrival, less the
register's hold time, plus (1.0 + 0.5 + 0.2) - 0.3 = 1.4 ns.

==============================  ======================================  ==========
Check                           Arithmetic                              Slack (ns)
==============================  ======================================  ==========
Input setup, fabric register    2.7 - routed path                       per path
Input hold, fabric register     1.4 + routed path - hold time           per path
Input setup, I/O register       10.0 - (5.0 + 1.0 + 0.6 + 0.3)          3.1
Input hold, I/O register        (1.0 + 0.5) - (0.6 + 0.3)               0.6
Output setup                    10.0 - (2.6 + 1.0 + 3.0 + 0.3)          3.1
Output hold                     (1.2 + 0.5) - (1.0 + 0.3)               0.4
==============================  ======================================  ==========

No bus input uses the input register of its I/O cell at present, so only the
fabric rows and the output rows apply to the device.

The host bus check (doc/host_bus_check.rst) reads the routed path of every
input pin from the SDF of the routed design and fails on a path over 2.7 ns
or a negative hold slack. It also fails when an output or output enable does
not leave the register of its I/O cell. The input slacks for the board team
are 2.7 ns less the worst routed path that it reports.

The budget is not met. Routed alone on the host bus balls, the target takes
6.40 to 7.25 ns from BLAST_N, ADS_N, CS_N, LAD[1] and LBE_N[3:0] to the READY_N
registers, and up to 3.0 ns from W_R_N and LBE_N[7:4] to their fabric
registers (runs/host_bus_timing.md, commit 2075c50). nextpnr does not time
paths from the pins, so nothing holds the pin logic next to the pins. No
routed full-device design of the present RTL has been checked.

How the bounds are checked
--------------------------

nextpnr cannot be told that a path between two clocks is asynchronous (its
set_false_path has no effect), and it does not know the capture phases, so
its clock-to-clock figures do not sign off a crossing. The project's crossing
check does that from the SDF file that nextpnr writes for the routed design
(``--sdf``).

The check finds the first flop of every ``sync_bit`` and ``sync_reset``, the
destination register of every ``toggle_handshake``, and every register fed
from another output of the same PLL, such as the sys125 register of the
capture transfer. For each it adds the launching flop's clock-to-output
delay, the routed delay of the net and the setup time of the destination
input, and compares the sum with the bound of its crossing. Every routed path
that starts at a flop of one clock and ends at a flop of another must end in
one of these flops, pass through the storage of an ``async_fifo`` (bound two
destination periods), or enter the asynchronous pin of a ``sync_reset``. Any
other path is an unlisted crossing. The check fails on an unlisted crossing,
an exceeded bound, a crossing of the table with no path found, a missing or
unreadable SDF file, or a line it cannot parse.

In simulation, the top-level testbench runs every receive clock at its own
frequency offset and lets them drift, so every FIFO and handshake sees all
phase relations.


Resets
======

The device has one full reset and three partial resets. doc/interface.rst
gives their causes and what the host sees. This section gives how they work
inside.

Reset tree
----------

Each domain has one ``sync_reset``, set asynchronously by every cause of the
domain's reset and released on the domain's own clock. Its output feeds a
register tree that is replicated per die region, with the same depth to every
leaf, so that the whole domain leaves reset in the same cycle. The logic uses
the tree's output as a synchronous reset, so each domain clock must run for
at least 16 cycles while its reset is asserted. The supervisor ensures this
before every release of the data path, and of the host interface while
host_clk runs. The device resets of the registers and counters follow
host_reset_n directly, so they meet the rule only when host_reset_n is held
low as doc/interface.rst (Resets) requires.

The output enables of LAD and READY_N are preset asynchronously in their I/O
cells, because the host samples them on its own clock and their safe state
cannot wait for host100. The enable of the open-drain INT_N is the inverse of
a fabric register that the device reset clears on host100, so a stopped
host100 leaves INT_N as it was. The SDRAM control outputs (CS_N high, CKE low, DQM high,
DQ released) are cleared synchronously by sys_reset in their I/O registers,
within one sys125 cycle of the reset. The SDRAM samples them only on the
clocks that the same PLL drives, so a stopped sys125 also stops the SDRAM
from seeing them. phy_reset_n follows CONTROL.PHY_RESET, which only the device reset
sets, because the four PHYs share it.

The supervisor runs on clk25 and is cleared only by configuration. It takes
host_reset_n and the PLL LOCK outputs through two flops, collects the other
reset causes and sequences every reset.

No reset clears a FIFO pointer, a frame pointer or a handshake, which all
start from their power-up values. A side in reset only stops writing, a read
side in reset drains its FIFO one entry per cycle, and a sys125 side in reset
sets the freed pointer of each port buffer to the committed pointer it holds,
which empties the buffer. So the pointers always realign from the side that is
quiet, and no partial reset needs a realignment step of its own.

PLL lock
--------

=====  ============================  =========================================
PLL    On loss of lock               Release
=====  ============================  =========================================
sys    Data path reset               After LOCK has been high for 1,024
                                     clk25 cycles (41 µs)
core   Data path reset               Same
host   Host interface reset          Same
=====  ============================  =========================================

A loss of lock sets INT_STATUS.PLL_UNLOCK and is logged. A PLL that stays
unlocked for 1 ms gets a 16-cycle pulse on its RST input (PLLRST_ENA is
enabled), and the supervisor waits for lock again. A PLL that cannot lock
keeps its reset asserted, so nothing behind it runs on a bad clock.

clk25 must run while the device is in use, because nothing monitors it. If
it stops, PLL sys and PLL core lose their reference and the supervisor stops
with them, so no reset is raised. STATUS still shows DATAPATH_READY, and
SDRAM beats wait with READY_N high until clk25 returns and the data path has
been reset. The supervisor resumes when clk25 returns, but this case is not
tested.

Device reset
------------

host_reset_n low resets every domain and every register, and sets
CONTROL.PORT_RESET and CONTROL.PHY_RESET. When it rises, the host interface
is released once PLL host is locked, and the data path once PLL sys and PLL
core are locked. The ports stay in reset until the host clears their bits.
The supervisor sees host_reset_n only on clk25 and the registers see it only
on host100, so a pulse shorter than a clk25 period can miss the data path,
and a pulse while host_clk is stopped leaves the registers as they were until
host_clk runs.

Port reset
----------

Port n is in reset while CONTROL.PORT_RESET[n] is 1 or its receive clock is
not active. The device sets PORT_RESET[n] when the receive clock is lost or
when the port's link is lost (below). The port's own logic in rxc[n] is held
by its ``sync_reset``. Nothing else of the device is reset, and this is what
happens:

#. The receive path stops. The buffer's write pointer returns to the
   committed pointer, so the partial frame is discarded, and no further frame
   is committed.
#. Every frame committed before the reset stays in the buffer with its header
   in the header FIFO. The arbiter keeps taking those headers and the lane
   places or drops each one, so the buffer is freed in order. After that the
   arbiter skips the port.
#. The port sends nothing. The ACK and NAK builder picks another port that
   is up for an ACK and drops a NAK due on this port.

The mover never waits for the committed pointer. A header reaches core90 only
after its frame is in the buffer, and its move reaches sys125 through a
second FIFO, so the frame is always complete when the move arrives. sys125
uses the committed pointer only to empty the buffer in a data path reset. A
port whose clock stops in the middle of a handshake therefore holds up
nothing outside itself, and the other three ports never wait for it.

The release needs the host to clear CONTROL.PORT_RESET[n] while the clock is
active. The ``sync_reset`` then releases the port three rxc[n] edges later.
Port settings reach the port through handshakes that keep running in reset,
so a register written during the reset is in place before the release.

Loss of a receive clock
-----------------------

In each port a flop divides rxc[n] by 16, so its output changes every 64 ns.
Only configuration clears it, so core90 can watch the clock come back while
the port is in reset. core90 passes it through two flops and counts:

* The clock counts as lost after 64 core90 cycles (711 ns) without a change.
  core90 then sets CONTROL.PORT_RESET[n] and INT_STATUS.RX_CLOCK_LOST[n] and
  logs the event.
* The clock counts as active again (PORT_STATUS.CLOCK_ACTIVE) after 1,024
  core90 cycles (11.4 µs) with no gap longer than 16 core90 cycles.

The port rejoins without reconfiguring the device. The PHY may come back with
a different relation between its clock and data, so the host first
recalibrates the receive delay as doc/interface.rst describes. With the PHY
in loopback and the port released in calibration mode, sys125 sends training
frames from the port's own transmitter, the receive path checks them and
reports the result through a held value, and core90 steps the delay taps and
sets the centre of the passing range. In calibration mode the receive path
writes nothing to the buffer or the header FIFO.

Loss of link
------------

While MDIO_POLL.ENABLE[n] is 1, the MDIO master in core90 reads the link
status of the port's PHY in turn with the other polled ports, and drives
link_up[n] low when the PHY reports the link down or does not answer.
link_up crosses to host100 through two flops, and on its fall the host
target sets CONTROL.PORT_RESET[n] and INT_STATUS.LINK_DOWN and logs the
event, as it does for a lost clock. The port reset then reaches core90 with
the other port reset bits. The other three ports are not touched, and
polling goes on for them. With four ports polled and no host transaction
in between, a drop is seen at most five slots (130 us) after it starts, and
the port is in reset within 1 us after that.

The port rejoins without a reconfiguration of the device, by the procedure
of doc/interface.rst. The host turns polling of the port off, recalibrates
the port in PHY loopback, which clears PORT_RESET[n], and turns polling on
again once the PHY reports the link up.

Host interface reset
--------------------

The host interface reset covers the bus target and the read-ahead. It lasts
16 host100 cycles after a write of CONTROL.HOST_IF_RESET, and from a loss of
lock of PLL host until the lock has been back for 1,024 clk25 cycles (41 µs).
Registers, statistics, the error log, pending interrupts and the whole data
path keep running. This is what happens:

#. The bus target abandons the open access and releases LAD and READY_N at
   once.
#. The bus target writes nothing more into the FIFO to sys125. sys125 keeps
   taking what is already in it, so posted SDRAM writes and doorbells still
   take effect.
#. The bus target drains the read-data FIFO while it is in reset and drops
   what it reads.
#. The host epoch advances. It is a 2-bit counter on the register side,
   which this reset does not clear.

Every SDRAM read request carries the epoch, and sys125 returns it with the
data. After the release the bus target drops any data whose epoch differs
from its own. This covers reads that were still queued or in flight in sys125,
whose data arrives after the release. Two bits tell apart data from up to
three earlier resets. If the host resets the interface four times while one
read still waits behind a write run, that read's stale data could be taken.
Host commands and their results pass through the register side, which this
reset does not touch, so a command written before the reset completes
normally.

A loss of lock of PLL host can also disturb the registers in host100, which
this reset does not repair. The host should check its register settings after
such an event.

Data path reset
---------------

The data path is in reset while CONTROL.DATAPATH_RESET is 1, PLL sys or PLL
core is unlocked, or host_reset_n is low. This is what happens:

#. The supervisor resets core90 and sys125 together, with every crossing
   between them. The ports are not reset, but each drops the frames it
   receives (counted as overflow) and sends nothing. An MDIO transaction
   under way runs to its end, as PHY management in doc/interface.rst
   describes.
#. Every FIFO read side in core90 and sys125 drains. sys125 empties each port
   buffer by setting its freed pointer to the committed pointer and drops
   what is queued for the SDRAM, so no write issued before the reset reaches
   the SDRAM after it. The SDRAM control outputs go to their safe state at
   once.
#. The bus target holds SDRAM accesses with READY_N high and passes nothing
   to sys125, and the register side sends no doorbell or command. The epoch
   advances, and a read that had already gone to sys125 is issued again
   after the reset, because its request was drained. A command that was in
   a lane ends with RESULT NOT_READY.
#. The release follows when the cause has cleared and each domain clock has
   run for 16 cycles in reset. sys125 then initialises the SDRAM and the
   lanes write every context and table entry (2,048 core90 cycles), and
   STATUS.DATAPATH_READY rises when both are done.

Settings written during the reset reach core90 and sys125 through the
handshakes, which keep running, long before DATAPATH_READY rises 200 µs
later.

Rules for every reset
---------------------

No interface accepts a transfer while the logic behind it is in reset.
doc/interface.rst lists what this means at the pins and registers, and what
the first access after each reset sees. Inside the device the rule comes down
to three points:

* A side in reset writes nothing into its FIFOs, and the bus target passes
  no SDRAM access to a data path in reset.
* A side in reset drains every FIFO it reads and drops what it reads, so no
  writer waits for it. What arrives after the release from before the reset
  is dropped by the epoch.
* Handshakes of pointers and settings keep running through every reset,
  because they carry state rather than transfers.

Your tests must apply each reset alone, in mid-traffic, and make an access in
the first cycle after the reset ends.


Status
======

The PLL settings and ball functions come from the pin plan, whose figures
were made with ecppll and the Trellis database. ``make pack`` holds every
crossing of the synthesized netlist against the crossing table in CI
(doc/crossing_check.rst), and ``syn/pnr_full.sh`` checks the routed delays of
every seed that routes. The routed delays of the whole device were last
checked in full-device run 4, against the bounds of that time, and the
read and write rows on each SDRAM channel routed alone (runs/crossing_check.md). The
fixed-phase transfer has no testbench assertion yet. The resets are tested
in mid-traffic and in the first cycle after each of them by the top-level
testbench. The host bus budget rests on assumed figures, and its check has
been run on its own cases and on the host bus target routed alone, where
the input paths miss it (runs/host_bus_timing.md).
