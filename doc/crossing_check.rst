==============
Crossing check
==============

``scripts/check_crossings.py`` holds the synthesized netlist against the
crossing table of doc/clocking.rst. It traces the clock of every register to
its source, follows every register input back through the logic to the
registers that launch it, and keeps each path whose two ends run on different
clocks. Each such path must end in a synchronizer that the check recognizes,
and that synchronizer must have a row of its clock pair in the table. The
check then compares the routed delays of the crossings with the bounds of
their rows. It uses the Python standard library only.


Running the check
=================

Run it from the repository root on the flattened netlist that
``syn/pnr_full.sh`` writes. It reads the ``reg`` declarations of the RTL files
that the netlist names, to tell a register from the wires it drives. Before
routing, check the netlist alone:

.. code-block:: sh

   python3 scripts/check_crossings.py --netlist build/top/alder_rnic_top.json --structure-only

After routing, add the nextpnr report and, for a figure per crossing, an SDF
file of the routed design:

.. code-block:: sh

   python3 scripts/check_crossings.py --netlist build/top/alder_rnic_top.json \
       --report build/top/report.json --sdf build/top/routed.sdf

``syn/pnr_full.sh`` writes the SDF file of every routed seed
(``build/top/seedN/routed.sdf``) and runs this check on it, with its output in
``crossings.txt`` of the seed's folder. nextpnr writes the file from the
routed design without packing, placing or routing again. Keep ``--no-pack``,
because packing the routed design again fails to place the host PLL:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/alder_rnic.lpf \
       --json build/top/placed.json --no-pack --no-place --no-route --sdf build/top/routed.sdf

The check prints its progress, a count of paths per row of the table, the
structures it found, every unlisted crossing with its source and destination
cells, and the routed figures. It exits with status 1 on any finding and on
any input that it cannot read. ``--structure-only`` passes only the netlist,
and the last line then says that routed delays were not checked.

``--table`` names another document with a crossing table, and
``--clock NET=CLOCK`` names the clock of a root net that the built-in list
lacks, for a unit netlist whose clock ports have other names.

``--row`` names a row of the table by its "From, to" cell, and it can be
given more than once. The check then keeps the crossings of the named rows
and the unlisted crossings between their clocks, and it skips the other clock
pairs of the report. Use it on a design that holds part of the device, where
the other rows have no crossing. The check prints how many crossings it left
out, a named row without a crossing still fails, and the last line names the
rows that were checked. Without ``--row`` every row is checked.

SDRAM channel routed alone
--------------------------

``syn/capture_route.sh`` (``make capture-route``, outside CI, about two
minutes) routes the SDRAM controller of each channel alone, so that the
read and write rows of the channel have routed figures while the full device
does not finish routing. Each design holds ``clock_reset`` of the top level, with the PLL
that makes sys125 and the capture clocks, and one ``sdram_controller`` under
its instance name of the top level (``sdram_a`` or ``sdram_b``). A register of
128 bits in sys125 takes every output of the controller and drives every
input, so synthesis keeps the whole read path with no spare pins. The
pin plan gives the balls and I/O settings of the channel, ``clk25`` and
``host_reset_n``. nextpnr places with the static placer on seed 2 (``SEED``
sets another, and ``CHANNELS=a`` routes one channel), writes the SDF, and the
check runs on it with ``--row "capture_a, capture_b to sys125"`` and
``--row "sys125 to capture_a, capture_b"``. The script prints the derived
bound and the worst path of each row and channel, keeps every output in
``build/capture_route``, and fails if any step fails, any path exceeds its
bound or any path is not timed.

Note that the figure is not that of the full device. The ``read_data``
registers feed only the feedback register here, and no other logic competes
for the slices and routing next to the channel's pins.


Clocks
======

The clock pin of every register, block RAM, LUT RAM and I/O register is
followed through DCCA buffers and input buffers to a PLL output, a DCSC
clock select or a pin. A DCSC output is named after its net, because it
carries either of its inputs. The
clock is named after that root, so one clock under several net names counts
once. A clock that reaches logic, a register output or an undriven net cannot
be traced, and the check fails.

================================  ==========
Root net                          Clock
================================  ==========
``clk25``                         clk25
``sys_clock``                     sys125
``txc_clock`` (DCSC output)       txc90
``capture_a_clock``               capture_a
``capture_b_clock``               capture_b
``core_clock``                    core90
``host_clock``                    host100
``rgmii_rxc[0]`` to ``[3]``       rxc[0] to rxc[3]
================================  ==========

The PLL LOCK outputs and the pins ``host_reset_n``, ``phy_int_n`` and
``phy_mdio`` change at any time and count as the source "pins". Every other input pin belongs to a
board interface with its own budget, and paths from it are not crossings.


Structures
==========

The check recognizes the structures below by the module of each register,
which it takes from the instance names that yosys keeps in the flattened
netlist. A crossing that fits none of them is unlisted.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Structure
     - Destination and source
     - Row kind
     - Bound
   * - ``async_fifo`` Gray pointer
     - First ``sync_bit`` flop inside an ``async_fifo``, fed straight by its
       ``write_gray`` or ``read_gray``
     - FIFO or Gray
     - the row's
   * - ``async_fifo`` storage read
     - Any register of the read clock, fed by the FIFO's LUT RAM or storage
       registers
     - FIFO or Gray
     - two destination periods
   * - ``toggle_handshake`` held value
     - ``dest_data``, fed by ``held`` of the same instance
     - Held value
     - the row's
   * - Handshake request
     - First ``sync_bit`` flop of ``request_sync`` in a ``toggle_handshake``
       or ``ack_frame_crossing``
     - Held value
     - one destination period
   * - Handshake acknowledge
     - First ``sync_bit`` flop of ``acknowledge_sync``. It belongs to the row
       of the value it acknowledges, which runs the other way.
     - Held value
     - one destination period
   * - ``ack_frame_crossing`` held frame
     - Any register of the destination clock, fed by ``held``
     - Held value
     - the row's
   * - ``sync_bit``
     - First flop of any other ``sync_bit``
     - Two-flop
     - the row's
   * - ``sync_reset``
     - Asynchronous reset pin of a ``sync_reset`` flop
     - Reset synchronizer
     - none
   * - Inline two-flop synchronizer
     - A register whose only load is one register of its own clock. Two or
       more bits of one source register through such pairs are unlisted.
     - Two-flop
     - the row's
   * - Fixed-phase transfer
     - Any path between two outputs of one PLL
     - Fixed phase
     - the row's
   * - Dual-clock EBR
     - A DP16KD whose ports run on different clocks, counted once per
       written port
     - Dual-clock EBR
     - none

Every synchronizer flop must be fed by one register, directly or through one
buffer or inverter. A flop fed by logic of several registers is unlisted,
because that logic can glitch while the destination samples it.

A recognized crossing belongs to the row of its clock pair whose synchronizer
kind matches. When several rows match, it takes the one with the smallest
bound. A crossing with no such row is unlisted, and so is a row with no
crossing, because the table then lists something that the design does not
have.


Capture bound
=============

The bound of the capture transfer (capture_a and capture_b to sys125) follows
from the phase of its clock by the rule of the fixed-phase capture in
doc/clocking.rst. The check reads the phase of each capture output of the
PLL against the sys125 output from the CPHASE, FPHASE and DIV parameters of
the EHXPLLL cell in the netlist. A coarse step is one VCO period, a fine step
an eighth of one, and the output period is DIV VCO periods. It then takes the
edge of the launching fabric register (falling for ``CLKMUX`` INV) and the
time from that edge to the next sys125 edge, and subtracts the margin of the
sentence "The capture bound is the time from the falling capture edge to the
next sys125 edge less ... ns" in the document of the table. The result,
rounded down to 0.1 ns, must equal the bound of the table's row. This runs
with ``--structure-only`` too, so a trimmed phase with an old bound fails
before any routing.

Routed delays
=============

The report check reads the ``critical_paths`` section of the nextpnr report.
nextpnr gives only the worst path of each pair of clocks, and the check
compares it with the smallest bound of that pair. A pass therefore covers
every path of the pair. A breach must be examined, because the path may
belong to a row with a larger bound. Note that nextpnr has no arc from the
write clock of a LUT RAM to its output, so the storage reads of
``async_fifo`` never appear in its cross-clock paths. Paths to or from pins
without a clock (``<async>`` in the report) belong to the board interfaces and
are skipped. Every bounded pair that the netlist has must appear in the
report or be timed from the SDF file, or the check fails.

The SDF check times every bounded crossing on its own. Its figure is the
clock-to-output delay of the source, the longest routed path through the
logic to any input of the destination, and that input's setup time. It uses
the largest of the minimum, typical and maximum values of each arc. The setup
time is read from the timing checks of the SDF file, which nextpnr takes from
the Trellis timing data of the speed grade. Note that these data give 0 ns of
setup (and about 0.2 ns of hold) for the DI and M inputs of a slice
flip-flop, so for most crossings the figure is the clock-to-output delay and
the route. The table of worst paths prints the clock-to-output delay, the
route and the setup time of each. Clock insertion delay is left out, because
the two clocks of a crossing have no fixed relation. For a storage read the
figure starts at the LUT RAM output and covers only the read side, because the
SDF has no write-clock arc either. Unlisted crossings are timed too and
printed for information.

I/O registers
-------------

Yosys keeps an I/O register as a flip-flop with the ``syn_useioff``
attribute (or as an ``IFS1P3``, ``OFS1P3``, ``IDDRX1F`` or ``ODDRX1F`` cell),
and nextpnr merges the registers of one pad into an IOLOGIC cell. The SDF
then names the IOLOGIC and not the register. It is called after the pad cell
with ``$IOL`` added (``sdram_a.phy.data_pin[5].pad$IOL``), or after the port
bit with ``$tr_io$IOL`` when the netlist drives the port without a pad cell.
A register that the SDF names under its own name is timed as a fabric
register. Otherwise the check times it at its pin of the IOLOGIC:

==========================  ========================  ========================
Register                    Netlist pin               IOLOGIC pin
==========================  ========================  ========================
Output, drives pad I        DI (D, D0 and D1)         TXDATA0 (TXDATA1)
Tristate, drives pad T      DI (D)                    TSDATA0
Input, fed by pad O         Q (Q0 and Q1)             INFF (RXDATA0, RXDATA1)
Every kind                  LSR (CD, PD, RST)         LSR
Every kind                  CE (SP)                   CE
==========================  ========================  ========================

The routed delay to the IOLOGIC pin and its setup time come from the SDF,
where the Trellis data give 0.1 ns of setup. An input register launches at
INFF with the clock-to-output delay of the IOLOGIC (0.5 ns). The registers of
one pad share the LSR and CE pins, so a reset into the DQ data, enable and
capture registers of one bit is timed three times on the same pin.

If the SDF has no IOLOGIC of that name, or no setup check on the pin, the
crossing is printed as ``NOT TIMED`` with the reason, and each such crossing
is a finding. A missing cell of any other kind fails as before.


Failures
========

The check fails, with exit status 1, on each of these:

* a missing or unreadable netlist, table, report or SDF file
* a table without a "Crossing table" section, a row that it cannot parse, or
  no sentence giving the periods of the bounds
* a cell type without a timing model, a combinational loop, or a clock that
  cannot be traced or named
* a capture row whose bound differs from the one derived from the PLL phase,
  or a table with a capture row and no sentence giving the capture bound
* an unlisted crossing, or a row with no crossing
* a routed path or crossing over its bound, a cell missing from the SDF file,
  a crossing into an I/O register that the SDF file does not let the check
  time, or a bounded pair with no routed figure
* no ``--report`` without ``--structure-only``


Check cases
===========

``tests/cases/crossings/run.sh`` synthesizes the cases in that directory,
places and routes the good one out of context, and runs the check on each.
It fails unless every case gives its expected exit status and message.

================================  =====================================  ======
Case                              Input                                  Status
================================  =====================================  ======
good                              every structure, own table, routed     0
structure-only                    the same netlist before routing        0
bare-path                         one register path between two clocks   1
gated-clock                       a clock through a LUT                  1
logic-before-synchronizer         an AND of two registers into sync_bit  1
bus-through-inline-synchronizers  a two-bit register, a flop per bit     1
tight-bounds                      bounds of 0.1 ns                       1
row-without-path                  a row that the netlist lacks           1
no-table-section                  no "Crossing table" heading            1
unknown-synchronizer              a synchronizer the table cannot name   1
missing-netlist                   no netlist file                        1
missing-report                    no report file                         1
no-report                         neither a report nor structure-only    1
truncated-sdf                     an SDF file cut in mid-line            1
report-without-paths              a report without critical paths        1
================================  =====================================  ======

``tests/cases/capture/run.sh`` runs the check on a netlist of one capture
transfer that is written by hand, with its own tables, report and SDF files.
Five cases take the crossing table of doc/clocking.rst instead. The last
five take a second netlist written by hand, of one DQ bit with its data,
enable and capture registers in the form that yosys gives them, with a
table of the read and write rows and an SDF file in the form that nextpnr
writes. The suite takes about two seconds, and ``make test-checks`` runs it.

================================  =====================================  ======
Case                              Input                                  Status
================================  =====================================  ======
good                              333°, bound 4.3 ns, 4.10 ns routed     0
stale-bound                       333°, bound 4.5 ns                     1
setup-over-bound                  4.20 ns routed and 0.20 ns of setup    1
trimmed-phase                     324°, bound 4.3 ns                     1
trimmed-phase-new-bound           324°, bound 4.5 ns                     0
no-rule                           no sentence giving the capture bound   1
named-row                         ``--row`` of the capture row           0
every-row                         no ``--row``, other rows lack a path   1
unknown-row                       ``--row`` of a pair the table lacks    1
named-row-without-path            ``--row`` of the write row as well     1
named-row-over-bound              ``--row``, 4.20 ns and 0.20 ns setup   1
io-registers                      DQ registers timed at their IOLOGIC    0
io-register-over-bound            7.20 ns to TXDATA0, bound 7.1 ns       1
io-register-without-iologic       the SDF file lacks the IOLOGIC         1
io-register-without-setup         no setup check on TXDATA0              1
fabric-register-missing           the SDF file lacks a fabric register   1
================================  =====================================  ======


Limits
======

These are not checked:

* The control pins of the PLLs, which have no clock. The control pins of a
  delay line count as inputs of the register behind it.
* Board interfaces, whose pins are timed by their own budgets.
* Glitches on an asynchronous reset, because logic in front of a
  ``sync_reset`` is accepted.
* The LUT RAM write time of an ``async_fifo`` storage read, as described
  above.
* The input buffer and the pad, which the SDF gives no delay. Paths from
  pins belong to the board interfaces.
* Hold times, which matter only for the fixed-phase transfers.
* Whether the bits of a bus that passes through separate ``sync_bit``
  instances are independent of each other.
