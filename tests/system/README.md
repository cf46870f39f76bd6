# Top-level testbench

The testbench drives `alder_rnic_top` from `system_harness.v` under
Verilator through cocotb. Four RGMII sources, with receive clocks offset
from -100 to +80 ppm, play frames that the reference model's sender
schedules. Sinks decode every ACK and NAK frame on the transmit pins. Both
SDRAM channels are checked by the project's SDRAM model
(`tests/models/sdram_model.py`): the harness keeps the storage of the first
16 MB in Verilog and logs every pin cycle that is not idle, and Python
replays the log every microsecond so that the model sees every edge. A host
driver written from the register reference (`nic_driver.py`) brings the
device up through the shared host bus model, posts descriptors, takes
records by phase bit and reads payload back.

Every payload byte, record, ACK and NAK is compared with the reference
model. `lane_probe.v` reports the order in which the two lanes commit and
the pool's answers, which the model takes as given, and everything expected
comes from the model.

## Links and PHY management

`test_link.py` covers the receive delay calibration, PHY management, link
loss and rejoin, CONTROL.TXC_SHIFT, the NAK rate at line rate and the core
register window. Each RGMII source can skew RXD and RX_CTL against RXC
(`skew_ps`, the skew s of doc/mac.rst) and, in PHY loopback, replays every
frame that its port transmits once the sink has taken it whole.
`phy_model.py` answers clause 22 frames for the four PHYs on phy_mdc and
phy_mdio, with registers 0 and 1, the loopback bit (which reports the link
down, as many PHYs do) and the latched-low link status of register 1. It
checks the MDC and MDIO timing of every frame at the pins. By default it
drives each read bit only in a 20 ns window around the sample point of the
specification, so a sample taken elsewhere reads wrong data.

The sinks sample 2 ns after each TXC edge while CONTROL.TXC_SHIFT is 0, as a
PHY that adds the transmit clock delay, and at the edges when it is 1. They
also decode training frames and record where the data change within a TXC
half period.

## Running

```
make -C tests/system          # short set, as CI runs it
make -C tests/system long     # full lengths and SDRAM power-up (about 21 minutes)
```

On commit 952f9dd the short set of `test_link.py` took 130 s of simulation
after the 189 s of `test_system.py`, and its full lengths took 306 s.

`SYSTEM_SEED` changes the random choices, and `SYSTEM_KNOWN_MISSES` lists
tests that are known to fail, which must still run and fail. The runner
fails on a missing, short or unreadable results file.

## Limits

Verilator has two states, so bus drive enables, and the device's drive of
MDIO, come from probes of the I/O cells, and the host bus model checks
READY_N by level only. The harness counts READY_N driven outside an access
instead. The bus model reaches about
280 MB/s of host reads. Each test starts with a device reset and a
data-path reset, and the SDRAM model's power-up wait is set to the
shortened `SDRAM_POWER_UP_CYCLES` of the short set.
