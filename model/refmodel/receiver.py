# Receiver reference model
import enum
from collections import defaultdict, deque
from dataclasses import dataclass, field

from .formats import (CONNECTIONS, FLAG_ACK_REQUEST, MAX_LENGTH, MAX_PAYLOAD,
                      WINDOW, Context, Entry, ModelError, NakReason, Record,
                      RecordType, State, StatEvent, Status, home_index,
                      overflow_set)

HOME_ENTRIES = 2048
OVERFLOW_SETS = 256
OVERFLOW_WAYS = 4
DRAIN_UNITS = 2


@dataclass
class QueueConfig:
    buffer_log2: int
    stride_log2: int

    def __post_init__(self):
        if not 12 <= self.buffer_log2 <= 20:
            raise ModelError(f"buffer_log2 {self.buffer_log2} outside 12..20")
        if not 6 <= self.stride_log2 <= 11:
            raise ModelError(f"stride_log2 {self.stride_log2} outside 6..11")

    @property
    def buffer_size(self):
        return 1 << self.buffer_log2

    @property
    def stride(self):
        return 1 << self.stride_log2


class HostOp(enum.IntEnum):
    OPEN = 0
    CLOSE = 1
    READ = 2
    FORCE_CLOSE = 3


class Outcome(enum.Enum):
    ACCEPTED = "accepted"
    NAK = "nak"
    DROP = "drop"
    DONE = "done"
    RETRY = "retry"
    REFUSED = "refused"
    NONE = "none"
    ACTED = "acted"


class Drop(enum.Enum):
    STALE = "stale"
    DUPLICATE = "duplicate"
    INCONSISTENT = "inconsistent"


# Operations
@dataclass
class Packet:
    tick: int
    port: int
    connection: int
    msn: int
    offset: int
    length: int
    payload: bytes
    flags: int = 0
    fifo_empty: bool = False
    ring_slots: object = None
    ecc: object = None


@dataclass
class SweepConn:
    tick: int
    connection: int
    ring_slots: object = None
    ecc: object = None


@dataclass
class Expire:
    tick: int
    connection: int
    msn: int
    ring_slots: object = None
    ecc: object = None


@dataclass
class Host:
    tick: int
    opcode: HostOp
    connection: int
    queue: int = 0
    ring_slots: object = None
    ecc: object = None
    close_base: object = None


# Results
@dataclass
class Nak:
    reason: NakReason
    port: int
    connection: int
    msn: int
    offset: int
    length: int
    payload_length: int
    base: int


@dataclass
class Move:
    port: int
    address: int
    length: int


@dataclass
class Ack:
    connection: int
    base: int
    bitmap: int
    immediate: bool = False


@dataclass
class Result:
    op: object
    outcome: Outcome = Outcome.NONE
    nak: Nak = None
    drop: Drop = None
    move: Move = None
    records: list = field(default_factory=list)
    ack: Ack = None
    event: StatEvent = None
    context: int = None
    ecc: str = None

    @property
    def reserved(self):
        return len(self.records)


def _age(now, stamp):
    return (now - stamp) & 0xFF


def _idle_age(now, stamp):
    return ((now >> 8) - stamp) & 0xF


def _distance(msn, base):
    return (msn - base) & 0xFFFFFFFF


class ReceiverModel:
    def __init__(self, queues, msg_timeout=100, idle_timeout=4, pops=None):
        self.queues = dict(queues)
        for queue in self.queues:
            if not 0 <= queue < 16:
                raise ModelError(f"queue {queue} outside 0..15")
        if not 1 <= msg_timeout <= 100 or not 1 <= idle_timeout <= 14:
            raise ModelError("MSG_TIMEOUT is 1 to 100 ticks, IDLE_TIMEOUT 1 to 14 units")
        self.msg_timeout = msg_timeout
        self.idle_timeout = idle_timeout

        self.contexts = defaultdict(Context)
        self.home = [[None] * HOME_ENTRIES for _ in range(2)]
        self.overflow = [[[None] * OVERFLOW_WAYS for _ in range(OVERFLOW_SETS)]
                         for _ in range(2)]
        self.pops = defaultdict(deque)
        self.popped = defaultdict(list)
        for queue, addresses in (pops or {}).items():
            self.post(queue, addresses)

        self.memory = {}
        self.records = []
        self.message_records = defaultdict(list)
        self.close_records = defaultdict(list)
        self.lost_records = defaultdict(list)

    # Public access
    def post(self, queue, addresses):
        self._config(queue)
        self.pops[queue].extend(addresses)

    def run(self, ops):
        return [self.apply(op) for op in ops]

    def read(self, address, length, fill=0):
        return bytes(self.memory.get(address + index, fill)
                     for index in range(length))

    def written(self, address, length):
        return [address + index for index in range(length)
                if address + index in self.memory]

    def context(self, connection):
        return self.contexts[connection]

    def entry(self, connection, msn):
        found = self._lookup(connection, msn)
        return found[2] if found else None

    def apply(self, op):
        self._check_common(op)
        if isinstance(op, Packet):
            result = self._packet(op)
        elif isinstance(op, SweepConn):
            result = self._sweep(op)
        elif isinstance(op, Expire):
            result = self._expire(op)
        elif isinstance(op, Host):
            result = self._host(op)
        else:
            raise ModelError(f"unknown operation {op!r}")
        self._file(result.records)
        return result

    # Input checks
    def _config(self, queue):
        if queue not in self.queues:
            raise ModelError(f"queue {queue} has no configuration")
        return self.queues[queue]

    def _check_common(self, op):
        if not 0 <= op.tick <= 0xFFFF:
            raise ModelError(f"tick {op.tick} outside 16 bits")
        if not 0 <= op.connection < CONNECTIONS:
            raise ModelError(f"connection {op.connection} outside 0..4095")
        if op.ecc not in (None, "single", "double"):
            raise ModelError(f"ecc must be None, 'single' or 'double', not {op.ecc!r}")
        if op.ring_slots is not None and op.ring_slots < 0:
            raise ModelError("ring_slots is negative")
        if isinstance(op, Packet):
            size = len(op.payload)
            if not 0 <= op.port <= 3:
                raise ModelError(f"port {op.port} outside 0..3")
            if not 1 <= op.length <= MAX_LENGTH:
                raise ModelError(f"length {op.length} outside 1..65536")
            if not 1 <= size <= MAX_PAYLOAD:
                raise ModelError(f"payload of {size} bytes outside 1..1456")
            if op.offset < 0 or op.offset + size > op.length:
                raise ModelError("offset + payload beyond the message length")
            if not 0 <= op.flags <= 3:
                raise ModelError("only flag bits 1..0 reach the lane")

    # Table access
    def _lookup(self, connection, msn):
        lane = connection & 1
        index = home_index(connection)
        entry = self.home[lane][index]
        if entry and entry.connection == connection and entry.msn == msn:
            return ("home", index, entry)
        ways = self.overflow[lane][overflow_set(connection, msn)]
        for way, entry in enumerate(ways):
            if entry and entry.connection == connection and entry.msn == msn:
                return ("overflow", way, entry)
        return None

    def _free_slot(self, connection, msn):
        lane = connection & 1
        index = home_index(connection)
        if self.home[lane][index] is None:
            return ("home", index)
        ways = self.overflow[lane][overflow_set(connection, msn)]
        for way, entry in enumerate(ways):
            if entry is None:
                return ("overflow", way)
        return None

    def _store(self, slot, entry):
        table, position = slot
        lane = entry.connection & 1
        if table == "home":
            self.home[lane][position] = entry
        else:
            self.overflow[lane][overflow_set(entry.connection, entry.msn)][position] = entry

    def _remove(self, found):
        table, position, entry = found
        lane = entry.connection & 1
        if table == "home":
            self.home[lane][position] = None
        else:
            self.overflow[lane][overflow_set(entry.connection, entry.msn)][position] = None

    # Window
    def _accept(self, context, distance, tick):
        if distance > context.ahead:
            if context.ahead == 0:
                context.base_stamp = tick & 0xFF
            context.high_stamp = tick & 0xFF
            context.ahead = distance

    def _complete(self, context, msn, tick, lost=False):
        distance = _distance(msn, context.base)
        if distance >= WINDOW:
            return
        context.bitmap |= 1 << distance
        shift = 0
        while context.bitmap & 1:
            context.bitmap >>= 1
            shift += 1
        if shift:
            context.base = (context.base + shift) & 0xFFFFFFFF
            context.ahead = max(context.ahead - shift, 0)
            # Time the new base from the newest accepted MSN, so that a run of
            # lost messages does not wait one full timeout each. A base lost
            # on its own keeps its stamp, whose MSN lies beyond the new base.
            if context.ahead and not (lost and shift == 1):
                context.base_stamp = context.high_stamp

    def _ack(self, connection, context, immediate=False):
        return Ack(connection=connection, base=context.base,
                   bitmap=context.bitmap, immediate=immediate)

    # Records
    def _file(self, records):
        for record in records:
            self.records.append(record)
            if record.type == RecordType.MESSAGE:
                self.message_records[(record.connection, record.msn)].append(record)
            elif record.type == RecordType.CLOSE:
                self.close_records[(record.queue, record.buffer)].append(record)
            else:
                self.lost_records[record.connection].append(record)

    def _close_record(self, context, connection, fill, status=Status.OK,
                      buffer=None):
        return Record(type=RecordType.CLOSE, status=status, queue=context.queue,
                      connection=connection,
                      buffer=(context.class0_buffer if buffer is None else buffer) << 12,
                      buffer_valid=True, offset=fill % (1 << 14))

    def _message_record(self, context, connection, msn, status, buffer=None,
                        start=0, length=0, strides=0):
        return Record(type=RecordType.MESSAGE, status=status,
                      queue=context.queue, connection=connection, msn=msn,
                      buffer=0 if buffer is None else buffer << 12,
                      buffer_valid=buffer is not None, offset=start,
                      length=length, strides=strides)

    def _entry_record(self, context, entry, status):
        config = self._config(context.queue)
        strides = -(-entry.length // config.stride)
        return Record(type=RecordType.MESSAGE, status=status,
                      queue=context.queue, connection=entry.connection,
                      msn=entry.msn, buffer=entry.buffer << 12,
                      buffer_valid=True, offset=entry.start,
                      length=entry.length, strides=strides)

    @staticmethod
    def _slots_short(op, needed):
        return op.ring_slots is not None and op.ring_slots < needed

    @staticmethod
    def _closed_context(context, state, tick):
        return Context(queue=context.queue, state=state,
                       idle_stamp=(tick >> 8) & 0xF)

    # Double-bit context error
    def _ecc_error(self, op, result):
        connection = op.connection
        context = self.contexts[connection]
        result.ecc = "uncorrected"
        record = Record(type=RecordType.CONN_LOST, status=Status.ECC,
                        queue=context.queue, connection=connection,
                        buffer=context.class0_buffer << 12 if context.class0_valid else 0,
                        buffer_valid=bool(context.class0_valid))
        changed = not self._slots_short(op, 1)
        if changed:
            self.contexts[connection] = self._closed_context(context, State.ERROR, op.tick)
            result.records.append(record)
        if isinstance(op, Packet):
            self._nak(op, result, NakReason.ECC, 0)
        elif isinstance(op, Host):
            result.outcome = Outcome.RETRY
        else:
            result.outcome = Outcome.ACTED if changed else Outcome.RETRY
        return result

    # Packet
    def _nak(self, op, result, reason, base):
        result.outcome = Outcome.NAK
        result.nak = Nak(reason=reason, port=op.port, connection=op.connection,
                         msn=op.msn, offset=op.offset, length=op.length,
                         payload_length=len(op.payload), base=base)
        result.event = StatEvent(3 + int(reason))
        result.move = Move(op.port, 0, 0)
        return result

    def _drop(self, op, result, kind, event):
        result.outcome = Outcome.DROP
        result.drop = kind
        result.event = event
        result.move = Move(op.port, 0, 0)
        return result

    def _place(self, address, payload):
        if address + len(payload) > 1 << 29:
            raise ModelError(f"payload at {address:#x} runs past 512 MB")
        for index, byte in enumerate(payload):
            self.memory[address + index] = byte

    def _packet(self, op):
        result = Result(op=op)
        connection = op.connection
        context = self.contexts[connection]
        size = len(op.payload)
        immediate = bool(op.flags & FLAG_ACK_REQUEST)

        # context ECC and state
        if op.ecc == "double":
            return self._ecc_error(op, result)
        if op.ecc == "single":
            result.ecc = "corrected"
        if context.state == State.ERROR:
            return self._nak(op, result, NakReason.ECC, 0)
        if context.state != State.OPEN:
            return self._nak(op, result, NakReason.CLOSED, 0)

        # window
        distance = _distance(op.msn, context.base)
        if distance >= 1 << 31:
            self._drop(op, result, Drop.STALE, StatEvent.STALE)
            if immediate:
                result.ack = self._ack(connection, context, True)
            return result
        if distance >= WINDOW:
            return self._nak(op, result, NakReason.WINDOW, context.base)
        if context.bitmap >> distance & 1:
            self._drop(op, result, Drop.DUPLICATE, StatEvent.DUPLICATE)
            result.ack = self._ack(connection, context, immediate)
            return result

        # lookup hit
        found = self._lookup(connection, op.msn)
        if found:
            entry = found[2]
            if op.length != entry.length or size > entry.remaining:
                return self._drop(op, result, Drop.INCONSISTENT, StatEvent.INCONSISTENT)
            remaining = entry.remaining - size
            if remaining == 0:
                result.records.append(self._entry_record(context, entry, Status.OK))
            if self._slots_short(op, len(result.records)):
                result.records = []
                return self._nak(op, result, NakReason.RING_FULL, context.base)

            address = (entry.buffer << 12) + entry.start * 64 + op.offset
            self._place(address, op.payload)
            result.move = Move(op.port, address, size)
            self._accept(context, distance, op.tick)
            if remaining:
                entry.remaining = remaining
            else:
                self._remove(found)
                self._complete(context, op.msn, op.tick)
            return self._accepted(op, result, context, bool(result.records), immediate)

        # length check
        config = self._config(context.queue)
        if op.length > config.buffer_size:
            result.records.append(self._message_record(
                context, connection, op.msn, Status.LENGTH, length=op.length))
            if self._slots_short(op, 1):
                result.records = []
                return self._nak(op, result, NakReason.RING_FULL, context.base)
            result.move = Move(op.port, 0, 0)
            self._accept(context, distance, op.tick)
            self._complete(context, op.msn, op.tick)
            self._accepted(op, result, context, True, immediate)
            result.event = StatEvent.LENGTH
            return result

        # strides: fit behind the fill, or close and pop
        strides = -(-op.length // config.stride)
        units = strides * (config.stride // 64)
        buffer_units = config.buffer_size // 64
        pop = False
        if context.class0_valid and context.class0_fill + units <= buffer_units:
            buffer = context.class0_buffer
            start = context.class0_fill
        else:
            if context.class0_valid:
                result.records.append(self._close_record(
                    context, connection, context.class0_fill))
            if op.fifo_empty or not self.pops[context.queue]:
                return self._no_buffer(op, result, context)
            address = self.pops[context.queue][0]
            if address % config.buffer_size or not 0 <= address < 1 << 29:
                raise ModelError(f"buffer {address:#x} of queue {context.queue} "
                                 f"not aligned to {config.buffer_size} bytes")
            buffer = address >> 12
            start = 0
            pop = True
        fill = start + units
        full = fill == buffer_units
        if full:
            result.records.append(self._close_record(
                context, connection, fill, buffer=buffer))

        # entry, unless the packet is the whole message
        single = op.offset == 0 and size == op.length
        slot = None
        if single:
            result.records.append(self._message_record(
                context, connection, op.msn, Status.OK, buffer=buffer,
                start=start, length=op.length, strides=strides))
        else:
            slot = self._free_slot(connection, op.msn)
            if slot is None:
                result.records = []
                return self._nak(op, result, NakReason.SET_FULL, context.base)
        if len(result.records) > 2:
            raise ModelError("operation would create more than two records")

        # ring slots
        if self._slots_short(op, len(result.records)):
            result.records = []
            return self._nak(op, result, NakReason.RING_FULL, context.base)

        # commit
        if pop:
            self.popped[context.queue].append(self.pops[context.queue].popleft())
        context.class0_valid = 0 if full else 1
        context.class0_buffer = 0 if full else buffer
        context.class0_fill = 0 if full else fill
        context.idle_stamp = (op.tick >> 8) & 0xF
        address = (buffer << 12) + start * 64 + op.offset
        self._place(address, op.payload)
        result.move = Move(op.port, address, size)
        self._accept(context, distance, op.tick)
        if single:
            self._complete(context, op.msn, op.tick)
        else:
            self._store(slot, Entry(valid=1, connection=connection, msn=op.msn,
                                    buffer=buffer, start=start,
                                    length=op.length,
                                    remaining=op.length - size,
                                    alloc_stamp=op.tick & 0xFF))
        return self._accepted(op, result, context, single, immediate)

    def _no_buffer(self, op, result, context):
        # Close the current buffer even though the packet is NAKed, so that
        # a partly filled buffer is not held while the pool is empty.
        closes = [record for record in result.records
                  if record.type == RecordType.CLOSE]
        result.records = []
        if closes and not self._slots_short(op, 1):
            result.records = closes[:1]
            context.class0_valid = 0
            context.class0_buffer = 0
            context.class0_fill = 0
        return self._nak(op, result, NakReason.NO_BUFFER, context.base)

    def _accepted(self, op, result, context, completed, immediate):
        result.outcome = Outcome.ACCEPTED
        result.event = StatEvent.ACCEPTED
        if completed or immediate:
            result.ack = self._ack(op.connection, context, immediate)
        return result

    # Expiry of an entry, by the connection sweep or an EXPIRE operation
    def _expire_entry(self, op, result, found):
        connection = op.connection
        context = self.contexts[connection]
        entry = found[2]
        if context.state == State.ERROR:
            self._remove(found)
            result.outcome = Outcome.ACTED
            return result
        record = self._entry_record(context, entry, Status.TIMEOUT)
        if self._slots_short(op, 1):
            # Hold the entry's age, and restart the drain wait of a
            # force-closed connection, so that OPEN stays refused while the
            # entry lives.
            entry.alloc_stamp = self._held_stamp(entry.alloc_stamp, op.tick)
            if context.state == State.DRAINING:
                context.idle_stamp = (op.tick >> 8) & 0xF
            result.outcome = Outcome.RETRY
            return result
        result.records.append(record)
        self._remove(found)
        result.event = StatEvent.TIMEOUT
        result.outcome = Outcome.ACTED
        if context.state == State.OPEN:
            self._complete(context, entry.msn, op.tick)
            result.ack = self._ack(connection, context)
        return result

    def _expired_home(self, op):
        entry = self.home[op.connection & 1][home_index(op.connection)]
        if entry and entry.connection == op.connection:
            if _age(op.tick, entry.alloc_stamp) >= self.msg_timeout:
                return ("home", home_index(op.connection), entry)
        return None

    def _expire(self, op):
        result = Result(op=op)
        if op.ecc == "double":
            return self._ecc_error(op, result)
        if op.ecc == "single":
            result.ecc = "corrected"
        found = self._lookup(op.connection, op.msn)
        if found and _age(op.tick, found[2].alloc_stamp) >= self.msg_timeout:
            return self._expire_entry(op, result, found)
        return result

    def _sweep(self, op):
        result = Result(op=op)
        connection = op.connection
        if op.ecc == "double":
            return self._ecc_error(op, result)
        if op.ecc == "single":
            result.ecc = "corrected"
        context = self.contexts[connection]

        # expired home entry
        found = self._expired_home(op)
        if found:
            return self._expire_entry(op, result, found)
        if context.state != State.OPEN:
            if context.state in (State.DRAINING, State.ERROR):
                self._hold_idle_age(context, op.tick)
            return result

        # base that never got an entry
        if (context.ahead and _age(op.tick, context.base_stamp) >= self.msg_timeout
                and self._lookup(connection, context.base) is None):
            if self._slots_short(op, 1):
                result.outcome = Outcome.RETRY
                return result
            result.records.append(self._message_record(
                context, connection, context.base, Status.LOST))
            self._complete(context, context.base, op.tick, lost=True)
            result.event = StatEvent.LOST
            result.ack = self._ack(connection, context)
            result.outcome = Outcome.ACTED
            return result

        # idle buffer
        if (context.class0_valid
                and _idle_age(op.tick, context.idle_stamp) >= self.idle_timeout):
            if self._slots_short(op, 1):
                result.outcome = Outcome.RETRY
                return result
            result.records.append(self._close_record(
                context, connection, context.class0_fill))
            context.class0_valid = 0
            context.class0_buffer = 0
            context.class0_fill = 0
            result.outcome = Outcome.ACTED
            return result

        # stamps that waited out their limit
        if context.ahead:
            context.base_stamp = self._held_stamp(context.base_stamp, op.tick)
            context.high_stamp = self._held_stamp(context.high_stamp, op.tick)
        return result

    def _held_stamp(self, stamp, tick):
        if _age(tick, stamp) > self.msg_timeout:
            return (tick - self.msg_timeout) & 0xFF
        return stamp

    @staticmethod
    def _hold_idle_age(context, tick):
        if _idle_age(tick, context.idle_stamp) > DRAIN_UNITS:
            context.idle_stamp = ((tick >> 8) - DRAIN_UNITS) & 0xF

    # Host commands
    def _host(self, op):
        result = Result(op=op)
        connection = op.connection
        opcode = HostOp(op.opcode)
        if op.ecc == "double":
            return self._ecc_error(op, result)
        if op.ecc == "single":
            result.ecc = "corrected"
        context = self.contexts[connection]
        state = context.state
        drained = _idle_age(op.tick, context.idle_stamp) >= DRAIN_UNITS

        if opcode == HostOp.READ:
            result.context = context.pack()
            result.outcome = Outcome.DONE
            return result

        if opcode == HostOp.OPEN:
            if not 0 <= op.queue < 16:
                raise ModelError(f"queue {op.queue} outside 0..15")
            self._config(op.queue)
            if state == State.CLOSED or (state == State.DRAINING and drained):
                self.contexts[connection] = Context(
                    queue=op.queue, state=State.OPEN, base_stamp=op.tick & 0xFF,
                    high_stamp=op.tick & 0xFF, idle_stamp=(op.tick >> 8) & 0xF)
                result.outcome = Outcome.DONE
            elif state == State.DRAINING:
                result.outcome = Outcome.RETRY
            else:
                result.outcome = Outcome.REFUSED
            return result

        if opcode == HostOp.CLOSE:
            if state != State.OPEN:
                result.outcome = Outcome.REFUSED
                return result
            if context.ahead or self._lookup(connection, context.base):
                result.outcome = Outcome.RETRY
                return result

            # the lane gives up a CLOSE whose base keeps moving between passes
            if op.close_base is not None and op.close_base != context.base:
                result.outcome = Outcome.RETRY
                return result
            return self._close_connection(op, result, context, Status.OK, State.CLOSED)

        # force-close
        if state == State.OPEN:
            return self._close_connection(op, result, context, Status.FORCED, State.DRAINING)
        if state == State.ERROR:
            if drained:
                self.contexts[connection] = self._closed_context(context, State.CLOSED, op.tick)
                result.outcome = Outcome.DONE
            else:
                result.outcome = Outcome.RETRY
            return result
        result.outcome = Outcome.REFUSED
        return result

    def _close_connection(self, op, result, context, status, state):
        if context.class0_valid:
            if self._slots_short(op, 1):
                result.outcome = Outcome.RETRY
                return result
            result.records.append(self._close_record(
                context, op.connection, context.class0_fill, status=status))
        self.contexts[op.connection] = self._closed_context(context, state, op.tick)
        result.outcome = Outcome.DONE
        return result
