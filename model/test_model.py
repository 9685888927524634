#!/usr/bin/env python3
# Reference model checks

import random
import sys
import traceback

import toe_model as model


def bitwise_crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 * (crc & 1))
    return crc ^ 0xFFFFFFFF


def crc_bytes(data):
    return model.crc32c(data).to_bytes(4, "little")


def mismatches(expected, actual):
    """List every field where a model result differs from its expectation."""
    problems = []
    for key in sorted(set(expected) | set(actual)):
        if key not in actual:
            problems.append(f"{key}: expected {expected[key]!r}, missing")
        elif key not in expected:
            problems.append(f"{key}: unexpected {actual[key]!r}")
        elif expected[key] != actual[key]:
            problems.append(f"{key}: expected {expected[key]!r}, got {actual[key]!r}")
    return problems


def check(expected, actual):
    problems = mismatches(expected, actual)
    assert not problems, "; ".join(problems)


def ack_fields(descriptor):
    return {
        "kind": model.field(descriptor, 95, 94),
        "connection": model.field(descriptor, 93, 84),
        "number": model.field(descriptor, 83, 52),
        "window": model.field(descriptor, 51, 36),
        "duplicate": model.field(descriptor, 35, 35),
        "update": model.field(descriptor, 34, 34),
    }


# CRC32c
def test_crc_given_vectors():
    assert crc_bytes(bytes(32)) == bytes.fromhex("aa36918a")
    assert model.crc32c(b"123456789") == 0xE3069283


def test_crc_other_iscsi_vectors():
    assert crc_bytes(b"\xff" * 32) == bytes.fromhex("43aba862")
    assert crc_bytes(bytes(range(32))) == bytes.fromhex("4e79dd46")
    assert crc_bytes(bytes(range(31, -1, -1))) == bytes.fromhex("5cdb3f11")


def test_crc_matches_bitwise_and_residue():
    generator = random.Random(5)
    for length in (0, 1, 3, 31, 32, 33, 200, 1460):
        data = bytes(generator.randrange(256) for _ in range(length))
        assert model.crc32c(data) == bitwise_crc32c(data), length
        assert model.crc32c(data + crc_bytes(data)) == 0x48674BC7, length


# Sizing
def sizing(offset, mss, markers=True):
    origin = 0x0AB
    config = model.TransmitConfig((0x40000000 + origin + offset) & model.SEQUENCE_MASK, origin, mss, markers, True)
    return (model.marker_count(config.send_sequence, mss, origin) if markers else 0,
            model.payload_limit(config.send_sequence, config))


def test_sizing_mss_1460():
    # First marker 460 bytes in, then 972: two markers, 1460 - 8 - 20 = 1432
    assert sizing(52, 1460) == (2, 1432)
    # Third marker at byte 1460 of the span falls just outside it
    assert sizing(76, 1460) == (2, 1432)
    # Third marker at byte 1459: three markers, 1460 - 12 - 20 = 1428
    assert sizing(77, 1460) == (3, 1428)
    assert sizing(0, 1460) == (3, 1428)
    assert sizing(100, 1460) == (3, 1428)
    assert sizing(52, 1460, markers=False) == (0, 1440)


def test_sizing_mss_1448_and_rounding():
    # 1448 - 8 - 20 = 1420, already a multiple of 4
    assert sizing(13, 1448) == (2, 1420)
    # 1450 - 8 - 20 = 1422 rounds down to 1420
    assert sizing(13, 1450) == (2, 1420)
    assert sizing(0, 128) == (1, 104)


# Segment layout
def hand_segment(crc):
    config = model.TransmitConfig(500, 0, 128, True, crc)
    payload = bytes(range(0xA0, 0xBE))
    segments, end = model.cut_response(payload, 0x11223344, 0x0102030405060708, config)
    return segments, end


def test_segment_layout_by_hand():
    segments, end = hand_segment(crc=False)
    assert len(segments) == 1
    # Marker at sequence 512, 12 bytes in, splits the tagged offset
    expected = bytes.fromhex(
        "002c" "c1" "41" "11223344" "01020304"
        "0000000c"
        "05060708"
        + "".join(f"{value:02x}" for value in range(0xA0, 0xBE))
        + "0000"
        + "00000000")
    assert segments[0].wire == expected, segments[0].wire.hex()
    assert end == 556

    beats = model.segment_beats(segments[0], tid=3, connection=17)
    check({"beats": 2, "keep0": 0xFFFFFFFF, "keep1": 0x00FFFFFF, "last0": False, "last1": True,
           "user0": 17 | 500 << 10 | 56 << 42, "user1": 0},
          {"beats": len(beats), "keep0": beats[0].keep, "keep1": beats[1].keep, "last0": beats[0].last,
           "last1": beats[1].last, "user0": beats[0].user, "user1": beats[1].user})


def test_segment_crc_by_hand():
    segments, _ = hand_segment(crc=True)
    wire = segments[0].wire
    assert wire[52:] == bitwise_crc32c(wire[:52]).to_bytes(4, "little")
    assert model.crc32c(wire) == 0x48674BC7


def test_response_a_layout():
    origin = 0x1F0
    start = 0x7FFFFE00 + origin + 52
    config = model.TransmitConfig(start, origin, 1460, True, True)
    segments, end = model.cut_response(bytes(1437), 0xCAFE0001, 0x1000, config)
    first, second = segments
    check({"lengths": [1460, 32], "payloads": [1432, 5], "pads": [0, 3], "markers": [[460, 972], [24]],
           "second_sequence": (start + 1460) & model.SEQUENCE_MASK, "end": (start + 1492) & model.SEQUENCE_MASK,
           "mpa": [0x05A6, 0x0013], "ddp": [0x81, 0xC1], "offset": 0x1000 + 1432},
          {"lengths": [len(first.wire), len(second.wire)], "payloads": [first.payload, second.payload],
           "pads": [first.pad, second.pad], "markers": [first.markers, second.markers],
           "second_sequence": second.sequence, "end": end,
           "mpa": [int.from_bytes(first.wire[:2], "big"), int.from_bytes(second.wire[:2], "big")],
           "ddp": [first.wire[2], second.wire[2]], "offset": int.from_bytes(second.wire[8:16], "big")})
    assert first.wire[460:464] == bytes.fromhex("000001cc")
    assert first.wire[972:976] == bytes.fromhex("000003cc")
    # The marker ahead of the CRC is covered by it
    assert second.wire[24:28] == bytes.fromhex("00000018")
    assert second.wire[28:] == bitwise_crc32c(second.wire[:28]).to_bytes(4, "little")


def test_leading_marker():
    config = model.TransmitConfig(0x200, 0, 1460, True, False)
    segments, _ = model.cut_response(bytes(100), 1, 0, config)
    wire = segments[0].wire
    assert segments[0].markers == [0]
    assert wire[:4] == bytes(4)
    assert int.from_bytes(wire[4:6], "big") == 114
    assert len(wire) == 4 + 20 + 100


def test_markers_and_crc_off():
    config = model.TransmitConfig(0x1234, 0x34, 1460, False, False)
    # 3,072 bytes: 1,440 + 1,440 + 192
    segments, end = model.cut_response(bytes(range(256)) * 12, 5, 0, config)
    assert [len(segment.wire) for segment in segments] == [1460, 1460, 212]
    assert all(segment.wire[-4:] == bytes(4) and not segment.markers for segment in segments)
    assert end == 0x1234 + 1460 + 1460 + 212


# Receive window
def window_engine(window, scale=0, rcv_nxt=0x1000):
    engine = model.Engine()
    engine.header(model.config_record(7, model.CFG_RECEIVE, False, model.receive_word(rcv_nxt, window, scale)))
    return engine


def test_zero_window_probe():
    engine = window_engine(0)
    engine.header(model.receive_record(7, 0x1000, 1))
    check({"kind": 0, "connection": 7, "number": 0x1000, "window": 0, "duplicate": 1, "update": 0},
          ack_fields(engine.descriptors[-1]))
    assert engine.receive[7].word() == model.receive_word(0x1000, 0, 0)

    # A bare ACK at rcv_nxt stays acceptable with the window closed
    engine.header(model.receive_record(7, 0x1000, 0))
    assert ack_fields(engine.descriptors[-1])["duplicate"] == 0


def test_over_window_and_read_count():
    engine = window_engine(1000)
    engine.header(model.receive_record(7, 0x1000, 1001, read_request=True))
    check({"number": 0x1000, "window": 1000, "duplicate": 1},
          {key: ack_fields(engine.descriptors[-1])[key] for key in ("number", "window", "duplicate")})
    engine.header(model.receive_record(7, 0x1000, 1000, read_request=True))
    check({"number": 0x1000 + 1000, "window": 0, "duplicate": 0},
          {key: ack_fields(engine.descriptors[-1])[key] for key in ("number", "window", "duplicate")})
    assert engine.receive[7].count == 1


def test_credit_saturation_and_scale():
    engine = window_engine(0xFFF00, scale=14)
    engine.header(model.credit_record(7, 0xFF))
    assert ack_fields(engine.descriptors[-1])["window"] == 0xFFFFF >> 14 == 63
    engine.header(model.credit_record(7, 0xFFFFF))
    fields = ack_fields(engine.descriptors[-1])
    assert fields["window"] == 63 and fields["update"] == 1
    assert engine.receive[7].window == model.WINDOW_MAX

    # Scale 0 saturates the advertised field to 16 bits
    engine = window_engine(model.WINDOW_MAX)
    engine.header(model.credit_record(7, 1))
    assert ack_fields(engine.descriptors[-1])["window"] == 0xFFFF


def test_written_scale_capped_at_14():
    # Scales 0 to 14 stay as written, 15 is stored and advertised as 14
    for scale in range(16):
        engine = window_engine(0xF0000, scale=scale)
        stored = min(scale, 14)
        engine.header(model.config_record(7, model.CFG_RECEIVE, True))
        assert model.field(engine.descriptors[-1], 63, 0) == model.receive_word(0x1000, 0xF0000, stored), scale
        engine.header(model.receive_record(7, 0x1000, 0x100))
        assert ack_fields(engine.descriptors[-1])["window"] == min(0xEFF00 >> stored, 0xFFFF), scale

    # Credit and duplicate after a write of scale 15: 0xFFFFF >> 14 is 63, 0x10000 >> 14 is 4
    engine = window_engine(0x0FFFF, scale=15)
    engine.header(model.credit_record(7, 1))
    check({"window": 4, "update": 1, "duplicate": 0},
          {key: ack_fields(engine.descriptors[-1])[key] for key in ("window", "update", "duplicate")})
    engine.header(model.credit_record(7, 0xFFFFF))
    assert ack_fields(engine.descriptors[-1])["window"] == 63
    engine.header(model.receive_record(7, 0x0FFF, 10))
    check({"number": 0x1000, "window": 63, "duplicate": 1},
          {key: ack_fields(engine.descriptors[-1])[key] for key in ("number", "window", "duplicate")})
    assert engine.receive[7].scale == 14


def test_cap_leaves_other_targets_alone():
    engine = model.Engine()
    transmit = model.transmit_word(0x12340F56, 0x1FF, 1460, True, False)
    engine.header(model.config_record(3, model.CFG_TRANSMIT, False, transmit))
    engine.header(model.config_record(3, model.CFG_TRANSMIT, True))
    assert model.field(engine.descriptors[-1], 64, 0) == transmit
    assert model.field(engine.descriptors[-1], 11, 8) == 0xF
    engine.header(model.config_record(model.REG_SCRATCH, model.CFG_GLOBAL, False, 0x00000F00))
    engine.header(model.config_record(model.REG_SCRATCH, model.CFG_GLOBAL, True))
    engine.header(model.config_record(model.REG_ID, model.CFG_GLOBAL, True))
    assert [model.field(d, 81, 0) for d in engine.descriptors[-2:]] == [0x00000F00, 0x70E1020C]


# Ordering
def test_fenced_send_waits_for_response():
    engine = model.Engine()
    engine.header(model.config_record(2, model.CFG_TRANSMIT, False, model.transmit_word(0x5000, 0, 1460, False, False)))
    engine.header(model.config_record(2, model.CFG_RECEIVE, False, model.receive_word(0, 10000, 0)))
    engine.header(model.receive_record(2, 0, 40, read_request=True))
    engine.header(model.ordered_record(2, model.OP_FENCED_SEND, 0xAA, 100))
    engine.header(model.ordered_record(2, model.OP_SEND, 0xBB, 10))
    assert [model.field(d, 95, 94) for d in engine.descriptors] == [0]
    assert engine.held_total == 2

    for beat in model.response_beats(0, 2, 9, 0, 64, bytes(64)):
        engine.payload(beat)
    releases = [d for d in engine.descriptors if model.field(d, 95, 94) == model.DESC_RELEASE]
    assert releases == [model.release_descriptor(2, 0xAA, 0x5000 + 84, 0),
                        model.release_descriptor(2, 0xBB, 0x5000 + 84 + 100, 1)]
    assert engine.done == [0] and engine.held_total == 0
    assert engine.transmit[2].send_sequence == 0x5000 + 84 + 110


def test_short_response():
    engine = model.Engine()
    engine.header(model.config_record(4, model.CFG_TRANSMIT, False, model.transmit_word(0, 0, 512, True, True)))
    beats = model.response_beats(1, 4, 9, 0, 1000, bytes([0x55]) * 100)
    for beat in beats:
        engine.payload(beat)
    payload = sum(segment.payload for _, _, segment in engine.framed)
    assert payload == 1000
    assert engine.segments[-1].user >> model.SU_BAD & 1
    assert not any(beat.user >> model.SU_BAD & 1 for beat in engine.segments[:-1])
    assert engine.descriptors == [model.error_descriptor(4, model.ERR_SHORT, 1)]
    assert engine.short == 1 and engine.done == [1]


def beat(tid, size, last, user=0):
    return model.PayloadBeat(tid, bytes([tid + 1]) * size + bytes(32 - size), (1 << size) - 1, last, user)


def test_payload_violations():
    engine = model.Engine()
    for connection in (1, 2):
        engine.header(model.config_record(connection, model.CFG_TRANSMIT, False,
                                          model.transmit_word(0, 0, 1460, False, False)))
    errors = []

    def new_errors():
        found = [d for d in engine.descriptors if model.field(d, 95, 94) == model.DESC_ERROR]
        fresh = found[len(errors):]
        errors.extend(fresh)
        return [(model.field(d, 93, 84), model.field(d, 83, 80), model.field(d, 79, 76)) for d in fresh]

    # Bad tid: dropped through pay_tlast, completed, not returned
    engine.payload(beat(12, 32, False, model.payload_user(1, 0, 0, 64)))
    engine.payload(beat(12, 32, True))
    assert new_errors() == [(1, 2, 12)] and engine.transmit[1].completed == 1 and engine.done == []

    # No first: connection 0, nothing completed
    engine.payload(beat(4, 8, True))
    assert new_errors() == [(0, 6, 4)] and engine.done == []

    # Connection busy: dropped, completed, returned after its pay_tlast
    engine.payload(beat(0, 32, False, model.payload_user(2, 0, 0, 64)))
    engine.payload(beat(1, 32, False, model.payload_user(2, 0, 0, 64)))
    assert new_errors() == [(2, 3, 1)] and engine.transmit[2].completed == 1
    engine.payload(beat(1, 4, True))
    engine.payload(beat(0, 32, True))
    assert engine.done == [1, 0] and engine.transmit[2].completed == 2
    assert engine.transmit[2].send_sequence == 84

    # Busy tid: the old response ends short, the tid comes back once
    engine.payload(beat(0, 32, False, model.payload_user(1, 0, 0, 100)))
    engine.payload(beat(0, 10, True, model.payload_user(2, 0, 0, 10)))
    assert new_errors() == [(1, 4, 0), (2, 1, 0)] and engine.done == [1, 0, 0]
    assert engine.transmit[1].completed == 2 and engine.transmit[2].completed == 3
    assert engine.transmit[1].send_sequence == 120 and engine.segments[-1].user >> model.SU_BAD & 1

    # Long: bytes past the length dropped, counted in SHORT
    engine.payload(beat(3, 32, False, model.payload_user(1, 0, 0, 40)))
    engine.payload(beat(3, 20, True))
    assert new_errors() == [(1, 5, 3)] and engine.done[-1] == 3
    assert engine.transmit[1].send_sequence == 120 + 60

    # Null: no segment, completed, returned
    segments = len(engine.segments)
    engine.payload(model.response_beats(5, 2, 0, 0, 0, b"", null=True)[0])
    assert len(engine.segments) == segments and engine.done[-1] == 5 and engine.transmit[2].completed == 4

    # Counters through configuration reads
    engine.header(model.config_record(model.REG_VIOLATIONS, model.CFG_GLOBAL, True))
    engine.header(model.config_record(model.REG_SHORT, model.CFG_GLOBAL, True))
    engine.header(model.config_record(model.REG_VIOLATIONS, model.CFG_GLOBAL, False, 0x1234))
    engine.header(model.config_record(model.REG_VIOLATIONS, model.CFG_GLOBAL, True))
    engine.header(model.config_record(model.REG_ID, model.CFG_GLOBAL, True))
    engine.header(model.config_record(0x3FF, model.CFG_GLOBAL, True))
    assert [model.field(d, 81, 0) for d in engine.descriptors[-5:]] == [4, 2, 0, 0x70E1020C, 0]


# Generated case files, decoded from their lines
def read_case(text):
    payload = {}
    segments = []
    wire = bytearray()
    user = 0
    for line in text.splitlines():
        if line.startswith("//"):
            continue
        words = line.split()
        if words[0] == "P":
            count = bin(int(words[3], 16)).count("1")
            data = int(words[5], 16).to_bytes(32, "little")[:count]
            payload.setdefault(int(words[1], 16), bytearray()).extend(data)
        elif words[0] == "S":
            count = bin(int(words[3], 16)).count("1")
            if not wire:
                user = int(words[4], 16)
            wire += int(words[5], 16).to_bytes(32, "little")[:count]
            if words[2] == "1":
                segments.append((user, int(words[4], 16), bytes(wire)))
                wire = bytearray()
    return payload, segments


def strip_markers(wire, sequence, origin, markers):
    body = bytearray()
    places = []
    position = 0
    while position < len(wire):
        if markers and (sequence + position - origin) % 512 == 0:
            assert wire[position:position + 2] == bytes(2)
            assert int.from_bytes(wire[position + 2:position + 4], "big") == position
            position += 4
        else:
            body.append(wire[position])
            places.append(position)
            position += 1
    return bytes(body), places


def decode_case(name, origin, markers, crc):
    import gen_cases
    text = gen_cases.all_cases()[name]
    payload, segments = read_case(text)
    (tid, sent), = payload.items()
    delivered = bytearray()
    sequence = None
    for index, (first_user, last_user, wire) in enumerate(segments):
        start = model.field(first_user, 41, 10)
        assert sequence is None or start == sequence, (index, hex(start))
        assert model.field(first_user, 57, 42) == len(wire)
        body, places = strip_markers(wire, start, origin, markers)
        length = int.from_bytes(body[:2], "big")
        ulpdu = body[2:2 + length]
        last = index == len(segments) - 1
        assert ulpdu[0] == (0xC1 if last else 0x81) and ulpdu[1] == 0x41
        assert len(body) == 2 + length + (-(2 + length) % 4) + 4
        # The CRC covers every wire byte ahead of its own first byte
        expected = bitwise_crc32c(wire[:places[-4]]).to_bytes(4, "little") if crc else bytes(4)
        assert body[-4:] == expected, index
        delivered += ulpdu[14:]
        sequence = (start + len(wire)) & model.SEQUENCE_MASK
    return bytes(sent), bytes(delivered), segments


def test_case_a_decoded():
    sent, delivered, segments = decode_case("segment_a", 0x1F0, True, True)
    assert delivered == sent and len(sent) == 1437
    assert [len(wire) for _, _, wire in segments] == [1460, 32]


def test_case_b_decoded():
    sent, delivered, segments = decode_case("segment_b", 0x033, True, True)
    assert delivered == sent and len(sent) == 2259
    assert [len(wire) for _, _, wire in segments] == [1448, 868]


def test_case_c_and_d_decoded():
    sent, delivered, segments = decode_case("segment_c", 0x155, True, True)
    assert delivered == sent and len(sent) == 4096
    sent, delivered, segments = decode_case("segment_d", 0x000, False, False)
    assert delivered == sent and [len(wire) for _, _, wire in segments] == [1460, 1460, 140]


def test_case_e_decoded():
    sent, delivered, segments = decode_case("segment_e", 0x1FF, True, True)
    assert delivered == sent + bytes(500)
    assert [model.field(last, 58, 58) for _, last, _ in segments] == [0, 0, 1]


# The comparison itself
def test_wrong_expectation_is_reported():
    segments, _ = hand_segment(crc=True)
    good = segments[0].wire.hex()
    wrong = good[:-2] + ("00" if good[-2:] != "00" else "01")
    problems = mismatches({"wire": wrong, "length": 56}, {"wire": good, "length": 56})
    assert len(problems) == 1 and problems[0].startswith("wire:"), problems
    try:
        check({"wire": wrong}, {"wire": good})
    except AssertionError:
        return
    raise AssertionError("a wrong CRC byte went through the comparison")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = []
    for name, function in tests:
        try:
            function()
        except Exception:
            failed.append(name)
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
