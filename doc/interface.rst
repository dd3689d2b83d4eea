Interface
=========

This chapter gives what you see at the ports and registers of ``fse``. It is written so that a testbench can be built from it alone. All multi-bit values are little-endian in the bit order: bit 0 is the least significant bit, and byte *k* of a bus is bits ``8k+7:8k``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1,350 MHz (740.7 ps).
   * - ``tcp_clk``
     - in
     - 1
     -
     - Offload-engine clock, 1,000 MHz, asynchronous to ``core_clk``.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register-ring clock, 200 MHz, asynchronous to both.
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz. Used only with ``test_mode`` high.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the core domain, active low.
   * - ``tcp_rst_n``
     - in
     - 1
     - async
     - Reset of the ingress (``tcp_clk``) domain, active low.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Reset of the ring node, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for every domain and holds the reset synchronizers inactive. Must be 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable of the scan chains. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs. Driven low in the RTL, and joined to the chains when they are stitched.
   * - ``tcp_valid``
     - in
     - 1
     - ``tcp_clk``
     - A beat is offered.
   * - ``tcp_ready``
     - out
     - 1
     - ``tcp_clk``
     - The engine takes the beat on this edge. Driven by a register, and forced low at once by ``tcp_rst_n``.
   * - ``tcp_data``
     - in
     - 256
     - ``tcp_clk``
     - Payload bytes. Byte 0 (bits 7:0) comes first in the stream.
   * - ``tcp_bytes``
     - in
     - 6
     - ``tcp_clk``
     - Number of valid bytes, 1 to 32, held in bytes 0 to ``tcp_bytes``-1.
   * - ``tcp_session``
     - in
     - 11
     - ``tcp_clk``
     - Session of the beat, 0 to 2,047.
   * - ``tcp_first``
     - in
     - 1
     - ``tcp_clk``
     - First beat of a segment.
   * - ``tcp_last``
     - in
     - 1
     - ``tcp_clk``
     - Last beat of a segment.
   * - ``desc_valid``
     - out
     - 1
     - ``core_clk``
     - A descriptor is offered to the transmit path. Driven by a register, and forced low at once by ``core_rst_n``.
   * - ``desc_ready``
     - in
     - 1
     - ``core_clk``
     - The transmit path takes the descriptor on this edge.
   * - ``desc_data``
     - out
     - 143
     - ``core_clk``
     - Descriptor, see `Descriptors`_.
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - An order record is offered to the risk gate. Driven by a register, and forced low at once by ``core_rst_n``.
   * - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - The risk gate takes the record on this edge.
   * - ``rec_data``
     - out
     - 384
     - ``core_clk``
     - Order record, see `Order records`_.
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A ring frame arrives.
   * - ``ring_in_frame``
     - in
     - 64
     - ``ring_clk``
     - Ring frame, see `Register ring`_.
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A ring frame leaves. Driven by a register, and forced low at once by ``ring_rst_n``.
   * - ``ring_out_frame``
     - out
     - 64
     - ``ring_clk``
     - Ring frame. Driven by registers.

Every handshake is the usual valid/ready pair: a transfer happens on a rising edge at which both are high. Once ``desc_valid`` or ``rec_valid`` is high it stays high, with its data unchanged, until the transfer. The engine places no such rule on ``tcp_valid``: the offload engine may withdraw or change a beat that has not been taken.

Payload ingress
---------------

The offload engine delivers each session's TCP payload in order, as segments of one or more beats. Every beat of a segment carries the same ``tcp_session``. A beat with ``tcp_first`` high starts a segment, and a beat with ``tcp_last`` high ends it. A one-beat segment has both. Segments of different sessions may follow each other in any order, and a session's byte stream may be cut into segments anywhere, inside a field or a tag included.

``tcp_bytes`` of 0 is taken as a beat with no bytes, and values above 32 are taken as 32. A beat that is not the first of a segment but whose session differs from the previous beat's, or that follows a beat with ``tcp_last``, starts a new segment as if ``tcp_first`` were high. Such beats are legal and are never lost. The first beat after any reset of the ingress or core domain also starts a segment.

The offload engine must end a segment with ``tcp_last`` before it sends the same session's next ``tcp_first``. A beat that breaks this rule still starts a new segment and loses no byte, but it costs one extra core cycle, and the beat-rate rule does not cover such traffic.

The ingress FIFO holds 128 beats. ``tcp_ready`` falls when the FIFO cannot be sure of room for another beat, and also while any reset described under `Resets`_ is in progress. The FIFO fills in legal traffic when segments are short, because every session switch costs the core up to two cycles: four-beat segments drain at 900 beats a microsecond against the 1,000 that ``tcp_clk`` can bring.

Message processing
------------------

The engine follows the FIX tag=value framing. A message is a series of fields ``tag=value<SOH>``, where SOH is byte 0x01 and the tag is 1 to 5 decimal digits. A message is valid when all of these hold:

* its first three fields are 8 (BeginString), 9 (BodyLength) and 35 (MsgType);
* BodyLength is a decimal integer of at most the register ``MAX_BODY`` and equals the number of bytes from the byte after the SOH of field 9 up to and including the SOH before ``10=``;
* the field that starts exactly at that point has tag 10 (CheckSum), its value is exactly three decimal digits, and it equals the sum of every byte from the ``8`` of ``8=`` through the SOH before ``10=``, modulo 256;
* every field that the engine converts (see below) has a well-formed value;
* no length-prefixed data field runs past the end of the body.

The engine does not check the BeginString value, and an empty value of a field that it does not convert leaves the message valid. Bytes outside a message are discarded without being counted.

A message that breaks any rule is garbled. It is discarded without effect on the session's sequence numbers, and counted in ``GARBLED``. The engine then hunts for the next BeginString: the next field with tag 8 that starts after an SOH. A field with tag 8 inside an open message ends that message as garbled and starts a new one at once. The engine reads a garbled message field by field to its CheckSum field or the next BeginString, and counts it there. A message cut by ``SESSION_OPEN`` or an ingress reset is dropped without being counted.

Length-prefixed data
~~~~~~~~~~~~~~~~~~~~

The tags 90, 93, 95, 212 and 354 give the length of the data field that follows them (SecureData, Signature, RawData, XmlData and EncodedText). The engine decodes these lengths itself and treats exactly that many bytes after the ``=`` of the next field as the value, unless that field has tag 8 and so is a BeginString. SOH and ``=`` inside the data are not delimiters. A data length acts only inside a message whose BodyLength is known. The data field must follow its length field directly and its value must end with an SOH. A length that would carry the data past the end of the body (from BodyLength) makes the message garbled at once, and the engine returns to hunting for a BeginString.

Converted fields
~~~~~~~~~~~~~~~~

Numeric fields go to the decimal converter lanes. Integer fields hold 1 to 10 decimal digits with a value below 2\ :sup:`32`. Decimal fields hold an optional ``-``, 1 to 10 integer digits, and an optional ``.`` followed by 0 or more fraction digits. A decimal value is stored as a 64-bit two's complement number in units of 10\ :sup:`-8`. Fraction digits after the eighth are dropped without rounding. Any other byte in a converted value, an empty value or too many integer digits makes the message garbled.

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 40

   * - Tag
     - Name
     - Form
     - Use
   * - 9
     - BodyLength
     - integer
     - length check
   * - 34
     - MsgSeqNum
     - integer
     - sequence check
   * - 36
     - NewSeqNo
     - integer
     - SequenceReset
   * - 7, 16
     - BeginSeqNo, EndSeqNo
     - integer
     - ResendRequest
   * - 10
     - CheckSum
     - three digits
     - checksum
   * - 38
     - OrderQty
     - decimal
     - record
   * - 44
     - Price
     - decimal
     - record

Text fields are captured by position. Each keeps its first bytes, padded with zero bytes, and the rest of a longer value is ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 48

   * - Tag
     - Name
     - Bytes kept
     - Use
   * - 35
     - MsgType
     - 2
     - message type
   * - 11
     - ClOrdID
     - 15
     - record
   * - 55
     - Symbol
     - 8
     - record
   * - 54, 40, 59
     - Side, OrdType, TimeInForce
     - 1
     - record
   * - 43
     - PossDupFlag
     - 1
     - ``Y`` marks a possible duplicate
   * - 123
     - GapFillFlag
     - 1
     - ``Y`` marks a GapFill
   * - 141
     - ResetSeqNumFlag
     - 1
     - ``Y`` on a Logon resets the expected number to 1
   * - 112
     - TestReqID
     - 8
     - descriptor text

A tag that appears more than once in a message keeps its last value. Every other tag is checked for framing and otherwise ignored.

A beat may hold more numeric fields than there are converter lanes (``CONVERTER_LANES``, register ``LANES``). Such a beat takes one extra core cycle for every further group of lanes. A beat in which a data length and the start of its data fall together may also take one extra cycle. A beat with more than three fields whose tag reads as BodyLength, data length or CheckSum takes up to two extra cycles for every further three.

A tag is 1 to 5 digits without a leading zero, followed by ``=``. Any other tag in an open message makes it garbled. A beat with no bytes has no effect on the parse.

Sessions and sequence numbers
-----------------------------

Each of the 2,048 sessions is closed after a core reset. A closed session discards its bytes, which are counted in ``CLOSED_BEATS`` by beat. The host opens a session through the register ring (``SESSION_OPEN``) with the next MsgSeqNum that it expects from the counterparty, typically 1 for a new FIX session or the number kept from an earlier connection. Opening also resets the session's parse state, open record and gap state, so a new connection starts clean. ``SESSION_CLOSE`` closes it again.

For each valid message of an open session, with expected number E and received MsgSeqNum N, the engine applies the first rule that fits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Action
   * - Logon with ResetSeqNumFlag ``Y``
     - E becomes N+1, whatever E was, the gap state is cleared, and a LOGON descriptor is sent.
   * - SequenceReset without GapFillFlag ``Y`` (Reset mode)
     - E becomes NewSeqNo if NewSeqNo is above E, whatever N is. A lower NewSeqNo is ignored.
   * - N = E
     - The message is accepted. For SequenceReset-GapFill, E becomes NewSeqNo if it is above E, else E is unchanged. For any other message E becomes E+1. The message is then acted on (below).
   * - N > E, and the message is a Logout
     - The LOGOUT descriptor is sent and the session is closed (below). E is unchanged and no gap is requested, because the counterparty is leaving. The gap is requested after the next Logon.
   * - N > E, and the message is a Logon, ResendRequest or TestRequest
     - The message is acted on, E is unchanged, and the gap is handled as below.
   * - N > E, any other message
     - The message is discarded, and the gap is handled as below.
   * - N < E with PossDupFlag ``Y``
     - The message is a duplicate. It is discarded and counted in ``DUPLICATES``. An order is never released twice.
   * - N < E otherwise
     - A LOGOUT descriptor with reason 1 (MsgSeqNum too low) is sent, the session is closed, and the event is counted in ``SEQ_TOO_LOW``.

Gap handling for N > E: if no gap is pending, a RESEND_REQUEST descriptor for E to 0 (0 means every later message) is sent and the pending range becomes E to N. If a gap is already pending, no new descriptor is sent and the range end becomes the larger of its end and N. A pending gap closes when E passes the range end.

A lost message clears a pending gap, so the next message above E sends a new RESEND_REQUEST for E to 0. A message is lost when an open session discards it as garbled, or discards a message whose slot was reassigned (``REASSIGNED``). Without this, a resent message that is lost again would never be requested a second time.

Acting on a message:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - MsgType
     - Action
   * - ``D``, ``F``, ``G``
     - An order record is released south (NewOrderSingle, OrderCancelRequest, OrderCancelReplaceRequest).
   * - ``A`` (Logon)
     - LOGON descriptor.
   * - ``5`` (Logout)
     - LOGOUT descriptor with reason 0, and the session is closed. It discards its bytes until the host opens it again, which also clears a pending gap.
   * - ``2`` (ResendRequest)
     - RESEND descriptor for BeginSeqNo to EndSeqNo.
   * - ``1`` (TestRequest)
     - HEARTBEAT descriptor carrying TestReqID.
   * - ``4`` (SequenceReset)
     - Only the sequence update above.
   * - any other
     - Nothing beyond the sequence update. It is counted in ``MESSAGES``.

Every valid message of an open session is counted in ``MESSAGES``.

Held records and slots
~~~~~~~~~~~~~~~~~~~~~~

An order is assembled while its bytes arrive and is held in one of 512 record slots while its message is open across segments. A slot is taken when a message's MsgType shows an order, a TestRequest or a ResendRequest, whose fields must also survive a session switch. It is freed when the message ends (released or discarded) or when a BeginString inside it ends it as garbled. A released record leaves its slot at once and waits in the output registers, so a complete record never holds a slot.

When a message needs a slot and none is free, the engine reassigns the slot of an incomplete message, taking the slots in rotating order. The session that owned the slot then discards that message when it returns, without consuming its MsgSeqNum, and the event is counted in ``REASSIGNED``. The next message of that session then shows a gap, and the RESEND_REQUEST recovers it. ``REASSIGNED`` counts each reassignment when it is made. Because every slot in use belongs to an incomplete message, a slot can always be reassigned, and ``DROPPED`` (orders dropped for want of any slot) stays 0.

Within one message, BeginSeqNo and NewSeqNo share storage with Price and EndSeqNo with OrderQty, as the integer itself, in the field's units of 10\ :sup:`-8`, and TestReqID shares storage with Symbol. An order that also carries tag 7, 16, 36 or 112 therefore has the value of whichever of the two tags came later in that record field.

Order records
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - session
     - Session number.
   * - 11
     - poss_dup
     - PossDupFlag was ``Y``.
   * - 15:12
     - kind
     - 1 NewOrderSingle, 2 OrderCancelRequest, 3 OrderCancelReplaceRequest.
   * - 47:16
     - seq
     - MsgSeqNum.
   * - 55:48
     - side
     - Side, one ASCII byte, 0 if absent.
   * - 63:56
     - ord_type
     - OrdType, one ASCII byte, 0 if absent.
   * - 71:64
     - time_in_force
     - TimeInForce, one ASCII byte, 0 if absent.
   * - 135:72
     - price
     - Price in units of 10\ :sup:`-8`, two's complement, 0 if absent.
   * - 199:136
     - quantity
     - OrderQty in units of 10\ :sup:`-8`, 0 if absent.
   * - 263:200
     - symbol
     - Symbol, first 8 bytes, byte 0 in bits 207:200, zero padded.
   * - 383:264
     - cl_ord_id
     - ClOrdID, first 15 bytes, byte 0 in bits 271:264, zero padded.

Records leave in the order in which their messages end, across all sessions. A record is offered on ``rec_valid`` at most 16 core cycles after the beat that holds its CheckSum field is read from the FIFO, when nothing waits ahead of it. That beat is readable two ``tcp_clk`` cycles and at most three core cycles after the ``tcp_clk`` edge that takes it, so from that edge the bound is two ``tcp_clk`` cycles and 19 core cycles.

Descriptors
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - kind
     - 1 RESEND_REQUEST, 2 RESEND, 3 LOGON, 4 LOGOUT, 5 HEARTBEAT.
   * - 14:4
     - session
     - Session number.
   * - 46:15
     - begin
     - RESEND_REQUEST and RESEND: first MsgSeqNum. LOGON, LOGOUT, HEARTBEAT: the received MsgSeqNum.
   * - 78:47
     - end
     - RESEND_REQUEST and RESEND: last MsgSeqNum, 0 for all later ones. LOGOUT: reason (0 counterparty Logout, 1 MsgSeqNum too low). Otherwise 0.
   * - 142:79
     - text
     - HEARTBEAT: TestReqID, first 8 bytes, byte 0 in bits 86:79. Otherwise 0.

Descriptors leave in the order in which their messages end. A Logon, TestRequest or ResendRequest above E gives its own descriptor before the RESEND_REQUEST for the gap. The descriptor queue holds six descriptors. While more than four are waiting, the pipeline stops until the transmit path takes one.

Register ring
-------------

The ring is a daisy chain of 64-bit frames on ``ring_clk``. The node forwards every frame to ``ring_out`` two ``ring_clk`` cycles after it arrives, except a request addressed to it, which it answers in place.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - op
     - 0 read request, 1 write request, 2 read response, 3 write response.
   * - 61:60
     - status
     - In responses: 0 done, 1 not ready (the core is in reset or clearing), 2 no such register, 3 busy (another access is in progress). 0 in requests.
   * - 59:56
     - hops
     - A request with hops 0 is for this node. Otherwise the node forwards it with hops less one. Responses pass unchanged.
   * - 55:32
     - address
     - Register address.
   * - 31:0
     - data
     - Write data in a write request, read data in a read response with status 0, and the request's data otherwise.

A request for this node is answered by a response frame with the same address and hops 0. Registers in the ring domain (``ID``, ``STATUS`` and ``LANES``) answer after two cycles. Every other register lives in the core domain and is reached through a handshake bridge. The node then holds the frame, forwards other frames meanwhile, and sends the response when the core has answered, within 8 ``ring_clk`` cycles. A session command waits while the pipeline is stopped, and the bound counts only the cycles in which it moves. A request for this node that arrives while one is held is answered at once with status 3 (busy). Where a held response and a forwarded frame are due in the same cycle, the forwarded frame goes first and the response follows in the first cycle in which no forwarded frame is due. The 8-cycle bound therefore holds when the ring master leaves a gap of one cycle between frames at least every few frames.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000000
     - ``ID``
     - R
     - 0x46534501.
   * - 0x000001
     - ``STATUS``
     - R
     - Bit 0: the core is out of reset and its context clear is done. Bit 1: ingress is ready (``tcp_ready`` may rise).
   * - 0x000002
     - ``LANES``
     - R
     - ``CONVERTER_LANES``.
   * - 0x000004
     - ``MAX_BODY``
     - R/W
     - Largest BodyLength accepted, 16 bits, 4,096 after reset. Bits 31:16 of a write are ignored and read 0.
   * - 0x000010
     - ``BEATS``
     - R/W
     - Beats read from the FIFO.
   * - 0x000011
     - ``MESSAGES``
     - R/W
     - Valid messages of open sessions.
   * - 0x000012
     - ``GARBLED``
     - R/W
     - Garbled messages.
   * - 0x000013
     - ``RECORDS``
     - R/W
     - Order records released.
   * - 0x000014
     - ``DROPPED``
     - R/W
     - Orders dropped for lack of a slot.
   * - 0x000015
     - ``REASSIGNED``
     - R/W
     - Incomplete orders whose slot was reassigned.
   * - 0x000016
     - ``DESCRIPTORS``
     - R/W
     - Descriptors sent.
   * - 0x000017
     - ``DUPLICATES``
     - R/W
     - Duplicates discarded.
   * - 0x000018
     - ``SEQ_TOO_LOW``
     - R/W
     - Sessions closed for a MsgSeqNum below the expected one.
   * - 0x000019
     - ``CLOSED_BEATS``
     - R/W
     - Beats of closed sessions discarded.
   * - 0x00001A
     - ``WAIT_CYCLES``
     - R/W
     - Core cycles in which a beat was readable in the FIFO.
   * - 0x00001B
     - ``SWITCHES``
     - R/W
     - Beats read from the FIFO whose session differs from that of the beat read before them. Session commands are not counted.
   * - 0x100000 + s
     - ``SESSION_OPEN``
     - W
     - Opens session *s* (0 to 2,047) with the written value as its expected MsgSeqNum.
   * - 0x100000 + s
     - ``SESSION_EXPECTED``
     - R
     - Expected MsgSeqNum of session *s*. A closed session keeps its expected number, 0 after a core reset.
   * - 0x200000 + s
     - ``SESSION_CLOSE``
     - W
     - Closes session *s*. The data is ignored.
   * - 0x200000 + s
     - ``SESSION_STATE``
     - R
     - Bit 0 open, bit 1 gap pending, bit 2 message in progress. Bits 1 and 2 read 0 while the session is closed.

Counters are 32 bits and wrap. Writing a counter loads the written value. An event that meets the write is added to the written value, so no event is lost. ``MAX_BODY`` keeps its value through a core reset and returns to 4,096 after a ring reset. The counters are cleared by a core reset. A read of an address not listed, or a write to a read-only one, answers status 2.

A session command is ordered with the payload at the FIFO read. It travels the pipeline in place of a beat, so beats read before it see the old context of the session and beats read after it see the new one. ``SESSION_EXPECTED`` and ``SESSION_STATE`` report the state after every beat read before the command.

Resets
------

Each domain has its own reset pin. A reset of one domain leaves the other domains running, and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``tcp_rst_n``
     - ``tcp_ready`` falls at once, without waiting for a clock edge. The FIFO is emptied, with both pointers held at 0. The core finishes the beats already read and then sees no more. Every session that had a message open discards its bytes up to its next BeginString. Each session keeps its place between fields: a tag begun before the reset continues after it, and a value or data field cut by the reset is skipped to the next SOH. Sessions stay open and keep their expected numbers.
   * - ``core_rst_n``
     - ``desc_valid`` and ``rec_valid`` fall at once. Records and descriptors not yet taken are lost. In the ingress domain, ``tcp_ready`` falls at the second or third ``tcp_clk`` edge after ``core_rst_n`` falls, from a register. The FIFO is emptied. The counters are cleared and every session is closed. After the reset the engine clears every context entry (256 cycles) before it takes a beat. The ring node answers core registers with status 1 until the clear is done, and a request held when the core reset arrives is answered with status 1 even if its write had reached the core. A request whose answer had already reached the node is answered with that answer.
   * - ``ring_rst_n``
     - ``ring_out_valid`` falls at once. A frame held by the node is lost. If its write had reached the core it has taken effect. ``MAX_BODY`` returns to 4,096. The core half of the bridge is reset too, and the core goes on processing payload.

When each reset ends, as seen at the ports:

* The ring node takes frames again from the third rising edge of ``ring_clk`` at which ``ring_rst_n`` is sampled high. Frames at the first two are dropped.
* ``tcp_ready`` rises, from a register, once the ingress domain is out of reset, the core is out of reset with its clear done, and the FIFO pointers are released on both sides. After ``tcp_rst_n`` alone with the core running it rises between the 5th and the 8th rising ``tcp_clk`` edge after ``tcp_rst_n`` rises. After ``core_rst_n`` it rises between 256 and 270 core cycles after ``core_rst_n`` rises. The first beat offered is taken in exactly the first cycle in which ``tcp_ready`` is high.
* ``desc_valid`` and ``rec_valid`` stay low until the first descriptor or record of new traffic.

Clocking and timing at the ports
--------------------------------

Every output is driven by a register, with only the reset gate described above after it on the four valid and ready outputs. Every input is taken into a register, except the clocks, the resets, ``test_mode`` and ``scan_en``. Port timing budgets count from the mean clock arrival at the block's registers: 450 ps on the ``tcp_`` ports, 300 ps on the ``rec_`` and ``desc_`` ports, and 2.0 ns on the ring, for inputs and outputs alike.

Test mode
---------

With ``test_mode`` and ``scan_en`` high, every domain runs on ``scan_clk``, every clock gate is open, the reset synchronizers are held inactive, and the 16 chains shift from ``scan_in`` to ``scan_out``. The flops of the reset synchronizers and of the clock-domain synchronizers are not on the chains. A chain's output is the complement or the true value of its input according to the number of inverting scan flops on it, which ``doc/scan.rst`` lists with the chains. Capture is not a signed-off mode.
