# FSE reference model

SOH = 0x01
SESSIONS = 2048
SLOTS = 512
ID_VALUE = 0x46534501
MAX_BODY_RESET = 4096

INTEGER_TAGS = {9, 34, 36, 7, 16}
LENGTH_TAGS = {90, 93, 95, 212, 354}
DECIMAL_TAGS = {38, 44}
TEXT_TAGS = {35: 2, 11: 15, 55: 8, 54: 1, 40: 1, 59: 1, 43: 1, 123: 1, 141: 1, 112: 8}
ORDER_KINDS = {b"D": 1, b"F": 2, b"G": 3}
HELD_TYPES = {b"D", b"F", b"G", b"1", b"2"}

# Record fields that other tags share within one message
PRICE_GROUP = (44, 7, 36)
QUANTITY_GROUP = (38, 16)
SYMBOL_GROUP = (55, 112)

RESEND_REQUEST = 1
RESEND = 2
LOGON = 3
LOGOUT = 4
HEARTBEAT = 5

COUNTERS = {
    "BEATS": 0x10,
    "MESSAGES": 0x11,
    "GARBLED": 0x12,
    "RECORDS": 0x13,
    "DROPPED": 0x14,
    "REASSIGNED": 0x15,
    "DESCRIPTORS": 0x16,
    "DUPLICATES": 0x17,
    "SEQ_TOO_LOW": 0x18,
    "CLOSED_BEATS": 0x19,
    "WAIT_CYCLES": 0x1A,
    "SWITCHES": 0x1B,
}
ADDR_ID = 0x000000
ADDR_STATUS = 0x000001
ADDR_LANES = 0x000002
ADDR_MAX_BODY = 0x000004
ADDR_SESSION_OPEN = 0x100000
ADDR_SESSION_CLOSE = 0x200000

STATUS_DONE = 0
STATUS_NOT_READY = 1
STATUS_NO_REGISTER = 2
STATUS_BUSY = 3

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def parse_integer(value):
    if not 1 <= len(value) <= 10 or not value.isdigit():
        return None
    number = int(value)
    return number if number < (1 << 32) else None


def parse_decimal(value):
    text = value
    negative = text.startswith(b"-")
    if negative:
        text = text[1:]
    whole, dot, fraction = text.partition(b".")
    if not 1 <= len(whole) <= 10 or not whole.isdigit():
        return None
    if dot and fraction and not fraction.isdigit():
        return None
    fraction = (fraction[:8] + b"0" * 8)[:8]
    number = int(whole) * 100000000 + int(fraction)
    return -number if negative else number


def text_field(value, width):
    return (value[:width] + bytes(width))[:width]


def bytes_to_int(data):
    return int.from_bytes(data, "little")


def latest(fields, group):
    """The tag of a group that came last in the message, or None."""
    present = [tag for tag in group if tag in fields]
    if not present:
        return None
    positions = fields.get("positions", {})
    return max(present, key=lambda tag: positions.get(tag, 0))


def shared_number(fields, group, decimal_tag):
    tag = latest(fields, group)
    if tag is None:
        return 0
    return parse_decimal(fields[tag]) if tag == decimal_tag else int(fields[tag])


class Record:
    def __init__(self, session, fields):
        self.session = session
        self.poss_dup = fields.get(43, b"")[:1] == b"Y"
        self.kind = ORDER_KINDS[text_field(fields[35], 2).rstrip(b"\0")]
        self.seq = int(fields[34])
        self.side = fields.get(54, b"\0")[0]
        self.ord_type = fields.get(40, b"\0")[0]
        self.time_in_force = fields.get(59, b"\0")[0]
        self.price = shared_number(fields, PRICE_GROUP, 44)
        self.quantity = shared_number(fields, QUANTITY_GROUP, 38)
        self.symbol = text_field(fields.get(latest(fields, SYMBOL_GROUP) or 55, b""), 8)
        self.cl_ord_id = text_field(fields.get(11, b""), 15)

    def pack(self):
        word = self.session & 0x7FF
        word |= int(self.poss_dup) << 11
        word |= self.kind << 12
        word |= (self.seq & MASK32) << 16
        word |= self.side << 48
        word |= self.ord_type << 56
        word |= self.time_in_force << 64
        word |= (self.price & MASK64) << 72
        word |= (self.quantity & MASK64) << 136
        word |= bytes_to_int(self.symbol) << 200
        word |= bytes_to_int(self.cl_ord_id) << 264
        return word


class Descriptor:
    def __init__(self, kind, session, begin=0, end=0, text=b""):
        self.kind = kind
        self.session = session
        self.begin = begin
        self.end = end
        self.text = text_field(text, 8)

    def pack(self):
        word = self.kind
        word |= (self.session & 0x7FF) << 4
        word |= (self.begin & MASK32) << 15
        word |= (self.end & MASK32) << 47
        word |= bytes_to_int(self.text) << 79
        return word

    def __repr__(self):
        names = {1: "RESEND_REQUEST", 2: "RESEND", 3: "LOGON", 4: "LOGOUT", 5: "HEARTBEAT"}
        return f"{names[self.kind]}(s={self.session}, {self.begin}, {self.end}, {self.text!r})"


class Parser:
    """Byte-level framing of one session's stream."""

    def __init__(self):
        self.history = [0, 0]
        self.idle()

    def idle(self):
        self.mode = "idle"
        self.tag = bytearray()
        self.value = bytearray()
        self.field_state = "tag"

    def start_message(self, first_bytes):
        self.mode = "msg"
        self.field_state = "value"
        self.tag = bytearray(b"8")
        self.value = bytearray()
        self.fields = {"positions": {}}
        self.field_count = 0
        self.sum = sum(first_bytes)
        self.body_length = None
        self.body_count = 0
        self.checksum_field = False
        self.data_length = None
        self.data_left = 0
        self.order = False

    def hunt(self):
        self.mode = "hunt"

    def feed(self, byte, max_body):
        """Return a list of events: ('held',), ('valid', fields), ('garbled', reason)."""
        events = []
        if self.mode == "hunt":
            if byte == ord("=") and self.history[-1] == ord("8") and self.history[-2] == SOH:
                self.start_message(b"8=")
        elif self.mode == "idle":
            if self.tag == b"" and byte == ord("8"):
                self.tag.append(byte)
            elif self.tag == b"8" and byte == ord("="):
                self.start_message(b"8=")
            else:
                self.hunt()
        else:
            self.feed_message(byte, max_body, events)
        self.history = [self.history[-1], byte]
        return events

    def garble(self, events, reason):
        events.append(("garbled", reason))
        self.hunt()

    def count(self, byte, events):
        if self.checksum_field:
            return True
        self.sum += byte
        if self.body_length is not None:
            self.body_count += 1
            if self.body_count > self.body_length:
                self.garble(events, "body length")
                return False
        return True

    def feed_message(self, byte, max_body, events):
        if self.field_state == "data":
            if not self.count(byte, events):
                return
            self.value.append(byte)
            self.data_left -= 1
            if self.data_left == 0:
                self.field_state = "data_end"
            return
        if self.field_state == "data_end":
            if not self.count(byte, events):
                return
            if byte != SOH:
                self.garble(events, "data not ended by SOH")
                return
            self.end_field(max_body, events)
            return
        if self.field_state == "tag":
            if not self.tag and self.body_length is not None and self.body_count == self.body_length:
                self.checksum_field = True
            if not self.count(byte, events):
                return
            if 0x30 <= byte <= 0x39 and len(self.tag) < 5:
                self.tag.append(byte)
            elif byte == ord("=") and self.tag:
                self.begin_value(events)
            else:
                self.garble(events, "bad tag")
            return
        if not self.count(byte, events):
            return
        if byte == SOH:
            self.end_field(max_body, events)
        else:
            self.value.append(byte)

    def begin_value(self, events):
        tag = int(self.tag)
        if tag == 8:
            events.append(("garbled", "BeginString inside message"))
            self.start_message(b"8=")
            return
        if self.checksum_field and tag != 10:
            self.garble(events, "no CheckSum at body end")
            return
        expected_order = {1: 9, 2: 35}
        if self.field_count in expected_order and tag != expected_order[self.field_count]:
            self.garble(events, "header order")
            return
        self.field_state = "value"
        if self.data_length is not None:
            length = self.data_length
            self.data_length = None
            if length + 1 > self.body_length - self.body_count:
                self.garble(events, "data past body end")
                return
            if length > 0:
                self.field_state = "data"
                self.data_left = length

    def end_field(self, max_body, events):
        tag = int(self.tag)
        value = bytes(self.value)
        self.tag = bytearray()
        self.value = bytearray()
        self.field_state = "tag"
        self.field_count += 1
        if not value:
            self.garble(events, "empty value")
            return
        if self.checksum_field:
            if len(value) != 3 or not value.isdigit() or int(value) != self.sum % 256:
                self.garble(events, "checksum")
                return
            events.append(("valid", self.fields))
            self.idle()
            return
        if tag in INTEGER_TAGS or tag in LENGTH_TAGS:
            number = parse_integer(value)
            if number is None:
                self.garble(events, f"bad integer in tag {tag}")
                return
            if tag == 9:
                if number > max_body:
                    self.garble(events, "body length above MAX_BODY")
                    return
                self.body_length = number
                self.body_count = 0
            if tag in LENGTH_TAGS:
                self.data_length = number
        if tag in DECIMAL_TAGS and parse_decimal(value) is None:
            self.garble(events, f"bad decimal in tag {tag}")
            return
        if tag in TEXT_TAGS:
            value = text_field(value, TEXT_TAGS[tag])
        self.fields[tag] = value
        self.fields["positions"][tag] = self.field_count
        if tag == 35 and value.rstrip(b"\0") in HELD_TYPES:
            self.order = True
            events.append(("held",))

    def in_message(self):
        return self.mode == "msg"


class Session:
    def __init__(self):
        self.open = False
        self.expected = 0
        self.gap = False
        self.gap_end = 0
        self.parser = Parser()
        self.slot = None
        self.lost = False

    def state(self):
        if not self.open:
            return 0
        return 1 | (int(self.gap) << 1) | (int(self.parser.in_message()) << 2)


class Engine:
    def __init__(self):
        self.max_body = MAX_BODY_RESET
        self.records = []
        self.descriptors = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.sessions = [Session() for _ in range(SESSIONS)]
        self.counters = {name: 0 for name in COUNTERS}
        self.slots = [None] * SLOTS
        self.rotate = 0
        self.last_session = None

    def ring_reset(self):
        self.max_body = MAX_BODY_RESET

    def tcp_reset(self):
        for number, session in enumerate(self.sessions):
            if session.open and session.parser.in_message():
                session.parser.hunt()
                self.free_slot(number)

    # Register ring

    def open_session(self, number, expected):
        session = self.sessions[number]
        self.free_slot(number)
        self.sessions[number] = Session()
        self.sessions[number].open = True
        self.sessions[number].expected = expected & MASK32

    def close_session(self, number):
        self.sessions[number].open = False

    def read(self, address):
        """Return (status, data) of a read through the ring."""
        if address == ADDR_ID:
            return STATUS_DONE, ID_VALUE
        if address == ADDR_STATUS:
            return STATUS_DONE, 3
        if address == ADDR_MAX_BODY:
            return STATUS_DONE, self.max_body
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                return STATUS_DONE, self.counters[name] & MASK32
        if ADDR_SESSION_OPEN <= address < ADDR_SESSION_OPEN + SESSIONS:
            return STATUS_DONE, self.sessions[address - ADDR_SESSION_OPEN].expected
        if ADDR_SESSION_CLOSE <= address < ADDR_SESSION_CLOSE + SESSIONS:
            return STATUS_DONE, self.sessions[address - ADDR_SESSION_CLOSE].state()
        return STATUS_NO_REGISTER, None

    def write(self, address, data):
        if address == ADDR_MAX_BODY:
            self.max_body = data & 0xFFFF
            return STATUS_DONE
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                self.counters[name] = data & MASK32
                return STATUS_DONE
        if ADDR_SESSION_OPEN <= address < ADDR_SESSION_OPEN + SESSIONS:
            self.open_session(address - ADDR_SESSION_OPEN, data)
            return STATUS_DONE
        if ADDR_SESSION_CLOSE <= address < ADDR_SESSION_CLOSE + SESSIONS:
            self.close_session(address - ADDR_SESSION_CLOSE)
            return STATUS_DONE
        return STATUS_NO_REGISTER

    # Payload

    def beat(self, number, data):
        self.count("BEATS")
        if self.last_session is not None and self.last_session != number:
            self.count("SWITCHES")
        self.last_session = number
        session = self.sessions[number]
        if not session.open:
            self.count("CLOSED_BEATS")
            return
        for byte in data:
            if not session.open:
                break
            for event in session.parser.feed(byte, self.max_body):
                self.event(number, event)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def event(self, number, event):
        session = self.sessions[number]
        if event[0] == "held":
            self.take_slot(number)
            return
        lost = session.lost
        self.free_slot(number)

        # Clear the gap on a lost message, so that the next message above E requests it again
        if event[0] == "garbled":
            self.count("GARBLED")
            session.gap = False
            return
        if lost:
            session.gap = False
            return
        self.count("MESSAGES")
        self.sequence(number, event[1])

    # Held-record slots

    def take_slot(self, number):
        session = self.sessions[number]
        for slot, owner in enumerate(self.slots):
            if owner is None:
                self.slots[slot] = number
                session.slot = slot
                return
        victim_slot = self.rotate
        self.rotate = (self.rotate + 1) % SLOTS
        victim = self.slots[victim_slot]
        self.sessions[victim].slot = None
        self.sessions[victim].lost = True
        self.slots[victim_slot] = number
        session.slot = victim_slot
        self.count("REASSIGNED")

    def free_slot(self, number):
        session = self.sessions[number]
        if session.slot is not None:
            self.slots[session.slot] = None
        session.slot = None
        session.lost = False

    # Sequence rules

    def descriptor(self, *args, **kwargs):
        self.descriptors.append(Descriptor(*args, **kwargs))
        self.count("DESCRIPTORS")

    def advance(self, session, expected):
        session.expected = expected & MASK32
        if session.gap and session.expected > session.gap_end:
            session.gap = False

    def gap(self, number, received):
        session = self.sessions[number]
        if not session.gap:
            self.descriptor(RESEND_REQUEST, number, session.expected, 0)
            session.gap = True
            session.gap_end = received
        else:
            session.gap_end = max(session.gap_end, received)

    def sequence(self, number, fields):
        session = self.sessions[number]
        msg_type = fields.get(35, b"").rstrip(b"\0")
        received = int(fields[34])
        expected = session.expected
        poss_dup = fields.get(43, b"")[:1] == b"Y"
        gap_fill = fields.get(123, b"")[:1] == b"Y"
        reset_flag = fields.get(141, b"")[:1] == b"Y"

        if msg_type == b"A" and reset_flag:
            session.expected = (received + 1) & MASK32
            session.gap = False
            self.descriptor(LOGON, number, received)
            return
        if msg_type == b"4" and not gap_fill:
            new = int(fields[36])
            if new > expected:
                self.advance(session, new)
            return
        if received == expected:
            if msg_type == b"4":
                new = int(fields[36])
                self.advance(session, max(new, expected))
            else:
                self.advance(session, expected + 1)
            self.act(number, msg_type, received, fields)
        elif received > expected:
            if msg_type in (b"A", b"5", b"2", b"1"):
                self.act(number, msg_type, received, fields)

            # Leave the gap of a Logout to the next Logon, as the counterparty is leaving
            if msg_type != b"5":
                self.gap(number, received)
        elif poss_dup:
            self.count("DUPLICATES")
        else:
            self.descriptor(LOGOUT, number, received, 1)
            session.open = False
            self.count("SEQ_TOO_LOW")

    def act(self, number, msg_type, received, fields):
        if msg_type in ORDER_KINDS:
            self.records.append(Record(number, fields))
            self.count("RECORDS")
        elif msg_type == b"A":
            self.descriptor(LOGON, number, received)
        elif msg_type == b"5":
            self.descriptor(LOGOUT, number, received, 0)
            self.sessions[number].open = False
        elif msg_type == b"2":
            begin = shared_number(fields, PRICE_GROUP, 44)
            end = shared_number(fields, QUANTITY_GROUP, 38)
            self.descriptor(RESEND, number, begin, end)
        elif msg_type == b"1":
            text = fields.get(latest(fields, SYMBOL_GROUP) or 112, b"")
            self.descriptor(HEARTBEAT, number, received, 0, text)


# Message building

def frame(body, begin_string=b"FIX.4.4", length_delta=0, checksum_delta=0, length_text=None, checksum_text=None):
    """Wrap a body (from 35= on, SOH-terminated) with BeginString, BodyLength and CheckSum."""
    length = length_text if length_text is not None else str(len(body) + length_delta).encode()
    head = b"8=" + begin_string + b"\x01" + b"9=" + length + b"\x01"
    message = head + body
    total = (sum(message) + checksum_delta) % 256
    checksum = checksum_text if checksum_text is not None else b"%03d" % total
    return message + b"10=" + checksum + b"\x01"


def body(msg_type, seq, fields=(), sender=b"BROKER01", target=b"FSEGATE1", seq_text=None):
    parts = [b"35=" + msg_type, b"49=" + sender, b"56=" + target]
    parts.append(b"34=" + (seq_text if seq_text is not None else str(seq).encode()))
    for tag, value in fields:
        if isinstance(value, str):
            value = value.encode()
        parts.append(str(tag).encode() + b"=" + value)
    return b"\x01".join(parts) + b"\x01"


def message(msg_type, seq, fields=(), **options):
    frame_options = {k: options.pop(k) for k in list(options)
                     if k in ("begin_string", "length_delta", "checksum_delta", "length_text", "checksum_text")}
    return frame(body(msg_type, seq, fields, **options), **frame_options)
