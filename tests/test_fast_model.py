# =============================================================================
# test_fast_model.py : hand-worked cases for the reference model
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "ref"))

from fast_model import (ABSENT, COPY, DEFAULT, DELTA, INCREMENT, MASK64, NONE,
                        S32, S64, U32, U64, Descriptor, FastDecoder,
                        awaited_addr, encode_message, encode_signed,
                        encode_unsigned, expected_addr, state_addr,
                        template_hi, template_lo, unused_template_word)


def load(model, template, descriptors):
    for index, descriptor in enumerate(descriptors):
        word = descriptor.word()
        entry = template * 8 + index
        assert not model.apb_write(template_lo(entry), word & 0xFFFFFFFF)
        assert not model.apb_write(template_hi(entry), word >> 32)


def field(operator, kind=S64, slot=0, last=False, nullable=False, default=0):
    return Descriptor(operator, kind, nullable, slot, last, default)


def values(result):
    return [(f.value, f.poison, f.null) for f in result.fields]


# -----------------------------------------------------------------------------
# Items
# -----------------------------------------------------------------------------

def test_item_encodings():
    assert encode_unsigned(0) == b"\x80"
    assert encode_unsigned(127) == b"\xff"
    assert encode_unsigned(128) == b"\x01\x80"
    assert encode_signed(-1) == b"\xff"
    assert encode_signed(64) == b"\x00\xc0"
    assert encode_signed(-64) == b"\xc0"
    assert len(encode_unsigned(MASK64)) == 10
    assert len(encode_signed(-(1 << 63))) == 10
    assert encode_signed(-(1 << 63))[0] == 0x7F


def test_ten_byte_items_and_eleven_byte_error():
    model = FastDecoder()
    descriptors = [field(NONE, U64, 0), field(NONE, S64, 1, last=True)]
    load(model, 0, descriptors)
    payload = encode_message(0, descriptors, [MASK64, -(1 << 63)])
    result = model.packet(4, 10, payload)
    assert result.verdict == "gap"
    assert values(result) == [(MASK64, False, False), (1 << 63, False, False)]

    bad = encode_unsigned(0) + encode_unsigned(0) + b"\x01" * 10 + b"\x81"
    result = model.packet(4, 11, payload + bad)
    assert result.error == "item longer than 10 bytes"
    assert len(result.fields) == 2
    assert model.counters["errors"] == 1
    assert model.apb_read(state_addr(4)) == (7, False)
    assert model.apb_read(awaited_addr(4)) == (11, False)

    # The error poisons without restarting, and the next packet restarts
    entry = model.entries[4][0]
    assert (entry.value, entry.poison, entry.restarted) == (MASK64, True, False)
    result = model.packet(4, 12, payload)
    assert result.verdict == "in order" and result.restart
    assert model.apb_read(state_addr(4)) == (3, False)


# -----------------------------------------------------------------------------
# Operators
# -----------------------------------------------------------------------------

def test_delta_chain_and_additive_snapshot():
    model = FastDecoder()
    descriptors = [field(DELTA, S64, 2, last=True)]
    load(model, 1, descriptors)
    message = lambda delta: encode_message(1, descriptors, [delta])

    result = model.packet(5, 1000, message(5) + message(3) + message(-4))
    assert result.verdict == "gap"
    assert values(result) == [(5, True, False), (8, True, False), (4, True, False)]
    assert model.apb_read(awaited_addr(5)) == (999, False)

    assert model.snapshot(5, 999, [(2, 10000, False)]) == "additive"
    assert model.entries[5][2].value == 10004
    result = model.packet(5, 1001, message(1))
    assert values(result) == [(10005, False, False)]
    assert model.apb_read(state_addr(5)) == (1, False)


def test_null_handling():
    model = FastDecoder()
    descriptors = [
        field(COPY, U32, 0, nullable=True),
        field(INCREMENT, S64, 1, nullable=True),
        field(DELTA, S64, 2, nullable=True),
        field(DEFAULT, U64, 3, nullable=True, default=77, last=True),
    ]
    load(model, 2, descriptors)
    assert model.apb_write(expected_addr(9), 50) is False

    result = model.packet(9, 50, encode_message(2, descriptors, [None, None, None, None]))
    assert result.verdict == "in order"
    assert values(result) == [(0, False, True)] * 4

    result = model.packet(9, 51, encode_message(2, descriptors, [ABSENT, ABSENT, 7, ABSENT]))
    assert values(result) == [(0, False, True), (0, False, True), (7, True, False),
                              (77, False, False)]

    result = model.packet(9, 52, encode_message(2, descriptors, [5, -3, None, ABSENT]))
    assert values(result) == [(5, False, False), ((-3) & MASK64, False, False),
                              (0, False, True), (77, False, False)]
    assert model.entries[9][2].value == 7
    assert model.entries[9][2].poison


def test_restarted_entry_reads_zero_not_null():
    model = FastDecoder()
    descriptors = [field(COPY, U64, 0), field(INCREMENT, U32, 1, last=True)]
    load(model, 3, descriptors)
    result = model.packet(12, 7, encode_message(3, descriptors, [ABSENT, ABSENT]))
    assert values(result) == [(0, True, False), (1, True, False)]


def test_null_entry_after_gap_reads_zero():
    model = FastDecoder()
    descriptors = [field(COPY, U64, 4, nullable=True),
                   field(INCREMENT, S32, 5, nullable=True, last=True)]
    load(model, 3, descriptors)
    result = model.packet(36, 1, encode_message(3, descriptors, [None, None]) +
                          encode_message(3, descriptors, [ABSENT, ABSENT]))
    assert values(result) == [(0, False, True)] * 4
    result = model.packet(36, 9, encode_message(3, descriptors, [ABSENT, ABSENT]))
    assert result.verdict == "gap"
    assert values(result) == [(0, True, False), (1, True, False)]


def test_default_54_bit_boundaries():
    model = FastDecoder()
    descriptors = [
        field(DEFAULT, S64, 0, default=-(1 << 53)),
        field(DEFAULT, S64, 1, default=(1 << 53) - 1),
        field(DEFAULT, U64, 2, default=(1 << 54) - 1),
        field(DEFAULT, U64, 3, default=1 << 53),
        field(DEFAULT, S32, 4, default=-(1 << 31)),
        field(DEFAULT, U32, 5, default=(1 << 54) - 1, last=True),
    ]
    load(model, 4, descriptors)
    assert model.apb_read(template_hi(4 * 8 + 0)) == (0x5820_0000, False)
    assert model.apb_read(template_lo(4 * 8 + 0)) == (0, False)
    result = model.packet(1, 1, encode_message(4, descriptors, [ABSENT] * 6))
    assert values(result) == [
        (0xFFE0_0000_0000_0000, False, False),
        (0x001F_FFFF_FFFF_FFFF, False, False),
        (0x003F_FFFF_FFFF_FFFF, False, False),
        (0x0020_0000_0000_0000, False, False),
        (0xFFFF_FFFF_8000_0000, False, False),
        (0xFFFF_FFFF, False, False),
    ]


def test_32_bit_reduction():
    model = FastDecoder()
    descriptors = [field(INCREMENT, U32, 0), field(INCREMENT, S32, 1),
                   field(DELTA, U32, 2, last=True)]
    load(model, 5, descriptors)
    first = model.packet(2, 1, encode_message(5, descriptors, [0xFFFFFFFF, 0x7FFFFFFF, -1]))
    assert values(first) == [(0xFFFFFFFF, False, False), (0x7FFFFFFF, False, False),
                             (0xFFFFFFFF, True, False)]
    second = model.packet(2, 2, encode_message(5, descriptors, [ABSENT, ABSENT, 2]))
    assert values(second) == [(0, False, False), (0xFFFF_FFFF_8000_0000, False, False),
                              (1, True, False)]


# -----------------------------------------------------------------------------
# Sequence table
# -----------------------------------------------------------------------------

def test_duplicate_window_edges():
    model = FastDecoder()
    descriptors = [field(NONE, U64, 0, last=True)]
    load(model, 0, descriptors)
    payload = encode_message(0, descriptors, [1])
    model.apb_write(expected_addr(20), 100000)

    assert model.packet(20, 100000 - 65536, payload).verdict == "duplicate"
    assert model.counters["duplicates"] == 1
    assert model.apb_read(expected_addr(20)) == (100000, False)

    result = model.packet(20, 100000 - 65537, payload)
    assert result.verdict == "gap"
    assert result.fields and model.counters["gaps"] == 1
    assert model.apb_read(expected_addr(20)) == (100000 - 65536, False)
    assert model.apb_read(awaited_addr(20)) == (100000 - 65538, False)


def test_sequence_wrap():
    model = FastDecoder()
    descriptors = [field(NONE, U64, 0, last=True)]
    load(model, 0, descriptors)
    payload = encode_message(0, descriptors, [1])
    model.apb_write(expected_addr(21), 0xFFFFFFFF)
    assert model.packet(21, 0xFFFFFFFF, payload).verdict == "in order"
    assert model.apb_read(expected_addr(21)) == (0, False)
    assert model.packet(21, 0, payload).verdict == "in order"
    assert model.packet(21, 0xFFFFFFF0, payload).verdict == "duplicate"
    assert model.packet(21, 3, payload).verdict == "gap"
    assert model.apb_read(awaited_addr(21)) == (2, False)

    model.apb_write(expected_addr(22), 0)
    assert model.packet(22, 0x10000, payload).verdict == "gap"
    model.apb_write(expected_addr(22), 5)
    assert model.packet(22, 0xFFFF0005, payload).verdict == "duplicate"
    assert model.packet(22, 0xFFFF0004, payload).verdict == "gap"


def test_snapshot_rules():
    model = FastDecoder()
    assert model.snapshot(30, 40, [(0, 9, False)]) == "absolute"
    assert model.apb_read(expected_addr(30)) == (41, False)
    assert model.snapshot(30, 40, []) == "rejected"

    model.apb_write(awaited_addr(30), 60)
    assert model.snapshot(30, 39, []) == "rejected"
    assert model.snapshot(30, 40, [(1, 3, False)]) == "absolute"
    assert model.apb_read(state_addr(30)) == (1, False)
    assert model.snapshot(30, 45, [(0, 1, False)] * 9) == "rejected"
    assert model.counters == {"gaps": 0, "duplicates": 0, "accepted": 2,
                              "rejected": 3, "errors": 0, "fields": 0}


def test_additive_modes_per_entry():
    model = FastDecoder()
    descriptors = [field(DELTA, S64, 0), field(COPY, S64, 1),
                   field(INCREMENT, U64, 2, last=True)]
    load(model, 6, descriptors)
    model.packet(31, 200, encode_message(6, descriptors, [4, 9, ABSENT]))
    records = [(0, 100, False), (1, 500, False), (2, 1000, False), (3, None, True)]
    assert model.snapshot(31, 199, [(s, v or 0, n) for s, v, n in records]) == "additive"
    entries = model.entries[31]
    assert (entries[0].value, entries[0].poison) == (104, False)
    assert (entries[1].value, entries[1].poison) == (9, False)
    assert (entries[2].value, entries[2].poison) == (1001, False)
    assert (entries[3].null, entries[3].poison, entries[3].restarted) == (True, False, False)


def test_error_report_awaits_expected_minus_one():
    model = FastDecoder()
    descriptors = [field(NONE, U64, 0, last=True)]
    load(model, 0, descriptors)
    model.apb_write(expected_addr(40), 10)
    model.apb_write(awaited_addr(40), 500)
    result = model.packet(40, 10, b"\x80\x80")
    assert result.error
    assert model.apb_read(awaited_addr(40)) == (10, False)
    assert model.apb_read(state_addr(40)) == (7, False)

    # A packet checked between an error and its report moves E, and the
    # report takes E - 1 as it stands in its own slot
    result = model.packet(40, 11, b"\x80\x90", report=False)
    assert result.restart and result.error == "template ID 16"
    assert model.apb_read(state_addr(40)) == (3, False)
    result = model.packet(40, 12, encode_message(0, descriptors, [6]))
    assert not result.restart
    assert values(result) == [(6, False, False)]
    model.report_error(40)
    assert model.apb_read(awaited_addr(40)) == (12, False)
    assert model.apb_read(state_addr(40)) == (7, False)


def test_pending_restart_waits_for_a_decoded_packet_or_accepted_snapshot():
    model = FastDecoder()
    descriptors = [field(NONE, U64, 0, last=True)]
    load(model, 0, descriptors)
    model.apb_write(expected_addr(60), 10)
    assert model.packet(60, 10, b"\x80\x80").error
    assert model.packet(60, 9, encode_message(0, descriptors, [1])).verdict == "duplicate"
    assert model.snapshot(60, 3, [(0, 1, False)]) == "rejected"
    assert model.apb_read(state_addr(60)) == (7, False)
    result = model.packet(60, 11, encode_message(0, descriptors, [1]))
    assert result.verdict == "in order" and result.restart
    assert model.apb_read(state_addr(60)) == (3, False)


def test_errors_back_to_back():
    model = FastDecoder()
    descriptors = [field(NONE, U64, 0, last=True)]
    load(model, 0, descriptors)
    good = encode_message(0, descriptors, [3])
    first = model.packet(54, 10, good + encode_unsigned(0) + encode_unsigned(16))
    second = model.packet(57, 10, encode_unsigned(0) + encode_unsigned(17) + good * 2)
    assert first.error == "template ID 16" and len(first.fields) == 1
    assert second.error == "template ID 17" and second.fields == []
    assert model.counters["errors"] == 2
    for channel in (54, 57):
        assert model.apb_read(state_addr(channel)) == (7, False)
        assert model.apb_read(awaited_addr(channel)) == (10, False)
    result = model.packet(57, 11, good)
    assert result.verdict == "in order" and result.restart
    assert values(result) == [(3, False, False)]
    assert model.apb_read(state_addr(57)) == (3, False)


def test_additive_null_record_makes_entry_null():
    model = FastDecoder()
    descriptors = [field(DELTA, S64, slot, last=slot == 1) for slot in range(2)]
    load(model, 4, descriptors)
    model.packet(27, 50, encode_message(4, descriptors, [5, -6]))
    assert model.snapshot(27, 49, [(0, 100, False), (1, 0, True)]) == "additive"
    entries = model.entries[27]
    assert (entries[0].value, entries[0].poison) == (105, False)
    assert (entries[1].value, entries[1].null, entries[1].poison) == (0, True, False)


def test_invalid_operator_only_when_reached():
    model = FastDecoder()
    descriptors = [field(NONE, U64, 0), field(NONE, U64, 1, last=True)]
    load(model, 7, descriptors)
    model.templates[7 * 8 + 2] = unused_template_word()
    model.templates[8 * 8] = unused_template_word()
    result = model.packet(41, 1, encode_message(7, descriptors, [1, 2]))
    assert result.error is None and len(result.fields) == 2
    result = model.packet(41, 2, encode_unsigned(0) + encode_unsigned(8))
    assert result.error and result.fields == []
    result = model.packet(41, 3, encode_unsigned(0) + encode_unsigned(16))
    assert result.error == "template ID 16"


def test_register_map():
    model = FastDecoder()
    assert model.apb_read(0x0003) == (0xFD000003, False)
    assert model.apb_read(0x0004) == (0, True)
    assert model.apb_write(0x0010, 1) is True
    assert model.apb_write(state_addr(3), 1) is True
    model.apb_write(template_lo(5), 0x11111111)
    try:
        model.apb_read(template_lo(5))
    except ValueError:
        pass
    else:
        raise AssertionError("a held low word must not be readable")
    model.apb_write(template_hi(5), 0x22222222)
    assert model.apb_read(template_lo(5)) == (0x11111111, False)
    assert model.apb_read(template_hi(5)) == (0x22222222, False)



# -----------------------------------------------------------------------------
# Protocol model counterexamples
# -----------------------------------------------------------------------------

ELEVEN = encode_unsigned(0) + encode_unsigned(2) + b"\x01" * 10 + b"\x81"


SLOT2_COPY = [field(COPY, S64, 2, last=True)]
SLOT2_DELTA = [field(DELTA, S64, 2, last=True)]


def slot2_model():
    model = FastDecoder()
    load(model, 1, SLOT2_COPY)
    load(model, 2, SLOT2_DELTA)
    return model


def slot2_copy(value):
    return encode_message(1, SLOT2_COPY, [value])


def slot2_delta(value):
    return encode_message(2, SLOT2_DELTA, [value])


def slot2_history(model, channel):
    """Channel in order through 999 with 10,000 in slot 2, then 1000 lost and
    1001 broken after its first message."""
    assert values(model.packet(channel, 998, slot2_copy(9000))) == [(9000, False, False)]
    assert values(model.packet(channel, 999, slot2_copy(10000))) == [(10000, False, False)]
    result = model.packet(channel, 1001, slot2_delta(5) + ELEVEN, report=False)
    assert result.verdict == "gap" and result.restart and result.error
    assert values(result) == [(5, True, False)]
    assert model.snapshot(channel, 1000, [(2, 10000, False)]) == "dropped"
    assert model.counters["accepted"] == 1
    assert model.apb_read(state_addr(channel)) == (1, False)


def test_dropped_snapshot_packet_checked_before_report():
    model = slot2_model()
    slot2_history(model, 5)
    result = model.packet(5, 1002, slot2_copy(ABSENT))
    assert not result.restart
    assert values(result) == [(5, True, False)]
    model.report_error(5)
    assert model.apb_read(awaited_addr(5)) == (1002, False)
    assert model.apb_read(state_addr(5)) == (7, False)
    assert model.snapshot(5, 1002, [(2, 10007, False)]) == "additive"
    assert model.apb_read(state_addr(5)) == (1, False)
    assert values(model.packet(5, 1003, slot2_copy(ABSENT))) == [(10007, False, False)]


def test_dropped_snapshot_packet_checked_after_report():
    model = slot2_model()
    slot2_history(model, 38)
    model.report_error(38)
    assert model.apb_read(awaited_addr(38)) == (1001, False)
    result = model.packet(38, 1002, slot2_copy(ABSENT))
    assert result.restart
    assert values(result) == [(0, True, False)]
    assert model.apb_read(state_addr(38)) == (3, False)
    assert model.snapshot(38, 1001, [(2, 10007, False)]) == "additive"
    assert values(model.packet(38, 1003, slot2_copy(ABSENT))) == [(10007, False, False)]


def restart_history(model, channel, increment):
    """Old series through 999,999, the broken packet 1,000,000 and the new
    series' first packet 5, all checked before the report."""
    assert values(model.packet(channel, 999998, increment(100))) == [(100, False, False)]
    assert values(model.packet(channel, 999999, increment(ABSENT))) == [(101, False, False)]
    result = model.packet(channel, 1000000, increment(ABSENT) + ELEVEN, report=False)
    assert result.error and values(result) == [(102, False, False)]
    result = model.packet(channel, 5, increment(ABSENT), report=False)
    assert result.verdict == "gap" and result.restart
    assert values(result) == [(1, True, False)]
    assert model.apb_read(awaited_addr(channel)) == (4, False)


def test_error_report_after_sequence_restart():
    model = FastDecoder()
    descriptors = [field(INCREMENT, U64, 1, last=True)]
    load(model, 0, descriptors)
    load(model, 2, [field(DELTA, S64, 2, last=True)])
    increment = lambda value: encode_message(0, descriptors, [value])

    # Report between packets 5 and 6: awaits 5, and packet 6 restarts
    restart_history(model, 6, increment)
    model.report_error(6)
    assert model.apb_read(awaited_addr(6)) == (5, False)
    result = model.packet(6, 6, increment(ABSENT))
    assert result.restart and values(result) == [(1, True, False)]
    assert model.snapshot(6, 5, [(1, 301, False)]) == "additive"
    assert values(model.packet(6, 7, increment(ABSENT))) == [(303, False, False)]

    # Report after packet 6: awaits 6, and the snapshot restarts
    restart_history(model, 36, increment)
    result = model.packet(36, 6, increment(ABSENT))
    assert not result.restart and values(result) == [(2, True, False)]
    model.report_error(36)
    assert model.apb_read(awaited_addr(36)) == (6, False)
    assert model.snapshot(36, 6, [(1, 302, False)]) == "additive"
    assert model.apb_read(state_addr(36)) == (1, False)
    assert values(model.packet(36, 7, increment(ABSENT))) == [(303, False, False)]


def test_absolute_snapshot_restarts_every_slot():
    model = FastDecoder()
    copy = [field(COPY, U64, 1, last=True)]
    both = [field(COPY, U64, 0), field(COPY, U64, 1, last=True)]
    load(model, 0, copy)
    load(model, 1, both)
    assert values(model.packet(7, 2000, encode_message(0, copy, [50]))) == [(50, False, False)]
    assert model.snapshot(7, 2001, [(0, 77, False)]) == "absolute"
    assert model.apb_read(expected_addr(7)) == (2002, False)
    result = model.packet(7, 2002, encode_message(1, both, [ABSENT, ABSENT]))
    assert values(result) == [(77, False, False), (0, True, False)]

    # Without records as well
    assert values(model.packet(19, 50, encode_message(0, copy, [11]))) == [(11, False, False)]
    assert model.snapshot(19, 52, []) == "absolute"
    result = model.packet(19, 53, encode_message(0, copy, [ABSENT]))
    assert result.verdict == "in order" and not result.restart
    assert values(result) == [(0, True, False)]


def test_additive_null_record_on_incremented_entry():
    model = FastDecoder()
    copy = [field(COPY, U64, 3, last=True, nullable=True)]
    increment = [field(INCREMENT, U64, 3, last=True, nullable=True)]
    load(model, 0, copy)
    load(model, 1, increment)
    assert values(model.packet(9, 2998, encode_message(0, copy, [44]))) == [(44, False, False)]
    assert values(model.packet(9, 2999, encode_message(0, copy, [None]))) == [(0, False, True)]
    result = model.packet(9, 3001, encode_message(1, increment, [ABSENT]))
    assert result.verdict == "gap" and values(result) == [(1, True, False)]
    assert model.snapshot(9, 3000, [(3, 0, True)]) == "additive"
    assert values(model.packet(9, 3002, encode_message(0, copy, [ABSENT]))) == [(0, False, True)]


def test_restart_inside_duplicate_window():
    model = FastDecoder()
    descriptors = [field(INCREMENT, U64, 0, last=True)]
    load(model, 0, descriptors)
    message = lambda value: encode_message(0, descriptors, [value])
    assert values(model.packet(10, 998, message(50))) == [(50, False, False)]
    assert values(model.packet(10, 999, message(ABSENT))) == [(51, False, False)]
    assert values(model.packet(10, 1000, message(ABSENT))) == [(52, False, False)]
    assert model.packet(10, 999, message(7)).verdict == "duplicate"
    assert model.packet(10, 1000, message(ABSENT)).verdict == "duplicate"
    result = model.packet(10, 1001, message(ABSENT))
    assert result.verdict == "in order" and values(result) == [(53, False, False)]
    assert model.counters["duplicates"] == 2


def test_unchanged_entry_read_at_once():
    model = FastDecoder()
    copy = [field(COPY, U64, 1, last=True)]
    mixed = [field(COPY, U64, 1), field(DELTA, S64, 0, nullable=True),
             field(INCREMENT, U64, 0, last=True)]
    load(model, 0, copy)
    load(model, 1, mixed)
    assert values(model.packet(4, 4000, encode_message(0, copy, [700]))) == [(700, False, False)]
    assert model.snapshot(4, 3999, [(0, 1234, False), (1, 9, False)]) == "additive"
    result = model.packet(4, 4001, encode_message(1, mixed, [ABSENT, None, ABSENT]))
    assert values(result) == [(700, False, False), (0, False, True), (1235, False, False)]

if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
