# Test module for the result checker's own cases
import cocotb


@cocotb.test()
async def first(dut):
    pass


@cocotb.test()
async def second(dut):
    pass
