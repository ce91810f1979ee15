"""Hand-worked cases for the reference model."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import pms_model as pm  # noqa: E402
from pms_model import Command  # noqa: E402


def ramp_sine(index):
    return pm.sine_entry(1000 * index, 1000)


def check_fold(quarter_wave):
    # quadrant 1 mirrors: x = 5 * 1024 + 7 becomes 257016, so i = 250 and u = 1016
    magnitude, negative = quarter_wave(0x4000_0000 | (5 * 1024 + 7) << 12, ramp_sine)
    assert (magnitude, negative) == (250000 + (1000 * 1016 >> 10), False)

    # both sides of the quadrant 0 to 1 edge read the top entry
    top = quarter_wave(0x3FFF_FFFF, ramp_sine)
    assert top == quarter_wave(0x4000_0000, ramp_sine)
    assert top == (255000 + (1000 * 1023 >> 10), False)

    # quadrant 2 starts at zero and is negative, quadrant 3 ends at zero
    assert quarter_wave(0x8000_0000, ramp_sine) == (0, True)
    assert quarter_wave(0xFFFF_FFFF, ramp_sine) == (0, True)
    assert quarter_wave(0xC000_0000, ramp_sine) == top[:1] + (True,)


def test_quarter_wave_fold():
    check_fold(pm.quarter_wave)


def test_fold_check_catches_missing_mirror(monkeypatch):
    def unmirrored(theta, read_sine):
        x = (theta >> 12) & 0x3FFFF
        entry = read_sine(x >> 10)
        magnitude = ((entry & 0x3FFFF) + ((((entry >> 18) & 0xFFFF) * (x & 0x3FF)) >> 10)) & 0x3FFFF
        return magnitude, (theta >> 30) >= 2

    monkeypatch.setattr(pm, "quarter_wave", unmirrored)
    with pytest.raises(AssertionError):
        check_fold(pm.quarter_wave)


def test_full_scale_table():
    table = pm.full_scale_sine_table()
    assert table[0] == pm.sine_entry(0, 1608)
    assert table[255] & 0x3FFFF == 262138
    assert table[255] >> 18 == 5


def test_horner():
    # w = 1636 is segment 3 at offset 100
    word = pm.coef_entry(1000, -3000, 500000)
    assert pm.coef_fields(word) == (1000, -3000, 500000)
    # y1 = 195 - 3000 = -2805, y = floor(-280500 / 512) + 500000 = 499452, code = 499580 >> 8
    assert pm.inverse_curve(1636, lambda g: word if g == 3 else None) == 1951


def test_curve_saturates():
    low = pm.coef_entry(0, -(1 << 23), 0)
    high = pm.coef_entry(32767, (1 << 23) - 1, (1 << 24) - 1)
    assert pm.inverse_curve(511, lambda g: low) == 0
    assert pm.inverse_curve(511, lambda g: high) == 65535
    # c is unsigned, so a segment can start anywhere in the code range
    assert pm.inverse_curve(0, lambda g: pm.coef_entry(0, 0, 0xFFFF00)) == 65535
    assert pm.flux_code(100, -500, lambda g: pm.coef_entry(0, 0, g << 8)) == 0
    assert pm.flux_code(65500, 500, lambda g: pm.coef_entry(0, 0, g << 8)) == 127


def test_envelope_addressing():
    addresses = [pm.envelope_address(k, 10, 3, 2) for k in range(8)]
    assert addresses == [10, 11, 12, 12, 12, 12, 11, 10]


def loaded_block():
    def tables(channel, table, index):
        if table == pm.TABLE_SINE:
            return pm.sine_entry(131072, 0)
        if table == pm.TABLE_ENVELOPE:
            return 0x8000_8000_8000_8000
        return pm.coef_entry(0, 1 << 16, index << 17)

    block = pm.Block(default_tables=tables)
    for channel in range(4):
        block.set_shadow(channel, "ka", 3, 0)
        block.set_shadow(channel, "kb", -2, 0)
        block.set_shadow(channel, "bias", 0x4000, 0)
    return block


def test_sample_and_report():
    block = loaded_block()
    block.command(100, pulse := Command(channel=1, half=4, flat=8, amplitude=0x8000, phase=0x1000))
    block.finish(400)
    played = block.pulses[0]
    # v = 0x8000 * 0x8000 >> 16 = 16384, t = 131072 * 16384 >> 18 = 8192
    # w = 0x4000 + 8192 = 24576: segment 48 at offset 0, y = 48 << 17, code = 48 << 9
    assert played.start == 122
    assert played.samples == [24576] * pulse.length
    # e2 = 16384^2 >> 16 = 4096 per sample, 16 samples
    assert played.words == (pm.vz_word(1, 0, 16 * 4096 * 3), pm.vz_word(1, 1, (-16 * 4096 * 2) & pm.MASK32))
    assert played.words[1] >> 4 == 0xFFFE00


def test_preemption_and_report_order():
    block = loaded_block()
    block.command(100, Command(channel=0, half=10, flat=20, amplitude=0x8000))
    block.command(118, Command(channel=2, half=4, flat=8, amplitude=0x8000, delay=2))
    block.command(120, Command(channel=0, half=4, flat=8, amplitude=0x8000))
    block.command(128, Command(channel=1, half=4, flat=10, amplitude=0x8000))
    block.finish(400)
    first, third, second, fourth = block.pulses
    assert first.emitted == 20 and first.end == 141
    assert second.end == third.end == 157
    assert fourth.end == 167
    order = [(p.channel, p.end) for p in block.reports()]
    assert order == [(0, 141), (0, 157), (2, 157), (1, 167)]


def test_malformed_rules():
    block = loaded_block()
    bad = [
        Command(channel=0, opcode=2),
        Command(channel=4, half=4, flat=8),
        Command(channel=0, delay=3, half=4, flat=8),
        Command(channel=0, half=0, flat=20),
        Command(channel=0, half=1025),
        Command(channel=0, base=1000, half=25, flat=8),
        Command(channel=0, half=4, flat=7),
    ]
    cycle = 100
    for cmd in bad:
        assert block.command(cycle, cmd).malformed
        cycle += 4
    assert block.errors == 7
    assert block.command(200, Command(channel=1, half=4, flat=8, delay=2)).malformed is None
    assert block.command(202, Command(channel=1, opcode=1, phase=1)).malformed == "same start"
    assert block.command(204, Command(channel=1, half=4, flat=8)).malformed == "spacing"
    assert block.command(220, Command(channel=1, half=1024, flat=0)).malformed is None
    assert block.errors == 9


def test_ring_packets():
    block = loaded_block()
    read_id = [0x100, 0, 0, 0] + [0] * 8 + [0]
    out = block.ring_packet(read_id, 1000, 1100)
    assert out[0] == 0x1FF and out[12] == pm.STATUS_DONE
    assert out[8:12] == [0x50, 0x4D, 0x53, 0x04]

    passing = [0x102, 0, 0, 0] + [7] * 8 + [0x20]
    assert block.ring_packet(passing, 1000, 1100) == [0x101, 0, 0, 0] + [7] * 8 + [0x20]

    broadcast = [0x105, 2, 0x1F, 0x04] + [0] * 7 + [3] + [0x40]
    out = block.ring_packet(broadcast, 1200, 1300)
    assert out[0] == 0x104 and out[12] == 0x41
    assert block.shadow(2, "shift", 1300) == 3

    bad_read = [0x100, 0, 0x1F, 0x01] + [0] * 8 + [0]
    assert block.ring_packet(bad_read, 1400, 1500)[12] == pm.STATUS_ADDRESS_ERROR

    block.command(2000, Command(channel=1, half=20, flat=160, amplitude=0x100))
    busy = [0x100, 1, 0x41, 0x40] + [1] * 8 + [0]
    assert block.ring_packet(busy, 2100, 2180)[12] == pm.STATUS_BUSY
    with pytest.raises(pm.Ambiguous):
        block.ring_packet(busy, 2180, 2260)


def status_packet(opcode=pm.RING_READ, hop=0, value=0, status=0):
    return ([0x100 | hop, opcode, pm.ADDRESS_STATUS >> 8, pm.ADDRESS_STATUS & 0xFF]
            + [(value >> (8 * (7 - i))) & 0xFF for i in range(8)] + [status])


def packet_value(symbols):
    value = 0
    for symbol in symbols[4:12]:
        value = value << 8 | symbol
    return value


def read_status(block, decision):
    out, unsure = block.ring_answer(status_packet(), 0, 0, decision)
    assert out[12] == pm.STATUS_DONE
    return packet_value(out), packet_value(unsure)


def check_status_edges(block):
    # channel 2 accepted at 1000 is busy from 1002; 16 samples from 1022, the last in cycle 1037
    block.command(1000, Command(channel=2, half=4, flat=8, amplitude=0x100))
    # a read decided at d takes one of the cycles from floor(d + 13) + 1 to floor(d + 16)
    expected = [
        (985.5, 0, 0),     # 999 to 1001
        (986.5, 0, 4),     # 1000 to 1002
        (987.0, 0, 4),     # 1001 to 1003
        (988.5, 4, 0),     # 1002 to 1004
        (1007.3, 4, 0),    # 1021 to 1023, around the first sample
        (1021.5, 4, 0),    # 1035 to 1037, up to the last sample
        (1022.5, 0, 4),    # 1036 to 1038
        (1023.9, 0, 4),    # 1037 to 1039
        (1024.5, 0, 0),    # 1038 to 1040, ended
    ]
    for decision, value, unsure in expected:
        assert read_status(block, decision) == (value, unsure), decision


def test_status_edges():
    check_status_edges(loaded_block())


def test_status_check_catches_span_from_acceptance(monkeypatch):
    def busy_from_acceptance(self, channel, cycle):
        return any(p.channel == channel and p.accept <= cycle <= p.end for p in self.pulses)

    monkeypatch.setattr(pm.Block, "busy", busy_from_acceptance)
    with pytest.raises(AssertionError):
        check_status_edges(loaded_block())


def test_status_channels():
    block = loaded_block()
    assert read_status(block, 500.5) == (0, 0)
    block.command(1000, Command(channel=0, half=10, flat=80))
    block.command(1010, Command(channel=3, half=4, flat=30, delay=2))
    block.command(1020, Command(channel=1, opcode=pm.OPCODE_FRAME_STEP, phase=0x100))
    # 1040 to 1042: channels 0 and 3 play, the frame step makes nothing busy
    assert read_status(block, 1026.5) == (0b1001, 0)
    # channel 0 is cut by a pulse that starts at 1104 and stays busy across the cut, up to cycle 1119
    block.command(1080, Command(channel=0, half=4, flat=8, delay=2))
    assert block.pulses[0].end == 1103
    for decision in (1087.5, 1088.5, 1089.5, 1090.5):
        assert read_status(block, decision) == (0b0001, 0)
    assert read_status(block, 1103.5) == (0b0001, 0)
    assert read_status(block, 1105.5) == (0, 0b0001)
    assert read_status(block, 1107.5) == (0, 0)


def test_status_writes_are_address_errors():
    block = loaded_block()
    block.command(1000, Command(channel=1, half=20, flat=200))
    write = status_packet(pm.RING_WRITE, value=0xFFFF_FFFF_FFFF_FFFF)
    out = block.ring_packet(write, 0, 0, 1100.5)
    assert out[12] == pm.STATUS_ADDRESS_ERROR and out[4:12] == write[4:12]
    assert block.ring_packet(status_packet(pm.RING_BROADCAST, hop=3, value=0xF, status=0x40), 0, 0, 1150.5)[12] == 0x44
    assert block.ring_packet(status_packet(pm.RING_BROADCAST), 0, 0, 1160.5)[12] == pm.STATUS_ADDRESS_ERROR

    # a packet for another block passes untouched, apart from its hop count
    passing = status_packet(pm.RING_READ, hop=2, value=0x55, status=0x10)
    assert block.ring_packet(passing, 0, 0, 1170.5) == [0x101] + passing[1:]
    assert read_status(block, 1200.5) == (0b0010, 0)
    assert read_status(block, 1300.5) == (0, 0)

    with pytest.raises(ValueError):
        block.ring_packet(status_packet(), 1300, 1400)
