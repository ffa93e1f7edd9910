import math
import random
from fractions import Fraction

import pytest

import gen_cases
import laoag_model as model


# G.711

@pytest.mark.parametrize("law", [model.MU_LAW, model.A_LAW])
def test_g711_round_trip_every_code(law):
    for code in range(256):
        sample = model.expand(code, law)
        assert model.expand(model.compress(sample, law), law) == sample
        if not (law == model.MU_LAW and code == 0x7F):
            assert model.compress(sample, law) == code


def test_g711_known_values():
    assert model.mulaw_expand(0xFF) == 0
    assert model.mulaw_expand(0x7F) == 0
    assert model.mulaw_expand(0x80) == 32124
    assert model.mulaw_expand(0x00) == -32124
    assert model.alaw_expand(0xD5) == 8
    assert model.alaw_expand(0x55) == -8
    assert model.alaw_expand(0xAA) == 32256
    assert model.alaw_expand(0x2A) == -32256
    assert model.mulaw_compress(40000) == 0x80
    assert model.alaw_compress(-32768) == 0x2A


@pytest.mark.parametrize("law", [model.MU_LAW, model.A_LAW])
def test_g711_compress_is_monotonic(law):
    previous = None
    for sample in range(-32768, 32768, 3):
        value = model.expand(model.compress(sample, law), law)
        assert previous is None or value >= previous
        previous = value


# SINE TABLE

def exact_sine_entry(i):
    # Taylor series in exact fractions, far past the distance of any entry from a rounding step.
    x = Fraction(i, 128) * Fraction(314159265358979323846264338327950288, 10 ** 35)
    term = x
    total = Fraction(0)
    for n in range(1, 40, 2):
        total += term
        term = -term * x * x / ((n + 1) * (n + 2))
    return math.floor(32767 * total + Fraction(1, 2))


def test_sine_table_values():
    assert len(model.SIN) == 65
    assert model.SIN[0] == 0 and model.SIN[32] == 23170 and model.SIN[64] == 32767
    assert model.SIN == [exact_sine_entry(i) for i in range(65)]
    assert all(a < b for a, b in zip(model.SIN, model.SIN[1:]))


def test_sine_folding():
    for phase in range(0, 65536, 61):
        angle = 2 * math.pi * (phase & 0xFF00) / 65536
        expected = math.floor(32767 * abs(math.sin(angle)) + 0.5)
        assert model.sin16(phase) == (expected if phase < 32768 else -expected)
        assert model.cos16(phase) == model.sin16(phase + 16384)
    assert model.sin16(0x4000) == 32767 and model.sin16(0xC000) == -32767
    assert model.sin16(0x8000) == 0 and model.cos16(0) == 32767 and model.cos16(0x8000) == -32767
    assert model.sin16(0x40FF) == model.SIN[64] and model.sin16(0x4100) == model.SIN[63]


# SATURATION CORNERS

def test_saturation_helpers():
    assert model.sat16(32768) == 32767 and model.sat16(-32769) == -32768
    assert model.wrap16(32768) == -32768 and model.wrap16(-32769) == 32767
    assert model.sat32(1 << 31) == (1 << 31) - 1 and model.sat32(-(1 << 31) - 1) == -(1 << 31)
    assert model.mulq(-32768, -32768) == 32768
    assert model.mulq(-1, 1) == 0 and model.mulq(-1, 16384) == 0 and model.mulq(-1, 16385) == -1
    assert model.shift_term(-1, 0) == 0 and model.shift_term(-1, 15) == -1


def test_echo_finish_corners():
    big = 40000 << 23
    low = model.echo_finish(big, 0, 0, -32768, 0, 0, 1, 1)
    assert low.y_near == 32767 and low.e == -32768
    assert low.far_err_re == model.sat16(model.mulq(-32768, 32767)) and low.far_err_im == 0
    high = model.echo_finish(-big, big, -big, 32767, 0x6000, 32767, 1, 1)
    assert high.y_near == -32768 and high.y_far_re == 32767 and high.y_far_im == -32768
    assert high.z_re == model.sat16((32767 * model.cos16(0x6000) + 32768 * model.sin16(0x6000)
                                     + 16384) >> 15)
    assert high.e == model.sat16(32767 + 32768 - high.z_re)
    assert -32768 <= high.freq <= 32767 and -32768 <= high.phi <= 32767


def test_tap_saturation():
    ring = [32767] * model.RING
    taps = [(1 << 31) - 1] * 128
    model.near_job(taps, 0, False, ring, 0, 511, 32767, 1)
    assert taps[:64] == [(1 << 31) - 1] * 64
    taps = [-(1 << 31)] * 128
    model.near_job(taps, 64, False, ring, 0, 511, -32768, 1)
    assert taps[64:] == [-(1 << 31)] * 64


def test_slicer_and_predictor_corners():
    result = model.symbol_finish(32767, -32768, [0, 0, 0], [0] * 3, [0] * 3, 0, 7, 0)
    assert (result.i_re, result.i_im, result.clip) == (7, -8, True)
    assert result.v0_re == 511 and result.v0_im == -512
    result = model.symbol_finish(100, -100, [0, 0, 0], [0] * 3, [0] * 3, 15, 7, 0)
    assert (result.i_re, result.i_im, result.clip) == (0, -1, False)
    assert (result.err_re, result.err_im) == (16384 - 100, -16384 + 100)
    result = model.symbol_finish(0, 0, [2047, -2048, 0], [511, 511, 0], [-512, -512, 0], 4, 3, 1)
    assert result.p_re == model.sat16((2047 * 511 - 2048 * 511 + 32) >> 6)
    result = model.symbol_finish(-32768, -32768, [2047] * 3, [511] * 3, [511] * 3, 0, 0, 1)
    assert (result.p_re, result.z_re, result.i_re, result.err_re) == (32767, -32768, -1, 32767)
    assert result.np_b == [-2048] * 3 and result.clip


def test_record_and_word_packing():
    record = model.host_record(45, True, False, -2, 0x1234, -8, 7)
    assert record == 0xAD_FFFE_1234_87
    value = gen_cases.word0(bulk_delay=480, near_shift=11, far_shift=12, loop_k1=7, loop_k2=11,
                            eq_shift=13, np_shift=3, slicer_shift=9, slicer_levels=3)
    fields = model.unpack_word(0, value)
    assert fields["bulk_delay"] == 480 and fields["np_shift"] == 3 and fields["slicer_levels"] == 3
    assert value >> 40 == 0


def test_window_writes_host_fields_only():
    chip = model.Chip()
    chip.write_register(model.REG_CS_DATA_LO, 0xFFFFFFFF)
    chip.write_register(model.REG_CS_DATA_HI, 0xFFFFFFFF)
    for word in range(8):
        chip.write_register(model.REG_CS_CTRL, model.cs_ctrl(9, word, True))
    assert chip.read_word(9, 0) == (1 << 40) - 1
    assert chip.read_word(9, 1) == (1 << 32) - 1
    assert all(chip.read_word(9, word) == 0 for word in range(2, 8))
    chip.calls[9].words[2] = 0x1111_2222_3333_4444
    chip.calls[9].words[7] = 0x0123_4567_89AB_CDEF & model.LISTED_MASK[7]
    chip.write_register(model.REG_CALL_EN_LO, 1 << 9)
    assert chip.read_word(9, 2) == 0x4444 and chip.read_word(9, 7) == 0
    assert chip.read_word(9, 0) == (1 << 40) - 1


def test_round_counts_of_the_worst_frame():
    jobs = [(call, job) for call in range(64) for job in ("near0", "near1", "far", "eq")]
    assert [max(model.job_rounds(jobs, lanes)) + 1 for lanes in (2, 3, 4)] == [128, 86, 64]


# ECHO CONVERGENCE

def run_single_call(line, settings, frames, seed, number=10):
    rx_codes, tx_codes = gen_cases.line_codes(random.Random(seed), line, frames)
    chip = model.Chip()
    chip.write_register(model.REG_CS_DATA_LO, gen_cases.word1())
    chip.write_register(model.REG_CS_CTRL, model.cs_ctrl(number, 1, True))
    value = gen_cases.word0(**settings)
    chip.write_register(model.REG_CS_DATA_LO, value & 0xFFFFFFFF)
    chip.write_register(model.REG_CS_DATA_HI, value >> 32)
    chip.write_register(model.REG_CS_CTRL, model.cs_ctrl(number, 0, True))
    chip.write_register(model.REG_CALL_EN_LO, 1 << number)
    chip.trace = []
    for frame in range(frames):
        slots = chip.idle_slots()
        slot = list(slots[number // 2])
        slot[number % 2] = rx_codes[frame]
        slot[2 + number % 2] = tx_codes[frame]
        slots[number // 2] = tuple(slot)
        chip.capture(frame, slots)
        chip.run_frame(frame)
        yield chip


def power(values):
    return sum(value * value for value in values) / len(values)


def test_near_echo_converges():
    rng = random.Random(7)
    line = gen_cases.Line(transmit_dbm0=-12, far_end_dbm0=None,
                          near_echo=gen_cases.near_echo(rng, 12, 6), noise_rms=3)
    residual = []
    for chip in run_single_call(line, dict(near_shift=1), 1600, seed=8):
        residual.append(model.get_field(chip.calls[10].words, "e_prev"))
    before = power(residual[5:100])
    after = power(residual[-100:])
    assert 10 * math.log10(before / after) > 20


# EQUALIZER SAMPLE ADDRESSING

def test_eq_sample_addressing_at_3429_baud(monkeypatch):
    pushed = []
    original = model.delay_line_push

    def logged(line, count, sample, spill0):
        pushed.append(sample)
        return original(line, count, sample, spill0)

    monkeypatch.setattr(model, "delay_line_push", logged)
    line = gen_cases.Line(transmit_dbm0=-12, far_end_dbm0=-14,
                          near_echo=gen_cases.near_echo(random.Random(3), 8, 12))
    settings = dict(near_shift=9, eq_shift=2, np_shift=3, slicer_shift=9, slicer_levels=3)
    due = []
    halves = 0
    for chip in run_single_call(line, settings, 120, seed=4):
        for _, older, _, samples in chip.trace:
            for j in (range(16, 32) if older else range(16)):
                for offset in (0, 2):
                    index = due[0] - j - offset
                    expected = pushed[index] if index >= 0 else (0, 0)
                    assert samples[j + offset] == expected, (halves, older, j, offset)
            halves += 1
            if not older:
                due.pop(0)
        chip.trace = []
        if chip.calls[10].phase == model.PHASE_OLDER:
            due.append(len(pushed) - 1)
            assert model.get_field(chip.calls[10].words, "sym_parity") == 0
    assert halves > 90
    assert model.get_field(chip.calls[10].words, "t2_count") == 63


def test_call_state_fields_fit():
    used = {}
    for name, (word, lsb, width, _) in model.FIELDS.items():
        assert 0 <= word < 8 and lsb + width <= 64, name
        for bit in range(lsb, lsb + width):
            assert (word, bit) not in used, (name, used.get((word, bit)))
            used[(word, bit)] = name
    assert len(used) <= 512
