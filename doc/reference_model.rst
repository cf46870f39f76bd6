Reference model
===============

The reference model is the Python package ``refmodel`` in ``model/refmodel``.
It uses the standard library only and is imported with ``model`` on
``PYTHONPATH``. It follows the Transport document operation by operation,
so a testbench that feeds it the operations of both
lanes in commit order gets back every move, NAK, ACK request and record that
the design must produce, and the buffer image that SDRAM must hold. The
package has three modules:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Contents
   * - ``formats``
     - header, frame, ACK and NAK payload, record, descriptor, context and
       entry packing, FCS, overflow set hash, SDRAM channel map
   * - ``receiver``
     - ``ReceiverModel`` and its operation and result types
   * - ``sender``
     - ``Sender``, which cuts messages into packets, sprays them over links
       with skew and loss, and answers NAKs

Every public name is exported from ``refmodel`` itself. Invalid input (an
unknown queue, a misaligned buffer, a payload length out of range for a lane
operation) raises ``refmodel.ModelError``.

Receiver model
--------------

Create one model for the whole NIC and feed it the operations of both lanes:

.. code-block:: python

   from refmodel import ReceiverModel, QueueConfig, Packet, Host, HostOp

   model = ReceiverModel(queues={2: QueueConfig(buffer_log2=16, stride_log2=8)},
                         msg_timeout=100, idle_timeout=4)
   model.post(2, [0x0400_0000, 0x0401_0000])
   model.apply(Host(tick=0, opcode=HostOp.OPEN, connection=5, queue=2))
   result = model.apply(Packet(tick=3, port=2, connection=5, msn=0, offset=0,
                               length=88, payload=bytes(88)))

The two lanes share only the descriptor FIFOs and the completion rings. Merge
their operations in the order of their W stages, lane 0 first when both
commit in the same cycle. This is the order in which the shared FIFO hands
out buffers, so pops are assigned exactly as in the design. Any other
interleaving that keeps each lane's own order gives the same records and
image, provided that no queue is popped by both lanes.

Constructor and methods
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Call
     - Meaning
   * - ``ReceiverModel(queues, msg_timeout=100, idle_timeout=4, pops=None)``
     - ``queues`` maps a queue number (0 to 15) to a ``QueueConfig``.
       ``pops`` optionally maps a queue to its pop sequence.
   * - ``post(queue, addresses)``
     - appends buffer byte addresses to the queue's pop sequence
   * - ``apply(op)``
     - runs one operation and returns its ``Result``
   * - ``run(ops)``
     - runs a list of operations and returns the list of results
   * - ``read(address, length, fill=0)``
     - bytes of the image, with ``fill`` for bytes never written
   * - ``written(address, length)``
     - the addresses in the range that hold placed payload
   * - ``context(connection)``
     - the ``Context`` of a connection
   * - ``entry(connection, msn)``
     - the ``Entry`` of an in-flight message, or ``None``

.. list-table:: Model state you can read directly
   :header-rows: 1
   :widths: 30 70

   * - Attribute
     - Contents
   * - ``memory``
     - dict of SDRAM byte address to byte, for every payload byte placed
   * - ``records``
     - every record in creation order
   * - ``message_records``
     - dict (connection, MSN) to a list of MESSAGE records
   * - ``close_records``
     - dict (queue, buffer address) to a list of CLOSE records
   * - ``lost_records``
     - dict connection to a list of CONN_LOST records
   * - ``popped``
     - dict queue to the buffer addresses popped so far, in pop order
   * - ``home``, ``overflow``
     - the in-flight tables of both lanes, ``home[lane][index]`` and
       ``overflow[lane][set][way]``, each an ``Entry`` or ``None``

Records of one connection may reach the completion ring in any order, so
compare MESSAGE records by (connection, MSN) and CLOSE records by (queue,
buffer). A list holds more than one record only when an MSN or a buffer is
used again.

Operations
~~~~~~~~~~

Every operation is a dataclass. ``tick`` is the 16-bit tick counter seen by
the operation in stage C. The last three fields (four for ``Host``) are
optional and carry what the model cannot know, because it depends on timing
outside the lane.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operation
     - Fields
   * - ``Packet``
     - ``tick, port, connection, msn, offset, length, payload, flags=0,
       fifo_empty=False, ring_slots=None, ecc=None``
   * - ``SweepConn``
     - ``tick, connection, ring_slots=None, ecc=None``
   * - ``Expire``
     - ``tick, connection, msn, ring_slots=None, ecc=None``
   * - ``Host``
     - ``tick, opcode, connection, queue=0, ring_slots=None, ecc=None,
       close_base=None`` with ``opcode`` a ``HostOp`` (OPEN 0, CLOSE 1,
       READ 2, FORCE_CLOSE 3)

.. list-table:: Timing-dependent fields
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``fifo_empty``
     - the queue's descriptor FIFO had no entry for this lane in stage C
       (pop_available 0). The model also treats an exhausted pop sequence as
       an empty FIFO.
   * - ``ring_slots``
     - free completion-ring slots of the connection's queue as the lane saw
       them (slots_available, 0 to 3). ``None`` means enough.
   * - ``ecc``
     - ``"single"`` or ``"double"`` when the context read of this operation
       had that error, else ``None``
   * - ``close_base``
     - for a CLOSE that the design answered RETRY, the connection's base
       when the lane took the command. A CLOSE that would close answers
       RETRY and changes nothing when base has moved since then, because
       the lane gives up a CLOSE whose base keeps moving between its passes.
       Leave it ``None`` for every other command and answer.

The payload length P is ``len(payload)``. The model applies the lane rules
only, so run frames through ``parse_frame`` first and give the model only
the DATA packets that pass it. ``Expire`` stands for an expired overflow way
that the set sweep queued. The set sweep itself changes nothing, so it has
no operation of its own.

Results
~~~~~~~

``apply`` returns a ``Result``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Contents
   * - ``outcome``
     - an ``Outcome``: ACCEPTED, NAK, DROP (packets), DONE, RETRY, REFUSED
       (host commands), NONE (sweeps and expiries that did nothing),
       ACTED (sweeps and expiries that changed state) or RETRY (sweeps and
       expiries that found no free ring slot and left the state as it was)
   * - ``nak``
     - a ``Nak`` (reason, port, connection, msn, offset, length,
       payload_length, base) or ``None``
   * - ``drop``
     - a ``Drop`` (STALE, DUPLICATE, INCONSISTENT) or ``None``
   * - ``move``
     - for a packet, a ``Move`` (port, address, length), with length 0 for a
       discard. ``None`` for other operations.
   * - ``records``
     - the records created, in the order of the design's record and record2
       slots, each a ``Record`` with phase 0
   * - ``ack``
     - an ``Ack`` (connection, base, bitmap, immediate) or ``None``
   * - ``event``
     - the ``StatEvent`` of the operation, or ``None``
   * - ``context``
     - for READ, the 192-bit context as an integer
   * - ``ecc``
     - ``"corrected"`` or ``"uncorrected"`` when the operation met an ECC
       error, else ``None``
   * - ``reserved``
     - the number of ring slots reserved (equal to the number of records)

``Ack.immediate`` is set when the request came from a packet with
ACK_REQUEST. ``Record.pack()`` gives the 16 bytes that the completion writer
stores, with the phase bit that you pass (``pack(phase=1)``).

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Purpose
   * - ``Header``, ``Header.pack()``, ``Header.unpack(data)``
     - 16-byte transport header
   * - ``Endpoints(src_mac, dst_mac, src_ip, dst_ip, udp_port)``
     - addresses of a frame (MACs as 6 bytes, IPv4 addresses as integers)
   * - ``build_frame(header, payload, endpoints, udp_checksum=False,
       bad_fcs=False)``
     - complete frame with padding and FCS
   * - ``frame_bytes(payload_length)``
     - length of a DATA frame with FCS
   * - ``parse_frame(frame, port_mac, port_ip, udp_port)``
     - ``ParsedFrame(kind, header, payload, detail)``, with ``kind`` None or
       a ``FrameDrop`` (FCS, FILTERED, MALFORMED)
   * - ``crc32(data)``, ``ipv4_checksum(data)``,
       ``compute_udp_checksum(src_ip, dst_ip, udp)``
     - FCS, IPv4 header checksum and UDP checksum
   * - ``ack_payload(bitmap)``, ``nak_payload(reason, payload_length, base)``
     - 8-byte payloads, with ``parse_ack`` and ``parse_nak``
   * - ``Record``, ``Record.pack(phase=0)``, ``Record.unpack(data)``
     - completion, close and connection-lost record
   * - ``pack_descriptor(address)``, ``unpack_descriptor(data)``
     - 8-byte descriptor
   * - ``Context.pack()``, ``Context.unpack(value)``, ``Context.codewords()``
     - 192-bit context word and its three 64-bit codeword data parts
   * - ``Entry.pack()``, ``Entry.unpack(value)``
     - 128-bit in-flight entry (the stride class field is named ``klass``)
   * - ``home_index(connection)``, ``overflow_set(connection, msn)``
     - home table index c[11:1] and 8-bit overflow set index
   * - ``sdram_location(address)``
     - ``SdramLocation(channel, local, row, bank, column, byte)``
   * - ``wire_time_ns(payload_length)``
     - time of a DATA frame on a 1 Gb/s link with preamble and gap

``Record`` keeps buffer addresses as byte addresses (multiples of 4,096) and
offsets in 64-byte units, as in the record. ``FrameDrop`` covers only what a
port can see in a frame. OVERFLOW depends on timing and is never produced by
the model.

Sender
------

``Sender`` plays the sender library. It cuts each message into packets of at
most 1,456 payload bytes and sends the packets of a connection over the
links in turn (``spray="round_robin"``) or at random (``spray="random"``).
Each link sends its frames back to back at 1 Gb/s, and a frame arrives at the
end of its wire time plus the link's skew.

.. code-block:: python

   from refmodel import Sender

   sender = Sender(skew_ns=(0, 300, 0, 1500), loss=0.01, seed=7)
   sender.submit(connection=5, msn=0, data=bytes(3000))
   for item in sender.send(now_ns=0):
       print(item.link, item.arrival_ns, item.offset, item.fate)

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Call
     - Meaning
   * - ``Sender(links=4, skew_ns=None, loss=0.0, losses=(), corrupt=(),
       seed=0, spray="round_robin", window=64, retransmit_delay_ns=10000)``
     - ``losses`` and ``corrupt`` list (connection, msn, offset) or
       (connection, msn, offset, attempt), attempt 0 being the first
       transmission. ``loss`` is a probability applied to every
       transmission. ``window=None`` sends without waiting for ACKs.
   * - ``submit(connection, msn, data, flags=0)``
     - queues a message, with ``flags`` on every one of its packets
   * - ``send(now_ns)``
     - sends every queued message that the window allows and returns the
       new ``Transmission`` items
   * - ``ack(connection, base, bitmap)``
     - takes an ACK, which can open the window
   * - ``nak(nak, time_ns)``
     - takes a ``Nak`` and sends exactly that packet again with RETRANSMIT
       set, returning its ``Transmission``. CLOSED and ECC stop the
       connection instead.
   * - ``arrivals(link)``, ``all_arrivals()``
     - delivered and corrupted transmissions of a link or of all links, by
       arrival time
   * - ``completed(connection, msn)``
     - whether the latest ACK shows the message complete
   * - ``transmissions``
     - every transmission so far

A ``Transmission`` has ``connection, msn, offset, length, payload, flags,
link, attempt, sent_ns, arrival_ns, fate`` (``"delivered"``, ``"lost"`` or
``"corrupt"``), and ``header()`` and ``frame(endpoints)`` for the header and
the frame (``frame(endpoints, udp_checksum=False)``). A corrupt
transmission's frame has a bad FCS. A NAK that matches no
delivered transmission raises ``ModelError``, because a receiver that NAKs a
packet that it never saw is a fault.

What the model takes as given
-----------------------------

The model decides every outcome from the operation order except the
following, which you pass in:

* the order of operations, which is the design's commit order
* which buffer each pop returns (the pop sequence per queue)
* whether the descriptor FIFO was empty (``fifo_empty``)
* free completion-ring slots (``ring_slots``)
* context ECC errors (``ecc``)
* the tick value of each operation

It does not model the ACK builder's coalescing timer, the completion
writer's ring index and phase bit, interrupt moderation, port-level drops or
the timing of moves. A testbench that needs those checks them against the
results and the transport definition.
