# Host command and context ECC tests
from helpers import (CLOSED, CONTEXT_FIELDS, DRAINING, ERROR, OPEN, Bench,
                     decode, message_data, record_words, snapshot)
from refmodel import (FLAG_ACK_REQUEST, Expire, HostOp, NakReason, Outcome,
                      RecordType, StatEvent, Status, overflow_set)

QUEUE = 6
BUFFERS = [0x1000_0000 + 0x1000 * index for index in range(8)]


def bench(connection=9, tick=0):
    setup = Bench({QUEUE: (12, 7), 7: (12, 6)}, {QUEUE: BUFFERS}, msg_timeout=10)
    setup.open(connection, QUEUE, tick=tick)
    return setup


def partial(setup, msn, tick=0, connection=9):
    return setup.packet(connection, msn, message_data(3000, msn), 0, 1456, tick=tick)


def single(setup, msn, size=300, connection=9, **extra):
    return setup.packet(connection, msn, message_data(size, msn), **extra)


def assert_reset_context(setup, connection, state, queue, idle_stamp):
    """A closed, draining or error context is zero but for queue, state and idle stamp."""
    fields = setup.context(connection)
    expected = {name: 0 for name, _, _ in CONTEXT_FIELDS}
    expected.update(queue=queue, state=state, idle_stamp=idle_stamp)
    assert fields == expected


def test_open_sets_context():
    setup = bench(tick=0x1234)
    fields = setup.context(9)
    assert (fields["base"], fields["bitmap"], fields["valid"], fields["ahead"]) == (0, 0, 0, 0)
    assert (fields["queue"], fields["state"]) == (QUEUE, OPEN)
    assert (fields["base_stamp"], fields["idle_stamp"]) == (0x34, 0x2)

    result = setup.host(HostOp.READ, 9)
    assert result.outcome == Outcome.DONE
    assert result.context == setup.model.context(9).pack()
    assert decode(result.context, CONTEXT_FIELDS) == fields


def test_open_sets_all_three_stamps():
    setup = bench(tick=0x1234)
    fields = decode(setup.host(HostOp.READ, 9, tick=0x1235).context, CONTEXT_FIELDS)
    assert (fields["base_stamp"], fields["high_stamp"], fields["idle_stamp"]) == (0x34, 0x34, 0x2)

    # Move both tick stamps with MSN 2, then force-close and reopen
    single(setup, 2, tick=0x1240)
    fields = decode(setup.host(HostOp.READ, 9, tick=0x1241).context, CONTEXT_FIELDS)
    assert (fields["ahead"], fields["base_stamp"], fields["high_stamp"]) == (2, 0x40, 0x40)
    assert setup.host(HostOp.FORCE_CLOSE, 9, tick=0x1250).outcome == Outcome.DONE
    assert setup.host(HostOp.OPEN, 9, tick=0x1456, queue=QUEUE).outcome == Outcome.DONE

    print("open stamps: reading back the reopened context")
    result = setup.host(HostOp.READ, 9, tick=0x1457)
    assert result.outcome == Outcome.DONE
    fields = decode(result.context, CONTEXT_FIELDS)
    assert (fields["state"], fields["ahead"]) == (OPEN, 0)
    assert (fields["base_stamp"], fields["high_stamp"], fields["idle_stamp"]) == (0x56, 0x56, 0x4)


def test_open_refused_when_open():
    setup = bench()
    before = snapshot(setup.model, [9])
    assert setup.host(HostOp.OPEN, 9, queue=7).outcome == Outcome.REFUSED
    assert snapshot(setup.model, [9]) == before


def test_packet_of_closed_connection():
    setup = bench()
    result = single(setup, 0, connection=11)
    assert result.outcome == Outcome.NAK
    assert (result.nak.reason, result.nak.base) == (NakReason.CLOSED, 0)
    assert result.event == StatEvent.NAK_CLOSED


def test_close_idle_connection():
    setup = bench()
    single(setup, 0)
    single(setup, 1, size=129)
    result = setup.host(HostOp.CLOSE, 9, tick=0x0345)
    assert result.outcome == Outcome.DONE
    assert len(result.records) == 1
    record = result.records[0]
    # Count 128-byte strides: 3 + 2, so 10 units
    assert (record.type, record.status, record.buffer, record.offset) == (
        RecordType.CLOSE, Status.OK, BUFFERS[0], 10)
    assert_reset_context(setup, 9, CLOSED, QUEUE, 0x03)

    result = single(setup, 2)
    assert (result.nak.reason, result.nak.base) == (NakReason.CLOSED, 0)
    assert setup.host(HostOp.CLOSE, 9).outcome == Outcome.REFUSED


def test_close_without_buffer_needs_no_slot():
    setup = bench()
    result = setup.host(HostOp.CLOSE, 9, ring_slots=0)
    assert (result.outcome, result.records) == (Outcome.DONE, [])


def test_close_retries_while_message_in_flight():
    setup = bench()
    partial(setup, 0)
    before = snapshot(setup.model, [9])
    assert setup.host(HostOp.CLOSE, 9).outcome == Outcome.RETRY
    assert snapshot(setup.model, [9]) == before

    # Keep retrying while a later MSN waits for base
    other = bench()
    single(other, 1)
    assert other.host(HostOp.CLOSE, 9).outcome == Outcome.RETRY


def test_close_retries_while_base_waits_in_overflow_way():
    setup = bench()
    partial(setup, 0)
    partial(setup, 1)
    first = message_data(3000, 0)
    setup.packet(9, 0, first, 1456, 1456)
    setup.packet(9, 0, first, 2912)
    assert (setup.context(9)["base"], setup.context(9)["ahead"]) == (1, 0)
    assert [way and way.msn for way in setup.model.overflow[1][overflow_set(9, 1)]][0] == 1
    assert setup.entry(9, 1)["remaining"] == 3000 - 1456

    # CLOSE waits, OPEN of the open connection is refused
    before = snapshot(setup.model, [9])
    assert setup.host(HostOp.CLOSE, 9, tick=5).outcome == Outcome.RETRY
    assert setup.host(HostOp.OPEN, 9, tick=5, queue=QUEUE).outcome == Outcome.REFUSED
    assert snapshot(setup.model, [9]) == before

    # MSN 1 times out, then CLOSE and OPEN are done
    expired = setup.apply(Expire(tick=10, connection=9, msn=1))
    assert [record.status for record in expired.records] == [Status.TIMEOUT]
    assert setup.host(HostOp.CLOSE, 9, tick=10).outcome == Outcome.DONE
    setup.open(9, QUEUE, tick=10)

    # the new MSN 1 takes a fresh entry for its first packet
    second = message_data(3000, 101)
    result = setup.packet(9, 1, second, 1456, 1456, tick=11)
    assert (result.outcome, result.records) == (Outcome.ACCEPTED, [])
    assert setup.entry(9, 1)["alloc_stamp"] == 11


def test_close_retries_when_base_moved_under_it():
    setup = bench()
    single(setup, 0)
    single(setup, 1)
    before = snapshot(setup.model, [9])
    result = setup.host(HostOp.CLOSE, 9, close_base=1)
    assert (result.outcome, result.records) == (Outcome.RETRY, [])
    assert snapshot(setup.model, [9]) == before

    # a base that has not moved since the command was taken still closes
    result = setup.host(HostOp.CLOSE, 9, close_base=2)
    assert (result.outcome, [record.type for record in result.records]) == (
        Outcome.DONE, [RecordType.CLOSE])


def test_close_retries_without_ring_slot():
    setup = bench()
    single(setup, 0)
    before = snapshot(setup.model, [9])
    result = setup.host(HostOp.CLOSE, 9, ring_slots=0)
    assert (result.outcome, result.records) == (Outcome.RETRY, [])
    assert snapshot(setup.model, [9]) == before


def test_force_close_and_reopen():
    setup = bench()
    single(setup, 0)
    partial(setup, 1, tick=0x100)
    result = setup.host(HostOp.FORCE_CLOSE, 9, tick=0x101)
    assert result.outcome == Outcome.DONE
    assert len(result.records) == 1
    record = result.records[0]
    # Count 3 strides of MSN 0 and 24 of MSN 1, 2 units each
    assert (record.type, record.status, record.buffer, record.offset) == (
        RecordType.CLOSE, Status.FORCED, BUFFERS[0], 54)
    assert record_words(record)[0] == (1 << 1) | (5 << 3) | (QUEUE << 7) | (9 << 11)
    assert_reset_context(setup, 9, DRAINING, QUEUE, 0x01)
    assert single(setup, 2, tick=0x102).nak.reason == NakReason.CLOSED
    assert setup.sweep(9, tick=0x10A).records[0].status == Status.TIMEOUT

    # Reopen only once the idle stamp is two units old
    assert setup.host(HostOp.OPEN, 9, tick=0x2FF, queue=QUEUE).outcome == Outcome.RETRY
    assert setup.context(9)["state"] == DRAINING
    assert setup.host(HostOp.OPEN, 9, tick=0x300, queue=QUEUE).outcome == Outcome.DONE
    fields = setup.context(9)
    assert (fields["state"], fields["base"], fields["valid"]) == (OPEN, 0, 0)
    assert single(setup, 0, tick=0x301).records[0].buffer == BUFFERS[1]


def test_force_close_refused_when_closed():
    setup = bench()
    assert setup.host(HostOp.FORCE_CLOSE, 11).outcome == Outcome.REFUSED
    assert setup.host(HostOp.CLOSE, 11).outcome == Outcome.REFUSED


def test_read_corrects_single_bit_error():
    setup = bench()
    single(setup, 0)
    clean = setup.model.context(9).pack()
    result = setup.host(HostOp.READ, 9, ecc="single")
    assert (result.outcome, result.ecc, result.context) == (Outcome.DONE, "corrected", clean)


def test_packet_goes_on_after_single_bit_error():
    setup = bench()
    result = single(setup, 0, ecc="single")
    assert (result.outcome, result.ecc) == (Outcome.ACCEPTED, "corrected")
    assert result.records[0].status == Status.OK


def test_double_bit_error_on_packet():
    setup = bench()
    single(setup, 0)
    partial(setup, 1, tick=5)
    result = single(setup, 2, ecc="double", tick=0x0200, port=3)
    assert result.outcome == Outcome.NAK
    assert (result.nak.reason, result.nak.port, result.nak.base) == (NakReason.ECC, 3, 0)
    assert (result.ecc, result.event) == ("uncorrected", StatEvent.NAK_ECC)
    assert result.move.length == 0
    assert len(result.records) == 1
    record = result.records[0]
    assert (record.type, record.status, record.queue, record.connection) == (
        RecordType.CONN_LOST, Status.ECC, QUEUE, 9)
    # Sum (2 << 1) + (4 << 3) + (6 << 7) + (9 << 11) = 0x4B24
    assert record_words(record) == (0x4B24, 0, 0x8000_0000 | (BUFFERS[0] >> 12), 0)
    assert_reset_context(setup, 9, ERROR, QUEUE, 0x02)

    # Refuse later packets without a second record
    result = single(setup, 3)
    assert (result.nak.reason, result.records) == (NakReason.ECC, [])
    assert len(setup.model.lost_records[9]) == 1

    # Free the entry without a record when it expires
    records = len(setup.model.records)
    setup.sweep(9, tick=0x0210)
    assert setup.model.entry(9, 1) is None
    assert len(setup.model.records) == records


def test_double_bit_error_without_buffer():
    setup = bench()
    result = setup.host(HostOp.READ, 9, ecc="double")
    assert result.outcome == Outcome.RETRY
    assert len(result.records) == 1
    assert record_words(result.records[0])[2] == 0
    assert setup.context(9)["state"] == ERROR


def test_double_bit_error_without_ring_slot():
    setup = bench()
    single(setup, 0)
    before = snapshot(setup.model, [9])
    result = single(setup, 1, ecc="double", ring_slots=0)
    assert (result.nak.reason, result.records) == (NakReason.ECC, [])
    assert snapshot(setup.model, [9]) == before
    assert setup.context(9)["state"] == OPEN


def test_double_bit_error_in_sweep():
    setup = bench()
    single(setup, 0)
    result = setup.sweep(9, tick=3, ecc="double")
    assert [record.type for record in result.records] == [RecordType.CONN_LOST]
    assert setup.context(9)["state"] == ERROR


def test_error_recovery():
    setup = bench()
    single(setup, 0, ecc="double", tick=0x0100)
    assert setup.host(HostOp.OPEN, 9, tick=0x0100, queue=QUEUE).outcome == Outcome.REFUSED
    assert setup.host(HostOp.CLOSE, 9, tick=0x0100).outcome == Outcome.REFUSED
    assert setup.host(HostOp.FORCE_CLOSE, 9, tick=0x02FF).outcome == Outcome.RETRY
    result = setup.host(HostOp.FORCE_CLOSE, 9, tick=0x0300)
    assert (result.outcome, result.records) == (Outcome.DONE, [])
    assert setup.context(9)["state"] == CLOSED
    assert setup.host(HostOp.OPEN, 9, tick=0x0301, queue=QUEUE).outcome == Outcome.DONE
    assert single(setup, 0, tick=0x0302).outcome == Outcome.ACCEPTED


def test_ack_requests():
    setup = bench()
    data = message_data(3000, 0)
    assert setup.packet(9, 0, data, 0, 1456).ack is None

    result = setup.packet(9, 0, data, 1456, 1456, flags=FLAG_ACK_REQUEST)
    assert result.ack.immediate
    assert (result.ack.connection, result.ack.base, result.ack.bitmap) == (9, 0, 0)

    result = setup.packet(9, 0, data, 2912, 88)
    assert not result.ack.immediate
    assert (result.ack.base, result.ack.bitmap) == (1, 0)
