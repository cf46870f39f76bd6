Top level
=========

``alder_rnic_top`` connects the units of the receive path to each other and
to the pins. Most of its lines are plain connections named after the unit
ports. This document covers the glue logic that lives in the top level
itself and the rules by which the units were joined.

Receive path
------------

Each receive port hands its headers to the arbiter in core90. The arbiter
grants them to the two lanes and sends frames that are not for this
receiver straight to the payload mover as discards. Both lanes issue an
operation only while ``out_space`` is 1, which is the AND of these signals:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Source
   * - ``move_space``
     - payload mover, also the arbiter's ``out_space``
   * - ``record_space``
     - completion writer, with no register on the way, because the writer
       accounts for the eight operations a lane can still emit
   * - ``stat_space``
     - host target, statistics FIFO
   * - ``laneN_space``
     - ACK builder, per lane

The shared tick counter divides core90 by TICK_DIV. Each lane takes the tick
through its own register, marked ``keep`` so that synthesis does not merge
the two copies, because the lanes are placed far apart.

The arbiter's enable bitmap follows host commands. When a lane reports an
OPEN, CLOSE or FORCE_CLOSE as done, the top level writes the new bit (1 for
OPEN, 0 otherwise) once ``enable_ready`` is 1. The bitmap only counts packets
of closed connections, so this write may lag the lane by a few cycles. The
host target sees ``context_ready`` once both lanes and the pool's handle copy
have cleared their tables after a data-path reset.

SDRAM requests
--------------

Each channel has a ``memory_arbiter`` in sys125 in front of its controller.
It has three write masters and two read masters.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Master
     - Port
     - Notes
   * - Payload mover
     - write
     - one write port per channel
   * - Completion writer
     - write
     - routed by ``record_write_channel``
   * - Host target
     - write, read
     - routed by ``write_channel`` and ``read_channel``, read tag 0
   * - Descriptor fetch
     - read
     - routed by ``fetch_read_channel``, read tag 1

A write grant holds from the first beat of a transfer until its last beat,
so the controller never sees two transfers interleaved. Between transfers
the masters take turns in a fixed rotation: mover, completion writer, host.
The grant is a register. A master that raises valid while no grant is held
is granted in the next cycle, so each transfer costs one idle cycle before
it, and a master's ready never depends on any valid. The granted beat passes
a two-entry skid buffer, so the controller's write port starts and ends at
flip-flops. A master must keep valid up once raised until its beat is taken,
and it must not change its channel select meanwhile, because the grant
expects the transfer it saw.

``sdram_last_accepted`` of a channel pulses when a last beat enters the skid
buffer. The skid buffer keeps the order of beats, so the transfer numbers
counted by every master agree with the numbers that ``write_committed``
counts in the controller. A record's last beat also pulses
``record_written`` to the host target with the record's line address, so
the read-ahead drops that line.

Read requests are held one at a time in a register. While the register is
empty, the two read masters are offered its place in turns, one cycle each,
so neither read ready depends on a valid. Every ready of the arbiter is 0
while its reset is asserted. Read data beats go to the host target of both channels as they
are, and the host target ignores beats whose tag is not 0. Beats tagged 1
go to the descriptor fetch, which has one line outstanding at a time.

Port settings for the ACK builder
---------------------------------

The host target presents the port and peer addresses as registers in
host100, while the ACK builder takes them as a stream of register writes.
``port_settings_scan`` sends all 28 port registers in turn, one every other
host100 cycle, so the ACK builder's copy follows a host write within 64
cycles (0.64 us). It also restores a write that the ACK builder lost while
sys125 was stopped.

Transmit counters
-----------------

TX_ACK and TX_NAK of each port count ``sent_ack`` and ``sent_nak`` in
sys125. Like every register they are cleared only by the device reset, which
reaches sys125 through its own ``sync_reset``, and they reach the host target
through one ``toggle_handshake`` of 256 bits.

Core register window
--------------------

Registers whose logic lives in core90 are not copied into host100. The host
target forwards a host access of one of four offset windows to
``core_registers`` in core90, one 32-bit access at a time, and holds READY_N
until the answer returns. The decoder passes the access to the unit that owns
the window and answers 0 itself when that unit has not answered within 48
cycles, so no access waits longer than 50 core90 cycles there.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Offsets
     - Slave
     - Registers
   * - 0x030 to 0x03C
     - MDIO master
     - MDIO_COMMAND, MDIO_STATUS and the MDIO settings
   * - 0x0B0 to 0x0FC
     - global core counters
     - counters of the ACK and NAK builder
   * - port block +0x24 to +0x3C
     - calibration engine
     - CAL_CONTROL, CAL_RESULT
   * - port block +0x60 to +0x7C
     - ``port_counter_registers``
     - HEADERS_PLACED, HEADERS_DISCARDED, HEADERS_DISABLED, HEADERS_IN_RESET

A slave holds nothing for the host between accesses, and a write to a
counter is dropped. The arbiter's header counters are cleared by the device
reset, which reaches core90 through ``device_reset_core`` of
``clock_reset``.

PHY management and transmit clock
---------------------------------

``mdio_master`` (rtl/link) runs in core90 as the MDIO slave of the core
register window at 0x030 to 0x03C. It drives ``phy_mdc`` from a register,
and ``phy_mdio`` through a BB cell whose output and release come from
registers, so neither pin can glitch. Neither ``core_reset`` nor
``device_reset_core`` stops its frame shifter or gap counter. A frame under
way at a reset runs to its last bit, and only its result is discarded. The
``link_up`` and ``done_toggle`` outputs of the master drive the core events
``link_up[3:0]`` and ``core_interrupt_toggle[1]`` of the host target.

``rx_calibration`` (rtl/mac) is the calibration slave of the window. It
asks the ACK builder for training frames through ``training_valid`` and
``training_port``, drives ``port_calibrating`` into the ACK builder and the
host target, and sends CAL_DONE as ``core_interrupt_toggle[0]`` and
CAL_FAILED through ``core_log_*``. doc/mac.rst describes the engine.

``clock_reset`` feeds the four ``rgmii_tx_io`` cells with ``txc_clock``, the
output of a DCSC that selects sys125 or txc90. CONTROL.TXC_SHIFT reaches its
select through a ``sync_bit`` in sys125.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Source in the top level
   * - Device reset (host100)
     - ``host_reset_n`` through a ``sync_reset`` in ``clock_reset``
   * - Device reset (core90)
     - ``host_reset_n`` through its own ``sync_reset``, for MDIO_POLL, the
       counters and the host target's command result, which the data-path
       reset must not clear, and for the delay taps and calibration results,
       which every other reset keeps
   * - Data-path reset
     - CONTROL.DATAPATH_RESET, loss of lock of PLL sys or PLL core, or
       ``host_reset_n``, through the supervisor
   * - Port reset n
     - loss of rxc[n], or CONTROL.PORT_RESET[n], which is 1 after a device
       reset, so every port stays in reset until the host clears it. A
       data-path reset does not reset the port, which drops and counts as
       overflow the frames it receives meanwhile
   * - phy_reset_n
     - low during the supervisor's power-up count or while CONTROL.PHY_RESET
       is 1

Not connected yet
-----------------

The following unit ports are left open, with the reason:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Reason
   * - ACK builder ``nak_dropped``, ``frame_dropped``
     - testbench outputs; the builder counts the same events in its own
       registers at 0x0B0 to 0x0CC
   * - receive port ``committed_pointer``
     - not needed, the header carries the frame pointer
   * - lane ``move_record``, ``record_queue``
     - the writer takes the queue from the record and releases records by
       its own stream snapshots
