Host and port interface
=======================

The NIC has three groups of pins. Four RGMII ports receive the transport's
DATA frames and send ACK and NAK frames. Two SDRAM channels hold every buffer
and every ring. The host reaches the SDRAM, the registers and the statistics
through a multiplexed 64-bit local bus. You hand buffers to the NIC through
one descriptor ring per receive queue, and you take completions back from one
completion ring per queue, both in SDRAM. The registers are listed in the
register reference, and the frame formats and receive rules are in the
transport definition.

Top-level ports
---------------

The top-level module is ``alder_rnic_top``. Port n of a four-wide RGMII
signal is bit n, and its 4-bit data are bits [4n+3:4n]. Balls and banks are
given in the pin and bank plan. The design uses 324 of the 365 user I/O:
55 for the PHYs, 94 for each SDRAM channel, 80 for the host bus and 1 for the
oscillator.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 20 8 7 16 11 38

   * - Name
     - Dir
     - Width
     - Clock domain
     - I/O standard
     - Function
   * - clk25
     - in
     - 1
     - reference
     - LVCMOS33
     - 25 MHz oscillator, reference of the sys and core PLLs
   * - rgmii_rxc
     - in
     - 4
     - rxc[n]
     - LVCMOS25
     - 125 MHz receive clock of PHY n
   * - rgmii_rx_ctl
     - in
     - 4
     - rxc[n], both edges
     - LVCMOS25
     - receive control of port n
   * - rgmii_rxd
     - in
     - 16
     - rxc[n], both edges
     - LVCMOS25
     - receive data of port n
   * - rgmii_txc
     - out
     - 4
     - sys125 or txc90
     - LVCMOS25
     - 125 MHz transmit clock, phase set by CONTROL.TXC_SHIFT
   * - rgmii_tx_ctl
     - out
     - 4
     - sys125, both edges
     - LVCMOS25
     - transmit control of port n (TX_ER is never asserted)
   * - rgmii_txd
     - out
     - 16
     - sys125, both edges
     - LVCMOS25
     - transmit data of port n
   * - phy_mdc
     - out
     - 1
     - core90
     - LVCMOS25
     - management clock, 2.5 MHz, toggles only during a transaction
   * - phy_mdio
     - inout
     - 1
     - core90
     - LVCMOS25
     - management data of all four PHYs, needs a pull-up on the board
   * - phy_reset_n
     - out
     - 1
     - host100, static
     - LVCMOS25
     - reset of all four PHYs, low while CONTROL.PHY_RESET is 1
   * - phy_int_n
     - in
     - 4
     - asynchronous
     - LVCMOS25
     - interrupt of PHY n, active low, synchronized into host100
   * - sdram_a_clk
     - out
     - 2
     - sys125
     - LVCMOS33
     - 125 MHz clock of channel A, one output per two parts
   * - sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n
     - out
     - 1 each
     - sys125
     - LVCMOS33
     - clock enable and command of channel A
   * - sdram_a_ba
     - out
     - 2
     - sys125
     - LVCMOS33
     - bank address of channel A
   * - sdram_a_addr
     - out
     - 13
     - sys125
     - LVCMOS33
     - row and column address of channel A
   * - sdram_a_dqm
     - out
     - 8
     - sys125
     - LVCMOS33
     - byte masks of channel A, bit i for sdram_a_dq[8i+7:8i]
   * - sdram_a_dq
     - inout
     - 64
     - sys125 out, capture_a in
     - LVCMOS33
     - data of channel A
   * - sdram_b_*
     - as A
     - as A
     - sys125, capture_b in
     - LVCMOS33
     - channel B, the same 94 signals as channel A
   * - host_clk
     - in
     - 1
     - host100
     - LVCMOS18
     - 100 MHz bus clock, input of the host PLL in zero-delay mode
   * - host_reset_n
     - in
     - 1
     - asynchronous
     - LVCMOS18
     - device reset, active low, held as Resets gives
   * - host_lad
     - inout
     - 64
     - host100
     - LVCMOS18
     - multiplexed address and data (LAD)
   * - host_lbe_n
     - in
     - 8
     - host100
     - LVCMOS18
     - byte enables of write beats (LBE_N)
   * - host_ads_n
     - in
     - 1
     - host100
     - LVCMOS18
     - address strobe (ADS_N)
   * - host_w_r_n
     - in
     - 1
     - host100
     - LVCMOS18
     - 1 for a write, 0 for a read (W_R_N)
   * - host_blast_n
     - in
     - 1
     - host100
     - LVCMOS18
     - last beat of a burst (BLAST_N)
   * - host_cs_n
     - in
     - 1
     - host100
     - LVCMOS18
     - chip select, sampled in the address phase (CS_N)
   * - host_ready_n
     - out, tristate
     - 1
     - host100
     - LVCMOS18
     - beat complete (READY_N), driven only during an access to this device
   * - host_int_n
     - out, open drain
     - 1
     - host100
     - LVCMOS18
     - interrupt (INT_N), driven low or released

The board must pull up host_ready_n, host_int_n and phy_mdio. The
bus signals below are called by their short names (LAD, ADS_N and so on).

RGMII ports
~~~~~~~~~~~

The ports run at 1000 Mb/s full duplex only, so you must set up every PHY
through MDIO to advertise nothing else. A port receives DATA frames and
sends ACK and NAK frames, laid out as the transport definition gives. A NAK
leaves on the port on which the dropped packet arrived, and an ACK can leave
on any port that is up and not calibrating. Each port sends at least 1.375
million NAK frames per second while refused packets keep arriving on it. ACK and NAK frames are addressed to the peer MAC and
IPv4 address of the port that sends them (PEER_MAC_LOW, PEER_MAC_HIGH and
PEER_IPV4),
so every port must be linked to the sending host of all connections.

A port takes a frame after any run of 0x55 bytes before the SFD, or none. A
carrier without an SFD, with another byte before the SFD, or with RX_ER in
any of its bytes counts in DROP_FCS. RX_ER with RX_DV low between frames
(false carrier, in-band status) is ignored.

With CONTROL.TXC_SHIFT at 0, its reset value, rgmii_txc changes with the
data and the PHY must add the transmit clock delay. With TXC_SHIFT at 1,
rgmii_txc comes from txc90 and is 2 ns later, in the centre of the data. Set
TXC_SHIFT to match the PHYs' transmit delay before you release any port. The
new phase reaches the pins within 1 us. The switch stretches one high phase
of rgmii_txc, by 2 ns towards txc90 and by 6 ns back to sys125, so change
TXC_SHIFT only while every port is in reset. The receive side needs no PHY
setting, because the calibration below centres the sampling point whether or
not the PHY delays rgmii_rxc.

Receive delay calibration
~~~~~~~~~~~~~~~~~~~~~~~~~

Every port passes rgmii_rxd and rgmii_rx_ctl through a programmable input
delay of 128 taps, all five at the same tap. You calibrate a port at link-up
with its PHY in loopback:

1. Set the PHY of port n to loopback at 1000 Mb/s through MDIO.
2. Clear CONTROL.PORT_RESET[n] and wait until PORT_STATUS.IN_RESET reads 0.
3. Write 1 to CAL_CONTROL.START of the port.
4. Wait until CAL_RESULT.BUSY reads 0 (or for INT_STATUS.CAL_DONE).
5. Read CAL_RESULT. PASS means the port now uses the centre of the passing
   range, and FAIL means no tap passed and the previous tap is kept.
6. Take the PHY out of loopback.

During calibration the port sends training frames and receives them back.
The port sends four of them at every tap from 0 to 127. A tap passes when
exactly four good training frames and no other frame come back within 12.8 us
of the first request at that tap. The port then uses the centre of the longest run of
passing taps (the lowest such run on a tie). Calibration ends within 2 ms,
and doc/mac.rst derives the figure. While it runs, the port sends no ACK or
NAK, passes no frame to the core and counts no frame in its five frame
counters. Every frame that ends on the port counts as a good or a bad
training frame.

.. list-table:: Training frame (64 bytes from the destination address to the FCS)
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Content
   * - 0 to 5
     - destination, the port's own MAC address (MAC_LOW, MAC_HIGH)
   * - 6 to 11
     - source, the port's own MAC address
   * - 12, 13
     - EtherType 0x88B5
   * - 14 to 59
     - payload byte k (k = 0 to 45) is (167 k + 29) mod 256, so it starts
       0x1D, 0xC4, 0x6B, 0x12
   * - 60 to 63
     - FCS

A frame counts as a good training frame only if it has this length, these
bytes, a good FCS and no receive error. Any other frame, including a carrier
with no SFD, counts as bad.

You can also set a tap by hand: write TAP with LOAD set. The port enters
calibration mode for the time of the steps (at most 29 us), so frames that
arrive meanwhile are lost and not counted, and BUSY and
PORT_STATUS.CALIBRATING read 1. The tap is kept through every reset except
the device reset, which returns it to 0. Each tap delays RXD and RX_CTL by
an assumed 25 ps, so the 128 taps span 3.175 ns, and doc/pins.rst gives the
skew that the calibration can correct.

PHY management
~~~~~~~~~~~~~~

The NIC is the management master of the four PHYs, which share phy_mdc and
phy_mdio. It runs the clause 22 transactions that you write to MDIO_COMMAND,
and while you enable it in MDIO_POLL it reads the link status of each PHY in
turn and puts a port in reset when its PHY reports the link down.

Every transaction is one clause 22 frame of 64 MDC periods: 32 preamble bits
of 1, the start bits 01, the opcode (10 read, 01 write), the PHY address and
the register address (5 bits each, most significant bit first), two
turnaround bits and 16 data bits, most significant bit first. In a write the
NIC drives the turnaround as 10 and then the data. In a read it releases
MDIO from the first turnaround bit to the end of the frame, and the PHY must
drive the second turnaround bit as 0 and then the data. Between transactions
MDC is low and MDIO is released, so the board's pull-up holds it high.

All timing comes from core90 (11.1 ns per cycle).

.. list-table:: MDIO timing
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - MDC period
     - 36 core90 cycles (400 ns, 2.5 MHz), low for the first 18 and high for
       the last 18
   * - MDIO driven by the NIC
     - changes with the falling MDC edge, so it is stable for 200 ns before
       and after each rising edge
   * - MDIO driven by the PHY
     - taken 32 core90 cycles (356 ns) after the rising MDC edge that
       launched the bit, that is 44 ns before the next rising edge, within
       one core90 cycle
   * - Transaction
     - 64 MDC periods (25.6 us). MDC is low before the first period and
       after the last.
   * - Gap after every transaction
     - 36 core90 cycles (400 ns) with MDC low and MDIO released
   * - Slot (transaction and gap)
     - 2,340 core90 cycles (26.0 us)

The PHY's output delay after the rising MDC edge (300 ns at most in clause
22) plus the board's round trip must therefore stay below 356 ns.

When the bus is idle, a transaction of yours starts driving MDIO within two
core90 cycles of the end of the MDIO_COMMAND write. MDIO_STATUS.BUSY reads 1
from that write until the transaction ends, and falls within one core90
cycle of the last falling MDC edge. INT_STATUS.MDIO_DONE is set within 1 us
after that. After a read,
MDIO_STATUS.DATA holds the 16 data bits and NO_ANSWER is 1 if MDIO was high
in the second turnaround bit, which means that no PHY answered at that
address. DATA then holds what MDIO carried (0xFFFF with the pull-up). A write
of MDIO_COMMAND while BUSY is 1 is dropped and not logged.

Link polling
    When no transaction of yours is waiting, the NIC reads register 1 (basic
    status) of the PHY of the next port whose MDIO_POLL.ENABLE bit is 1, one
    transaction per slot. It takes the enabled ports in turn in the order 0,
    1, 2, 3, starting after the port it read last, and from port 0 after a
    device or data-path reset. With k ports enabled and no transaction of
    yours, each PHY is read every k slots (k times 26.0 us). A transaction of
    yours always goes first. It waits only for a poll that is already
    running and its gap, at most one slot, and it delays the polls by one
    slot. Polls change no field of MDIO_STATUS and set no interrupt.

Link rule
    Each port has a link_up level. It is 1 while the port's ENABLE bit is 0.
    When a read of register 1 at the PHY address of port n ends while
    ENABLE[n] is 1, link_up[n] takes bit 2 (link status) of the data read,
    or 0 if the PHY did not answer. Your own reads of register 1 count in
    the same way as the polls, because bit 2 latches low in the PHY and a
    read clears it. Setting ENABLE[n] leaves link_up[n] at 1 until the first
    such read ends, and a data-path reset sets every link_up to 1 until its
    next read. PORT_STATUS.LINK_UP shows link_up.

When link_up[n] falls, the device sets CONTROL.PORT_RESET[n] and
INT_STATUS.LINK_DOWN and logs LINK_DOWN with the port as INDEX. Because bit
2 latches low, a link drop shorter than the polling period is still seen.
Many PHYs report the link down in loopback, so clear ENABLE[n] before you
put the PHY of port n in loopback (see the port reset under Resets).

MDIO_POLL is cleared by the device reset only. A data-path reset drops a
command that waits and clears MDIO_STATUS. It does not cut a transaction
that is under way, because a clause 22 frame cannot be aborted and the PHYs
stay out of reset. That transaction runs to its last bit through the reset
and after it, with MDC and MDIO exactly as in any other transaction, and is
followed by the usual gap. Its result is discarded. MDIO_DONE is not set,
MDIO_STATUS keeps its cleared value, the result does not count for link_up,
and BUSY reads 0 while the transaction finishes. Polls and a command that
you write after the reset wait for it and its gap, as they wait for a
running poll. The device reset
treats a running transaction in the same way, although the PHYs are then
held in reset through CONTROL.PHY_RESET.

Note that after a loss of lock of PLL core the rest of the transaction is
timed by the unlocked core90 clock, so its MDC phases are not guaranteed to
last 200 ns.

SDRAM channels
~~~~~~~~~~~~~~

Each channel holds four 512 Mb x16 parts side by side, 256 MB on a 64-bit
bus. Part j carries dq[16j+15:16j], and sdram_x_clk[0] serves parts 0 and 1.
The controller sets the mode register to 0x033 (burst length 8, sequential,
CAS latency 3). It refreshes each channel 8,192 times in 64 ms. After the
data-path reset it waits 200 us with cke high and NOP commands, precharges
all banks, issues eight auto-refresh commands and loads the mode register.
While the data path is in reset, cs_n is high, cke is low, dq is released
and dqm is high. The part timings that the controller uses are assumed
data-sheet figures.

.. list-table:: SDRAM timing used by the controller (assumed data-sheet figures)
   :header-rows: 1
   :widths: 30 70

   * - Parameter
     - Value
   * - tRCD, tRP
     - 15 ns each
   * - tRAS, tRC
     - 42 ns, 60 ns
   * - tRRD
     - 12 ns
   * - tWR, tMRD
     - 2 clocks each
   * - tRFC
     - 66 ns
   * - refresh interval tREFI
     - 7.8 us
   * - power-up wait
     - 200 us

The host sees one 512 MB space with byte address A[28:0]. 64-byte blocks are
spread over the two channels by the parity of A[12:6], which you need to know
only when you load or inspect the parts of a testbench directly.

.. list-table:: Host address to SDRAM location
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derived from the host byte address A[28:0]
   * - channel
     - XOR of A[12:6] (0 is channel A, 1 is channel B)
   * - channel address L[27:0]
     - {A[28:7], A[5:0]}
   * - byte in beat, dq byte lane
     - L[2:0] = A[2:0]
   * - column
     - L[12:3] = {A[13:7], A[5:3]}
   * - bank
     - L[14:13] = A[15:14]
   * - row
     - L[27:15] = A[28:16]

Host local bus
--------------

The device is a target on the host's local bus and never starts an access of
its own. The host PLL runs in zero-delay mode, so the bus registers run on
host100 in step with host_clk at the ball, and the timing budget of the pins
is in the clock and reset plan. The device samples every bus input on the rising
edge of host_clk and changes its outputs after a rising edge. In the cycle
tables below, cycle 0 is the address phase, and a signal driven in cycle k
is sampled at the rising edge that ends cycle k.

Address phase
~~~~~~~~~~~~~

An access starts with an address phase of exactly one cycle. In it the host
drives ADS_N and CS_N low, W_R_N, and the byte address on LAD[31:0].
LAD[63:32] are ignored, and you should drive them to 0. The device ignores an
address phase with CS_N high, which belongs to another target, and it
samples CS_N only in the address phase. Address bits [2:0] are ignored,
since a beat always covers an aligned 8 bytes.

.. list-table:: Address decode of LAD[31:0]
   :header-rows: 1
   :widths: 35 25 40

   * - Address
     - Region
     - Notes
   * - 0x0000_0000 to 0x1FFF_FFFF
     - SDRAM, 512 MB
     - byte address A[28:0]
   * - 0x2000_0000 to 0x2000_FFFF
     - registers, 64 KB
     - register reference
   * - any other
     - unmapped
     - answered like a register, a read returns 0, a write is dropped,
       BUS_UNMAPPED is logged

The whole SDRAM fits in the 32-bit address, so the device needs no page
register and does not use LAD[63:32].

.. list-table:: Register space
   :header-rows: 1
   :widths: 35 65

   * - Offset from 0x2000_0000
     - Contents
   * - 0x0000 to 0x00FF
     - global registers, transport, commands, ECC, error log
   * - 0x0100 to 0x02FF
     - ports 0 to 3, 0x80 bytes each
   * - 0x0400 to 0x07FF
     - receive queues 0 to 15, 0x40 bytes each
   * - 0x8000 to 0xFFFF
     - per-connection statistics, 8 bytes per connection

Data beats and bursts
~~~~~~~~~~~~~~~~~~~~~

An access moves 1 to 32 beats of 8 bytes. Beat i is at the start address plus
8i. The length is not announced. The host marks the last beat by driving
BLAST_N low with it. A beat completes at a rising edge where READY_N is low,
and the host holds its write data, LBE_N and BLAST_N until the beat has
completed.

A burst must stay within the 256-byte block of its start address. The device
increments only A[7:3], so a burst that would cross the boundary wraps to the
start of the same block. Every beat still completes normally, using the
wrapped address. BUS_WRAP is logged once, with the start address, when one
of the first 32 beats wraps, and BUS_LONG when the burst goes on past 32
beats, so a long burst from the first beat of its block logs BUS_LONG only.
The bus never hangs on either fault, but the data go to or come from the
wrapped addresses.

LAD carries bytes in little-endian order. Byte lane i (LAD[8i+7:8i]) holds
the byte at address 8k + i. On a write, LBE_N[i] low writes byte lane i. A
write beat with every LBE_N high completes but writes nothing. LBE_N is
ignored on reads, which always return all 8 bytes. In the register space a
beat holds two 32-bit registers, the one at the lower address on LAD[31:0].
A register is written only when all four of its byte enables are low. A beat
that enables one to three bytes of a register does not write it and logs
BUS_PARTIAL. No read has a side effect, so you may read any block of the
register space in one burst.

Wait states and their limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The device adds wait states by holding READY_N high. No beat completes before
cycle 2.

.. list-table:: Beat latency
   :header-rows: 1
   :widths: 28 24 24 24

   * - Access
     - First beat completes
     - Later beats
     - Longest wait per beat
   * - register read
     - in cycle 3, always
     - one per cycle
     - none
   * - register write
     - in cycle 2, always
     - one per cycle
     - none, except a DRING_PRODUCER write
   * - register beat in the core register window
     - in cycle 3 (read) or 2 (write) at the earliest
     - may have wait states
     - 200 cycles (2 us)
   * - SDRAM read
     - in cycle 4 at the earliest (read-ahead hit)
     - may have wait states
     - 1,000 cycles (10 us)
   * - SDRAM write
     - in cycle 2 at the earliest
     - may have wait states
     - 1,000 cycles (10 us)

The limit of 1,000 cycles holds while STATUS.DATAPATH_READY is 1 and counts
from the previous beat, or from the address phase for the first beat. The
limit of 200 cycles counts from the cycle in which the beat would complete
without wait states. A beat is in the core register window when it holds one
of the registers that the register reference lists there, and a beat that
holds PORT_STATUS is one of them. SDRAM
writes are posted, so a write beat waits only when the posting queue is full.
A read that misses the read-ahead waits for its SDRAM channel, which serves
payload and completion writes first and may be in the middle of a run of
them.

A write to a DRING_PRODUCER register is queued behind the SDRAM writes before
it (see ordering below), so its beat can wait like an SDRAM write beat, with
the same limit. When the queue is not enabled the doorbell is dropped and
does not wait.

While the data path is in reset or the SDRAM is not yet initialised
(STATUS.DATAPATH_READY is 0), the device holds READY_N high on every SDRAM
beat and completes it only after DATAPATH_READY rises. This wait has no
limit while CONTROL.DATAPATH_RESET is held at 1, and it lasts about 202 us
after a release, mostly the SDRAM power-up wait. To avoid a stalled bus, read
STATUS before you access the SDRAM. Register accesses are answered with the
latencies of the table in every state except the host interface reset, and
a window beat has no wait state while the data path is in reset.

Back-to-back 32-beat reads that hit the read-ahead take cycles 0 to 35 plus
the idle cycle 36, so they move 256 bytes every 37 cycles, at most 692 MB/s.
Back-to-back 32-beat writes move 256 bytes every 35 cycles, at most 731 MB/s.

Turnaround and idle cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host releases LAD at the end of the address phase of a read. The device
never drives LAD in cycle 1, so that cycle is the turnaround. It drives LAD
from the cycle of the first beat to the cycle of the last, through any wait
states between beats (the value is undefined in a wait state), and it
releases LAD after the last beat.

When the last beat of any access completes in cycle k, the device drives
READY_N high in cycle k+1 and releases it from cycle k+2 on. The host may
start the next address phase in cycle k+2 at the earliest. The idle cycle
k+1 turns LAD around after a read, and it keeps the READY_N drivers of two
targets from overlapping. The device drives READY_N from cycle 1 of its own
access to cycle k+1, high in every cycle in which no beat completes.

Bus cycles
~~~~~~~~~~

In these tables ``Z`` means released, ``x`` means not sampled and ``D``
means data. The host drives LAD in the address phase and on writes, and the
device drives it on reads.

.. list-table:: Single-beat register read of ID and VERSION at 0x2000_0000
   :header-rows: 1
   :widths: 7 8 7 8 26 8 9 9 18

   * - Cycle
     - ADS_N
     - CS_N
     - W_R_N
     - LAD
     - LBE_N
     - BLAST_N
     - READY_N
     - Step
   * - 0
     - 0
     - 0
     - 0
     - 0x0000_0000_2000_0000
     - x
     - 1
     - Z
     - address phase
   * - 1
     - 1
     - 1
     - x
     - Z
     - x
     - 0
     - 1
     - turnaround
   * - 2
     - 1
     - 1
     - x
     - Z
     - x
     - 0
     - 1
     - register lookup
   * - 3
     - 1
     - 1
     - x
     - 0x0001_0000_414C_4452
     - x
     - 0
     - 0
     - last beat
   * - 4
     - 1
     - 1
     - x
     - Z
     - x
     - 1
     - 1
     - idle
   * - 5
     - 0
     - 0
     - x
     - next address
     - x
     - 1
     - Z
     - next access may start

.. list-table:: Four-beat SDRAM read at 0x0010_0040, read-ahead hit
   :header-rows: 1
   :widths: 7 8 7 8 26 8 9 9 18

   * - Cycle
     - ADS_N
     - CS_N
     - W_R_N
     - LAD
     - LBE_N
     - BLAST_N
     - READY_N
     - Step
   * - 0
     - 0
     - 0
     - 0
     - 0x0000_0000_0010_0040
     - x
     - 1
     - Z
     - address phase
   * - 1
     - 1
     - 1
     - x
     - Z
     - x
     - 1
     - 1
     - turnaround
   * - 2, 3
     - 1
     - 1
     - x
     - Z
     - x
     - 1
     - 1
     - read-ahead lookup
   * - 4
     - 1
     - 1
     - x
     - D at 0x0010_0040
     - x
     - 1
     - 0
     - beat 0
   * - 5
     - 1
     - 1
     - x
     - D at 0x0010_0048
     - x
     - 1
     - 0
     - beat 1
   * - 6
     - 1
     - 1
     - x
     - D at 0x0010_0050
     - x
     - 1
     - 0
     - beat 2
   * - 7
     - 1
     - 1
     - x
     - D at 0x0010_0058
     - x
     - 0
     - 0
     - beat 3, last
   * - 8
     - 1
     - 1
     - x
     - Z
     - x
     - 1
     - 1
     - idle
   * - 9
     - 0
     - 0
     - x
     - next address
     - x
     - 1
     - Z
     - next access may start

.. list-table:: Four-beat SDRAM write at 0x0010_0100 with byte enables
   :header-rows: 1
   :widths: 7 8 7 8 26 8 9 9 18

   * - Cycle
     - ADS_N
     - CS_N
     - W_R_N
     - LAD
     - LBE_N
     - BLAST_N
     - READY_N
     - Step
   * - 0
     - 0
     - 0
     - 1
     - 0x0000_0000_0010_0100
     - x
     - 1
     - Z
     - address phase
   * - 1
     - 1
     - 1
     - x
     - D0
     - 0x00
     - 1
     - 1
     - host drives beat 0
   * - 2
     - 1
     - 1
     - x
     - D0
     - 0x00
     - 1
     - 0
     - beat 0, all 8 bytes
   * - 3
     - 1
     - 1
     - x
     - D1
     - 0xF0
     - 1
     - 0
     - beat 1, bytes 0x108 to 0x10B
   * - 4
     - 1
     - 1
     - x
     - D2
     - 0x0F
     - 1
     - 0
     - beat 2, bytes 0x114 to 0x117
   * - 5
     - 1
     - 1
     - x
     - D3
     - 0xFE
     - 0
     - 0
     - beat 3, byte 0x118 only, last
   * - 6
     - 1
     - 1
     - x
     - x
     - x
     - 1
     - 1
     - idle
   * - 7
     - 0
     - 0
     - x
     - next address
     - x
     - 1
     - Z
     - next access may start

The last table shows a two-beat SDRAM read that misses the read-ahead. The
number of wait states is an example, not a limit.

.. list-table:: Two-beat SDRAM read at 0x0200_0000 with wait states
   :header-rows: 1
   :widths: 7 8 7 8 26 8 9 9 18

   * - Cycle
     - ADS_N
     - CS_N
     - W_R_N
     - LAD
     - LBE_N
     - BLAST_N
     - READY_N
     - Step
   * - 0
     - 0
     - 0
     - 0
     - 0x0000_0000_0200_0000
     - x
     - 1
     - Z
     - address phase
   * - 1
     - 1
     - 1
     - x
     - Z
     - x
     - 1
     - 1
     - turnaround
   * - 2 to 21
     - 1
     - 1
     - x
     - Z
     - x
     - 1
     - 1
     - wait for the SDRAM line
   * - 22
     - 1
     - 1
     - x
     - D at 0x0200_0000
     - x
     - 1
     - 0
     - beat 0
   * - 23
     - 1
     - 1
     - x
     - undefined
     - x
     - 0
     - 1
     - wait state, BLAST_N for beat 1
   * - 24
     - 1
     - 1
     - x
     - D at 0x0200_0008
     - x
     - 0
     - 0
     - beat 1, last
   * - 25
     - 1
     - 1
     - x
     - Z
     - x
     - 1
     - 1
     - idle
   * - 26
     - 0
     - 0
     - x
     - next address
     - x
     - 1
     - Z
     - next access may start

Interrupt
~~~~~~~~~

INT_N is a level. The device drives it low while any bit of INT_STATUS is set
together with its INT_ENABLE bit, and releases it otherwise, so several
devices can share the line with one pull-up. The output is registered and
follows a change of INT_STATUS or INT_ENABLE within 3 host_clk cycles. You
clear a cause by writing 1 to its INT_STATUS bit. An event in the same cycle
as the clear wins, and the bit stays set.

Rings and records
-----------------

Every receive queue q has a descriptor ring, through which you post buffers,
and a completion ring, on which the NIC posts records. Both live in SDRAM at
bases you choose, 64-byte aligned. Indices are 16-bit and free-running, and
entry i of a ring of 2^n entries sits in slot i mod 2^n. Connection c takes
its buffers from the queue given when it was opened and posts its records to
the same queue.

Descriptor ring
~~~~~~~~~~~~~~~

The ring holds 2^n descriptors (n = QUEUE_CONFIG.DRING_LOG2, 4 to 12), with
descriptor i at DRING_BASE + 8 (i mod 2^n).

.. list-table:: Descriptor, 8 bytes, little-endian
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [11:0]
     - ignored, write 0
   * - [28:12]
     - buffer address [28:12]
   * - [63:29]
     - ignored, write 0

A buffer of 2^k bytes (k = QUEUE_CONFIG.BUFFER_LOG2) must be aligned to its
size. The NIC uses only address bits [28:k] of a descriptor and takes bits
[k-1:12] as 0, both for placement and in records.

To post k buffers, you write them to slots P to P+k-1, where P is your
producer index, and then write P+k (mod 2^16) to DRING_PRODUCER. The number
of posted descriptors, (P+k - DRING_CONSUMER) mod 2^16, must not exceed 2^n.
A doorbell that breaks this rule, or one written while the queue is not
enabled, is dropped and logged as DOORBELL.

The NIC fetches posted descriptors in ring order into a prefetch buffer of
up to 32 per queue and advances DRING_CONSUMER as it reads them. You may
write a slot again once DRING_CONSUMER has passed it. A connection pops a
descriptor when it needs a fresh buffer, and the descriptors of a queue are
popped in ring order, each exactly once. A fetched descriptor that has not
been popped stays with the NIC until a data-path reset.

Completion ring
~~~~~~~~~~~~~~~

The ring holds 2^m records of 16 bytes (m = QUEUE_CONFIG.CRING_LOG2, 4 to
12), with record i at CRING_BASE + 16 (i mod 2^m). Its phase bit is 1 when
i / 2^m (rounded down) is even and 0 when it is odd, so it is 1 on the first
lap and flips at each wrap. Before you enable a queue, write 0 to every slot
of its completion ring (at least to bit 0 of each record), so that no slot
shows phase 1.

To take records, you keep your consumer index H and the phase you expect
(1 at the start). A record is valid when its phase equals the expected
phase. After you have handled it, you increment H, flip the expected phase
when H mod 2^m returns to 0, and write H to CRING_CONSUMER. You may write
CRING_CONSUMER once for several records, but slots come back to the NIC only
through it. CRING_PRODUCER reads the number of records already visible, so
you can also poll it instead of the phase bits.

The NIC writes record i only while i - H is below 2^m. When the ring has no
free slot, packets of the queue get NAK RING_FULL, and sweeps and host
commands that need a record wait (a command answers RETRY). The NIC writes a
record as one aligned 16-byte write. Read a record in one burst of two beats,
or read the beat with word 0 first. Once word 0 shows the new phase, the
other words are already written.

Completion records
~~~~~~~~~~~~~~~~~~

A record is four little-endian 32-bit words. Bits not listed are 0.

.. list-table:: Record words
   :header-rows: 1
   :widths: 8 10 28 27 27

   * - Word
     - Bits
     - MESSAGE
     - CLOSE
     - CONN_LOST
   * - 0
     - [0]
     - phase
     - phase
     - phase
   * - 0
     - [2:1]
     - type 0
     - type 1
     - type 2
   * - 0
     - [6:3]
     - status
     - status (OK or FORCED)
     - status (ECC)
   * - 0
     - [10:7]
     - queue
     - queue
     - queue
   * - 0
     - [22:11]
     - connection
     - connection
     - connection
   * - 1
     - [31:0]
     - MSN
     - 0
     - [16:0] second buffer address [28:12] and [31] its valid bit, both 0
       in this release
   * - 2
     - [16:0]
     - buffer address [28:12]
     - buffer address [28:12]
     - current buffer address [28:12]
   * - 2
     - [30:17]
     - start of the message, 64-byte units
     - final fill, 64-byte units, modulo 2^14
     - 0
   * - 2
     - [31]
     - buffer valid
     - 1
     - current buffer valid
   * - 3
     - [16:0]
     - message length in bytes (0 for LOST)
     - 0
     - 0
   * - 3
     - [27:17]
     - strides allocated
     - 0
     - 0

Type 3 is reserved and never written. The message's bytes are at the buffer
address plus 64 times the start, for the message length.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 12 20 60

   * - Code
     - Name
     - Record
     - Meaning
   * - 0
     - OK
     - MESSAGE, CLOSE
     - every byte placed, or a normal buffer close
   * - 1
     - TIMEOUT
     - MESSAGE
     - partly received when its entry expired, strides allocated, buffer
       valid, the bytes not received are undefined
   * - 2
     - LOST
     - MESSAGE
     - no packet of the message was ever accepted, zero strides, buffer
       fields and length 0
   * - 3
     - LENGTH
     - MESSAGE
     - longer than the queue's buffer size, zero strides, buffer fields 0,
       length given
   * - 4
     - ECC
     - CONN_LOST
     - the connection's context was lost to a double-bit error
   * - 5
     - FORCED
     - CLOSE
     - buffer closed by a FORCE_CLOSE command

When a record is visible
~~~~~~~~~~~~~~~~~~~~~~~~

A record is visible when a read whose address phase comes later returns it
with its new phase, and CRING_PRODUCER counts it. The MESSAGE record of a
message that completes on a packet is visible within 4 us of the end of that
packet's frame at its port (the last FCS bit on rgmii_rxd). This is the
specification's limit, and it applies with all four ports at line rate while
the host reads up to 478 MB/s.

Records made by the sweep come after an expiry. An entry expires between
MSG_TIMEOUT - 1 and MSG_TIMEOUT ticks after the message's first accepted
packet. The lane takes its EXPIRE within 150,000 core90 cycles (1.67 ms)
after that, while the lane's outputs are not held back and the ring has a
free slot, and the TIMEOUT record is visible at most 4 us later. A sweep pass
with nothing to do takes 2,304 cycles (26 us). LOST records and idle CLOSE
records follow their timers in the same way. The transport
definition gives the timers.

Accounting for every stride
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every buffer that you post is popped once, and you get it back in one of
three ways: a CLOSE record and its MESSAGE records, a CONN_LOST record, or a
data-path reset. Track for each buffer the connection that the records name.

* Every stride that the NIC allocates is reported in exactly one MESSAGE
  record with status OK or TIMEOUT. LOST and LENGTH records name no buffer.
* A buffer is closed exactly once, by a CLOSE record carrying its final fill
  F in 64-byte units.
* You may reuse a closed buffer once you hold its CLOSE record and MESSAGE
  records of that buffer whose strides S add up so that
  (S x 2^(s-6)) mod 2^14 equals F, where 2^s is the queue's stride. A full
  1 MB buffer reports F = 0, and a fill of 0 never occurs otherwise.
* After a CONN_LOST record of a connection, you own every buffer of that
  connection that you have not yet got back: the one named in the record and
  every closed buffer still waiting for MESSAGE records. No payload of the
  connection is written after the record is visible. Records of the
  connection that arrive after it are stale and must be dropped until you
  open the connection again.

A record's strides and start may name bytes that were never written (a
TIMEOUT message, or the unused tail of the last stride). Their contents are
undefined.

Interrupt moderation
~~~~~~~~~~~~~~~~~~~~

Each queue counts the records that have become visible since its
INT_STATUS.QUEUE bit was last set, and notes when the oldest of them became
visible. The bit is set when the count reaches INT_MODERATION.COUNT, or when
at least one record has waited INT_MODERATION.AGE microseconds, and the
count then restarts at 0. A COUNT or AGE of 0 turns that trigger off. The age
trigger fires between AGE and AGE + 1 us after the oldest record became
visible. With AGE at 0 and COUNT above 1, the last records of a burst may
never raise an interrupt, so keep AGE above 0 unless you poll.

Connections
-----------

You open, close and inspect connections with commands. Write the command to
CMD and wait until CMD_STATUS.BUSY reads 0, or for INT_STATUS.CMD_DONE. The
result is then in CMD_STATUS.RESULT, and a READ leaves the connection's
context in CMD_CONTEXT0 to CMD_CONTEXT5. The effect of each command in each
connection state is given in the transport definition (connection states and
host commands).

.. list-table:: Command results
   :header-rows: 1
   :widths: 10 15 75

   * - RESULT
     - Name
     - Meaning
   * - 0
     - DONE
     - the command took effect
   * - 1
     - RETRY
     - nothing changed, write the command again later (a ring without a
       free slot, a message still in flight, a draining connection). CLOSE
       can also answer RETRY while packets of the connection keep
       advancing base. OPEN
       of a DRAINING connection answers RETRY until 257 to 512 ticks after
       its FORCE_CLOSE, or after the last EXPIRE of one of its entries that
       found no ring slot for the TIMEOUT record, whichever is later.
   * - 2
     - REFUSED
     - not allowed in the connection's state, or OPEN with a queue that is
       not enabled
   * - 3
     - NOT_READY
     - the data path was not ready, or was reset while the command ran, so
       whatever the command did was lost with the reset

While the data path is ready, BUSY clears within 10 us of the write. A
command written while BUSY is 1 is dropped and logged as CMD_OVERRUN. After
an OPEN the sender must start the connection at MSN 0.

The context returned by READ is the corrected 192-bit context word, with
bits [32i+31:32i] in CMD_CONTEXTi. Its fields are laid out as the transport
definition gives (receiver state). The state field reads 0 CLOSED, 1 OPEN,
2 ERROR or 3 DRAINING.

Ordering and collisions
-----------------------

Where two requests can meet on one address or resource, the outcome is as
follows. Where the order is free, a testbench must accept every outcome
listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Packets of both lanes need a fresh buffer of one queue at the same
       time
     - Lane 0 (even connections) goes first. When lane 0 is offered a
       descriptor, lane 1 gets NAK NO_BUFFER in that cycle, even with
       descriptors left, and the sender sends the packet again.
       Descriptors leave each queue in ring order, each exactly once, so the
       buffers of a queue are opened in the order you posted them.
   * - A packet needs a fresh buffer while its queue's doorbell is on its way
     - Order free. The packet gets NAK NO_BUFFER until the new descriptors
       have been fetched, and the sender sends it again.
   * - Packets of one connection arrive on several ports together
     - The arbiter hands them to the lane one at a time, in a free order.
       Messages are packed in the order in which the lane allocates them, so
       a testbench takes that order from the lane and gives it to the
       reference model.
   * - A sweep and a packet of the same connection or overflow set
     - The lane holds an operation at issue while an older one of the same
       connection or set is in the pipeline, so the later one sees what the
       earlier one wrote. In the same cycle a host command issues first, then
       a packet, an EXPIRE and a sweep, except that after 16 cycles without
       an EXPIRE or sweep one of them goes ahead of packets. If the sweep
       completes a message first, the message's later packets are stale or
       duplicate. If a packet completes it first, the sweep finds nothing to
       do. A message never gets two records.
   * - A host command and a packet of the same connection
     - Same interlock and priority. A packet that issues before the command
       is handled as if the command had not been written. A packet after
       CLOSE or FORCE_CLOSE gets NAK CLOSED.
   * - A late packet and its message's timeout
     - Once the TIMEOUT record is made, a later packet of the message is
       stale or a duplicate. It is dropped silently without a NAK, its payload
       is not written, it counts as dropped and never as accepted, and the
       TIMEOUT record stands. A duplicate requests an ACK.
   * - A completion record and its message's payload
     - The record is written only after every payload write of its message
       has reached SDRAM and the read-ahead lines it touched have been
       invalidated. Once you see the record, every read of the message's
       bytes returns the payload.
   * - A host read and a payload or record write to the same line
     - Every SDRAM write invalidates the read-ahead lines that it touches,
       both lines held and lines whose fill is still outstanding, and the
       invalidation passes to the bus side in order with the read data. A
       read of bytes that no visible record covers yet returns, byte by
       byte, either the old or the new value.
   * - A host read after a host write to the same address
     - The host path keeps order, so the read returns the written data.
   * - A host write and a NIC write to the same bytes
     - Order free and the result undefined. Never write to a buffer between
       posting it and getting it back, nor to a completion ring slot that
       you have returned.
   * - A DRING_PRODUCER write after its descriptor writes
     - Every SDRAM write that completed on the bus before the doorbell is
       visible to the descriptor fetch before the doorbell takes effect. You
       need no read-back or delay between the descriptors and the doorbell.
   * - A host write to a descriptor slot that is posted but not yet fetched
     - The NIC fetches either the old or the new descriptor, never a mix.
   * - A host read of a record slot while the NIC writes it
     - Read as given under completion ring, you see either the old or the
       whole new record.
   * - Two records of one connection
     - Order free. Match MESSAGE records by (connection, MSN) and CLOSE
       records by (queue, buffer). A CLOSE record may come before MESSAGE
       records of its buffer.
   * - Records of different queues
     - No order between rings.
   * - A full completion ring and the CRING_CONSUMER write that frees it
     - Packets of the queue get NAK RING_FULL until the freed slots reach
       the NIC, within 1 us of the write.
   * - A moderation interrupt and its records
     - INT_STATUS.QUEUE[q] is set only after the records it counts are
       visible.
   * - A register write while traffic runs
     - Quasi-static registers take effect within 1 us of the beat that
       writes them, and operations in between see the old or the new value
       (register reference). Queue settings are locked while the queue is
       enabled.
   * - A write of 1 to an INT_STATUS bit and a new event in the same cycle
     - The bit stays set.
   * - ERRLOG_POP and a new error log entry
     - The pop removes only the oldest entry and the new entry is kept. A pop
       of an empty log is ignored. Read the head before you pop it.
   * - A statistics read and an update of the same connection
     - The beat returns both counters as they were before the update, or
       both as they were after it.
   * - A new OPEN of a connection and a NO_BUFFER or RING_FULL NAK that the
       connection got before its CLOSE
     - The order is free. The NAK counts on the queue of the old OPEN or of
       the new one.
   * - A CMD write while BUSY is 1
     - Dropped and logged as CMD_OVERRUN.
   * - An ECC_INJECT write while ARM is 1
     - Dropped.
   * - An MDIO_COMMAND write while MDIO_STATUS.BUSY is 1
     - Dropped and not logged.
   * - An MDIO_COMMAND write and a link poll due in the same cycle
     - Your transaction goes first. A command written while a poll, or a
       transaction that a reset abandoned, runs starts after it and its gap.
   * - An MDIO_POLL write while a transaction runs
     - The transaction keeps the PHY address it started with. Its result
       updates link_up[n] if, when it ends, ENABLE[n] is 1 and the PHY
       address of port n equals that address.

Resets
------

The device has one full reset and three partial resets. Each clock domain is
reset asynchronously and released synchronously to its own clock.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 22 32 32

   * - Reset
     - Cause
     - Seen at the pins
     - Registers and state
   * - Device
     - host_reset_n low for at least 1 us while host_clk runs
     - PHYs held in reset through CONTROL.PHY_RESET, SDRAM deselected,
       LAD, READY_N and INT_N released, transmit stopped as in a data-path
       reset
     - every register at its reset value, statistics cleared
   * - Port n
     - CONTROL.PORT_RESET[n], which the device sets on a loss of the port's
       receive clock or of its link
     - frames on rgmii_rxd of the port ignored and not counted, the port
       sends nothing, rgmii_txc keeps running
     - counters and the tap kept, PORT_STATUS.IN_RESET 1
   * - Host interface
     - CONTROL.HOST_IF_RESET, host PLL loss of lock
     - the open access is abandoned with no further READY_N, LAD and
       READY_N released, no address phase accepted
     - no register changes, INT_STATUS.HOST_IF_RESET set
   * - Data path
     - CONTROL.DATAPATH_RESET, sys or core PLL loss of lock
     - SDRAM deselected and initialised again afterwards, SDRAM beats held,
       every port drops its frames (counted as overflow), cuts the frame it
       is sending at once, which ends with a bad FCS, and sends nothing
       more. An MDIO transaction under way runs to its end (see PHY
       management).
     - queues disabled, ring indices 0, connections CLOSED, SDRAM contents
       undefined

Every device reset, the one after configuration included, must hold
host_reset_n low as the table gives. A shorter pulse, or one while host_clk
is stopped, is not a device reset. A pulse shorter than a clk25 period can
reset the registers but not the data path. A pulse while host_clk is stopped
resets and releases the data path but leaves CONTROL, and with it
phy_reset_n and the port resets, as it was until host_clk runs.

A port is in reset while CONTROL.PORT_RESET[n] is 1 or its receive clock is
not active. The device sets PORT_RESET[n] itself in two cases, and the port
then stays in reset until you clear the bit:

* The receive clock is lost. It is taken as lost when core90 sees no edge of
  it for 64 core90 cycles, and as active again after edges for 1,024
  cycles. The device also sets INT_STATUS.RX_CLOCK_LOST[n] and logs
  RX_CLOCK_LOST.
* The link is lost, that is link_up[n] falls while the port is polled (PHY
  management). The device also sets INT_STATUS.LINK_DOWN and logs
  LINK_DOWN.

A port in reset is skipped by the arbiter and the other three ports never
wait for it. Frames that it had already taken whole are still placed or
dropped in order. If you do not poll a port, you learn of its link loss from
phy_int_n and MDIO, and you should set PORT_RESET[n] yourself then.

The port rejoins without a reconfiguration of the device, while the other
ports keep running:

1. Read register 1 of the port's PHY through MDIO_COMMAND until bit 2 reads
   1, which shows that the link is back.
2. Clear MDIO_POLL.ENABLE[n], so that loopback does not count as a link
   loss.
3. Calibrate the port as described under receive delay calibration. This
   clears PORT_RESET[n] and ends with the PHY out of loopback.
4. Read register 1 again until bit 2 reads 1, and set MDIO_POLL.ENABLE[n].

A write of 1 to CONTROL.HOST_IF_RESET completes, and the reset is asserted
from the next cycle for 16 cycles. Write it as a single-beat access, since
later beats of the same burst are abandoned. Writes that completed before
the reset still take effect. Read data of SDRAM reads issued before the
reset is discarded when it returns.

A data-path reset resets core90 and sys125 together with every crossing
between them. No SDRAM write issued before it reaches the SDRAM after it.
CONTROL.DATAPATH_RESET is a level, and the data path stays in reset while it
is 1. A command running at the reset ends with RESULT NOT_READY.

No interface accepts a transfer while the logic behind it is in reset.

.. list-table:: Interfaces held in reset
   :header-rows: 1
   :widths: 30 30 40

   * - Interface
     - Held while
     - How
   * - RGMII receive of port n
     - port n in reset or calibrating
     - frames ignored (while calibrating, only training frames are used)
   * - RGMII transmit of port n
     - port n in reset, data path in reset
     - rgmii_tx_ctl low
   * - SDRAM access on the host bus
     - STATUS.DATAPATH_READY 0
     - READY_N held high
   * - doorbells and QUEUE_CONFIG.ENABLE
     - STATUS.DATAPATH_READY 0
     - queue stays disabled, doorbells dropped and logged
   * - commands
     - STATUS.DATAPATH_READY 0
     - RESULT NOT_READY
   * - host bus
     - host interface in reset
     - no address phase accepted
   * - register reads and writes
     - never, except the host interface reset
     - answered at once

The first access after each reset ends is served as follows.

* Port. A frame whose RX_CTL first goes high in the first rxc cycle after
  the release is received and counted normally. A frame already under way at
  the release is ignored and not counted.
* Host interface. An address phase in the first cycle after the release is
  accepted and served.
* Data path. An SDRAM beat held during the reset completes after
  DATAPATH_READY rises, and an access whose address phase is in the first
  cycle with DATAPATH_READY at 1 is served normally. A QUEUE_CONFIG write
  that sets ENABLE, a doorbell or a command in that first cycle takes
  effect. Quasi-static registers written during the reset are loaded into
  the data path before it leaves reset.

Start-up
~~~~~~~~

Start with a device reset after configuration. After host_reset_n rises, the
host PLL must lock and stay locked for 1,024 clk25 cycles (41 us) before the
device answers. Lock takes up to 50 us (an assumed data-sheet figure), so
wait 91 us and then read ID until it returns 0x414C_4452. Then bring the
device up in this order.

1. Wait for STATUS.DATAPATH_READY, about 243 us after the sys and core PLLs
   lock.
2. Clear CONTROL.PHY_RESET, wait as the PHY data sheet requires, set up
   every PHY through MDIO for 1000 Mb/s full duplex, and set
   CONTROL.TXC_SHIFT to match the PHYs' transmit clock delay.
3. Write each port's MAC_LOW, MAC_HIGH, IPV4_ADDR, UDP_PORT and peer
   addresses.
4. Calibrate each port as described above.
5. Once each port's PHY reports its link up, write MDIO_POLL with the PHY
   address and the ENABLE bit of every port, so that a link loss puts the
   port in reset.
6. For each queue, clear the completion ring, write the descriptors, write
   DRING_BASE, CRING_BASE and QUEUE_CONFIG with ENABLE, then write
   DRING_PRODUCER.
7. Set INT_MODERATION and INT_ENABLE.
8. Open the connections.

After a data-path reset
~~~~~~~~~~~~~~~~~~~~~~~

A data-path reset loses every connection, every ring position and the
SDRAM contents, because refresh stops. Configuration registers keep their
values. When STATUS.DATAPATH_READY is 1 again, you must:

1. treat every buffer you had posted as yours again, and drop every record
   you have not yet handled,
2. clear each completion ring and write its descriptors again from slot 0,
   since DRING_CONSUMER, DRING_PRODUCER, CRING_CONSUMER and CRING_PRODUCER
   all read 0,
3. set QUEUE_CONFIG.ENABLE of each queue and write DRING_PRODUCER,
4. open the connections again and have the senders restart them at MSN 0.
