Register reference
==================

The registers sit in a 64 KB block at host address 0x2000_0000, and every
offset below is from that base. Each register is 32 bits wide at a 4-byte
aligned offset, so one bus beat carries two of them, the lower offset on
LAD[31:0]. The bus rules for the register space (latency, byte enables,
bursts) are in the host and port interface.

Conventions
-----------

.. list-table:: Access types
   :header-rows: 1
   :widths: 12 88

   * - Access
     - Meaning
   * - RW
     - read and write
   * - RO
     - read only, writes are dropped
   * - W1C
     - reads the status, writing 1 clears a bit, writing 0 has no effect
   * - W1S
     - writing 1 sets the bit, writing 0 has no effect, only a reset clears it
   * - WO
     - a write starts an action, reads return 0

Reserved bits and reserved offsets inside the block read 0 and ignore
writes. Write 0 to them. A field written with a value outside its range is
clamped to the nearest limit, and the register reads back the clamped value.

Registers live in host100 and answer at once, except those of the core
register window below. The column "Effect" tells when a write acts on the
rest of the device.

.. list-table:: Effect of a write
   :header-rows: 1
   :widths: 14 86

   * - Effect
     - Meaning
   * - bus
     - acts in the cycle after the beat
   * - 1 us
     - quasi-static, reaches the core90, sys125 or rxc logic within 1 us of
       the beat, and operations in that time use the old or the new value.
       Values written while the data path or a port is in reset are loaded
       before it leaves reset.
   * - ordered
     - queued behind every earlier SDRAM write of the host, acts within 1 us
       after those writes are visible

Every counter is 32 bits wide, counts up from 0 after the device reset,
wraps at 2^32 and is cleared by nothing else. A counter shows an event within
2 us of it. A data-path reset returns exactly these fields to their reset
values: QUEUE_CONFIG.ENABLE, QUEUE_STATUS, DRING_PRODUCER, DRING_CONSUMER,
CRING_CONSUMER, CRING_PRODUCER, the queue bits of INT_STATUS with their
moderation state, CMD_STATUS.BUSY and ECC_INJECT.ARM, and MDIO_STATUS. No
other reset except the device reset changes a register.

Core register window
--------------------

The registers of units that run in core90 are reached through one
forwarding path, and a bus beat that holds one of them waits with READY_N
high until core90 has answered. These offsets form the window:

.. list-table:: Offsets served through the window
   :header-rows: 1
   :widths: 30 70

   * - Offsets
     - Registers
   * - 0x030 to 0x03C
     - MDIO_COMMAND, MDIO_STATUS, and 0x038 and 0x03C for the MDIO unit
   * - 0x0B0 to 0x0FC
     - global counters kept in core90
   * - +0x24 to +0x3C of each port
     - CAL_CONTROL, CAL_RESULT, and +0x2C to +0x3C for the calibration
       engine
   * - +0x60 to +0x7C of each port
     - per-port counters kept in core90

A beat with both registers in the window makes two accesses, the lower
offset first, and a beat with one register in the window makes one. A beat
with PORT_STATUS (+0x20) therefore waits for CAL_CONTROL (+0x24). The host
and port interface gives the longest wait of such a beat. A register is
written only when all four of its byte enables are low, and a partial write
is logged as BUS_PARTIAL and not forwarded. While the data path is in reset
(STATUS.DATAPATH_IN_RESET) nothing is forwarded: the window reads 0, writes
are dropped, and beats have the latency of any other register. A window
offset that no unit serves reads 0 and ignores writes.

A window beat that a reset or an unanswered access interrupts is abandoned.
An abandoned read returns 0 in its window registers and the usual value in
any other register of the beat, and an abandoned write is dropped unless the
table says otherwise. READY_N is never held longer than 198 wait states.

.. list-table:: Abandoned window beats
   :header-rows: 1
   :widths: 32 30 38

   * - Event
     - Beat
     - Register write
   * - data-path reset in progress
     - no wait state
     - dropped
   * - data-path reset or device reset begins while the beat waits
     - completes two cycles after the reset reaches host_clk, or is
       abandoned on the bus by the device reset
     - may have been made
   * - core90 still busy with an earlier abandoned access
     - 50 wait states
     - dropped
   * - core90 does not answer
     - 198 wait states
     - may be made later
   * - host interface reset during the beat
     - abandoned on the bus
     - made if the reset begins three or more cycles after the cycle in
       which the beat would have completed without wait states, else dropped

After a host interface reset, a window beat in the first 80 host_clk cycles
can still find core90 busy with the access that the reset abandoned, and it
is then abandoned after 50 wait states. Later beats are served normally.
After a data-path reset or a device reset, the first window beat after
STATUS.DATAPATH_IN_RESET falls is served normally. If you need a write to
take effect, read the register back after any of these events.

Register map
------------

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 22 8 14 8 38

   * - Offset
     - Name
     - Access
     - Reset
     - Effect
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x414C_4452
     -
     - identification ("ALDR")
   * - 0x004
     - VERSION
     - RO
     - 0x0001_0000
     -
     - [31:16] major, [15:0] minor, release 1.0
   * - 0x008
     - CAPS
     - RO
     - 0x001C_1004
     -
     - sizes of this build, fields below
   * - 0x00C
     - SCRATCH
     - RW
     - 0
     - bus
     - no effect, for bus tests
   * - 0x010
     - CONTROL
     - RW
     - 0x0000_00F4
     - 1 us
     - resets and clock settings, fields below
   * - 0x014
     - STATUS
     - RO
     -
     -
     - PLLs, resets, SDRAM, fields below
   * - 0x018
     - TIME_US
     - RO
     - 0
     -
     - microseconds since the device reset
   * - 0x020
     - INT_STATUS
     - W1C
     - 0
     - bus
     - interrupt causes, fields below
   * - 0x024
     - INT_ENABLE
     - RW
     - 0
     - bus
     - bit i enables INT_STATUS bit i onto INT_N
   * - 0x028
     - INT_STATUS2
     - RO
     - 0
     -
     - reserved for the low-watermark interrupts of the second release
   * - 0x02C
     - INT_ENABLE2
     - RO
     - 0
     -
     - reserved for the second release
   * - 0x030
     - MDIO_COMMAND
     - WO
     -
     - bus
     - starts a PHY management transaction
   * - 0x034
     - MDIO_STATUS
     - RO
     - 0
     -
     - state and data of your last PHY management transaction, fields below
   * - 0x038
     - MDIO_POLL
     - RW
     - 0
     - bus
     - link polling, PHY address and enable per port, fields below
   * - 0x040
     - TICK_DIV
     - RW
     - 9,000
     - 1 us
     - [31:0] core90 cycles per tick, 1,000 to 65,535
   * - 0x044
     - MSG_TIMEOUT
     - RW
     - 100
     - 1 us
     - [31:0] message and base timeout in ticks, 1 to 100
   * - 0x048
     - IDLE_TIMEOUT
     - RW
     - 4
     - 1 us
     - [31:0] buffer idle timeout in units of 256 ticks, 1 to 14
   * - 0x04C
     - ACK_COUNT
     - RW
     - 16
     - 1 us
     - [31:0] ACK requests per coalesced ACK, 1 to 63
   * - 0x050
     - ACK_TIME
     - RW
     - 8
     - 1 us
     - [31:0] longest ACK delay in microseconds, 1 to 255
   * - 0x054
     - TRANSPORT_CONTROL
     - RW
     - 0x0000_0001
     - 1 us
     - [0] SWEEP_ENABLE
   * - 0x060
     - CMD
     - WO
     -
     - bus
     - connection command, fields below
   * - 0x064
     - CMD_STATUS
     - RO
     - 0
     -
     - state and result of the last command
   * - 0x068 to 0x07C
     - CMD_CONTEXT0 to CMD_CONTEXT5
     - RO
     - 0
     -
     - context bits [32i+31:32i] returned by the last READ
   * - 0x080
     - ECC_INJECT
     - RW
     - 0
     - 1 us
     - context error injection, fields below
   * - 0x084
     - ECC_CORRECTED
     - RO
     - 0
     -
     - counter of single-bit context errors corrected
   * - 0x088
     - ECC_UNCORRECTED
     - RO
     - 0
     -
     - counter of double-bit context errors
   * - 0x090
     - ERRLOG_STATUS
     - RO
     - 0
     -
     - [6:0] COUNT, entries held, 0 to 64
   * - 0x094
     - ERRLOG_LOST
     - RO
     - 0
     -
     - counter of entries dropped because the log was full
   * - 0x098
     - ERRLOG_HEAD0
     - RO
     - 0
     -
     - oldest entry, word 0
   * - 0x09C
     - ERRLOG_HEAD1
     - RO
     - 0
     -
     - oldest entry, word 1
   * - 0x0A0
     - ERRLOG_POP
     - WO
     -
     - bus
     - writing 1 to bit 0 removes the oldest entry
   * - 0x0B0
     - ACK_REQUESTS
     - RO
     - 0
     -
     - counter of ACK requests of both lanes taken by the ACK builder
   * - 0x0B4
     - ACK_FRAMES
     - RO
     - 0
     -
     - counter of ACK frames handed to a port's transmitter
   * - 0x0B8
     - NAK_DROPPED
     - RO
     - 0
     -
     - counter of NAKs dropped because their port's transmitter stayed busy
   * - 0x0BC
     - FRAME_DROPPED
     - RO
     - 0
     -
     - counter of NAKs for a port in reset or calibrating, and of ACKs while
       every port was
   * - 0x0C0
     - ACK_EVICTED
     - RO
     - 0
     -
     - counter of ACKs sent early because another connection took their slot
       of the coalescing table
   * - 0x0C4
     - TRAINING_FRAMES
     - RO
     - 0
     -
     - counter of training frames handed to a port's transmitter

TICK_DIV, MSG_TIMEOUT, IDLE_TIMEOUT, ACK_COUNT and ACK_TIME clamp the whole
written word to their range, so 0x5B46_6016 written to TICK_DIV reads back
65,535.

Port n has its registers at 0x100 + 0x80 n (port 0 at 0x100, port 3 at
0x280).

.. list-table:: Port registers
   :header-rows: 1
   :widths: 10 22 8 14 8 38

   * - Offset
     - Name
     - Access
     - Reset
     - Effect
     - Contents
   * - +0x00
     - MAC_LOW
     - RW
     - 0
     - 1 us
     - octets 3 to 6 of the port's MAC address, octet 3 in [31:24]
   * - +0x04
     - MAC_HIGH
     - RW
     - 0
     - 1 us
     - [15:0] octets 1 and 2, octet 1 in [15:8]
   * - +0x08
     - IPV4_ADDR
     - RW
     - 0
     - 1 us
     - the port's IPv4 address, first octet in [31:24]
   * - +0x0C
     - UDP_PORT
     - RW
     - 0
     - 1 us
     - [15:0] UDP destination port of DATA, source and destination of ACK
       and NAK
   * - +0x10
     - PEER_MAC_LOW
     - RW
     - 0
     - 1 us
     - peer MAC address for ACK and NAK, as MAC_LOW
   * - +0x14
     - PEER_MAC_HIGH
     - RW
     - 0
     - 1 us
     - as MAC_HIGH
   * - +0x18
     - PEER_IPV4
     - RW
     - 0
     - 1 us
     - peer IPv4 address for ACK and NAK
   * - +0x20
     - PORT_STATUS
     - RO
     -
     -
     - link and reset state, fields below
   * - +0x24
     - CAL_CONTROL
     - RW
     - 0
     - 1 us
     - delay calibration and manual tap, fields below
   * - +0x28
     - CAL_RESULT
     - RO
     - 0
     -
     - result of the last calibration, fields below
   * - +0x40
     - FRAMES_GOOD
     - RO
     - 0
     -
     - counter of frames passed to the core
   * - +0x44
     - DROP_FCS
     - RO
     - 0
     -
     - counter of frames with a bad FCS or a receive error
   * - +0x48
     - DROP_OVERFLOW
     - RO
     - 0
     -
     - counter of frames lost to a full buffer or a data-path reset
   * - +0x4C
     - DROP_MALFORMED
     - RO
     - 0
     -
     - counter of malformed frames
   * - +0x50
     - DROP_NOT_FOR_US
     - RO
     - 0
     -
     - counter of filtered frames (another MAC or IPv4 address, UDP port,
       EtherType or IP protocol)
   * - +0x54
     - TX_ACK
     - RO
     - 0
     -
     - counter of ACK frames sent, counted at the last byte, so an ACK cut
       by a data-path reset counts in ACK_FRAMES only
   * - +0x58
     - TX_NAK
     - RO
     - 0
     -
     - counter of NAK frames sent, counted at the last byte
   * - +0x60
     - HEADERS_PLACED
     - RO
     - 0
     -
     - counter of the port's headers handed to a lane
   * - +0x64
     - HEADERS_DISCARDED
     - RO
     - 0
     -
     - counter of the port's headers discarded as not for this receiver
   * - +0x68
     - HEADERS_DISABLED
     - RO
     - 0
     -
     - counter of placed headers whose connection was not enabled at the
       lookup, a subset of HEADERS_PLACED
   * - +0x6C
     - HEADERS_IN_RESET
     - RO
     - 0
     -
     - counter of headers placed or discarded while the port was in reset

The four HEADERS counters are kept by the connection check and arbiter in
core90 and are read through the core register window, so a read of them
takes longer than a read of the other port registers (see the host and port
interface). A frame is counted once, under the first check that fails. The checks run in
the order FCS, frame size, filter fields and header rules, so a runt frame
sent to another address counts as malformed, and only a frame that passes
them all can count as overflow. The transport definition gives the rules of
each kind. Changing an address while the port is up is allowed, and frames
that arrive within 1 us of the write are judged by the old or the new value.

Queue q has its registers at 0x400 + 0x40 q (queue 0 at 0x400, queue 15 at
0x7C0).

.. list-table:: Queue registers
   :header-rows: 1
   :widths: 10 22 8 14 8 38

   * - Offset
     - Name
     - Access
     - Reset
     - Effect
     - Contents
   * - +0x00
     - QUEUE_CONFIG
     - RW, W1S
     - 0x0061_0440
     - 1 us
     - sizes and enable, fields below
   * - +0x04
     - QUEUE_STATUS
     - RO
     - 0x0000_0006
     -
     - fields below
   * - +0x08
     - DRING_BASE
     - RW
     - 0
     - 1 us
     - [28:6] descriptor ring base, 64-byte aligned
   * - +0x0C
     - CRING_BASE
     - RW
     - 0
     - 1 us
     - [28:6] completion ring base, 64-byte aligned
   * - +0x10
     - DRING_PRODUCER
     - RW
     - 0
     - ordered
     - [15:0] your producer index (doorbell)
   * - +0x14
     - DRING_CONSUMER
     - RO
     - 0
     -
     - [15:0] descriptors fetched by the NIC
   * - +0x18
     - CRING_CONSUMER
     - RW
     - 0
     - 1 us
     - [15:0] your consumer index (completion doorbell)
   * - +0x1C
     - CRING_PRODUCER
     - RO
     - 0
     -
     - [15:0] records visible
   * - +0x20
     - INT_MODERATION
     - RW
     - 0x0000_0001
     - 1 us
     - [11:0] COUNT, 0 to 4,095, [25:16] AGE in microseconds, 0 to 1,023
   * - +0x24
     - LOW_WATERMARK
     - RO
     - 0
     -
     - reserved for the low-watermark interrupt of the second release
   * - +0x28
     - NO_BUFFER_NAKS
     - RO
     - 0
     -
     - counter of NAK NO_BUFFER of the queue's connections
   * - +0x2C
     - RING_FULL_NAKS
     - RO
     - 0
     -
     - counter of NAK RING_FULL of the queue's connections

A NAK counts on the queue of the connection's last successful OPEN. This
holds for an OPEN that ends before STATUS.STATS_READY is 1 as well, so you
can open connections as soon as STATUS.DATAPATH_READY is 1.

Connection c has its statistics at 0x8000 + 8 c, one beat per connection.

.. list-table:: Statistics window
   :header-rows: 1
   :widths: 14 20 8 58

   * - Offset
     - Name
     - Access
     - Contents
   * - +0x0
     - ACCEPTED
     - RO
     - counter of DATA packets accepted (placed or completing their message)
   * - +0x4
     - DROPPED
     - RO
     - counter of DATA packets the lane dropped: stale, duplicate,
       inconsistent and every NAK

Both counters of a connection are read together in one beat. Opening or
closing a connection does not clear them, so take differences. After the
device reset the window is cleared in 4,096 host_clk cycles (41 us), and
until STATUS.STATS_READY is 1 the entries not yet cleared read 0.

Fields
------

.. list-table:: CAPS
   :header-rows: 1
   :widths: 22 12 10 56

   * - Field
     - Bits
     - Value
     - Meaning
   * - PORTS
     - [7:0]
     - 4
     - RGMII ports
   * - QUEUES
     - [15:8]
     - 16
     - receive queues
   * - CONNECTIONS_LOG2
     - [19:16]
     - 12
     - 4,096 connections
   * - STRIDE_CLASSES
     - [23:20]
     - 1
     - stride sizes per queue, 2 from the second release

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - DATAPATH_RESET
     - [0]
     - RW
     - 0
     - the data path is in reset while this is 1
   * - HOST_IF_RESET
     - [1]
     - WO
     - 0
     - writing 1 resets the bus target for 16 cycles after this beat
   * - PHY_RESET
     - [2]
     - RW
     - 1
     - phy_reset_n is low while this is 1
   * - TXC_SHIFT
     - [3]
     - RW
     - 0
     - 0 rgmii_txc in phase with the data (sys125), 1 rgmii_txc 90 degrees
       later (txc90). Change it only while every port is in reset, because
       the switch stretches one period of rgmii_txc.
   * - PORT_RESET
     - [7:4]
     - RW
     - 0xF
     - bit n holds port n in reset, set by the device when the port's
       receive clock is lost or the port's link_up falls (PHY management in
       the host and port interface)

.. list-table:: STATUS
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Meaning
   * - SYS_PLL_LOCK
     - [0]
     - the sys PLL is locked
   * - CORE_PLL_LOCK
     - [1]
     - the core PLL is locked
   * - HOST_PLL_LOCK
     - [2]
     - the host PLL is locked (reads 1 whenever the device answers)
   * - DATAPATH_IN_RESET
     - [3]
     - core90 and sys125 are in reset
   * - SDRAM_A_READY
     - [4]
     - channel A is initialised
   * - SDRAM_B_READY
     - [5]
     - channel B is initialised
   * - CONTEXT_READY
     - [6]
     - both lanes have written every context and table entry after the
       reset (2,048 core90 cycles)
   * - DATAPATH_READY
     - [7]
     - bits 4 to 6 are 1 and bit 3 is 0, so SDRAM accesses, doorbells and
       commands are served
   * - PORT_IN_RESET
     - [11:8]
     - bit n is 1 while port n is in reset
   * - STATS_READY
     - [12]
     - the statistics window has been cleared after the device reset

.. list-table:: INT_STATUS and INT_ENABLE
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Set when
   * - QUEUE
     - [15:0]
     - bit q: the moderation of queue q fires
   * - RX_CLOCK_LOST
     - [19:16]
     - bit n: port n lost its receive clock and was put in reset
   * - PHY_INT
     - [23:20]
     - bit n: phy_int_n[n] is low. The bit is a level and cannot be
       cleared while the pin stays low.
   * - ERRLOG
     - [24]
     - an entry was added to the error log
   * - CMD_DONE
     - [25]
     - a command finished (BUSY fell)
   * - CAL_DONE
     - [26]
     - a calibration of any port finished, including one that ended at
       once with FAIL. A LOAD does not set it.
   * - MDIO_DONE
     - [27]
     - an MDIO transaction finished
   * - DATAPATH_READY
     - [28]
     - STATUS.DATAPATH_READY rose
   * - PLL_UNLOCK
     - [29]
     - a PLL lost lock (the error log names it)
   * - HOST_IF_RESET
     - [30]
     - the host interface was reset. Its release after a device reset sets
       the bit too, so the first read after start-up shows it.
   * - LINK_DOWN
     - [31]
     - the link of a port went down (the error log names the port)

.. list-table:: MDIO_COMMAND
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Meaning
   * - DATA
     - [15:0]
     - data to write
   * - REGISTER
     - [20:16]
     - PHY register
   * - PHY
     - [25:21]
     - PHY address
   * - READ
     - [26]
     - 1 read, 0 write

Each write starts one clause 22 transaction of 64 MDC cycles at 2.5 MHz
(25.6 us). A write while MDIO_STATUS.BUSY is 1 is dropped. Bits [31:27] are
reserved. The frame, its timing and the order against the link polls are
given under PHY management in the host and port interface.

.. list-table:: MDIO_STATUS
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Meaning
   * - BUSY
     - [0]
     - your transaction waits or runs
   * - NO_ANSWER
     - [1]
     - no PHY drove the second turnaround bit low in your last read
   * - DATA
     - [31:16]
     - data of your last read

Link polls change no field of MDIO_STATUS. DATA and NO_ANSWER keep their
values through a write transaction.

.. list-table:: MDIO_POLL
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - PHY0
     - [4:0]
     - PHY address of port 0
   * - ENABLE0
     - [7]
     - poll the PHY of port 0 and reset the port when it reports the link
       down
   * - PHY1, ENABLE1
     - [12:8], [15]
     - the same for port 1
   * - PHY2, ENABLE2
     - [20:16], [23]
     - the same for port 2
   * - PHY3, ENABLE3
     - [28:24], [31]
     - the same for port 3

Polling is off after the device reset. The PHY addresses depend on the
board, and the PHYs are held in reset (CONTROL.PHY_RESET) until you set them
up, so the device cannot poll before you have written MDIO_POLL. Clear a
port's ENABLE bit while its PHY is in loopback.

.. list-table:: CMD and CMD_STATUS
   :header-rows: 1
   :widths: 18 10 14 58

   * - Field
     - Bits
     - Register
     - Meaning
   * - BUSY
     - [0]
     - CMD_STATUS
     - the command is running
   * - RESULT
     - [2:1]
     - CMD_STATUS
     - 0 DONE, 1 RETRY, 2 REFUSED, 3 NOT_READY
   * - OPCODE
     - [5:4]
     - both
     - 0 OPEN, 1 CLOSE, 2 READ, 3 FORCE_CLOSE
   * - QUEUE
     - [11:8]
     - both
     - receive queue, used by OPEN only
   * - CONNECTION
     - [27:16]
     - both
     - connection 0 to 4,095

CMD_STATUS shows the opcode, queue and connection of the last command
accepted. RESULT is valid when BUSY is 0.

.. list-table:: ECC_INJECT
   :header-rows: 1
   :widths: 18 10 10 62

   * - Field
     - Bits
     - Access
     - Meaning
   * - CONNECTION
     - [11:0]
     - RW
     - connection whose context is hit
   * - DOUBLE
     - [12]
     - RW
     - 0 single-bit error, 1 double-bit error
   * - ARM
     - [31]
     - W1S
     - writing 1 arms the injection. It reads 1 until the injection has
       been made.

While ARM is 1, the next context write of the connection flips data bit 0 of
codeword 0, and bit 1 as well when DOUBLE is 1. The error is found at the
next read of that context, by a packet, a command or the sweep. A write to
ECC_INJECT while ARM is 1 is dropped.

.. list-table:: PORT_STATUS
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - CLOCK_ACTIVE
     - [0]
     - the port's receive clock is running
   * - IN_RESET
     - [1]
     - the port is in reset
   * - CALIBRATING
     - [2]
     - a calibration or a LOAD of CAL_CONTROL is running
   * - PHY_INT
     - [3]
     - phy_int_n of the port is low
   * - UP
     - [4]
     - the port is out of reset, its clock is active and it is not
       calibrating, so it carries traffic
   * - LINK_UP
     - [5]
     - the PHY reports link, and 1 whenever the MDIO unit does not poll the
       link

.. list-table:: CAL_CONTROL and CAL_RESULT
   :header-rows: 1
   :widths: 14 10 14 62

   * - Field
     - Bits
     - Register
     - Meaning
   * - START
     - [0]
     - CAL_CONTROL
     - writing 1 starts a calibration, reads 0. A start while the port is
       in reset ends at once with FAIL, and a start while BUSY is 1 is
       ignored.
   * - LOAD
     - [1]
     - CAL_CONTROL
     - writing 1 with START at 0 applies TAP to the port's delays, reads 0.
       Ignored while BUSY is 1.
   * - TAP
     - [14:8]
     - CAL_CONTROL
     - tap for LOAD, 0 to 127, reads back the value written
   * - BUSY
     - [0]
     - CAL_RESULT
     - a calibration or a LOAD is running
   * - PASS
     - [1]
     - CAL_RESULT
     - the last calibration found a passing range
   * - FAIL
     - [2]
     - CAL_RESULT
     - the last calibration found no passing tap
   * - FIRST
     - [14:8]
     - CAL_RESULT
     - first tap of the longest passing range, 0 after a FAIL
   * - LAST
     - [22:16]
     - CAL_RESULT
     - last tap of that range, 0 after a FAIL
   * - CURRENT
     - [30:24]
     - CAL_RESULT
     - tap in use, (FIRST + LAST) / 2 rounded down after a PASS, the
       tap of the last LOAD after a LOAD

.. list-table:: QUEUE_CONFIG
   :header-rows: 1
   :widths: 18 10 8 8 56

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - ENABLE
     - [0]
     - W1S
     - 0
     - the queue is in use. It can be set only while STATUS.DATAPATH_READY
       is 1.
   * - DRING_LOG2
     - [7:4]
     - RW
     - 4
     - descriptor ring of 2^n entries, 4 to 12
   * - CRING_LOG2
     - [11:8]
     - RW
     - 4
     - completion ring of 2^m entries, 4 to 12
   * - BUFFER_LOG2
     - [16:12]
     - RW
     - 16
     - buffers of 2^k bytes, 12 to 20
   * - STRIDE_LOG2
     - [23:20]
     - RW
     - 6
     - stride of 2^s bytes, 6 to 11
   * - STRIDE2_LOG2
     - [27:24]
     - RO
     - 0
     - reserved for the second stride size of the second release

The write that sets ENABLE also takes the other fields it carries. While
ENABLE is 1, a write that would change QUEUE_CONFIG, DRING_BASE or CRING_BASE
is dropped and logged as CONFIG_LOCKED, so a queue's sizes change only after
a data-path reset.

.. list-table:: QUEUE_STATUS
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - ENABLED
     - [0]
     - the queue is enabled in the data path
   * - RING_FULL
     - [1]
     - the completion ring has no free slot
   * - NO_DESCRIPTOR
     - [2]
     - the prefetch buffer is empty
   * - PREFETCHED
     - [13:8]
     - descriptors fetched and not yet popped, 0 to 32

A disabled queue shows RING_FULL and NO_DESCRIPTOR, so it reads
0x0000_0006.

Error log
---------

The error log is a queue of 64 entries of two words. You read the oldest
entry in ERRLOG_HEAD0 and ERRLOG_HEAD1 (one beat at 0x098) and remove it by
writing 1 to ERRLOG_POP. The head reads 0 when the log is empty. When the
log is full, new entries are dropped and counted in ERRLOG_LOST.

.. list-table:: Entry
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Field
   * - HEAD0
     - [7:0]
     - CODE, 0 when the log is empty
   * - HEAD0
     - [11:8]
     - INDEX, the port, queue, lane or PLL concerned
   * - HEAD0
     - [23:12]
     - CONNECTION, 0 when none applies
   * - HEAD1
     - [31:0]
     - DETAIL, as given per code

.. list-table:: Error codes
   :header-rows: 1
   :widths: 7 20 20 53

   * - Code
     - Name
     - INDEX
     - Cause and DETAIL
   * - 1
     - ECC_CORRECTED
     - lane
     - single-bit context error corrected, DETAIL is TIME_US
   * - 2
     - ECC_UNCORRECTED
     - lane
     - double-bit context error, connection put in ERROR, DETAIL is TIME_US
   * - 3
     - RX_CLOCK_LOST
     - port
     - receive clock lost, DETAIL is TIME_US
   * - 4
     - PLL_UNLOCK
     - 0 sys, 1 core, 2 host
     - PLL lost lock, DETAIL is TIME_US. A host PLL loss is logged once the
       device answers again.
   * - 5
     - CAL_FAILED
     - port
     - calibration found no passing tap, DETAIL is TIME_US
   * - 6
     - BUS_WRAP
     - 0
     - burst crossed a 256-byte boundary within its first 32 beats, DETAIL
       is the start address
   * - 7
     - BUS_LONG
     - 0
     - burst longer than 32 beats, DETAIL is the start address
   * - 8
     - BUS_PARTIAL
     - 0
     - register write with one to three byte enables, DETAIL is the
       register's host address (0x2000_0000 plus its offset)
   * - 9
     - BUS_UNMAPPED
     - 0
     - access outside both regions, DETAIL is the start address
   * - 10
     - DOORBELL
     - queue
     - DRING_PRODUCER or CRING_CONSUMER write dropped (queue not enabled or
       index out of range), DETAIL is the value written
   * - 11
     - CONFIG_LOCKED
     - queue
     - write to an enabled queue's configuration dropped, DETAIL is the
       register's host address (0x2000_0000 plus its offset)
   * - 12
     - CMD_OVERRUN
     - 0
     - CMD written while BUSY, DETAIL is the value written
   * - 13
     - LINK_DOWN
     - port
     - the link of the port went down and the port was put in reset, DETAIL
       is TIME_US

A CRING_CONSUMER value H is out of range, and dropped, when (records
written - H) mod 2^16 exceeds 2^m, that is when H runs ahead of the records
written or falls more than one ring behind them.
