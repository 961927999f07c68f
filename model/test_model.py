#!/usr/bin/env python3
# Reference model self-tests

import math
import random
import sys
import traceback
from pathlib import Path

# Keep bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import ddc_model as ddc

# First ten chips of the C/A code in octal, first chip as the leading bit
FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744}


def first_chip_mismatches(table):
    return [prn for prn, value in FIRST_CHIPS.items() if ddc.ca_first_chips_octal(prn, table) != value]


def expect_raises(error, function, *args):
    try:
        function(*args)
    except error:
        return
    raise AssertionError(f"{function.__name__} did not raise {error.__name__}")


# C/A code

def test_ca_first_chips():
    assert first_chip_mismatches(ddc.PRN_TAPS) == []


def test_wrong_taps_detected():
    table = dict(ddc.PRN_TAPS)
    table[1], table[2] = table[2], table[1]
    assert first_chip_mismatches(table) == [1, 2]


def test_ca_period_and_state_before():
    assert ddc.ca_state(0) == (0x3FF, 0x3FF)
    assert ddc.ca_step(*ddc.ca_state(1022)) == (0x3FF, 0x3FF)
    for chip in (0, 1, 500, 1022, 1023, 2047):
        assert ddc.ca_step(*ddc.ca_state_before(chip)) == ddc.ca_state(chip)


def test_ca_codes_distinct():
    codes = {tuple(ddc.ca_code(prn)) for prn in ddc.PRN_TAPS}
    assert len(codes) == 32


# Sample decode

def test_decode_sample():
    word = 0b10_01_11_00 << 8 | 0b00_11_01_10
    assert [ddc.decode_sample(word, k) for k in range(4)] == [(-1, 1), (3, -3), (-3, 3), (1, -1)]
    assert ddc.encode_sample([(-1, 1), (3, -3), (-3, 3), (1, -1)]) == word


# Farrow interpolator

def test_farrow_mu_zero():
    values = (-3, -1, 1, 3)
    for xm1 in values:
        for x0 in values:
            for x1 in values:
                for x2 in values:
                    assert ddc.farrow(xm1, x0, x1, x2, 0) == (6 * 256 * x0) >> 5


def test_farrow_bounds():
    values = (-3, -1, 1, 3)
    largest = [0] * 5
    for xm1 in values:
        for x0 in values:
            for x1 in values:
                for x2 in values:
                    for mu in range(256):
                        terms = ddc.farrow_terms(xm1, x0, x1, x2, mu)
                        largest = [max(a, abs(b)) for a, b in zip(largest, terms)]
    assert largest == [6144, 9216, 10368, 5760, 180]


def test_farrow_linear_input():
    # A cubic interpolator reproduces a ramp, 48 per unit
    assert ddc.farrow(-3, -1, 1, 3, 128) == 0
    assert ddc.farrow(-3, -1, 1, 3, 64) == -24


# Carrier

def test_carrier_table():
    for k in range(32):
        assert ddc.CARRIER_COS[k] == round(15 * math.cos(2 * math.pi * k / 32))
        assert ddc.CARRIER_SIN[k] == round(15 * math.sin(2 * math.pi * k / 32))


def test_rotate():
    assert ddc.rotate(180, 0, 0) == (42, 0)
    assert ddc.rotate(100, -50, 3) == ((1200 - 400) >> 6, (-600 - 800) >> 6)
    assert ddc.rotate(0, 64, 8) == (15, 0)


# Visit

def direct_visit(window, block, delay, code_index, sums):
    # Visit with an integer delay, no carrier and two samples a chip, from the code list
    code = ddc.ca_code(5)
    sums = list(sums)
    for j in range(256):
        n = (256 * (block % 4) - delay + j) % 1024
        i, q = ddc.decode_sample(window[n], 2)
        ui = (48 * i * 15) >> 6
        uq = (48 * q * 15) >> 6
        prompt = code[(code_index + j // 2) % 1023]
        early = code[(code_index + (j + 1) // 2) % 1023]
        late = code[(code_index + (j - 1) // 2) % 1023]
        for index, chip in enumerate((early, prompt, late)):
            sign = -1 if chip else 1
            sums[2 * index] += sign * ui
            sums[2 * index + 1] += sign * uq
    return tuple(sums)


def test_visit_against_direct_sum():
    rng = random.Random(11)
    window = [rng.getrandbits(16) for _ in range(1024)]
    tap_a, tap_b = ddc.prn_taps(5)
    code_index = 700
    g1, g2 = ddc.ca_state_before(code_index)
    model = ddc.ChannelModel(carrier_freq=0, delay_rate=0, code_rate=1 << 31, delay=37 << 22,
                             front_end=2, tap_a=tap_a, tap_b=tap_b, g2=g2, g1=g1,
                             code_phase=0, carrier_phase=0)
    start = ddc.fresh_state(model)
    carried = (5, -7, 11, -13, 17, -19)
    state = ddc.ChannelState(start.delay, start.code_rate, 0, 0, g1, g2, carried)

    result = ddc.visit(window, 5, state, model)
    assert result.sums == direct_visit(window, 5, 37, code_index, carried)
    assert result.delay == 37 << 22
    assert result.code_phase == 0
    assert (result.g1, result.g2) == ddc.ca_state_before(code_index + 128)

    result = ddc.visit(window, 8, state, model)
    assert result.sums == direct_visit(window, 8, 37, code_index, (0,) * 6)


def test_visit_fractional_delay():
    rng = random.Random(12)
    window = [rng.getrandbits(16) for _ in range(1024)]
    model = ddc.ChannelModel(carrier_freq=0, delay_rate=0, code_rate=0, delay=(20 << 22) + (1 << 21),
                             front_end=1, tap_a=1, tap_b=5, g2=0x3FF, g1=0x3FF,
                             code_phase=0, carrier_phase=0)
    state = ddc.fresh_state(model)
    chip = ddc.ca_chip(*ddc.ca_step(0x3FF, 0x3FF), 1, 5)
    sign = -1 if chip else 1
    expected = 0
    for j in range(256):
        n = (256 * 2 - 21 + j) % 1024
        xs = [ddc.decode_sample(window[(n + k) % 1024], 1)[0] for k in (-1, 0, 1, 2)]
        yi = ddc.farrow(*xs, 128)
        expected += sign * ((yi * 15) >> 6)
    assert ddc.visit(window, 2, state, model).sums[2] == expected


def test_write_back_position():
    rng = random.Random(13)
    for _ in range(50):
        delay = rng.randint(ddc.DELAY_MIN, ddc.DELAY_MAX)
        rate = rng.randint(-5000, 5000) & ddc.MASK32
        block = rng.randint(0, 65535)
        p_256 = (ddc.start_position(block, delay) + 256 * ((1 << 22) - rate)) & ddc.MASK32
        assert p_256 == ddc.start_position(block + 1, (delay + 256 * rate) & ddc.MASK32)


def test_state_words_round_trip():
    state = ddc.ChannelState(0x12345678, 0x10000ABC, 0xDEADBEEF, 0x80000001, 0x155, 0x2AA,
                             (-131072, 131071, -1, 0, 86016, -86016))
    assert ddc.state_from_words(*ddc.state_words(state)) == state
    model = ddc.ChannelModel(0xFFFFFF00, 0xFFFFFFB5, 0x10000000, 0x0C800000, 3, 1, 5, 0x3FF, 0x123,
                             0xABCD, 0x1234)
    assert ddc.ChannelModel.from_words(*model.words()) == model


# Loop unit

def test_discriminator_edges():
    assert ddc.discriminator(0, 0) == 0
    assert ddc.discriminator(5, 0) == 127
    assert ddc.discriminator(0, 5) == -128
    assert ddc.discriminator(7, 7) == 0
    assert ddc.discriminator(2, 1) == 42
    assert ddc.discriminator(1, 2) == -42
    assert ddc.discriminator(3, 1) == 64
    top = 2 * 32768 * 32768
    assert ddc.discriminator(top, 1) == 127
    assert ddc.discriminator(1, top) == -127
    assert ddc.discriminator(top, top - 1) == 0
    assert ddc.discriminator(255, 1) == 127


def test_loop_corrections():
    assert ddc.loop_corrections(127, 0x00) == (127 << 18, 127 << 10)
    assert ddc.loop_corrections(-128, 0xFF) == ((-1024) & ddc.MASK32, (-4) & ddc.MASK32)
    assert ddc.loop_corrections(-1, 0xFF) == ((-8) & ddc.MASK32, ddc.MASK32)
    assert ddc.loop_corrections(1, 0xFF) == (8, 0)
    assert ddc.loop_corrections(-3, ddc.LOOP_RESET) == ((-3 << 16) & ddc.MASK32, (-48) & ddc.MASK32)


def test_loop_floor_corrections():
    # E = 0 with L > 0 gives D = -128, and its corrections at LOOP 0x62 (kp 2, ki 6)
    assert ddc.loop_corrections(-128, 0x62) == ((-0x0080_0000) & ddc.MASK32, (-2048) & ddc.MASK32)
    dump = ddc.Dump(channel=0, bank=1, first=True, block=7, delay=0x27DEC992, code_rate=1 << 28,
                    correlations=(0, 0, 0, 0, 38, 38))
    assert ddc.loop_update(dump, 0x62) == (0x275EC992, (1 << 28) - 2048, -128)


def test_loop_update_wraps():
    dump = ddc.Dump(channel=3, bank=1, first=False, block=7, delay=0xFFFFFFF0, code_rate=0x10000000,
                    correlations=(100, 0, 0, 0, 0, 0))
    delay, code_rate, value = ddc.loop_update(dump, 0x00)
    assert value == 127
    assert delay == (0xFFFFFFF0 + (127 << 18)) & ddc.MASK32
    assert code_rate == 0x10000000 + (127 << 10)


def test_lock_indicator():
    good = (10, 0, 100, 0, 10, 0)
    bad = (100, 0, 10, 0, 100, 0)
    lock = ddc.LockIndicator()
    for first in (True, False, False):
        lock.dump(good, first)
    assert lock.locked
    lock.dump(bad, False)
    assert not lock.locked
    lock.restart()
    for _ in range(3):
        lock.dump(good, False)
    assert not lock.locked
    lock.dump(good, True)
    assert lock.count == 1 and not lock.locked


# Record words

def test_record_packing():
    dump = ddc.Dump(channel=23, bank=1, first=True, block=0x1234, delay=0x0C8A0000, code_rate=0x10000000,
                    correlations=(-2, 3, 0x7FFF, -0x8000, 1, -1))
    words = ddc.record_words(dump, 0x1A5)
    assert words == (0xBEA51234, 0x0C8A0000, 0x0003FFFE, 0x80007FFF, 0xFFFF0001)
    fields = ddc.parse_record(words)
    assert fields["channel"] == 23 and fields["bank"] == 1 and fields["first"] == 1
    assert fields["sequence"] == 0xA5 and fields["block"] == 0x1234
    assert fields["correlations"] == dump.correlations


# Scenario

def one_channel_scenario(blocks, extra=()):
    rng = random.Random(14)
    samples = [rng.getrandbits(16) for _ in range(blocks * 256)]
    tap_a, tap_b = ddc.prn_taps(9)
    g1, g2 = ddc.ca_state_before(100)
    model = ddc.ChannelModel(carrier_freq=12345, delay_rate=(-40) & ddc.MASK32, code_rate=1 << 28,
                             delay=200 << 22, front_end=0, tap_a=tap_a, tap_b=tap_b, g2=g2, g1=g1,
                             code_phase=0x8000, carrier_phase=0x4000)
    writes = [(40 + 99 * i, address, data) for i, (address, data) in enumerate(ddc.model_writes(9, model))]
    writes.append((700, ddc.REG_COMMIT, 1 << 31 | 9 << 24 | 4))
    writes += list(extra)
    return model, ddc.simulate(4, samples, writes)


def test_scenario_first_records():
    model, result = one_channel_scenario(13)
    first, second = result.records
    assert [r.dump.block for r in result.records] == [7, 11]
    assert (first.dump.channel, first.dump.bank, first.dump.first, first.sequence) == (9, 1, True, 0)
    assert (second.dump.first, second.sequence) == (False, 1)
    assert first.words[1] == (model.delay - 4 * 256 * 40) & ddc.MASK32
    assert second.words[1] == (first.update[0] - 4 * 256 * 40) & ddc.MASK32
    assert result.ch_enabled == 1 << 9 and result.ch_bank == 1 << 9 and result.ch_pending == 0


def test_scenario_refusals():
    extra = [
        (950, ddc.REG_MODEL + 8 * 9 + 2, 0),
        (1050, ddc.REG_COMMIT, 1 << 31 | 10 << 24 | 6),
        (1150, ddc.REG_COMMIT, 1 << 31 | 9 << 24 | 8),
    ]
    model, result = one_channel_scenario(9, extra)
    assert result.refused == (2 << 16 | 1)
    assert result.irq_status == 6
    assert result.records[0].words[1] == (model.delay - 4 * 256 * 40) & ddc.MASK32


def test_scenario_timing_guard():
    dump_time = 8 * 256 + (24 + 3 * 280 + 70 + 268) / ddc.CYCLES_PER_SAMPLE
    extra = [(round(dump_time) - ddc.FRAME_SAMPLES, ddc.REG_LOOP, 0x40)]
    expect_raises(ddc.TimingError, one_channel_scenario, 9, extra)


def test_scenario_lane_reset():
    ctrl = [(1500, ddc.REG_CTRL, 1 << 9), (1700, ddc.REG_CTRL, 0)]
    _, result = one_channel_scenario(13, ctrl)
    assert result.records == []
    assert result.ch_enabled == 0 and result.ch_bank == 0


def test_scenario_results_reset():
    ctrl = [(1900, ddc.REG_CTRL, 1 << 1), (2300, ddc.REG_CTRL, 0)]
    _, result = one_channel_scenario(13, ctrl)
    assert [(r.dump.block, r.sequence) for r in result.records] == [(11, 1)]
    assert result.dumps == 2 and result.drops == 1 and result.irq_status & 1


def test_scenario_capture_restart():
    ctrl = [(2400, ddc.REG_CTRL, 1), (2600, ddc.REG_CTRL, 0)]
    _, result = one_channel_scenario(20, ctrl)
    assert [r.dump.block for r in result.records] == [7, 7]
    assert [r.sequence for r in result.records] == [0, 1]
    assert result.records[1].dump.first is False


# Delay range

def test_delay_range_limits():
    inside = (0x0080_0000, 0x0080_0001, 200 << 22, 0x7CFF_FFFF, 0x7D00_0000)
    outside = (0, 0x007F_FFFF, 0x7D00_0001, 0x7FFF_FFFF, 0x8000_0000, 0xFFC0_0000, 0xFFFF_FFFF)
    assert all(ddc.delay_in_range(d) for d in inside)
    assert not any(ddc.delay_in_range(d) for d in outside)
    assert ddc.DELAY_MIN == 0x0080_0000 and ddc.DELAY_MAX == 0x7D00_0000


def range_scenario(delay, rate, blocks=13, extra=(), enable=True):
    # Channel 9 committed to block 4 with the given start delay and delay rate
    rng = random.Random(15)
    samples = [rng.getrandbits(16) for _ in range(blocks * 256)]
    tap_a, tap_b = ddc.prn_taps(9)
    g1, g2 = ddc.ca_state_before(100)
    model = ddc.ChannelModel(carrier_freq=12345, delay_rate=rate & ddc.MASK32, code_rate=1 << 28,
                             delay=delay, front_end=0, tap_a=tap_a, tap_b=tap_b, g2=g2, g1=g1,
                             code_phase=0x8000, carrier_phase=0x4000)
    writes = [(40 + 99 * i, address, data) for i, (address, data) in enumerate(ddc.model_writes(9, model))]
    writes.append((700, ddc.REG_COMMIT, int(enable) << 31 | 9 << 24 | 4))
    writes += list(extra)
    return ddc.simulate(4, samples, writes)


def test_scenario_range_limits_in_range():
    for delay, rate in ((0x0080_0000, 40), (0x7D00_0000, -40)):
        result = range_scenario(delay, rate, blocks=8)
        assert result.ch_range == 0 and result.irq_status == 0
        assert [r.specified for r in result.records] == [True]


def test_scenario_range_loop_update():
    # The loop's first update takes the delay from just over 2 samples to under 2
    result = range_scenario(0x0080_0000, 40)
    first, second = result.records
    assert first.specified and not ddc.delay_in_range(first.update[0])
    assert not second.specified
    assert result.ch_range == 1 << 9 and result.irq_status == ddc.IRQ_RANGE


def test_scenario_range_out_at_start():
    for delay in (0, 0x007F_FFFF, 0x7D00_0001, 0xFFC0_0000):
        result = range_scenario(delay, 0)
        assert result.ch_range == 1 << 9 and result.irq_status == ddc.IRQ_RANGE
        assert [r.specified for r in result.records] == [False, False]
        assert result.unspecified == 1 << 9 and result.range_unknown == 0


def test_scenario_range_rate_walk():
    # The first visit starts on the limit, the second from one visit's walk under it
    result = range_scenario(0x0080_0000, -40, blocks=9)
    assert result.ch_range == 1 << 9
    assert [r.specified for r in result.records] == [False]
    assert result.states[(9, 0, 4)].delay == 0x0080_0000 - 256 * 40


def test_scenario_range_disabled_visit():
    result = range_scenario(0, 0, enable=False)
    assert result.ch_range == 0 and result.irq_status == 0 and result.records == []


def test_scenario_range_clear_and_resets():
    # Cleared between visits the bits come back at the next visit. A lane reset keeps them,
    # and a clear after it, with the channel reset and idle, leaves them clear.
    clear = [(1100, ddc.REG_CH_RANGE, 1 << 9), (1200, ddc.REG_IRQ_STATUS, ddc.IRQ_RANGE)]
    result = range_scenario(0, 0, blocks=9, extra=clear)
    assert result.ch_range == 1 << 9 and result.irq_status == ddc.IRQ_RANGE
    lane = [(2400, ddc.REG_CTRL, 1 << 9), (2500, ddc.REG_CTRL, 0)]
    result = range_scenario(0, 0, blocks=13, extra=lane)
    assert result.ch_range == 1 << 9
    later = [(2600, ddc.REG_CH_RANGE, 0xFFFF_FFFF), (2700, ddc.REG_IRQ_STATUS, 0x1F)]
    result = range_scenario(0, 0, blocks=13, extra=lane + later)
    assert result.ch_range == 0 and result.irq_status == 0 and result.range_unknown == 0


def test_scenario_range_clear_unknown():
    # A clear while the channel runs unspecified leaves its next check unknown
    clear = [(1700, ddc.REG_CH_RANGE, 1 << 9)]
    result = range_scenario(0, 0, blocks=9, extra=clear)
    assert result.ch_range == 0 and result.range_unknown == 1 << 9


def test_scenario_range_clear_guard():
    visit = 6 * 256 + (24 + 3 * 280 + 70) / ddc.CYCLES_PER_SAMPLE
    clear = [(round(visit) - ddc.FRAME_SAMPLES, ddc.REG_CH_RANGE, 1 << 9)]
    expect_raises(ddc.TimingError, range_scenario, 0, 0, 9, clear)


# Interrupt pin and ID

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def test_chip_id():
    assert [ddc.chip_id(lanes) for lanes in (3, 4, 5)] == [0x0DDC_0303, 0x0DDC_0403, 0x0DDC_0503]


def test_irq_level_polarity():
    # Idle and asserted levels in both polarities, and in reset
    assert ddc.irq_level(0, 0x1F) == 0 and ddc.irq_level(0x10, 0x10) == 1
    assert ddc.irq_level(0, 0x9F) == 1 and ddc.irq_level(0x01, 0x81) == 0
    assert ddc.irq_level(0x1F, 0x80) == 1 and ddc.irq_level(0x1F, 0x00) == 0
    assert ddc.irq_level(0x01, 0x81, in_reset=True) == 0 and ddc.irq_level(0, 0x80, in_reset=True) == 0


def test_irq_level_each_source():
    for bit in range(5):
        status = 1 << bit
        others = ddc.IRQ_BITS & ~status
        assert ddc.irq_level(status, status) == 1
        assert ddc.irq_level(status, status | ddc.IRQ_ACTIVE_LOW) == 0
        assert ddc.irq_level(status, others) == 0
        assert ddc.irq_level(status, others | ddc.IRQ_ACTIVE_LOW) == 1


def test_irq_enable_unused_bits():
    # Bits 6:5 and 31:8 neither read back nor change the pin
    assert ddc.irq_level(0x1F, 0x60) == 0 and ddc.irq_level(0, 0xE0) == 1
    table = ddc.irq_level_table()
    for written in range(256):
        assert table[written] >> 32 == written & 0x9F
        assert table[written] & ddc.MASK32 == table[written & 0x9F] & ddc.MASK32


def test_scenario_irq_enable():
    # A write of all ones keeps bits 4:0 and 7, CTRL writes keep them, and a refused commit
    # asserts the interrupt at the low level
    extra = [(950, ddc.REG_IRQ_ENABLE, 0xFFFF_FFFF), (1050, ddc.REG_CTRL, 0x1F03),
             (1150, ddc.REG_CTRL, 0)]
    _, result = one_channel_scenario(9, extra)
    assert result.irq_enable == 0x9F and result.irq_status == 0
    assert result.irq_level == 1 and result.status_irq == ddc.STATUS_IRQ
    refused = extra + [(1250, ddc.REG_COMMIT, 1 << 31 | 10 << 24 | 6)]
    _, result = one_channel_scenario(9, refused)
    assert result.irq_status == 4 and result.irq_level == 0 and result.status_irq == 0
    cleared = refused + [(1350, ddc.REG_IRQ_ENABLE, 0x1B)]
    _, result = one_channel_scenario(9, cleared)
    assert result.irq_enable == 0x1B and result.irq_level == 0


def test_irq_tables_committed():
    # The testbench reads these tables, so they must match the model
    for name, values, digits in (("levels.hex", ddc.irq_level_table(), 10),
                                 ("id.hex", [ddc.chip_id(lanes) for lanes in (3, 4, 5)], 8)):
        lines = (CASES / "irq_polarity" / name).read_text().splitlines()
        assert lines[0].startswith("//")
        assert [int(line, 16) for line in lines[1:]] == values, name
        assert all(len(line) == digits for line in lines[1:])


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
