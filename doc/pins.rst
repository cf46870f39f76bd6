Pin, bank and clock plan
========================

The NIC uses 324 of the 365 user I/O of the LFE5U-85F in the CABGA756 package.
The four PHYs sit on the left edge in bank 6 and the host connector on the right edge in banks 3 and 4.
The two SDRAM channels take the top corners, channel A in banks 7 and 0 and channel B in banks 1 and 2.
Bank 8 carries only the SPI configuration flash.
The plan is frozen, and the second release must close on the same balls.

The source of the plan is the hand-written table ``scripts/pinplan.csv``, with one row per port bit
(ball, bank, direction, I/O standard, drive, slew rate, pull mode, open drain and termination).
You change a pin only in that table and then run ``python3 scripts/pinplan.py``.
The script checks the table against the Trellis database (``iodb.json`` of the LFE5U-85F) and writes
``constraints/alder_rnic.lpf`` and ``doc/pins_table.rst``, the file from which the tables below are taken.
``python3 scripts/pinplan.py --check`` fails when either generated file is out of date.

Banks
-----

The pin counts come from the Trellis database for package CABGA756.

.. include:: pins_table.rst
   :start-after: .. banks-start
   :end-before: .. banks-end

Every group fits its banks, and no port had to move out of its group:

* The PHYs need 55 pins and bank 6 offers 62 once its two kept-free pins are set aside, which leaves 7 spare.
* Channel A needs 94 pins and the oscillator one more, and banks 7 and 0 offer 103, which leaves 8 spare.
* Channel B needs 94 pins in banks 1 and 2, which offer 96, so 2 are spare.
* The host bus needs 80 pins and banks 3 and 4 offer 87, which leaves 7 spare.

The kept-free pins are the complements of the clock inputs that sit on a pair position, and the configuration pins of bank 8.
Leave the complements unconnected, because a signal switching in the same pair as a single-ended clock input couples into that clock.

.. include:: pins_table.rst
   :start-after: .. free-start
   :end-before: .. free-end

One voltage per side
--------------------

The requirements ask that the banks of each side carry one voltage.
On this package the sides hold these user I/O:

====== ====== ====
Side   Banks  Pins
====== ====== ====
left   7, 6   112
top    0, 1   104
right  2, 3   112
bottom 8, 4   37
====== ====== ====

The smallest group, the PHYs with 55 pins, is larger than the 37 pins of the bottom.
The bottom therefore cannot hold a group, and four groups must share the three other sides.
The two SDRAM channels and the oscillator need 189 pins at 3.3 V, more than any one side has, so 3.3 V spans at least two sides.
If both of those sides carried only 3.3 V, the third side would need the 55 PHY pins at 2.5 V and at least 56 host pins at 1.8 V
(80 less the 24 that bank 4 can take), so it would carry two voltages.
One voltage per side is therefore impossible on this package.

The plan keeps the layout rule that the PHYs and the host sit on opposite edges.
The left side carries 2.5 V in bank 6 and 3.3 V in bank 7, and the right side carries 3.3 V in bank 2 and 1.8 V in bank 3.
The top carries only 3.3 V and the bottom only 1.8 V.
This is the deviation from the requirements.
You must supply each bank with the VCCIO of the bank table, so the left and right sides each need two rails.

Clock inputs
------------

============ ==== ============= ======= ==============================================================
Clock        Ball Pin function  MHz     Reaches
============ ==== ============= ======= ==============================================================
clk25        C5   ULC_GPLL0T_IN 25      sys PLL (upper left) directly, core PLL through a DCCA
rgmii_rxc[0] R7   PCLKT6_0      125     primary clock network through the dedicated clock input
rgmii_rxc[1] P5   PCLKT6_1      125     primary clock network through the dedicated clock input
rgmii_rxc[2] R6   GR_PCLK6_0    125     primary clock network through general routing
rgmii_rxc[3] U6   GR_PCLK6_1    125     primary clock network through general routing
host_clk     AD32 LRC_GPLL0T_IN 100     host PLL (lower right) directly
============ ==== ============= ======= ==============================================================

The LPF gives each of these inputs its FREQUENCY, and nextpnr derives the PLL outputs from them.
The general routing in front of ``rgmii_rxc[2]`` and ``rgmii_rxc[3]`` has no delay bound in the data sheet.
Every port therefore passes RXD and RX_CTL through a DELAYF that is calibrated at link-up.

The top level must put ``clk25`` through a DCCA before the core PLL.
Without it, nextpnr routes ``clk25`` to that PLL through general routing (a first fit without the DCCA placed that PLL in the lower left corner).
With it, ``clk25`` is promoted to a primary clock and the core PLL is placed in the upper right corner.
The fit run used 10 primary clocks: ``clk25`` for the core PLL, the four receive clocks,
``sys125``, ``capture_a``, ``capture_b``, ``core90`` and ``host100``.

PLLs
----

.. include:: pins_table.rst
   :start-after: .. plls-start
   :end-before: .. plls-end

The output frequency is VCO / DIV, and the VCO runs at (input / CLKI_DIV) × CLKFB_DIV × CLKOP_DIV because CLKOP closes the feedback loop.
The phase of an output against CLKOP is ((CPHASE - CPHASE of CLKOP) + (FPHASE - FPHASE of CLKOP) / 8) / DIV × 360 degrees.
One FPHASE step of the sys PLL is 360 / (8 × 5) = 9 degrees, or 0.2 ns at 125 MHz.
CLKOP sets no phase of its own inside the loop, and the table gives it the CPHASE that ecppll writes, about half its divider.

``pinplan.py`` checks every PLL against the ranges that ecppll enforces:
input 8 to 400 MHz, PFD 3.125 to 400 MHz, VCO 400 to 800 MHz, outputs 10 to 400 MHz,
dividers 1 to 128, CPHASE 0 to 127 and FPHASE 0 to 7.
ecppll 1.4 of Project Trellis gives the same dividers, CPHASE and FPHASE for all six outputs from these commands::

   ecppll -i 25 -o 125 --clkout1 125 --phase1 90 --clkout2 125 --phase2 333 --clkout3 125 --phase3 333
   ecppll -i 25 -o 90
   ecppll -i 100 -o 100

The core needs its own PLL because a VCO that serves 90 MHz and 125 MHz must run at a multiple of 2,250 MHz, far above 800 MHz.
The core PLL divides 25 MHz by 5 and multiplies by 18 × 7 for a VCO of 630 MHz.
The host PLL runs in zero-delay mode.
Its CLKFB takes ``host100`` from the primary clock network, so ``host100`` at the end of the clock tree is aligned with ``host_clk`` at the PLL input.

SDRAM read capture
------------------

The controller forwards each SDRAM clock through an ODDRX1F on ``sys125`` with D0 = 0 and D1 = 1, so the clock at the ball is ``sys125`` inverted.
Command and address leave I/O registers on the rising edge of ``sys125`` and reach the parts half a period ahead of the clock edge that takes them.
An ECP5 I/O cell has one clock for its input, output and output-enable registers, so every DQ register runs on the channel's capture clock (``capture_a`` or ``capture_b``).
Write data therefore leave (T - phase) ahead of a ``sys125`` launch, which gains write setup and costs write hold, and the phase must satisfy the read window and the write hold together.
All times count from the ``sys125`` edge at which the READ command leaves the FPGA, with T = 8 ns and CAS latency 3.

Every figure of the budget is assumed.
Confirm the ECP5 figures against the ECP5 and ECP5-5G Family Data Sheet, section External Switching Characteristics,
and the SDRAM figures against the data sheet of the part, before the board is released.

.. include:: pins_table.rst
   :start-after: .. assumed-start
   :end-before: .. assumed-end

.. include:: pins_table.rst
   :start-after: .. budget-start
   :end-before: .. budget-end

The read window allows a phase of 6.3 to 7.8 ns and the write hold needs at least 7.0 ns, so the phase lies between 7.0 and 7.8 ns.
The capture edge lands 31.4 ns after the READ edge, 333 degrees into the fourth period, with 1.10 ns of read setup slack, 0.40 ns of read hold slack and 0.40 ns of write hold slack.
Both channels start at 333 degrees.
Each can be trimmed on its own in 9 degree steps through CLKOS2 or CLKOS3 once the board's flight times are known.

Note that the capture edge comes 0.6 ns before the next rising edge of ``sys125``.
Move the captured data to a fabric register on the falling edge of the capture clock and from there into ``sys125``, never straight to the next rising edge of ``sys125``.
The first rising edge of ``sys125`` that sees the data is then 40 ns, or five periods, after the READ edge.

RGMII receive delay
-------------------

Each port delays RXD and RX_CTL through a DELAYF of 128 taps, all five lines at one tap, and captures them with an IDDRX1F on ``rgmii_rxc[n]``.
The tap step is an assumed figure of 25 ps, so the line spans 0 to 3.175 ns against a bit time of 4 ns.
Confirm it against the ECP5 and ECP5-5G Family Data Sheet before the board is released.

Measure the skew s at the IDDRX1F, after the clock network and the pad delays, as the time by which the data for an edge changes later than 2 ns before that edge.
A centred eye has s = 0, and late data has a positive s.
With a setup time ts and a hold time th at the IDDRX1F, tap t captures its own bit when -2.0 ns - s + th < 0.025 t <= 2.0 ns - s - ts (in ns).
The line can only delay the data, so some tap passes for every s from -5.175 ns + th to 2.0 ns - ts, and data that lags by more cannot be corrected.
A PHY without internal delay launches its data at the rxc edge (s = 2 ns at the pins), so it relies on the clock network's insertion delay in front of the IDDRX1F to bring s into this range.
No run has measured that delay.

I/O settings
------------

.. include:: pins_table.rst
   :start-after: .. settings-start
   :end-before: .. settings-end

The settings follow a few rules:

* The RGMII receive pins have no internal pull, because PHYs commonly read strap resistors on these pins at reset.
* ``phy_int_n`` and ``phy_mdio`` pull up. MDIO still needs its pull-up on the board, and the internal one only keeps the line defined.
* The host strobes, byte enables and ``host_reset_n`` pull up, so an absent or unpowered host reads as idle.
* ``host_ready_n`` pulls up while it is released, and ``host_int_n`` is open drain with a pull-up. The host side must add its own pull-ups.
* SDRAM address, command and clocks drive 12 mA into four and two loads, DQ and DQM drive 8 mA into one, all with fast slew.
* DQ and LAD have no pull, because their drivers change with every transfer.
* Hold CKE low with a pull-down on the board, because the pull modes of the LPF take effect only once the device is configured.
* No pin has on-die termination. Series termination is the board's choice.

nextpnr-ecp5 0.11.1 writes DRIVE only for LVCMOS33 pins.
The 93 LVCMOS25 and LVCMOS18 outputs (RGMII transmit, PHY management and the host bus) therefore keep the default drive of the bitstream,
whatever the LPF asks, and ``check_pins.py --config`` reports them in a note.

Ball assignment
---------------

Each receive group (RX_CTL and RXD) sits within 4.5 ball pitches of its RXC.
Each transmit group (TXC, TX_CTL and TXD) takes six consecutive I/O sites further down bank 6, port 0 first,
and the PHY management and interrupt pins follow at the lower end.

In each SDRAM channel, the command and address pins sit at the corner between the two banks of the channel.
Every byte lane (eight DQ and their DQM) takes nine consecutive I/O sites along the edge.
Bytes 0 to 3 run along the side bank (bank 7 or bank 2) and bytes 4 to 7 along the top bank (bank 0 or bank 1).
``sdram_a_clk[0]`` and ``sdram_b_clk[0]`` serve the two parts of bytes 0 to 3 and sit between bytes 1 and 2.
``sdram_a_clk[1]`` and ``sdram_b_clk[1]`` serve bytes 4 to 7 and sit between bytes 5 and 6.

The host control pins sit next to ``host_clk`` at the lower right corner.
Byte lanes of the host bus (eight LAD and their LBE_N) run up bank 3 for bytes 0 to 5 and along bank 4 for bytes 6 and 7.

.. include:: pins_table.rst
   :start-after: .. balls-osc-start
   :end-before: .. balls-osc-end

.. include:: pins_table.rst
   :start-after: .. balls-phy-start
   :end-before: .. balls-phy-end

.. include:: pins_table.rst
   :start-after: .. balls-sdram_a-start
   :end-before: .. balls-sdram_a-end

.. include:: pins_table.rst
   :start-after: .. balls-sdram_b-start
   :end-before: .. balls-sdram_b-end

.. include:: pins_table.rst
   :start-after: .. balls-host-start
   :end-before: .. balls-host-end

Leave the spare balls unconnected.

.. include:: pins_table.rst
   :start-after: .. spare-start
   :end-before: .. spare-end

Floorplan
---------

The floorplan keeps the units that talk to a pin group next to it, so that their paths to the I/O registers and to each other stay short.
``constraints/floorplan.py`` holds the regions as a table, and ``syn/pnr_full.sh`` passes it to nextpnr with ``--pre-place``.
The script constrains every logic, flip-flop, LUT RAM and EBR cell whose name begins with a listed top-level instance to that instance's region.
I/O logic, PLLs and clock buffers stay where their pins put them, and every unit that is not listed is placed freely.
Regions do not exclude other cells.

Columns and rows are tile coordinates of the LFE5U-85F, both ends included.
Logic sits in rows 2 to 93 and columns 2 to 124, and the EBRs in rows 22, 46, 70 and 82, 52 to a row.

========= ==================================== ========= ======== ==============================================
Region    Instances                            Columns   Rows     Reason
========= ==================================== ========= ======== ==============================================
receive   ``receive[0]`` to ``receive[3]``     2 to 34   44 to 93 the PHYs in bank 6 (rows 47 to 89 of column 0)
core      ``pool``, ``writer``                 40 to 85  16 to 68 the middle of the die, where the lanes sit
host      ``host``                             86 to 124 20 to 93 the host bus in bank 3 (rows 47 to 92) and 4
========= ==================================== ========= ======== ==============================================

Only units that the placement of full-device run 4 put away from what they talk to are listed.
That run placed the SDRAM controllers in their corners and the lanes in the middle without help,
but spread the host target from column 55 to the right edge, put the pool and the writer against the right edge,
away from the lanes whose claims they answer, and spread parts of the receive ports along the bottom edge toward the host target.

The script fails, and nextpnr stops before placing, when a listed instance has no cells
or when a region's cells of one type would take more than 75 % of its logic, flip-flop or LUT RAM sites, or 90 % of its EBR sites.
With the netlist of commit eb833b5 the regions are filled to these shares:

========= ============= ============= ==========
Region    Logic cells   Flip-flops    EBRs
========= ============= ============= ==========
receive   47 %          47 %          32 of 42
core      57 %          21 %          7 of 40
host      41 %          51 %          21 of 64
========= ============= ============= ==========

The host region reaches up to row 20, although the host bus pins start at row 47, because the host target alone did not fit a region of rows 36 to 93.
Out of context, with 64 % of that region's flip-flop sites taken, the fourth HeAP iteration had not ended after five minutes,
while with rows 20 to 93 (51 %) HeAP placed the host target in 241 s.
The extra rows also leave room for its sys125 side nearer the payload mover at the top of the die.

The floorplan is not yet part of the default flow, because no full-device run has placed the design with it.
Two runs with the first host region (rows 36 to 93) were stopped in placement, and the present table has not been through a full-device run.
``runs/full_device.md`` records both attempts and the out-of-context trials of the host region.
You run the floorplan with ``FLOORPLAN=constraints/floorplan.py make full``, and choose the placer with ``PLACER``.
The placement picture of ``syn/pnr_full.sh`` then outlines the regions in magenta.

Checking the plan
-----------------

``scripts/check_pins.py`` reads the LPF, the Trellis database and the port list of the top level.
Give it the Verilog of the top level with ``--top``, or take the port list from the pin table with ``--ports-from-table``.
It fails with a message naming the port, ball or LPF line on any of these:

* a port bit with no LOCATE, or located twice
* a LOCATE, IOBUF or FREQUENCY for a name that is not a port bit of the top level (nextpnr ignores these silently)
* an unknown ball, or a ball used twice
* a port bit with no IO_TYPE, or an I/O standard that disagrees with the VCCIO of its bank in the bank table
* a bank with mixed voltages, or more port bits located in a bank than it has pins
* a port outside the banks of its group
* a clock input away from its planned ball, or without the FREQUENCY of the plan
* a port on a kept-free pin
* an LPF line it cannot parse, an illegal value, a port width it cannot evaluate, or a missing file

With ``--placed`` it also compares every port bit with the placement in a nextpnr ``--write`` file.
With ``--config`` it compares the I/O type, pull mode, slew rate, open drain and drive at every ball with a nextpnr ``--textcfg`` file.
``python3 scripts/check_pins.py --cases tests/cases/pins`` runs every case in that directory and fails unless each
case passes or fails as its first lines say.
``make check-pins`` runs ``pinplan.py --check`` and ``check_pins.py`` on the port list of the pin table.

What was run
------------

The top-level RTL did not exist when the plan was made.
The fit run therefore used a throwaway top level that declares every port of ``alder_rnic_top`` with its exact width,
uses every input, drives every output and instantiates the three PLLs with the settings above and the DCCA on ``clk25``.
It is not part of the repository.
The fit run synthesized it with yosys 0.69 (``synth_ecp5 -nowidelut``), placed and routed it with nextpnr-ecp5 0.11.1
(``--85k --package CABGA756 --speed 8`` and the committed LPF) and packed it with ecppack.

============================================ ============================================================
Run                                          Result
============================================ ============================================================
``scripts/pinplan.py``                       324 port bits, bank counts and budget as above
``check_pins.py --ports-from-table``         pass, 324 port bits on 324 balls
``check_pins.py --cases tests/cases/pins``   18 of 18 cases as expected (16 faulty, 2 correct)
fit run, nextpnr                             routed, the eight clocks it reports all met, 10 DCCA, 3 PLLs
fit run, ``check_pins.py --placed --config`` pass, every port at its ball, DRIVE not written on 93 pins
fit run, ecppack                             bitstream packed
ecppll 1.4                                   same PLL settings as the table
============================================ ============================================================

Not run: signal integrity simulation of the board, a check of the assumed I/O figures against the data sheets,
and any timing of the external interfaces by a timer (nextpnr does not time paths through the pads against the budget above).
The fit run proves that the pins, standards and PLLs are legal together, not that the final design meets timing on them.
