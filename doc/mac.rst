=====================================
Receive port and delay calibration
=====================================

Each of the four receive ports (module ``rx_port``) takes RGMII on its own
receive clock rxc[n]. Its input stage passes RXD and RX_CTL through five
DELAYF delay lines at one common tap and captures them with IDDRX1F
registers. ``mac_rx`` finds the frames and checks the FCS, ``frame_parser``
checks the headers of doc/transport.rst and counts every frame, and
``store_forward`` keeps the payload of good frames in 16 KB of block RAM and
queues one header descriptor per frame to core90. ``training_check`` checks
the training frames of the delay calibration. The calibration itself runs in
core90 in ``rx_calibration``, which holds one ``calibration_engine`` per port
and answers the calibration registers of the core register window.


Receive port
============

Frames, counters and the buffer behave as doc/interface.rst and
doc/registers.rst describe. Every signal that leaves the logic of a port in
rxc starts at a register with no logic behind it:

* the write address, data and enable of the buffer's block RAMs,
* the header descriptor and its write enable into the header FIFO, whose
  write and reset gate are both a cycle after the verdict, so a frame
  counted as good is always queued,
* the count enables of the five frame counters, two register stages after
  the verdict,
* the committed pointer, the counters and the training counts, through the
  held registers of their handshakes.

No rxc path of a port therefore runs through logic placed near another unit.

The five frame counters are cleared only by ``device_reset`` (host_reset_n
low), which reaches rxc through its own reset synchronizer. While rxc is
stopped the synchronizer stays set, so the counters clear on the first edges
after the clock returns, before any frame can be counted.

Ports added for calibration
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``calibration_mode``
     - in
     - core90
     - 1 asks for calibration mode
   * - ``tap_load_n``
     - in
     - core90
     - LOADN of the five delay lines, low loads tap 0
   * - ``tap_move``
     - in
     - core90
     - MOVE of the five delay lines, a pulse moves one tap
   * - ``tap_direction``
     - in
     - core90
     - DIRECTION of the five delay lines, 1 moves down and 0 moves up
   * - ``calibration_seen``
     - out
     - core90
     - the receive path runs in calibration mode
   * - ``training_good``, ``training_bad``
     - out
     - core90
     - 8-bit counts of good and bad training frames, never cleared

Calibration mode
----------------

``calibration_mode`` reaches rxc through two flops. The receive path takes
the new mode only between frames (after the verdict of one frame and before
the first byte of the next), so every frame is handled wholly in one mode.
In calibration mode:

* no payload is written to the buffer and no descriptor to the header FIFO,
* no frame reaches the five frame counters,
* every frame that ends is counted once, in ``training_good`` when it is
  64 bytes long, has a good FCS, no receive error and every byte of the
  training frame of doc/interface.rst, and in ``training_bad`` otherwise. A
  carrier that yields no SFD counts as bad.

The mode in force and both counts return to core90 as one held value, which
follows the rxc side within about 100 ns.

Tap control
-----------

LOADN, MOVE and DIRECTION come straight from core90 registers of the engine.
The line loads tap 0 while LOADN is low, and moves one tap on the falling edge
of MOVE. The engine drives LOADN low for two core90 cycles, MOVE high for two
cycles and low for at least two, and sets DIRECTION a cycle before MOVE rises
and keeps it a cycle after MOVE falls. The simulation model of DELAYF in
``sim/ecp5_primitives.v`` delays A by 25 ps per tap with no insertion delay,
an assumed figure, and counts only MOVE pulses that were high, so an unknown
level at power-up is not a step.


Calibration engine
==================

Sequence
--------

A write of CAL_CONTROL with START set runs these steps for its port:

#. Ask for calibration mode, set PORT_STATUS.CALIBRATING and CAL_RESULT.BUSY,
   clear PASS and FAIL, and remember the tap in use.
#. Wait until ``calibration_seen`` is 1, for at most 2,048 core90 cycles.
#. Load tap 0 into the five lines.
#. For each tap from 0 to 127:

   a. wait 64 cycles, so the line settles and the counts of the previous
      tap arrive, and take both counts as the base,
   b. request four training frames, one after another,
   c. wait until four good frames have come back, or until 1,152 cycles
      have passed since the base was taken,
   d. mark the tap as passing when exactly four good frames and no bad
      frame came back,
   e. move one tap up, except after tap 127.

#. PASS: step down to (FIRST + LAST) / 2, rounded down, where FIRST and LAST
   bound the longest run of passing taps (the lowest run on a tie). FAIL: step
   back to the remembered tap.
#. Leave calibration mode, clear BUSY and CALIBRATING, request a toggle of
   ``core_interrupt_toggle[0]`` and, after a FAIL, a CAL_FAILED log entry.

A START on a port in reset sets FAIL at once, toggles CAL_DONE and logs
CAL_FAILED without touching the tap. A port reset or a data-path reset during
steps 2 to 4, or no calibration mode within 2,048 cycles, ends the calibration
in the same way as a FAIL, with the remembered tap restored.

A write with LOAD set (and START clear) enters calibration mode in the same
way, loads tap 0 and steps up to CAL_CONTROL.TAP, then leaves. BUSY and
CALIBRATING read 1 for the duration, which is at most 2,048 + 4 + 127 x 4
cycles (29 us), and PASS, FAIL, FIRST and LAST keep their values. A LOAD
goes ahead without waiting for the mode when the port is in reset or the wait
reaches 2,048 cycles, since the tap must be applied. START or LOAD written
while BUSY is 1 is ignored.

The tap, CAL_CONTROL.TAP and CAL_RESULT are cleared only by the device reset,
which also holds LOADN low, so the lines return to tap 0 with it.

Duration
--------

The worst case is a calibration in which no tap passes, so every tap waits for
the whole window. In core90 cycles:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Start and wait for calibration mode
     - 1 + 2,048
   * - Load tap 0
     - 4
   * - 128 taps of 64 + 1,152 + 1 cycles
     - 155,776
   * - 127 steps up of 4 cycles
     - 508
   * - Choice, at most 127 steps of 4 cycles back, and leave
     - 511
   * - Total
     - 158,848

At 90 MHz this is 1.765 ms, within the 2 ms of doc/interface.rst. Each window
of 1,152 cycles (12.8 us) holds four training frames of 672 ns each on the
wire and leaves about 10 us for the loopback and for the ACK builder's queue.
A passing tap ends as soon as its fourth good frame is counted.

Training requests and events
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port of ``rx_calibration``
     - Dir
     - Meaning
   * - ``register_*``
     - 
     - calibration slave of the core register window, answered in the cycle
       after ``register_valid`` rises. Offset +0x24 is CAL_CONTROL, +0x28 is
       CAL_RESULT, and +0x2C to +0x3C read 0 and ignore writes
   * - ``training_valid``, ``training_port``, ``training_ready``
     - out, out, in
     - one request per training frame. The engines are served in turn, and
       a request stays valid until ``training_ready``
   * - ``port_calibrating[3:0]``
     - out
     - 1 while the port's engine runs a calibration or a LOAD
   * - ``interrupt_toggle``
     - out
     - toggles once per finished calibration (not per LOAD), at least four
       cycles after the previous toggle
   * - ``log_valid``, ``log_ready``, ``log_code``, ``log_index``
     - out, in, out, out
     - one CAL_FAILED request (code 5, index the port) per FAIL. Requests
       wait, and ``log_valid`` stays low, during a data-path reset
   * - ``calibration_mode``, ``tap_*``, ``calibration_seen``, ``training_*``
     - 
     - to and from the receive ports, four bits or bytes each
   * - ``device_reset``
     - in
     - the device reset in core90, which alone clears the taps and results

``SETTLE_CYCLES`` (64), ``WINDOW_CYCLES`` (1,152) and ``ENTER_CYCLES`` (2,048)
are parameters so a unit testbench can shorten a run. The top level uses
these values.


Verification
============

The top-level calibration test needs a PHY model that loops each training
frame that port n transmits back into the port's receive side with RXD and
RX_CTL shifted against RXC by a skew s of its own. With the simulation models
(an IDDRX1F with no setup or hold time and a DELAYF of 25 ps per tap), let the
data for an RXC edge change at that edge minus 2 ns plus s, so s = 0 is a
centred eye and a positive s is late data. Tap t then samples correctly when

   -2,000 ps - s < 25 t <= 2,000 ps - s.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Skew s
     - Passing taps
     - CURRENT after START
     - Tap 0
   * - -2,500 ps
     - 21 to 127
     - 74
     - errors
   * - -1,000 ps
     - 0 to 120
     - 60
     - clean
   * - +1,000 ps
     - 0 to 40
     - 20
     - clean
   * - above +2,000 ps
     - none
     - unchanged, FAIL
     - errors

A tap whose delayed edge falls exactly on an RXC edge can go either way in
simulation, so a test should allow one tap at each end of the range. The RTL
writer's smoke test ``tests/mac/test_calibration.py`` (part of ``make
test-mac``) runs one port and the engine against such a loopback. On commit
f0fca1e it gave FIRST 20, LAST 127 and CURRENT 73 at s = -2,500 ps, FIRST 0,
LAST 39 and CURRENT 19 at s = +1,000 ps, and FAIL with one CAL_FAILED request
and the loaded tap 9 kept after 1.742 ms at s = +2,500 ps. It is not the
independent test of the calibration, which remains to be written from this
document.

A test of the calibration should show, at the ports and registers:

* frames at tap 0 arriving with errors (counted in DROP_FCS) before
  calibration, and clean after it, on a port whose skew puts tap 0 outside
  the passing range,
* CAL_RESULT, INT_STATUS.CAL_DONE and PORT_STATUS.CALIBRATING as above,
* FAIL, CAL_FAILED with INDEX n and an unchanged CURRENT on a port whose
  skew leaves no passing tap, while the other three ports carry traffic at
  line rate with no loss,
* no frame counted, stored or acknowledged on the port while it calibrates.
