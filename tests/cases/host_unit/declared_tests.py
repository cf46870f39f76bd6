# Two tests that the result check's sample runs declare
import cocotb


@cocotb.test()
async def test_first(dut):
    pass


@cocotb.test()
async def test_second(dut):
    pass
