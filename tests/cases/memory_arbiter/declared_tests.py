# Three tests for the result check's own cases
import cocotb


@cocotb.test()
async def test_alpha(dut):
    pass


@cocotb.test()
async def test_beta(dut):
    pass


@cocotb.test()
async def test_gamma(dut):
    pass
