# Reference model tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fse_ref import (ADDR_SESSION_CLOSE, ADDR_SESSION_OPEN, HEARTBEAT, LOGON, LOGOUT, RESEND_REQUEST, Engine,
                     Parser, frame, parse_decimal)


def feed(data, max_body=4096):
    parser = Parser()
    events = []
    for byte in data:
        events += parser.feed(byte, max_body)
    return events


def run(engine, session, data):
    for offset in range(0, len(data), 32):
        engine.beat(session, data[offset:offset + 32])


def test_checksum():
    # 8=FIX.4.2 gives 542, its SOH 1, 9=5 and SOH 172, 35=0 and SOH 214: 929 mod 256 is 161
    data = frame(b"35=0\x01", begin_string=b"FIX.4.2")
    assert data == b"8=FIX.4.2\x019=5\x0135=0\x0110=161\x01"
    assert feed(data)[0][0] == "valid"
    assert feed(data.replace(b"10=161", b"10=162"))[0] == ("garbled", "checksum")


def test_body_length():
    # 35=D, 34=12 and 11=AB with their SOHs are 5 + 6 + 6 = 17 bytes
    body = b"35=D\x0134=12\x0111=AB\x01"
    data = frame(body)
    assert b"\x019=17\x01" in data
    assert feed(data)[-1][0] == "valid"
    assert feed(frame(body, length_delta=1))[-1][0] == "garbled"
    assert feed(frame(body, length_delta=-1))[-1][0] == "garbled"
    assert feed(data, max_body=16)[-1] == ("garbled", "body length above MAX_BODY")


def test_gap():
    engine = Engine()
    engine.write(ADDR_SESSION_OPEN + 9, 5)
    run(engine, 9, frame(b"35=D\x0134=7\x0111=X\x01"))
    assert not engine.records
    descriptor = engine.descriptors[0]
    assert (descriptor.kind, descriptor.session, descriptor.begin, descriptor.end) == (RESEND_REQUEST, 9, 5, 0)
    assert engine.read(ADDR_SESSION_CLOSE + 9) == (0, 0b011)
    assert engine.read(ADDR_SESSION_OPEN + 9) == (0, 5)


def test_gap_fill():
    engine = Engine()
    engine.write(ADDR_SESSION_OPEN + 3, 5)
    run(engine, 3, frame(b"35=4\x0134=5\x01123=Y\x0136=9\x01"))
    assert engine.read(ADDR_SESSION_OPEN + 3) == (0, 9)
    run(engine, 3, frame(b"35=D\x0134=9\x0144=-1.234567891\x01"))
    assert engine.records[0].seq == 9
    assert engine.records[0].price == -123456789
    assert engine.read(ADDR_SESSION_CLOSE + 3) == (0, 1)


def test_decimal():
    assert parse_decimal(b"123.45") == 12345000000
    assert parse_decimal(b"5.") == 500000000
    assert parse_decimal(b".5") is None
    assert parse_decimal(b"12345678901") is None


def test_shared_storage():
    engine = Engine()
    engine.write(ADDR_SESSION_OPEN + 4, 1)
    run(engine, 4, frame(b"35=D\x0134=1\x0144=2.5\x017=9\x0138=3\x0116=4\x0155=SYM\x01"))
    run(engine, 4, frame(b"35=D\x0134=2\x017=9\x0144=2.5\x0116=4\x0138=3\x01"))
    first, second = engine.records
    assert (first.price, first.quantity, first.symbol) == (9, 4, b"SYM\0\0\0\0\0")
    assert (second.price, second.quantity) == (250000000, 300000000)
    run(engine, 4, frame(b"35=1\x0134=3\x01112=PING\x0155=XY\x01"))
    assert engine.descriptors[-1].text == b"XY\0\0\0\0\0\0"


def test_test_request_holds_slot():
    engine = Engine()
    for session in range(513):
        engine.write(ADDR_SESSION_OPEN + session, 1)
    head = frame(b"35=1\x0134=1\x01112=OPEN\x01")[:-12]
    for session in range(512):
        run(engine, session, head)
    assert engine.counters["REASSIGNED"] == 0
    run(engine, 512, frame(b"35=2\x0134=1\x017=1\x0116=0\x01")[:-12])
    assert engine.counters["REASSIGNED"] == 1


def open_at(engine, session, expected):
    engine.write(ADDR_SESSION_OPEN + session, expected)


def kinds(engine):
    return [(d.kind, d.begin, d.end) for d in engine.descriptors]


def test_logout_closes():
    engine = Engine()
    open_at(engine, 6, 3)
    run(engine, 6, frame(b"35=5\x0134=3\x01"))
    assert kinds(engine) == [(LOGOUT, 3, 0)]
    assert engine.read(ADDR_SESSION_CLOSE + 6) == (0, 0)
    assert engine.read(ADDR_SESSION_OPEN + 6) == (0, 4)
    late = frame(b"35=D\x0134=4\x0111=LATE\x01")
    run(engine, 6, late)
    assert not engine.records
    assert engine.counters["CLOSED_BEATS"] == (len(late) + 31) // 32


def test_logout_above_expected():
    engine = Engine()
    open_at(engine, 8, 2)
    run(engine, 8, frame(b"35=5\x0134=4\x01"))
    assert kinds(engine) == [(LOGOUT, 4, 0)]
    assert engine.read(ADDR_SESSION_CLOSE + 8) == (0, 0)
    assert engine.read(ADDR_SESSION_OPEN + 8) == (0, 2)


def test_gap_requested_after_next_logon():
    engine = Engine()
    open_at(engine, 12, 1)
    run(engine, 12, frame(b"35=A\x0134=2\x01"))
    run(engine, 12, frame(b"35=5\x0134=3\x01"))
    assert kinds(engine) == [(LOGON, 2, 0), (RESEND_REQUEST, 1, 0), (LOGOUT, 3, 0)]
    open_at(engine, 12, 1)
    assert engine.read(ADDR_SESSION_CLOSE + 12) == (0, 0b001)
    run(engine, 12, frame(b"35=A\x0134=4\x01"))
    assert kinds(engine)[3:] == [(LOGON, 4, 0), (RESEND_REQUEST, 1, 0)]


def test_test_request_above_expected():
    engine = Engine()
    open_at(engine, 2, 5)
    run(engine, 2, frame(b"35=1\x0134=7\x01112=PING\x01"))
    heartbeat, request = engine.descriptors
    assert (heartbeat.kind, heartbeat.begin, heartbeat.text) == (HEARTBEAT, 7, b"PING\0\0\0\0")
    assert (request.kind, request.begin, request.end) == (RESEND_REQUEST, 5, 0)
    assert engine.read(ADDR_SESSION_OPEN + 2) == (0, 5)
    assert engine.read(ADDR_SESSION_CLOSE + 2) == (0, 0b011)


def test_garbled_message_clears_gap():
    engine = Engine()
    open_at(engine, 5, 2)
    run(engine, 5, frame(b"35=D\x0134=3\x0111=A\x01"))
    assert engine.read(ADDR_SESSION_CLOSE + 5) == (0, 0b011)
    run(engine, 5, frame(b"35=D\x0134=2\x0143=Y\x0111=A\x01", checksum_delta=1))
    assert engine.read(ADDR_SESSION_CLOSE + 5) == (0, 0b001)
    run(engine, 5, frame(b"35=D\x0134=3\x0143=Y\x0111=A\x01"))
    assert kinds(engine) == [(RESEND_REQUEST, 2, 0), (RESEND_REQUEST, 2, 0)]


def test_reassigned_order_clears_gap():
    engine = Engine()
    for session in range(513):
        open_at(engine, session, 1)
    run(engine, 0, frame(b"35=0\x0134=2\x01"))
    assert engine.read(ADDR_SESSION_CLOSE + 0) == (0, 0b011)
    head = frame(b"35=D\x0134=1\x0111=HEAD\x01")
    for session in range(512):
        run(engine, session, head[:20])
    run(engine, 512, head[:20])
    assert engine.counters["REASSIGNED"] == 1
    run(engine, 0, head[20:])
    assert not engine.records
    assert engine.read(ADDR_SESSION_CLOSE + 0) == (0, 0b001)
    run(engine, 0, frame(b"35=0\x0134=3\x01"))
    assert kinds(engine) == [(RESEND_REQUEST, 1, 0), (RESEND_REQUEST, 1, 0)]


def test_new_seq_no_shares_price():
    engine = Engine()
    open_at(engine, 7, 1)
    run(engine, 7, frame(b"35=D\x0134=1\x0111=NSN\x0136=12\x01"))
    run(engine, 7, frame(b"35=D\x0134=2\x0111=PN\x0144=5\x0136=12\x01"))
    run(engine, 7, frame(b"35=D\x0134=3\x0111=NP\x0136=12\x0144=5\x01"))
    assert [record.price for record in engine.records] == [12, 12, 500000000]


def test_ingress_reset_keeps_field_boundary():
    engine = Engine()
    for session in (1, 2, 3):
        open_at(engine, session, 1)
    heartbeat = frame(b"35=0\x0134=1\x01")
    run(engine, 2, heartbeat)
    run(engine, 3, frame(b"35=0\x0134=1\x01")[:heartbeat.index(b"\x0134=") + 1])
    engine.tcp_reset()
    for session in (1, 2, 3):
        run(engine, session, frame(b"35=A\x0134=%d\x0198=0\x01108=30\x01" % engine.sessions[session].expected))
    assert kinds(engine) == [(LOGON, 1, 0), (LOGON, 2, 0), (LOGON, 1, 0)]
    assert [engine.read(ADDR_SESSION_OPEN + session)[1] for session in (1, 2, 3)] == [2, 3, 2]


def test_data_length_needs_body_length():
    engine = Engine()
    open_at(engine, 4, 1)
    head = b"8=FIX.4.4\x019=34\x0135=D\x0134=1\x0111=X\x01"
    run(engine, 4, head)
    open_at(engine, 4, 5)
    tail = b"95=32\x0196=jFoV\x019=12\x0110=196\x01"
    orders = b"".join(frame(b"35=D\x0134=%d\x0111=AFTER\x0138=100\x01" % seq) for seq in range(5, 15))
    run(engine, 4, tail + orders)
    assert [record.seq for record in engine.records] == list(range(5, 15))
    assert engine.counters["GARBLED"] == 0


def test_leading_zeros():
    body = b"35=D\x0134=1\x0111=Z\x0138=1\x01"
    assert feed(frame(body, length_text=b"%010d" % len(body)))[-1][0] == "valid"
    assert feed(frame(body, length_text=b"%011d" % len(body)))[-1][0] == "garbled"
    data = frame(b"35=D\x0134=1\x01354=000000007\x01355=ab\x01=\x01cd\x0111=F4\x01")
    assert feed(data)[-1][0] == "valid"


def soh(text):
    return text.replace(b"|", b"\x01")


def test_text_after_data_ending_with_soh():
    engine = Engine()
    open_at(engine, 101, 1)
    open_at(engine, 102, 1)
    run(engine, 101, soh(b"8=FIX.4.4|9=61|35=D|34=1|95=3|96=ab||55=SYMBOLX|11=CLORDID12345|54=1|38=100|10=151|"))
    run(engine, 102, soh(b"8=FIX.4.4|9=34|35=1|34=1|95=2|96=a||112=TRQID123|10=133|"))
    record = engine.records[0]
    assert (record.symbol, record.cl_ord_id) == (b"SYMBOLX\0", b"CLORDID12345\0\0\0")
    assert kinds(engine) == [(HEARTBEAT, 1, 0)]
    assert engine.descriptors[0].text == b"TRQID123"


def test_begin_string_after_data_length():
    heartbeat = frame(b"35=0\x0134=1\x01")
    for length in (1, 6, 11, 12, 13):
        engine = Engine()
        open_at(engine, 103, 1)
        cut = b"35=D\x0134=1\x0111=CUT\x01354=%d\x01" % length
        whole = cut + b"355=" + b"e" * length + b"\x01"
        order = frame(whole)[:len(b"8=FIX.4.4\x019=%d\x01" % len(whole)) + len(cut)]
        events = feed(order + heartbeat)
        assert [event[0] for event in events] == ["held", "garbled", "valid"]
        assert events[1] == ("garbled", "BeginString inside message")
        run(engine, 103, order + heartbeat)
        assert engine.counters["GARBLED"] == 1 and engine.counters["MESSAGES"] == 1
        assert engine.read(ADDR_SESSION_OPEN + 103) == (0, 2)


def test_data_length_above_16_bits():
    for value in (b"65539", b"0065539", b"0000065539", b"131075", b"4294901763", b"4294967299"):
        engine = Engine()
        open_at(engine, 5, 1)
        run(engine, 5, frame(b"35=D\x0134=1\x0111=BIG\x0195=" + value + b"\x0196=abc\x0138=5\x01"))
        assert not engine.records
        assert engine.counters["GARBLED"] == 1
        assert engine.read(ADDR_SESSION_OPEN + 5) == (0, 1)


def test_length_tags_inside_data():
    for signature in (b"fP|10=123|xx|10=", b"|95=1|212=2|ab", b"|9=99|9=5|90=1|"):
        signature = soh(signature)
        data = frame(b"35=0\x0134=10\x0193=%d\x0189=%s\x01" % (len(signature), signature))
        assert feed(data)[-1][0] == "valid"
        engine = Engine()
        open_at(engine, 24, 10)
        run(engine, 24, data)
        assert engine.counters["GARBLED"] == 0
        assert engine.read(ADDR_SESSION_OPEN + 24) == (0, 11)
    assert frame(b"35=0\x0134=10\x0193=16\x0189=" + soh(b"fP|10=123|xx|10=") + b"\x01") == soh(
        b"8=FIX.4.4|9=37|35=0|34=10|93=16|89=fP|10=123|xx|10=|10=025|")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
