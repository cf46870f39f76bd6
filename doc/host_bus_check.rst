==============
Host bus check
==============

``scripts/check_host_bus.py`` holds a placed or routed design against the
host bus budget of the clock and reset plan (Host bus timing in
doc/clocking.rst). It reads the budget's figures from that section, the I/O
cells from the design that nextpnr writes (``--write``) and the routed delays
from its SDF file. It uses the Python standard library and the SDF helpers of
the crossing check.


Running the check
=================

Run it from the repository root. ``make pack`` runs it on the packed design,
which shows whether every output and output enable is a register of its I/O
cell:

.. code-block:: sh

   python3 scripts/check_host_bus.py --placed build/top/packed.json --structure-only

For the routed design, write the SDF as doc/crossing_check.rst describes and
give both files:

.. code-block:: sh

   python3 scripts/check_host_bus.py --placed build/top/placed.json --sdf build/top/routed.sdf

The check prints each finding, the routed figure of every input pin with its
setup and hold slack, and a last line that says whether it passed. It exits
with status 1 on any finding and on any input that it cannot read.
``--clock-net`` names the host100 clock net of a design in which it is not
called ``host_clock``.


What it checks
==============

The check finds the I/O cell of every pin of LAD, LBE_N, ADS_N, W_R_N,
BLAST_N, CS_N and READY_N by the top-level port on its pad.

For LAD and READY_N, the pad must take its data from the output register and
its enable from the tristate register of its IOLOGIC. The tristate register
must be preset asynchronously, the IOLOGIC must run on host100, and all of
them must share one reset net, whose name the check prints.

For every input pin, the check follows the SDF from the input buffer through
the routing and the logic to every register input that it reaches. The latest
arrival plus the register's setup time is the routed path, which must stay
within the budget (2.7 ns). The earliest arrival less the register's hold
time plus the hold margin (1.4 ns) is the hold slack, which must not be
negative. Every register that an input reaches must run on host100, and a
path that ends at an unused cell output is dropped. A pin
that is taken by the input register of its own I/O cell gets the slacks of
the I/O register rows instead (3.1 and 0.6 ns), because the SDF gives that
register no timing check.

The check fails, with exit status 1, on each of these:

* a missing or unreadable design, plan or SDF file, an SDF line that it
  cannot parse, or no SDF without ``--structure-only``
* a plan without the Host bus timing section, its period or one of its
  figures
* a bus port or I/O cell missing from the design, or an input cell missing
  from the SDF
* an output or enable that does not leave its I/O register, a tristate
  register without an asynchronous preset, or more than one reset net
* an input with no routed path to a register, a path to a pad or to a pin
  without a timing check, or a register that does not run on host100
* a routed path over its budget, a negative hold slack, or a negative slack
  of the I/O register rows for a pin that uses its input register


Check cases
===========

``tests/cases/host_bus/run.sh`` synthesizes three small designs on the host
bus balls of the pin plan, places and routes two of them, and runs the check
on them and on the cases below. ``make pack`` runs it. It fails unless every
case gives its expected exit status and message. The designs are these:

* good: every input is taken by the input register of its I/O cell, and the
  outputs leave ``host_bus_io``.
* target: the real ``host_bus`` and ``host_bus_io``, with the logic behind the
  bus tied off. It misses the budget (runs/host_bus_timing.md), and the case
  keeps that miss in view.
* fabric_enable: the outputs leave fabric registers, and the reset is ORed
  into the enables in front of the pads. It is packed only.

=========================  ==================================================  ======
Case                       Input                                               Status
=========================  ==================================================  ======
good                       good, routed, and doc/clocking.rst                  0
target                     target, routed, and doc/clocking.rst                1
structure-only             good without the SDF                                0
fabric-enable              fabric_enable, packed                               1
late-host-output           good with a host output delay of 9.0 ns             1
no-budget-section          the plan without the Host bus timing heading        1
missing-sdf                no SDF file                                         1
no-sdf                     neither an SDF nor structure-only                   1
wrong-clock                a clock net that the registers do not use           1
truncated-sdf              an SDF file cut in mid-line                         1
=========================  ==================================================  ======


Limits
======

These are not checked:

* The output delays, which rest on the assumed clock-to-pad figures of the
  I/O registers, because the SDF has no delay from an IOLOGIC to its pad.
* The input buffer delay and the skew of the primary clock network, which the
  SDF does not give, as the budget describes.
* INT_N, which the host does not sample on the bus clock.
* The recovery time of the asynchronous preset, which nextpnr does not time.
