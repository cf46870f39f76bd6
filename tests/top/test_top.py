"""Top-level smoke test: clocks, resets and pin states."""

import os
from pathlib import Path

import cocotb
from cocotb.handle import Force, Release
from cocotb.triggers import Timer
from cocotb.utils import get_sim_time

TEST_COUNT = 5

# Harness settings, in ns
CLK25_PERIOD = 40
LOCK_HOLD = 64
UNLOCK_LIMIT = 200
PHY_RESET_CYCLES = 400
CORE_PERIOD = 1000 / 90
LOST_CYCLES = 64
PRESENT_CYCLES = 1024

# Pins that must be released while their units are absent or in reset
RELEASED = ["host_lad_seen", "sdram_a_dq_seen", "sdram_b_dq_seen", "phy_mdio_seen",
            "host_ready_n", "host_int_n"]
DRIVEN = ["rgmii_txc", "rgmii_tx_ctl", "rgmii_txd", "phy_mdc", "phy_reset_n",
          "sdram_a_clk", "sdram_a_cke", "sdram_a_cs_n", "sdram_a_ras_n", "sdram_a_cas_n",
          "sdram_a_we_n", "sdram_a_ba", "sdram_a_addr", "sdram_a_dqm",
          "sdram_b_clk", "sdram_b_cke", "sdram_b_cs_n", "sdram_b_ras_n", "sdram_b_cas_n",
          "sdram_b_we_n", "sdram_b_ba", "sdram_b_addr", "sdram_b_dqm"]


def level(signal):
    """Value of a one-bit signal, or None when it is not 0 or 1."""
    text = str(signal.value)
    return int(text) if text in ("0", "1") else None


def port_resets(dut):
    return [level(dut.top.receive[port].port_reset) for port in range(4)]


async def wait_for(dut, name, signal, value, limit_ns, step_ns=20):
    """Wait until signal equals value and return the time waited in ns."""
    waited = 0
    while level(signal) != value:
        if waited >= limit_ns:
            raise AssertionError(f"{name} not {value} after {limit_ns} ns")
        await Timer(step_ns, "ns")
        waited += step_ns
    dut._log.info("%s is %d after %d ns", name, value, waited)
    return waited


async def hold(dut, checks, duration_ns, step_ns=20):
    """Assert every check on every step for duration_ns."""
    for _ in range(duration_ns // step_ns):
        for name, check in checks.items():
            assert check(), f"{name} broken at {get_sim_time('ns')} ns"
        await Timer(step_ns, "ns")


@cocotb.test()
async def power_up(dut):
    """Every domain leaves reset in order, and the pins stay safe meanwhile."""
    dut.run_clk25.value = 1
    dut.run_host_clk.value = 1
    dut.run_rxc.value = 0b1111
    dut.host_reset_n.value = 1
    await Timer(200, "ns")

    # Check the pins during reset
    assert level(dut.phy_reset_n) == 0, "PHY reset not asserted after configuration"
    assert level(dut.sdram_a_cke) == 0 and level(dut.sdram_b_cke) == 0, "CKE high in reset"
    assert level(dut.sdram_a_cs_n) == 1 and level(dut.sdram_b_cs_n) == 1, "CS_N low in reset"
    for name in RELEASED:
        text = str(getattr(dut, name).value).lower()
        assert set(text) == {"z"}, f"{name} driven in reset: {text}"
    dut._log.info("pins safe during reset")

    # Release the domains
    clocks = dut.top.clocks
    waited = await wait_for(dut, "core_reset", clocks.core_reset, 0, 20000, step_ns=10)
    assert waited >= LOCK_HOLD * CLK25_PERIOD, "data path released before LOCK_HOLD"
    assert level(clocks.sys_reset) == 0, "sys_reset not released with core_reset"
    await wait_for(dut, "host_reset", clocks.host_reset, 0, 5000)

    # Check that CONTROL holds the PHYs and ports in reset until the host writes it
    await Timer(PHY_RESET_CYCLES * CLK25_PERIOD + 2000, "ns")
    assert level(dut.phy_reset_n) == 0, "phy_reset_n released with CONTROL.PHY_RESET at 1"
    assert port_resets(dut) == [1, 1, 1, 1], f"ports out of reset with PORT_RESET 0xF: {port_resets(dut)}"
    dut._log.info("CONTROL holds the PHYs and the ports in reset")

    # Clear PHY_RESET and PORT_RESET
    # The harness has no bus model, so the register outputs are forced.
    dut.top.register_phy_reset.value = Force(0)
    dut.top.register_port_reset.value = Force(0)
    for port in range(4):
        await wait_for(dut, f"port {port} reset", dut.top.receive[port].port_reset, 0, 30000)
    await wait_for(dut, "phy_reset_n", dut.phy_reset_n, 1, 20000)

    # Sample every output for four-state values
    toggles = {"rgmii_txc": set(), "sdram_a_clk": set()}
    unknown = {}
    for _ in range(40):
        for name in DRIVEN:
            text = str(getattr(dut, name).value).lower()
            if "x" in text or "z" in text:
                unknown[name] = text
        for name in RELEASED:
            text = str(getattr(dut, name).value).lower()
            if set(text) != {"z"}:
                unknown[name] = text
        for name in toggles:
            toggles[name].add(str(getattr(dut, name).value))
        await Timer(1100, "ps")
    for name, text in unknown.items():
        dut._log.error("%s reads %s after reset", name, text)
    assert not unknown, f"unknown or wrongly driven outputs: {', '.join(unknown)}"
    assert len(toggles["rgmii_txc"]) > 1, "rgmii_txc does not toggle"
    assert len(toggles["sdram_a_clk"]) > 1, "sdram_a_clk does not toggle"
    assert int(dut.rgmii_tx_ctl.value) == 0, "TX_CTL asserted with no transmitter"
    dut._log.info("no unknown output after reset, TXC and SDRAM clocks running")


@cocotb.test()
async def receive_clock_loss(dut):
    """A port whose receive clock stops is reset alone and rejoins."""
    others = [0, 1, 3]
    checks = {f"port {port} stays out of reset":
              (lambda port=port: port_resets(dut)[port] == 0) for port in others}
    checks["data path stays out of reset"] = lambda: level(dut.top.clocks.core_reset) == 0

    dut.run_rxc.value = 0b1011
    lost = await wait_for(dut, "port 2 reset", dut.top.receive[2].port_reset, 1, 2000, step_ns=10)
    assert lost >= LOST_CYCLES * CORE_PERIOD - 100, f"port 2 declared lost after {lost} ns"
    await wait_for(dut, "port 2 receive reset",
                   dut.top.receive[2].receive_port.rx_reset, 1, 200, step_ns=1)
    await hold(dut, checks, 2000)

    dut.run_rxc.value = 0b1111
    back = await wait_for(dut, "port 2 reset", dut.top.receive[2].port_reset, 0, 16000)
    assert back >= PRESENT_CYCLES * CORE_PERIOD, f"port 2 rejoined after {back} ns"
    await hold(dut, checks, 1000)


@cocotb.test()
async def host_interface_reset(dut):
    """host_reset_n is the device reset: it resets the host interface and the data path."""
    clocks = dut.top.clocks
    checks = {"READY_N stays released": lambda: str(dut.host_ready_n.value).lower() == "z"}

    dut.host_reset_n.value = 0
    await wait_for(dut, "host_reset", clocks.host_reset, 1, 200, step_ns=5)
    await wait_for(dut, "core_reset", clocks.core_reset, 1, 400, step_ns=5)
    assert level(clocks.sys_reset) == 1, "sys_reset not asserted by the device reset"

    # Check the SDRAM pins a few sys125 cycles later, since their registers clear synchronously
    await Timer(50, "ns")
    assert level(dut.sdram_a_cs_n) == 1 and level(dut.sdram_b_cs_n) == 1, "SDRAM selected in reset"
    await hold(dut, checks, 1000)

    dut.host_reset_n.value = 1
    await wait_for(dut, "host_reset", clocks.host_reset, 0, 2000, step_ns=5)
    await wait_for(dut, "core_reset", clocks.core_reset, 0, 2000, step_ns=5)
    await wait_for(dut, "host_idle_core", clocks.host_idle_core, 0, 400, step_ns=5)
    await wait_for(dut, "host_idle_sys", clocks.host_idle_sys, 0, 400, step_ns=5)
    await hold(dut, checks, 500)


@cocotb.test()
async def host_clock_loss(dut):
    """PLL host loses lock, is pulsed after UNLOCK_LIMIT and locks again."""
    clocks = dut.top.clocks
    checks = {"data path stays out of reset": lambda: level(clocks.core_reset) == 0}

    dut.run_host_clk.value = 0
    await wait_for(dut, "host_reset", clocks.host_reset, 1, 1000, step_ns=10)
    await wait_for(dut, "PLL host RST", clocks.host_watch.pll_reset, 1,
                   UNLOCK_LIMIT * CLK25_PERIOD + 1000)
    await wait_for(dut, "PLL host RST", clocks.host_watch.pll_reset, 0, 1000, step_ns=10)
    await hold(dut, checks, 500)

    dut.run_host_clk.value = 1
    waited = await wait_for(dut, "host_reset", clocks.host_reset, 0, 10000)
    assert waited >= LOCK_HOLD * CLK25_PERIOD, "host interface released before LOCK_HOLD"
    await hold(dut, checks, 500)


@cocotb.test()
async def datapath_reset(dut):
    """A data-path reset takes core90 and sys125 down together, and the ports drop frames."""
    clocks = dut.top.clocks
    clocks.register_datapath_reset.value = Force(1)
    await wait_for(dut, "core_reset", clocks.core_reset, 1, 400, step_ns=5)
    assert level(clocks.sys_reset) == 1, "sys_reset not asserted with core_reset"
    await Timer(100, "ns")
    assert port_resets(dut) == [0, 0, 0, 0], f"ports reset by the data path: {port_resets(dut)}"
    for port in range(4):
        store = level(dut.top.receive[port].receive_port.store_reset)
        assert store == 1, f"port {port} does not drop frames in the data-path reset"
    assert level(dut.sdram_a_cke) == 0 and level(dut.sdram_a_cs_n) == 1, "channel A not idle"
    assert level(dut.sdram_b_cke) == 0 and level(dut.sdram_b_cs_n) == 1, "channel B not idle"
    assert level(clocks.host_reset) == 0, "host interface reset by the data path"
    await Timer(500, "ns")

    clocks.register_datapath_reset.value = Release()
    await wait_for(dut, "core_reset", clocks.core_reset, 0, 2000, step_ns=5)
    assert level(clocks.sys_reset) == 0, "sys_reset still asserted"
    for port in range(4):
        await wait_for(dut, f"port {port} store reset",
                       dut.top.receive[port].receive_port.store_reset, 0, 400, step_ns=5)


def test_top():
    """Build with Icarus and run every test above."""
    from cocotb_tools.runner import get_results, get_runner

    root = Path(os.environ.get("RTL_ROOT", Path(__file__).resolve().parents[2]))
    build = Path(os.environ.get("BUILD_DIR", root / "build" / "top" / "sim"))
    sources = sorted((root / "sim").glob("ecp5_primitives*.v"))
    sources += sorted((root / "rtl").glob("*/*.v"))
    sources.append(Path(__file__).resolve().parent / "top_harness.v")
    print(f"test_top: building {len(sources)} sources in {build}", flush=True)

    runner = get_runner("icarus")
    runner.build(sources=sources, hdl_toplevel="top_harness", build_dir=build,
                 timescale=("1ps", "1ps"), always=True)
    results = runner.test(hdl_toplevel="top_harness", test_module="test_top",
                          test_dir=build, build_dir=build,
                          results_xml=str(build / "results.xml"))

    # A missing or short results file fails as well as a failed test
    total, failed = get_results(results)
    print(f"test_top: {total - failed} of {total} tests passed", flush=True)
    assert total == TEST_COUNT and failed == 0, f"{failed} failed, {total} of {TEST_COUNT} ran"


if __name__ == "__main__":
    test_top()
