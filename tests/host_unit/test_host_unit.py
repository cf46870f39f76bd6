# Host target unit tests
import collections
import logging
import random

import cocotb
from cocotb.triggers import RisingEdge, Timer
from cocotb.utils import get_sim_time

from host_bench import *  # noqa: F401,F403
from host_bus_model import HostBusError


def words_of(beats):
    words = []
    for beat in beats:
        words += [beat & 0xFFFF_FFFF, beat >> 32]
    return words


async def expect_log(bench, wanted, label):
    entries = await bench.log_entries()
    for code, index, connection, detail in wanted:
        match = [entry for entry in entries if entry[0] == code and entry[1] == index
                 and (connection is None or entry[2] == connection)
                 and (detail is None or entry[3] in detail)]
        bench.check(match, f"{label}: no error log entry code {code} index {index}, log holds {entries}")
    return entries


def register_detail(offset):
    # The register reference does not say whether DETAIL holds the offset or the bus address.
    return (offset, REGISTERS + offset)


# Runs first

@cocotb.test()
async def test_datapath_reset_first_read(dut):
    bench = Bench(dut)
    await bench.start()

    # The first SDRAM read after the device reset arrives while a write waits and the data path is in reset.
    # The test runs first, because the state that earlier tests leave in the simulator would hide X.
    bench.sdram.stall_writes_until = 10 ** 9
    await bench.bus.write(0x00B4_1000, [0xDEAD])
    bench.datapath_held = True
    await bench.assert_datapath()
    read = cocotb.start_soon(bench.bus.read(0x00B4_0000, 2))
    await bench.host_cycles(200)
    bench.sdram.stall_writes_until = 0
    bench.datapath_held = False
    await bench.release_datapath()
    await read
    await bench.write_sdram(0x00B4_0000, [8, 9])
    await bench.check_sdram(0x00B4_0000, 2, "after the release")
    bench.progress("data-path reset: the first SDRAM read, held through the reset, completed cleanly")



# Registers

@cocotb.test()
async def test_reset_values(dut):
    bench = Bench(dut)
    await bench.start()
    dut.port_counters.value = sum((0x1000 * port + counter + 1) << (160 * port + 32 * counter)
                                  for port in range(4) for counter in range(5))
    dut.transmit_counters.value = sum((0x7000 + port) << (64 * port) | (0x8000 + port) << (64 * port + 32)
                                      for port in range(4))
    await bench.host_cycles(10)

    # global block in one burst
    words = words_of(await bench.bus.read(REGISTERS, 32))
    bench.progress("reset values: global block read in one 32-beat burst")
    expected = {ID: 0x414C_4452, VERSION: 0x0001_0000, CAPS: 0x001C_1004, SCRATCH: 0, CONTROL: 0xF4,
                INT_ENABLE: 0, 0x028: 0, 0x02C: 0, 0x030: 0, 0x034: 0, TICK_DIV: 9000, MSG_TIMEOUT: 100,
                IDLE_TIMEOUT: 4, ACK_COUNT: 16, ACK_TIME: 8, TRANSPORT_CONTROL: 1, CMD: 0, CMD_STATUS: 0,
                ECC_INJECT: 0, ECC_CORRECTED: 0, ECC_UNCORRECTED: 0, ERRLOG_STATUS: 0, ERRLOG_LOST: 0,
                ERRLOG_HEAD0: 0, 0x09C: 0, ERRLOG_POP: 0}
    expected.update({CMD_CONTEXT0 + 4 * index: 0 for index in range(6)})
    expected.update({offset: 0 for offset in (0x01C, 0x038, 0x03C, 0x058, 0x05C, 0x08C)})
    expected.update({offset: 0 for offset in range(0x0A4, 0x100, 4)})
    for offset, value in sorted(expected.items()):
        bench.check(words[offset // 4] == value,
                    f"register 0x{offset:03X} reads 0x{words[offset // 4]:08X} after reset, "
                    f"expected 0x{value:08X}")
    status = words[STATUS // 4]
    bench.check(status & 0xFFF == 0xFF7 | DATAPATH_READY_BIT,
                f"STATUS 0x{status:08X}: expected PLL locks, SDRAM and context ready, DATAPATH_READY and "
                f"every port in reset")
    interrupts = words[INT_STATUS // 4]
    bench.check(interrupts & ~INT_DATAPATH_READY == 0, f"INT_STATUS 0x{interrupts:08X} after reset")

    # ports
    for port in range(4):
        base = 0x100 + 0x80 * port
        words = words_of(await bench.bus.read(REGISTERS + base, 16))
        for offset in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x24, 0x28):
            bench.check(words[offset // 4] == 0, f"port {port} register +0x{offset:02X} reads "
                        f"0x{words[offset // 4]:08X} after reset")
        for counter in range(5):
            value = words[(0x40 + 4 * counter) // 4]
            bench.check(value == 0x1000 * port + counter + 1,
                        f"port {port} counter {counter} reads 0x{value:08X}")
        bench.check(words[0x54 // 4] == 0x7000 + port and words[0x58 // 4] == 0x8000 + port,
                    f"port {port} TX_ACK 0x{words[0x54 // 4]:08X} TX_NAK 0x{words[0x58 // 4]:08X}")
        port_status = words[0x20 // 4]
        bench.check(port_status & 0x1F == 0x03, f"port {port} PORT_STATUS 0x{port_status:08X}, expected "
                    f"CLOCK_ACTIVE and IN_RESET")
    bench.progress("reset values: port registers and counters checked")

    # queues, four per burst
    for first in range(0, 16, 4):
        words = words_of(await bench.bus.read(REGISTERS + queue_register(first, 0), 32))
        for queue in range(4):
            block = words[16 * queue:16 * queue + 16]
            for offset in range(0, 0x40, 4):
                value = block[offset // 4]
                if offset == QUEUE_CONFIG:
                    wanted = 0x0061_0440
                elif offset == INT_MODERATION:
                    wanted = 1
                elif offset == QUEUE_STATUS:
                    # NO_DESCRIPTOR of an empty prefetch buffer is left open by the register reference.
                    value &= ~0x4
                    wanted = 0
                else:
                    wanted = 0
                bench.check(value == wanted, f"queue {first + queue} register +0x{offset:02X} reads "
                            f"0x{value:08X} after reset, expected 0x{wanted:08X}")
    bench.progress("reset values: queue registers checked")

    # statistics window once cleared
    await bench.wait_stats_ready()
    for connection in (0, 1, 2047, 4095):
        value = (await bench.bus.read(REGISTERS + 0x8000 + 8 * connection, 1))[0]
        bench.check(value == 0, f"statistics of connection {connection} read 0x{value:016X}")
    time_us = await bench.read_register(TIME_US)
    bench.check(30 <= time_us <= 200, f"TIME_US reads {time_us} about 45 us after the device reset")
    bench.progress(f"reset values: statistics cleared, TIME_US {time_us}")


@cocotb.test()
async def test_register_rules(dut):
    bench = Bench(dut)
    await bench.start()

    # read and write, read only
    await bench.write_register(SCRATCH, 0xFFFF_FFFF)
    await bench.bus.write(REGISTERS + ID, [0x1111_1111_2222_2222])
    words = await bench.read_registers(ID, 4)
    bench.check(words == [0x414C_4452, 0x0001_0000, 0x001C_1004, 0xFFFF_FFFF],
                f"ID, VERSION, CAPS, SCRATCH read {[hex(word) for word in words]}")
    await bench.bus.write(REGISTERS + CAPS, [0x1234_5678 << 32 | 0xDEAD_BEEF])
    words = await bench.read_registers(CAPS, 2)
    bench.check(words == [0x001C_1004, 0x1234_5678], f"CAPS and SCRATCH read {[hex(w) for w in words]}")

    # clamps, low and high
    clamps = [(TICK_DIV, 5, 1000), (TICK_DIV, 0x1_2345, 65535), (MSG_TIMEOUT, 0, 1), (MSG_TIMEOUT, 101, 100),
              (IDLE_TIMEOUT, 0, 1), (IDLE_TIMEOUT, 15, 14), (ACK_COUNT, 0, 1), (ACK_COUNT, 64, 63),
              (ACK_TIME, 0, 1), (ACK_TIME, 256, 255), (TICK_DIV, 4321, 4321), (MSG_TIMEOUT, 37, 37)]
    for offset, written, wanted in clamps:
        await bench.write_register(offset, written)
        value = await bench.read_register(offset)
        bench.check(value == wanted,
                    f"register 0x{offset:03X} written {written} reads {value}, expected {wanted}")
    await bench.host_cycles(100)
    tick = dut.core_tick_div.value.to_unsigned()
    timeout = dut.core_msg_timeout.value.to_unsigned()
    bench.check((tick, timeout) == (4321, 37),
                f"core90 settings TICK_DIV {tick} MSG_TIMEOUT {timeout} 1 us after the writes")
    bench.progress("register rules: clamps and the core90 settings checked")

    # reserved bits read 0
    await bench.write_register(CONTROL, 0xFFFF_FF00 | 0xF4)
    await bench.write_register(TRANSPORT_CONTROL, 0xFFFF_FFFF)
    control = await bench.read_register(CONTROL)
    transport = await bench.read_register(TRANSPORT_CONTROL)
    bench.check(control == 0xF4 and transport == 1,
                f"CONTROL 0x{control:08X} TRANSPORT_CONTROL 0x{transport:08X}")

    # partial byte enables write nothing and are logged
    await bench.write_register(SCRATCH, 0x0BAD_F00D)
    await bench.bus.write(REGISTERS + CAPS, [0x1234_5678 << 32], [0x70])
    value = await bench.read_register(SCRATCH)
    bench.check(value == 0x0BAD_F00D, f"partial write changed SCRATCH to 0x{value:08X}")
    await expect_log(bench, [(BUS_PARTIAL, 0, None, register_detail(SCRATCH))], "partial write")

    # unmapped accesses
    value = (await bench.bus.read(0x3000_0000, 1))[0]
    bench.check(value == 0, f"unmapped read returned 0x{value:016X}")
    await bench.bus.write(0x2001_0000, [0x55])
    await expect_log(bench, [(BUS_UNMAPPED, 0, None, (0x3000_0000,)),
                             (BUS_UNMAPPED, 0, None, (0x2001_0000,))], "unmapped")

    # a register burst that wraps, and one longer than 32 beats
    beats = await bench.bus.read(REGISTERS + 0xF8, 2)
    bench.check(beats[1] == 0x0001_0000 << 32 | 0x414C_4452, f"wrapped beat read 0x{beats[1]:016X}")
    await bench.bus.read(REGISTERS + 0x100, 34)
    await expect_log(bench, [(BUS_WRAP, 0, None, (REGISTERS + 0xF8, 0xF8)),
                             (BUS_LONG, 0, None, (REGISTERS + 0x100, 0x100))], "wrap and long")

    # the error log fills at 64 entries and counts what it drops
    for index in range(66):
        await bench.bus.read(0x4000_0000 + 8 * index, 1)
    status, lost = await bench.read_registers(ERRLOG_STATUS, 2)
    bench.check(status & 0x7F == 64 and lost == 2,
                f"ERRLOG_STATUS {status} ERRLOG_LOST {lost} after 66 events")
    head = (await bench.bus.read(REGISTERS + ERRLOG_HEAD0, 1))[0]
    bench.check(head & 0xFF == BUS_UNMAPPED and head >> 32 == 0x4000_0000, f"oldest entry 0x{head:016X}")
    await bench.write_register(ERRLOG_POP, 1)
    head = (await bench.bus.read(REGISTERS + ERRLOG_HEAD0, 1))[0]
    bench.check(head >> 32 == 0x4000_0008, f"entry after one pop 0x{head:016X}")
    entries = await bench.log_entries()
    bench.check(len(entries) == 63, f"{len(entries)} entries left after one pop")
    head = (await bench.bus.read(REGISTERS + ERRLOG_HEAD0, 1))[0]
    await bench.write_register(ERRLOG_POP, 1)
    status = await bench.read_register(ERRLOG_STATUS)
    bench.check(head == 0 and status == 0, f"empty log reads head 0x{head:016X}, status {status}")

    # write 1 to clear
    value = await bench.read_register(INT_STATUS)
    bench.check(value & INT_ERRLOG, f"INT_STATUS 0x{value:08X} lacks ERRLOG")
    await bench.write_register(INT_STATUS, INT_ERRLOG)
    value = await bench.read_register(INT_STATUS)
    bench.check(not value & INT_ERRLOG, f"INT_STATUS 0x{value:08X} keeps ERRLOG after the W1C write")
    bench.progress("register rules: byte enables, unmapped, wrap, long, error log and W1C checked")

    # error injection is armed once, dropped while armed, and ARM holds
    # until the lane reports the injection made
    await bench.write_register(ECC_INJECT, 1 << 31 | 1 << 12 | 0x345)
    await bench.write_register(ECC_INJECT, 1 << 31 | 0x222)
    value = await bench.read_register(ECC_INJECT)
    bench.check(value & 0x1FFF == 0x1345, f"ECC_INJECT 0x{value:08X} after a write while armed")
    for _ in range(50):
        if bench.core.injections:
            break
        await bench.host_cycles(10)
    await bench.host_cycles(20)
    bench.check([entry[1:] for entry in bench.core.injections] == [(2, 0x345, 1)],
                f"inject_arm pulses {bench.core.injections}, expected one on lane 1 for connection 0x345")
    if not bench.core.injections_made:
        value = await bench.read_register(ECC_INJECT)
        bench.check(value & 1 << 31, f"ECC_INJECT 0x{value:08X} fell before the lane made the injection")
    for _ in range(60):
        if not await bench.read_register(ECC_INJECT) & 1 << 31:
            break
        await bench.host_cycles(10)
    bench.check(bench.core.injections_made, "ECC_INJECT.ARM fell, but the lane made no injection")
    value = await bench.read_register(ECC_INJECT)
    bench.check(not value & 1 << 31, f"ECC_INJECT 0x{value:08X} still armed after the injection")
    bench.progress("register rules: error injection checked")


@cocotb.test()
async def test_port_registers(dut):
    bench = Bench(dut)
    await bench.start()

    # addresses of every port reach their outputs
    for port in range(4):
        base = 0x100 + 0x80 * port
        words = [0x3344_5566 + port, 0x1122 + port, 0x0A00_0001 + port, 0x1234 + port,
                 0x9988_7766 + port, 0xAABB + port, 0xC0A8_0001 + port]
        await bench.bus.write(REGISTERS + base, [words[0] | words[1] << 32, words[2] | words[3] << 32,
                                                 words[4] | words[5] << 32, words[6]],
                              [0xFF, 0xFF, 0xFF, 0x0F])
        readback = await bench.read_registers(base, 7)
        bench.check(readback == words, f"port {port} addresses read {[hex(word) for word in readback]}")
    await bench.host_cycles(100)
    for port in range(4):
        mac = dut.port_mac.value.to_unsigned() >> 48 * port & (1 << 48) - 1
        ipv4 = dut.port_ipv4.value.to_unsigned() >> 32 * port & 0xFFFF_FFFF
        udp = dut.port_udp.value.to_unsigned() >> 16 * port & 0xFFFF
        peer_mac = dut.peer_mac.value.to_unsigned() >> 48 * port & (1 << 48) - 1
        peer_ipv4 = dut.peer_ipv4.value.to_unsigned() >> 32 * port & 0xFFFF_FFFF
        wanted = ((0x1122 + port) << 32 | 0x3344_5566 + port, 0x0A00_0001 + port, 0x1234 + port,
                  (0xAABB + port) << 32 | 0x9988_7766 + port, 0xC0A8_0001 + port)
        bench.check((mac, ipv4, udp, peer_mac, peer_ipv4) == wanted,
                    f"port {port} outputs {[hex(value) for value in (mac, ipv4, udp, peer_mac, peer_ipv4)]}")
    bench.progress("port registers: addresses of four ports read back and reach their outputs")

    # CONTROL fields that leave the unit
    await bench.write_register(CONTROL, 0x58)
    await bench.host_cycles(100)
    resets = dut.core_port_reset.value.to_unsigned()
    bench.check(int(dut.txc_shift.value) == 1 and int(dut.phy_reset.value) == 0 and resets == 0x5,
                f"TXC_SHIFT {dut.txc_shift.value} PHY_RESET {dut.phy_reset.value} PORT_RESET 0x{resets:X}")
    words = words_of(await bench.bus.read(REGISTERS + 0x100, 16))
    bench.check(words[0x20 // 4] & 0x1F == 0x03 and
                (await bench.read_register(0x120 + 0x80)) & 0x1F == 0x11,
                "PORT_STATUS of ports 0 and 1 do not follow PORT_RESET 0x5")
    bench.progress("port registers: TXC_SHIFT, PHY_RESET and PORT_RESET reach their outputs")


@cocotb.test()
async def test_queue_lock(dut):
    bench = Bench(dut)
    await bench.start()

    # clamps of a disabled queue
    wild = 0x0F << 24 | 3 << 20 | 31 << 12 | 13 << 8 | 2 << 4
    await bench.write_register(queue_register(7, QUEUE_CONFIG), wild)
    value = await bench.read_register(queue_register(7, QUEUE_CONFIG))
    bench.check(value == 6 << 20 | 20 << 12 | 12 << 8 | 4 << 4, f"clamped QUEUE_CONFIG 0x{value:08X}")
    await bench.write_register(queue_register(7, DRING_BASE), 0xFFFF_FFFF)
    await bench.write_register(queue_register(7, INT_MODERATION), 0xFFFF_FFFF)
    base = await bench.read_register(queue_register(7, DRING_BASE))
    moderation = await bench.read_register(queue_register(7, INT_MODERATION))
    bench.check(base == 0x1FFF_FFC0, f"DRING_BASE 0x{base:08X}, expected bits [28:6]")
    bench.check(moderation == 0x03FF_0FFF, f"INT_MODERATION 0x{moderation:08X}")

    # enable takes the other fields with it
    await bench.enable_queue(2, dring_log2=5, cring_log2=6, buffer_log2=14, stride_log2=8,
                             dring_base=0x0123_4540, cring_base=0x0234_5680)
    config = await bench.read_register(queue_register(2, QUEUE_CONFIG))
    bench.check(config == 1 | 5 << 4 | 6 << 8 | 14 << 12 | 8 << 20,
                f"QUEUE_CONFIG 0x{config:08X} after enable")
    await bench.host_cycles(100)
    enables = dut.core_queue_enable.value.to_unsigned()
    ring_sizes = dut.core_dring_log2.value.to_unsigned()
    bench.check(enables >> 2 & 1, "queue 2 not enabled in core90 within 1 us")
    bench.check(ring_sizes >> 8 & 0xF == 5, "DRING_LOG2 of queue 2 not in core90 within 1 us")

    # locked while enabled, logged only when the value would change
    await bench.write_register(queue_register(2, QUEUE_CONFIG), config)
    await bench.write_register(queue_register(2, DRING_BASE), 0x0123_4540)
    entries = await bench.log_entries()
    bench.check(entries == [], f"writes of unchanged values were logged: {entries}")
    await bench.write_register(queue_register(2, QUEUE_CONFIG), config & ~(0xF << 4) | 7 << 4)
    await bench.write_register(queue_register(2, DRING_BASE), 0x0555_0000)
    await bench.write_register(queue_register(2, CRING_BASE), 0x0666_0000)
    await bench.write_register(queue_register(2, QUEUE_CONFIG), 0)
    words = await bench.read_registers(queue_register(2, QUEUE_CONFIG), 4)
    bench.check(words[0] == config and words[2] == 0x0123_4540 and words[3] == 0x0234_5680,
                f"locked queue registers changed: {[hex(word) for word in words]}")
    await expect_log(bench, [(CONFIG_LOCKED, 2, None, register_detail(queue_register(2, QUEUE_CONFIG))),
                             (CONFIG_LOCKED, 2, None, register_detail(queue_register(2, DRING_BASE))),
                             (CONFIG_LOCKED, 2, None, register_detail(queue_register(2, CRING_BASE)))],
                     "lock")
    bench.progress("queue lock: clamps, enable, lock and its log checked")


# SDRAM data path

@cocotb.test()
async def test_sdram_data(dut):
    bench = Bench(dut)
    await bench.start()
    chooser = random.Random(SEED * 11)

    # single beats on both channels
    for line in range(16):
        address = 0x0010_0000 + 64 * line + 8 * chooser.randint(0, 7)
        await bench.write_sdram(address, [pattern(address, 1)])
    for line in range(16):
        await bench.check_sdram(0x0010_0000 + 64 * line, 8, "single beats")
    bench.progress("sdram data: single beats on 16 lines read back")

    # bursts of every length with random byte enables
    address = 0x0020_0000
    for length in range(1, 33):
        start = address + 8 * chooser.randint(0, 32 - length)
        beats = [chooser.getrandbits(64) for _ in range(length)]
        masks = [chooser.choice((0xFF, 0xFF, 0x00, 0x0F, 0xF0, chooser.getrandbits(8)))
                 for _ in range(length)]
        await bench.write_sdram(start, beats, masks)
        await bench.check_sdram(start, length, f"burst of {length}")
        address += 0x100
    bench.progress("sdram data: bursts of 1 to 32 beats with byte enables read back")

    # a burst that wraps inside its block
    await bench.write_sdram(0x0030_00F0, [0xA0 + index for index in range(4)])
    await bench.check_sdram(0x0030_0000, 2, "wrapped write")
    await bench.check_sdram(0x0030_00F0, 4, "wrapped write")
    await expect_log(bench, [(BUS_WRAP, 0, None, (0x0030_00F0,))], "wrapped SDRAM write")

    # every beat on the write port at the channel and address of the map
    await bench.drain()
    bench.progress(f"sdram data: {len(bench.expected_beats)} beats found on the write port at their mapped "
                   f"channel and address")
    channels = {entry[1] for entry in bench.sdram.accepted}
    bench.check(channels == {0, 1}, f"writes used channels {channels} only")


@cocotb.test()
async def test_read_ahead(dut):
    bench = Bench(dut)
    await bench.start()
    bench.preload(0x0040_0000, 1024, salt=3)
    bench.preload(0x0050_0000, 512, salt=4)

    # a miss, then the same block again as a hit
    await bench.check_sdram(0x0040_0040, 4, "first read")
    first = bench.bus.last_cycles[0]
    bench.check(first > 4, f"first read of a cold block completed beat 0 in cycle {first}")
    await bench.host_cycles(300)
    reads = len(bench.sdram.line_reads)
    await bench.check_sdram(0x0040_0040, 4, "read again")
    bench.check(bench.bus.last_cycles == [4, 5, 6, 7], f"hit took cycles {bench.bus.last_cycles}")
    bench.check(len(bench.sdram.line_reads) == reads or all(line != 0x0040_0040 >> 6
                for _, line in bench.sdram.line_reads[reads:]), "a held line was fetched again")
    bench.progress(f"read-ahead: miss with beat 0 in cycle {first}, hit in cycle 4")

    # the window ahead is fetched, so later blocks hit
    await bench.check_sdram(0x0040_0100, 32, "block 1")
    await bench.host_cycles(400)
    for block in range(2, 8):
        await bench.check_sdram(0x0040_0000 + 0x100 * block, 32, f"block {block}")
        bench.check(bench.bus.last_cycles[0] == 4 and bench.bus.last_cycles[-1] == 35,
                    f"block {block} of a prefetched window took cycles {bench.bus.last_cycles[0]} to "
                    f"{bench.bus.last_cycles[-1]}")
    bench.progress("read-ahead: six prefetched 32-beat blocks hit in cycles 4 to 35")

    # a sequential stream of 8 KB and a second stream alternating with it
    for block in range(8, 40):
        await bench.check_sdram(0x0040_0000 + 0x100 * block, 32, f"stream A block {block}")
        await bench.check_sdram(0x0050_0000 + 0x80 * block, 16, f"stream B block {block}")
    repeats = collections.Counter(line for _, line in bench.sdram.line_reads)
    again = {line << 6: count for line, count in repeats.items() if count > 1}
    bench.check(not again, f"lines fetched twice in sequential streams: {dict(list(again.items())[:4])}")
    bench.progress(f"read-ahead: two alternating streams, {len(bench.sdram.line_reads)} line reads, "
                   f"none repeated, waits {bench.bus.wait_cycles}")


@cocotb.test()
async def test_host_write_invalidates(dut):
    bench = Bench(dut)
    await bench.start()
    bench.preload(0x0060_0000, 256, salt=5)

    # a held line
    await bench.check_sdram(0x0060_0000, 8, "fill")
    await bench.host_cycles(300)
    await bench.check_sdram(0x0060_0000, 8, "held")
    await bench.write_sdram(0x0060_0008, [0x1111_2222_3333_4444])
    await bench.check_sdram(0x0060_0000, 8, "held line after a host write")
    bench.progress("host write: a held line returns the new data")

    # a fill in flight, held in the SDRAM model while the write passes
    bench.preload(0x0061_0000, 256, salt=6)
    target = await fill_in_flight(bench, 0x0061_0000)
    await bench.write_sdram(target, [0xFEED_0000 + index for index in range(8)])
    await bench.drain()
    bench.sdram.hold_reads = False
    await bench.check_sdram(target, 8, "line whose fill was in flight during a host write")
    await bench.host_cycles(100)
    await bench.check_sdram(target, 8, "same line later")
    bench.progress("host write: a fill in flight during the write is never returned")

    # a write straight after a read of the same line, and a read straight after
    for index in range(8):
        address = 0x0062_0000 + 0x40 * index
        await bench.check_sdram(address, 1, "before")
        await bench.write_sdram(address, [index + 0x77])
        await bench.check_sdram(address, 1, "read after write")


async def fill_in_flight(bench, start):
    # Read one beat to start a stream, then hold the SDRAM answers and take a line fetched ahead.
    await bench.check_sdram(start, 1, "start of a stream")
    bench.sdram.hold_reads = True
    for _ in range(100):
        waiting = [line for line in bench.sdram.lines_in_flight() if line != start & ~63]
        if waiting:
            return waiting[0]
        await bench.host_cycles(5)
    bench.fail(f"the read-ahead fetched no line ahead of 0x{start:08X}")


async def wait_invalidations(bench, count, limit=2000):
    for _ in range(limit // 10):
        if len(bench.sdram.invalidations_accepted) >= count:
            return
        await bench.host_cycles(10)
    bench.fail(f"only {len(bench.sdram.invalidations_accepted)} of {count} invalidations accepted")


async def post_record(bench, address, salt):
    record = [pattern(address, salt) | 1, pattern(address + 8, salt)]
    bench.sdram.other_write(address, record, record=True)
    bench.image[address] = record[0]
    bench.image[address + 8] = record[1]
    for _ in range(200):
        data = await bench.bus.read(address, 2)
        if data == record:
            return
        await bench.host_cycles(5)
    bench.fail(f"record at 0x{address:08X} never became visible")


@cocotb.test()
async def test_mover_invalidates(dut):
    bench = Bench(dut)
    await bench.start()
    bench.preload(0x0070_0000, 512, salt=7)

    # a held line, rewritten by the mover
    await bench.check_sdram(0x0070_0000, 8, "fill")
    await bench.host_cycles(300)
    payload = [0x5A5A_0000 + index for index in range(8)]
    bench.sdram.other_write(0x0070_0000, payload)
    for index, value in enumerate(payload):
        bench.image[0x0070_0000 + 8 * index] = value
    bench.sdram.invalidate(0x0070_0000 >> 6)
    await wait_invalidations(bench, 1)
    await post_record(bench, 0x0070_0400, 1)
    await bench.check_sdram(0x0070_0000, 8, "held line after the mover's write and its record")
    bench.progress("mover: a held line returns the payload once its record is seen")

    # a fill in flight when the payload is written
    target = await fill_in_flight(bench, 0x0070_0800)
    payload = [0x6B6B_0000 + index for index in range(8)]
    bench.sdram.other_write(target, payload)
    for index, value in enumerate(payload):
        bench.image[target + 8 * index] = value
    bench.sdram.invalidate(target >> 6)
    await bench.host_cycles(60)
    bench.sdram.hold_reads = False
    await wait_invalidations(bench, 2)
    await post_record(bench, 0x0070_0A00, 2)
    await bench.check_sdram(target, 8, "line whose fill was in flight during the mover's write")
    bench.progress("mover: a stale fill is never returned after the record")

    # fills queued behind stalled reads, then one invalidation of every line
    await bench.check_sdram(0x0070_0C00, 1, "start of a stream")
    bench.sdram.stall_reads_until = bench.sdram.cycle + 300
    for block in range(0x0070_0C40, 0x0070_0E00, 0x40):
        value = [pattern(block, 9)]
        bench.sdram.other_write(block, value)
        bench.image[block] = value[0]
    bench.sdram.invalidate(every=True)
    await wait_invalidations(bench, 3)
    await post_record(bench, 0x0070_0F00, 3)
    for block in range(0x0070_0C40, 0x0070_0E00, 0x40):
        await bench.check_sdram(block, 1, "after an invalidation of every line")
    bench.progress("mover: an invalidation of every line drops queued fills")


async def read_after_handshake(bench, count, address, cycles=24):
    # Wait for the next handshake, then place the address phase of a line read on the first host100
    # edge at least this many host100 cycles after it.
    sdram = bench.sdram
    for _ in range(3000):
        if len(sdram.invalidations_accepted) > count:
            break
        await RisingEdge(bench.dut.host_clock)
    else:
        bench.fail(f"invalidation {count + 1} not accepted within 3,000 host100 cycles")
    earliest = sdram.invalidation_times[count] + cycles * HOST_PERIOD
    while get_sim_time("ps") + HOST_PERIOD < earliest:
        await RisingEdge(bench.dut.host_clock)
    await bench.bus.idle(0)
    start = get_sim_time("ps")
    bench.check(earliest <= start < earliest + HOST_PERIOD,
                f"address phase placed at {start} ps, wanted the first edge from {earliest} ps")
    data = await bench.bus.read(address, 8)
    return data, (start - sdram.invalidation_times[count]) / HOST_PERIOD


@cocotb.test()
async def test_invalidation_ordering(dut):
    bench = Bench(dut)
    await bench.start()
    sdram = bench.sdram
    choices = random.Random(SEED * 7 + 5)
    cases = [(False, 0), (False, 1), (True, 1), (True, 0), (False, choices.randint(0, 1)),
             (True, choices.randint(0, 1))]

    for index, (every, channel) in enumerate(cases):
        block = 0x00A0_0000 + 0x1_0000 * index
        bench.preload(block, 512, salt=20 + index)
        line = next(block + 0x40 * offset for offset in range(4) if channel_of(block + 0x40 * offset) == channel)
        hold = choices.randint(150, 260)
        sdram.read_latency = (hold, hold)
        kind = "every line" if every else "one line"

        # fill the line and let the read-ahead fetch ahead of it
        await bench.check_sdram(block, 32, f"case {index}: block")
        await bench.check_sdram(line, 8, f"case {index}: held line")
        bench.check(bench.bus.last_cycles[0] == 4,
                    f"case {index}: line 0x{line:08X} is not held, beat 0 came in cycle "
                    f"{bench.bus.last_cycles[0]}")

        # the mover rewrites the line while both channels have a fill in flight
        payload = [pattern(line, 90 + index) ^ beat for beat in range(8)]
        sdram.other_write(line, payload)
        for beat, value in enumerate(payload):
            bench.image[line + 8 * beat] = value
        while sdram.pending_others:
            await RisingEdge(dut.sys_clock)
        busy = [bool(sdram.read_queue[0]), bool(sdram.read_queue[1])]
        bench.check(all(busy), f"case {index}: line reads in flight on channels A, B: {busy}, "
                    f"the case needs both")
        count = len(sdram.invalidations_accepted)
        sdram.invalidate(line >> 6, every=every)
        raised = sdram.cycle

        # a read 24 host100 cycles after the handshake sees the payload
        data, distance = await read_after_handshake(bench, count, line)
        waited = sdram.invalidations_accepted[count][0] - raised
        for beat, value in enumerate(data):
            bench.check(value == payload[beat],
                        f"case {index}: invalidation of {kind}, read {distance:.1f} host100 cycles after "
                        f"the handshake returned 0x{value:016X} at 0x{line + 8 * beat:08X}, expected "
                        f"the payload 0x{payload[beat]:016X}")
        bench.progress(f"invalidation ordering: {kind} on channel {'AB'[channel]}, SDRAM hold {hold} "
                       f"cycles, accepted {waited} sys125 cycles after it was raised, read "
                       f"{distance:.1f} host100 cycles later returned the payload")
        sdram.read_latency = (8, 30)
        await bench.host_cycles(600)
    bench.progress(f"invalidation ordering: at most {sdram.most_in_flight[0]} line reads in flight on channel A "
                   f"and {sdram.most_in_flight[1]} on channel B as the SDRAM port saw them")


# Doorbells and commands

@cocotb.test()
async def test_doorbell_ordering(dut):
    bench = Bench(dut)
    await bench.start()
    bench.sdram.commit_delay = (250, 400)
    dring, _ = await bench.enable_queue(3)
    late = []

    def check(doorbell):
        cycle, queue, producer = doorbell
        now = get_sim_time("ns")
        for beat in bench.expected_beats:
            entry = bench.accepted_transfer(beat)
            if entry is None or entry[5] is None:
                late.append(f"doorbell {producer} of queue {queue} before the write of "
                            f"0x{beat[0]:08X} was taken")
                continue
            channel, number = entry[5]
            times = bench.sdram.commit_times[channel]
            if number >= len(times) or times[number] > now - 8:
                late.append(f"doorbell {producer} of queue {queue} at {now:.0f} ns before transfer {number} "
                            f"of channel {channel} (0x{beat[0]:08X}) was committed")

    bench.core.doorbell_check = check

    # descriptors on both channels, then the doorbell at once
    descriptors = [0x0100_0000 + 0x1_0000 * index for index in range(16)]
    await bench.write_sdram(dring, descriptors[:8])
    await bench.write_sdram(dring + 64, descriptors[8:])
    await bench.write_register(queue_register(3, DRING_PRODUCER), 16)
    for _ in range(200):
        if bench.core.doorbells:
            break
        await bench.host_cycles(10)
    bench.check(not late, late[0] if late else "")
    bench.check([doorbell[1:] for doorbell in bench.core.doorbells] == [(3, 16)],
                f"doorbells {bench.core.doorbells}, expected queue 3 producer 16")
    bench.progress("doorbell: reached core90 only after every earlier write was committed")

    # more than 2^n posted, a disabled queue
    await bench.write_register(queue_register(3, DRING_PRODUCER), 17)
    await bench.write_register(queue_register(5, DRING_PRODUCER), 4)
    dut.dring_consumer.value = 1 << 48
    await bench.host_cycles(200)
    await bench.write_sdram(dring, [0x0200_0000])
    await bench.write_register(queue_register(3, DRING_PRODUCER), 17)
    for _ in range(200):
        if len(bench.core.doorbells) > 1:
            break
        await bench.host_cycles(10)
    bench.check(not late, late[0] if late else "")
    bench.check([doorbell[1:] for doorbell in bench.core.doorbells] == [(3, 16), (3, 17)],
                f"doorbells {bench.core.doorbells}, expected 17 only after DRING_CONSUMER moved")
    await expect_log(bench, [(DOORBELL, 3, None, (17,)), (DOORBELL, 5, None, (4,))], "refused doorbells")
    producer = await bench.read_register(queue_register(3, DRING_PRODUCER))
    bench.check(producer == 17, f"DRING_PRODUCER reads {producer}")
    bench.progress("doorbell: limit of 2^n and a disabled queue checked")

    # enable, bases and a doorbell in one burst, with the new ring size
    config = 1 | 5 << 4 | 4 << 8 | 16 << 12 | 6 << 20
    await bench.bus.write(REGISTERS + queue_register(6, QUEUE_CONFIG),
                          [config, 0x0930_0000 << 32 | 0x0830_0000, 20], [0x0F, 0xFF, 0x0F])
    for _ in range(200):
        if len(bench.core.doorbells) > 2:
            break
        await bench.host_cycles(10)
    bench.check([doorbell[1:] for doorbell in bench.core.doorbells][2:] == [(6, 20)],
                f"doorbells {bench.core.doorbells}, expected queue 6 producer 20 from the same burst")
    bench.progress(f"doorbell: enable and doorbell in one burst checked, waits {bench.bus.wait_cycles}")


@cocotb.test()
async def test_commands(dut):
    bench = Bench(dut)
    await bench.start()

    # OPEN of a disabled queue is refused at once
    status = await bench.command(OPEN, 0x123, queue=1)
    bench.check(status >> 1 & 3 == REFUSED and not bench.core.commands,
                f"OPEN to a disabled queue: 0x{status:08X}")
    value = await bench.read_register(INT_STATUS)
    bench.check(value & INT_CMD_DONE, f"INT_STATUS 0x{value:08X} lacks CMD_DONE")
    await bench.write_register(INT_STATUS, INT_CMD_DONE)

    # OPEN, READ, CLOSE and FORCE_CLOSE through the lanes
    await bench.enable_queue(1)
    bench.core.answers[(CLOSE, 0x456)] = RETRY
    for opcode, connection, queue, result in ((OPEN, 0x123, 1, DONE), (READ, 0x456, 0, DONE),
                                               (CLOSE, 0x456, 0, RETRY), (FORCE_CLOSE, 0xFFF, 0, DONE)):
        status = await bench.command(opcode, connection, queue)
        bench.check(status == result << 1 | opcode << 4 | queue << 8 | connection << 16,
                    f"CMD_STATUS 0x{status:08X} after opcode {opcode} for connection 0x{connection:03X}")
        _, lane, seen_opcode, seen_connection, seen_queue = bench.core.commands[-1]
        bench.check((lane, seen_opcode, seen_connection) == (connection & 1, opcode, connection)
                    and (opcode != OPEN or seen_queue == queue),
                    f"command on the lane port {bench.core.commands[-1]}")
        if opcode == READ:
            words = await bench.read_registers(CMD_CONTEXT0, 6)
            context = sum(word << 32 * index for index, word in enumerate(words))
            bench.check(context == bench.core.context_of(connection),
                        "CMD_CONTEXT does not hold the READ context")
    bench.check(len(bench.core.commands) == 4, f"{len(bench.core.commands)} commands reached the lanes")
    bench.progress("commands: OPEN, READ, CLOSE with RETRY and FORCE_CLOSE checked")

    # a command while BUSY is dropped and logged
    bench.core.hold_commands = True
    await bench.command(OPEN, 0x010, queue=1, wait=False)
    await bench.host_cycles(20)
    status = await bench.read_register(CMD_STATUS)
    bench.check(status & 1, f"CMD_STATUS 0x{status:08X} not BUSY while the lane holds the command")
    await bench.command(CLOSE, 0x011, wait=False)
    bench.core.hold_commands = False
    for _ in range(100):
        status = await bench.read_register(CMD_STATUS)
        if not status & 1:
            break
        await bench.host_cycles(5)
    bench.check(status == DONE << 1 | OPEN << 4 | 1 << 8 | 0x010 << 16,
                f"CMD_STATUS 0x{status:08X} after the overrun")
    bench.check(len(bench.core.commands) == 5, f"{len(bench.core.commands)} commands reached the lanes")
    await expect_log(bench, [(CMD_OVERRUN, 0, None, (CLOSE << 4 | 0x011 << 16,))], "overrun")
    bench.progress("commands: overrun dropped and logged")


# Statistics and interrupts

@cocotb.test()
async def test_statistics(dut):
    bench = Bench(dut)
    await bench.start()
    await bench.wait_stats_ready()
    await bench.enable_queue(2)
    await bench.enable_queue(3)
    for connection, queue in ((10, 2), (11, 3), (12, 2)):
        status = await bench.command(OPEN, connection, queue)
        bench.check(status >> 1 & 3 == DONE, f"OPEN of connection {connection}: 0x{status:08X}")

    # every event code from both lanes
    for code in list(range(13)) + [0, 0, 0, 0]:
        bench.core.events.append(("stat", 0, 10, code))
        bench.core.events.append(("stat", 1, 11, code))
    bench.core.events.append(("corrected", 1, 11, 0))
    bench.core.events.append(("uncorrected", 0, 10, 0))
    for connection in (10, 11):
        await bench.counters_within(connection, (6, 9), "every event code")
    for queue in (2, 3):
        naks = await bench.read_registers(queue_register(queue, NO_BUFFER_NAKS), 2)
        bench.check(naks == [1, 1], f"queue {queue} NO_BUFFER_NAKS and RING_FULL_NAKS {naks}")
    corrected, uncorrected = await bench.read_registers(ECC_CORRECTED, 2)
    bench.check((corrected, uncorrected) == (1, 1), f"ECC counters {corrected} {uncorrected}")
    await expect_log(bench, [(ECC_CORRECTED_CODE, 1, 11, None), (ECC_UNCORRECTED_CODE, 0, 10, None)], "ECC")
    bench.progress("statistics: every event code, NAK counters per queue and ECC counters checked")

    # a load at the full lane rate against stat_space
    for index in range(300):
        bench.core.events.append(("stat", 0, 12, 0 if index % 3 else 4))
        bench.core.events.append(("stat", 1, 11, 1))
    latency = await bench.counters_within(12, (200, 100), "full-rate load")
    await bench.counters_within(11, (6, 9 + 300), "full-rate load")
    bench.progress(f"statistics: 600 events at the full lane rate counted, the last one {latency:.0f} ns "
                   f"after it left the lane")

    # reads while one connection changes keep its two counters together
    previous = (200, 100)
    for index in range(200):
        bench.core.events.append(("stat", 0, 12, 0 if index % 2 == 0 else 1))
    seen = set()
    for _ in range(60):
        value = (await bench.bus.read(REGISTERS + 0x8000 + 8 * 12, 1))[0]
        accepted, dropped = value & 0xFFFF_FFFF, value >> 32
        bench.check(accepted - 200 in (dropped - 100, dropped - 100 + 1) and accepted >= previous[0]
                    and dropped >= previous[1], f"statistics beat mixes two updates: {accepted} {dropped}")
        previous = (accepted, dropped)
        seen.add(previous)
        if not bench.core.events:
            break
    bench.progress(f"statistics: {len(seen)} distinct consistent counter pairs read during updates")


@cocotb.test()
async def test_statistics_open_early(dut):
    bench = Bench(dut)
    await bench.start()

    # open connections while the window is still being cleared
    bench.check(not await bench.read_register(STATUS) & STATS_READY_BIT,
                "STATS_READY already 1 when DATAPATH_READY rose, so no OPEN can meet the clear")
    await bench.enable_queue(5)
    await bench.enable_queue(6)
    early = ((0x101, 5), (0x202, 5), (0x303, 6), (0x404, 6))
    for connection, queue in early:
        status = await bench.command(OPEN, connection, queue)
        bench.check(status >> 1 & 3 == DONE, f"OPEN of connection 0x{connection:03X}: 0x{status:08X}")
    bench.check(not await bench.read_register(STATUS) & STATS_READY_BIT,
                "STATS_READY rose before the last OPEN ended")
    bench.progress(f"statistics: {len(early)} connections opened while STATS_READY was 0")
    await bench.wait_stats_ready()

    # open one more while the engine counts a stream of events
    for _ in range(200):
        bench.core.events.append(("stat", 0, 0x202, 0))
    await bench.host_cycles(50)
    status = await bench.command(OPEN, 0x505, 6)
    bench.check(status >> 1 & 3 == DONE, f"OPEN of connection 0x505: 0x{status:08X}")
    bench.check(bench.core.events, "the event stream ended before the OPEN")
    await bench.counters_within(0x202, (200, 0), "event stream")

    # one NAK per connection, counted on the queue of its OPEN
    for connection, queue in early + ((0x505, 6),):
        bench.core.events.append(("stat", connection & 1, connection, 7 if queue == 5 else 6))
    for connection, _ in early + ((0x505, 6),):
        await bench.counters_within(connection, (200 if connection == 0x202 else 0, 1), "NAK")
    wanted = {0: [0, 0], 5: [0, 2], 6: [3, 0]}
    for queue, counts in wanted.items():
        naks = await bench.read_registers(queue_register(queue, NO_BUFFER_NAKS), 2)
        bench.check(naks == counts, f"queue {queue} NO_BUFFER_NAKS and RING_FULL_NAKS {naks}, expected {counts}")
    bench.progress("statistics: NAKs of connections opened during the clear and during events "
                   "counted on their own queues")


@cocotb.test()
async def test_interrupt(dut):
    bench = Bench(dut)
    await bench.start()
    await bench.write_register(INT_STATUS, 0xFFFF_FFFF)
    bench.check(dut.host_int_n.value.is_resolvable is False or str(dut.host_int_n.value) == "z",
                "INT_N driven with nothing enabled")

    async def int_n_within(level, label):
        for cycle in range(4):
            if str(dut.host_int_n.value).upper() == level:
                return cycle
            await RisingEdge(dut.host_clock)
        bench.fail(f"INT_N not {level} within 3 cycles of {label}")

    # an error log event raises it once enabled, W1C releases it
    await bench.bus.read(0x3000_0000, 1)
    await bench.host_cycles(5)
    bench.check(str(dut.host_int_n.value).upper() == "Z", "INT_N low while INT_ENABLE is 0")
    await bench.write_register(INT_ENABLE, INT_ERRLOG)
    await int_n_within("0", "the INT_ENABLE write")
    await bench.write_register(INT_STATUS, INT_ERRLOG)
    await int_n_within("Z", "the W1C write")
    bench.progress("interrupt: ERRLOG raises INT_N and W1C releases it within 3 cycles")

    # a PHY interrupt is a level
    await bench.write_register(INT_ENABLE, 0xF << 20 | 0xFFFF | 0xF << 16)
    dut.phy_int_n.value = 0b1011
    await bench.host_cycles(10)
    value = await bench.read_register(INT_STATUS)
    bench.check(value >> 20 & 0xF == 0b0100, f"INT_STATUS 0x{value:08X} for phy_int_n[2] low")
    await bench.write_register(INT_STATUS, 1 << 22)
    value = await bench.read_register(INT_STATUS)
    bench.check(value >> 22 & 1, "PHY_INT cleared while the pin stays low")
    bench.check(str(dut.host_int_n.value).upper() == "0", "INT_N not low for PHY_INT")
    dut.phy_int_n.value = 0xF
    await bench.host_cycles(10)
    await bench.write_register(INT_STATUS, 1 << 22)
    value = await bench.read_register(INT_STATUS)
    bench.check(not value >> 22 & 1, f"INT_STATUS 0x{value:08X} keeps PHY_INT after the pin rose")

    # a queue moderation toggle and a lost receive clock
    dut.interrupt_toggle.value = 1 << 5
    await bench.write_register(CONTROL, 0x04)
    dut.clock_present.value = 0b1101
    await bench.host_cycles(40)
    value = await bench.read_register(INT_STATUS)
    control = await bench.read_register(CONTROL)
    bench.check(value & 0xFFFF == 1 << 5, f"INT_STATUS 0x{value:08X} after the toggle of queue 5")
    bench.check(value >> 16 & 0xF == 0b0010, f"INT_STATUS 0x{value:08X} after receive clock 1 was lost")
    bench.check(control >> 4 & 0xF == 0b0010, f"CONTROL 0x{control:08X}, PORT_RESET[1] not set by the loss")
    await expect_log(bench, [(RX_CLOCK_LOST_CODE, 1, None, None)], "receive clock lost")
    bench.check(str(dut.host_int_n.value).upper() == "0", "INT_N not low with queue 5 pending")
    await bench.write_register(INT_STATUS, 0xFFFF_FFFF)
    await int_n_within("Z", "clearing every cause")
    bench.progress("interrupt: PHY level, queue toggle and receive clock loss checked")


# Bus timing and resets

@cocotb.test()
async def test_wait_limits(dut):
    bench = Bench(dut)
    await bench.start()
    bench.preload(0x0080_0000, 2048, salt=8)

    async def write_runs():
        # strict write priority holds both ports off for 3.3 us at a time
        for _ in range(6):
            bench.sdram.stall_writes_until = bench.sdram.cycle + 412
            bench.sdram.stall_reads_until = bench.sdram.cycle + 412
            await Timer(5, unit="us")

    runs = cocotb.start_soon(write_runs())
    chooser = random.Random(SEED * 13)
    for index in range(24):
        if index % 2:
            await bench.check_sdram(0x0080_0000 + 0x400 * index, 32, "read during write runs")
        else:
            # every fourth pair of bursts meets a write run of its own and fills the posting queue
            if index % 4 == 0:
                bench.sdram.stall_writes_until = bench.sdram.cycle + 412
            address = 0x0090_0000 + 0x100 * index
            await bench.write_sdram(address, [chooser.getrandbits(64) for _ in range(32)])
            await bench.write_sdram(address + 0x80_0000, [chooser.getrandbits(64) for _ in range(32)])
    await runs
    for index in range(0, 24, 2):
        await bench.check_sdram(0x0090_0000 + 0x100 * index, 32, "written during write runs")
        await bench.check_sdram(0x0110_0000 + 0x100 * index, 32, "written during write runs")
    writes = bench.bus.wait_cycles.kinds.get("sdram_write", {})
    bench.check(writes.get("longest", 0) > 0, "no write beat waited, so the posting queue never filled")
    bench.progress(f"wait limits: {bench.bus.wait_cycles}")


@cocotb.test()
async def test_host_interface_reset(dut):
    bench = Bench(dut)
    await bench.start()
    bench.preload(0x00A0_0000, 64, salt=10)
    await bench.write_register(SCRATCH, 0x5EED_0001)

    # writes posted before the reset take effect
    await bench.write_sdram(0x00A1_0000, [0xC0 + index for index in range(16)])
    await bench.write_register(CONTROL, 0xF4 | 2)
    await bench.bus.ignored_access(REGISTERS + ID, cycles=12)
    await bench.bus.idle(8)
    scratch = await bench.read_register(SCRATCH)
    bench.check(scratch == 0x5EED_0001, f"SCRATCH 0x{scratch:08X} after the host interface reset")
    value = await bench.read_register(INT_STATUS)
    bench.check(value & INT_HOST_IF_RESET, f"INT_STATUS 0x{value:08X} lacks HOST_IF_RESET")
    await bench.check_sdram(0x00A1_0000, 16, "write posted before the reset")
    bench.progress("host interface reset: ignored during the reset, registers and posted writes kept")

    # a PLL loss in the middle of a read miss
    await bench.write_register(INT_STATUS, INT_HOST_IF_RESET)
    bench.sdram.hold_reads = True
    read = cocotb.start_soon(bench.bus.read(0x00A0_0000, 4, expect_beats=0, abandon_cycles=60))
    await bench.host_cycles(20)
    dut.interface_reset.value = 1
    await bench.host_cycles(20)
    dut.interface_reset.value = 0
    await read
    bench.sdram.hold_reads = False
    await bench.host_cycles(100)
    await bench.check_sdram(0x00A0_0000, 8, "read after an abandoned read")
    await bench.check_sdram(0x00A0_0100, 32, "next block")
    value = await bench.read_register(INT_STATUS)
    bench.check(value & INT_HOST_IF_RESET, f"INT_STATUS 0x{value:08X} lacks HOST_IF_RESET after the PLL loss")
    bench.progress("host interface reset: a read abandoned by a PLL loss, later reads correct")


@cocotb.test()
async def test_host_reset_first_cycle(dut):
    bench = Bench(dut)
    await bench.start()

    # The reset covers the 16 cycles after the beat, so cycle k+17 may start an access.
    await bench.write_register(CONTROL, 0xF4 | 2)
    await bench.bus.ignored_access(REGISTERS + ID, cycles=12)
    await bench.bus.idle(2)
    value = await bench.read_register(ID)
    bench.check(value == 0x414C_4452, f"ID 0x{value:08X} in the first cycle after the reset")
    bench.progress("host interface reset: an access in the first cycle after the reset is served")


@cocotb.test()
async def test_host_reset_in_burst(dut):
    bench = Bench(dut)
    await bench.start()

    # Later beats of the burst that writes HOST_IF_RESET are abandoned.
    await bench.write_register(SCRATCH, 0x77)
    await bench.bus.write(REGISTERS + CONTROL, [0xF4 | 2, 0], [0x0F, 0x0F], expect_beats=1)
    await bench.bus.idle(20)
    value = await bench.read_register(SCRATCH)
    bench.check(value == 0x77, f"SCRATCH 0x{value:08X}")
    bench.progress("host interface reset: the beat after the reset beat was abandoned")


@cocotb.test()
async def test_datapath_reset(dut):
    bench = Bench(dut)
    await bench.start()
    bench.preload(0x00B0_0000, 64, salt=11)
    await bench.check_sdram(0x00B0_0100, 4, "before the reset")
    await bench.enable_queue(4)
    await bench.write_register(TICK_DIV, 2222)
    await bench.write_register(queue_register(4, DRING_PRODUCER), 3)
    await bench.write_register(queue_register(4, CRING_CONSUMER), 0)

    # a command running, writes stuck in the posting queue
    bench.core.hold_commands = True
    await bench.command(OPEN, 0x020, queue=4, wait=False)
    bench.sdram.stall_writes_until = 10 ** 9
    stuck = [0xDEAD_0000_0000_0000 | index for index in range(8)]
    await bench.bus.write(0x00B1_0000, stuck)
    accepted_before = len(bench.sdram.accepted)

    # the reset by register
    await bench.write_register(CONTROL, 0xF4 | 1)
    await bench.host_cycles(50)
    status = await bench.read_register(STATUS)
    bench.check(not status & DATAPATH_READY_BIT and status & 1 << 3, f"STATUS 0x{status:08X} in the reset")
    command = await bench.read_register(CMD_STATUS)
    bench.check(command & 7 == NOT_READY << 1, f"CMD_STATUS 0x{command:08X}, expected NOT_READY")
    words = await bench.read_registers(queue_register(4, QUEUE_CONFIG), 8)
    bench.check(words[0] == 0x0061_0440 and words[4] == 0 and words[6] == 0,
                f"queue 4 in the reset: {[hex(word) for word in words]}")
    tick = await bench.read_register(TICK_DIV)
    bench.check(tick == 2222, f"TICK_DIV {tick} lost in the reset")
    bench.progress("data-path reset: NOT_READY, queue disabled, indexes cleared, settings kept")

    # nothing is accepted while the data path is down
    await bench.write_register(queue_register(4, QUEUE_CONFIG), 0x0061_0441)
    status = await bench.command(READ, 0x021)
    bench.check(status >> 1 & 3 == NOT_READY, f"CMD_STATUS 0x{status:08X} for a command in the reset")
    await bench.write_register(queue_register(4, DRING_PRODUCER), 1)
    config = await bench.read_register(queue_register(4, QUEUE_CONFIG))
    bench.check(not config & 1, f"QUEUE_CONFIG 0x{config:08X} enabled in the reset")
    await expect_log(bench, [(DOORBELL, 4, None, (1,))], "doorbell in the reset")
    bench.core.hold_commands = False
    bench.sdram.stall_writes_until = 0

    # an SDRAM read waits through the release of a reset held by the supervisor
    bench.datapath_held = True
    await bench.write_register(CONTROL, 0xF4)
    read = cocotb.start_soon(bench.bus.read(0x00B0_0000, 4))
    await bench.host_cycles(300)
    bench.check(not read.done(), "an SDRAM read completed while the data path was in reset")
    bench.datapath_held = False
    await bench.release_datapath()
    await read
    bench.progress("data-path reset: an SDRAM read was held until DATAPATH_READY and then served")

    # no write issued before the reset reaches the SDRAM after it
    late = [entry for entry in bench.sdram.accepted[accepted_before:] if entry[3] in stuck]
    bench.check(not late, f"{len(late)} writes from before the reset reached the write port after it")
    # SDRAM contents are undefined after the reset, so only new data are compared.
    await bench.write_sdram(0x00B2_0000, [1, 2, 3])
    await bench.check_sdram(0x00B2_0000, 3, "first write after the reset")
    await bench.write_sdram(0x00B0_0000, [4, 5, 6, 7])
    await bench.check_sdram(0x00B0_0000, 4, "write to the held line after the reset")
    await bench.enable_queue(4)
    seen = len(bench.core.doorbells)
    await bench.write_register(queue_register(4, DRING_PRODUCER), 2)
    for _ in range(100):
        if len(bench.core.doorbells) > seen:
            break
        await bench.host_cycles(10)
    bench.check([doorbell[1:] for doorbell in bench.core.doorbells][-1:] == [(4, 2)],
                f"doorbells after the reset {bench.core.doorbells}")
    bench.progress("data-path reset: old writes dropped, queue and doorbell work again")


@cocotb.test()
async def test_command_after_device_reset(dut):
    bench = Bench(dut)
    await bench.start()
    problems = []

    def context_name(value, old, new):
        if value == bench.core.context_of(new):
            return f"holds the context of the new READ of 0x{new:03X}"
        if value == bench.core.context_of(old):
            return f"holds the context of the READ of 0x{old:03X} before the reset"
        return f"reads 0x{value:048X}"

    # Four counts of commands before the reset, so that one of them leaves the result with the
    # sequence number that the first command after the reset gets.
    for count in range(1, 5):
        label = f"{count} command{'s' if count > 1 else ''} before the reset"
        old = 0x0A0 + count
        new = 0x150 + count

        # commands answered by the lane, the last a READ answered RETRY
        for index in range(count - 1):
            await bench.command(CLOSE, 0x0B0 + index)
        bench.core.answers[(READ, old)] = RETRY
        status = await bench.command(READ, old)
        await bench.commands_answered(count)
        bench.core.commands.clear()
        if status != RETRY << 1 | READ << 4 | old << 16:
            problems.append(f"{label}: the READ of 0x{old:03X} ended with CMD_STATUS 0x{status:08X}")

        # reset values
        await bench.device_reset()
        status = await bench.read_register(CMD_STATUS)
        context = await bench.read_context()
        if status or context:
            problems.append(f"{label}: after the device reset CMD_STATUS reads 0x{status:08X} and "
                            f"CMD_CONTEXT {context_name(context, old, new)}, both must read 0")

        # the first command after the reset, held by the lane
        bench.core.hold_commands = True
        await bench.command(READ, new, wait=False)
        fell = None
        for cycle in range(0, 200, 20):
            status = await bench.read_register(CMD_STATUS)
            if not status & 1:
                fell = cycle
                break
            await bench.host_cycles(20)
        if fell is not None:
            context = await bench.read_context()
            problems.append(f"{label}: BUSY fell within {fell + 20} cycles with the lane holding the READ of "
                            f"0x{new:03X}, CMD_STATUS reads 0x{status:08X} and CMD_CONTEXT "
                            f"{context_name(context, old, new)}")

        # its own answer
        bench.core.hold_commands = False
        await bench.commands_answered(1)
        await bench.host_cycles(50)
        status = await bench.read_register(CMD_STATUS)
        context = await bench.read_context()
        wanted = DONE << 1 | READ << 4 | new << 16
        if status != wanted or context != bench.core.context_of(new):
            problems.append(f"{label}: once the lane answered the first command, CMD_STATUS reads "
                            f"0x{status:08X} and CMD_CONTEXT {context_name(context, old, new)}, expected "
                            f"0x{wanted:08X} and the context of 0x{new:03X}")
        bench.core.commands.clear()
        bench.progress(f"command after a device reset: {label}, "
                       f"{'BUSY held' if fell is None else 'BUSY fell'} with the lane holding the READ, "
                       f"then CMD_STATUS 0x{status:08X}")

    for line in problems:
        bench.log.warning(line)
    bench.check(not problems, "; ".join(problems))


@cocotb.test()
async def test_shared_lad(dut):
    bench = Bench(dut)
    await bench.start(shared=True)
    value = await bench.read_register(ID)
    bench.check(value == 0x414C_4452, f"ID 0x{value:08X} on the shared LAD net")
    await bench.write_sdram(0x00C0_0000, [0x1234, 0x5678, 0x9ABC], [0xFF, 0x0F, 0xFF])
    await bench.check_sdram(0x00C0_0000, 3, "shared LAD net")
    await bench.write_register(SCRATCH, 0x4242)
    value = await bench.read_register(SCRATCH)
    bench.check(value == 0x4242, f"SCRATCH 0x{value:08X} on the shared LAD net")
    bench.progress("shared LAD: register and SDRAM accesses on one resolved net")


# Bus model checks on a faulty pin

async def bus_error(bench, action, words, fault=0, ready_low=False):
    bench.bus.report_level = logging.INFO
    bench.bus.raise_in_background = False
    await bench.host_cycles(10)
    bench.dut.pin_fault.value = fault
    bench.dut.force_ready_low.value = int(ready_low)
    try:
        await action
    except HostBusError as error:
        text = str(error)
    else:
        await bench.host_cycles(4)
        text = bench.bus.errors[0] if bench.bus.errors else ""
    bench.check(words in text, f"the bus model did not report '{words}', it said '{text}'")
    bench.progress(f"bus model caught: {text}")


@cocotb.test()
async def test_model_late_release(dut):
    bench = Bench(dut)
    await bench.start()
    await bus_error(bench, bench.read_register(ID), "two cycles after the last beat", fault=1)


@cocotb.test()
async def test_model_early_beat(dut):
    bench = Bench(dut)
    await bench.start()
    await bus_error(bench, bench.bus.write(0x2000, [5]), "beat completed early in cycle 1", fault=2)


@cocotb.test()
async def test_model_turnaround(dut):
    bench = Bench(dut)
    await bench.start()
    await bus_error(bench, bench.read_register(ID), "LAD driven by the device in cycle 1", fault=3)


@cocotb.test()
async def test_model_turnaround_shared(dut):
    bench = Bench(dut)
    await bench.start(shared=True)
    await bus_error(bench, bench.bus.read(0x3000, 2), "in cycle 1", fault=3)


@cocotb.test()
async def test_model_unknown_data(dut):
    bench = Bench(dut)
    await bench.start()
    await bus_error(bench, bench.read_register(ID), "LAD not driven with known data", fault=4)


@cocotb.test()
async def test_model_register_latency(dut):
    bench = Bench(dut)
    await bench.start()
    await bus_error(bench, bench.read_register(VERSION), "a register beat completes in cycle 3",
                    fault=5)


@cocotb.test()
async def test_model_ready_while_idle(dut):
    bench = Bench(dut)
    await bench.start()
    await bus_error(bench, bench.host_cycles(3), "while the device is not selected", ready_low=True)


@cocotb.test()
async def test_model_wait_limit(dut):
    bench = Bench(dut)
    await bench.start()
    bench.sdram.stall_reads_until = bench.sdram.cycle + 2000
    await bus_error(bench, bench.bus.read(0x4000, 1), "more than 1000 cycles")


@cocotb.test()
async def test_model_ignored_access(dut):
    bench = Bench(dut)
    await bench.start()
    await bus_error(bench, bench.bus.ignored_access(REGISTERS + ID), "must ignore")


@cocotb.test()
async def test_model_abandon(dut):
    bench = Bench(dut)
    await bench.start()
    await bus_error(bench, bench.bus.write(REGISTERS + SCRATCH - 4, [1, 2], expect_beats=1),
                    "should have been abandoned")
