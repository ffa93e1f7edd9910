import dataclasses
import math
import random
from concurrent.futures import ProcessPoolExecutor
from fractions import Fraction

import pytest

import gen_cases
import laoag_model as model
import roll_study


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


def test_rounded_loop_terms():
    cases = [((5, 1), 3), ((-5, 1), -2), ((6, 2), 2), ((-6, 2), -1), ((-2, 2), 0), ((-3, 2), -1),
             ((16383, 15), 0), ((16384, 15), 1), ((-16384, 15), 0), ((-16385, 15), -1),
             ((32767, 15), 1), ((-32768, 15), -1), ((-1, 0), 0), ((12345, 0), 0)]
    for (value, shift), expected in cases:
        assert model.rnd(value, shift) == expected, (value, shift)


def test_echo_finish_corners():
    big = 40000 << 23
    low = model.echo_finish(big, 0, 0, -32768, 0, 0, 0, 0, 1, 1)
    assert low.y_near == 32767 and low.e == -32768
    assert low.far_err_re == model.sat16(model.mulq(-32768, 32767)) and low.far_err_im == 0
    high = model.echo_finish(-big, big, -big, 32767, 0, 0, 0x6000, 32767, 1, 1)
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


# PHASE-ROLL DETECTOR

def test_detector_hand_values():
    # phi = 0: s = 0, so z_im = 0 and only d * q counts.
    # z_re = floor((600 * 32767 + 2**14) / 2**15) = 600, e = 400, d = (400 + 301) >> 1 = 350,
    # q = 1400 - 600 = 800, pe = (280000 + 256) >> 9 = 547,
    # freq = 10 - rnd(547 * 128, 8) = 10 - 70144 >> 8 = 10 - 274 = -264,
    # phi = 0 + rnd(-264, 7) - rnd(547, 3) = (-200 >> 7) - (551 >> 3) = -2 - 68 = -70
    echo = model.echo_finish(0, 600 << 23, 0, 1000, 301, 1400, 0, 10, 3, 8)
    assert (echo.z_re, echo.z_im, echo.e, echo.d, echo.q, echo.pe) == (600, 0, 400, 350, 800, 547)
    assert (echo.freq, echo.phi) == (-264, -70)
    assert (echo.far_err_re, echo.far_err_im) == (400, 0)

    # Floors on the negative side: z_re = floor(-299.49) = -300, e = -500 - 100 + 300 = -300,
    # d = -301 >> 1 = -151, pe = (-60400 + 256) >> 9 = -118,
    # freq = 0 - rnd(-118 * 128, 7) = -(-15040 >> 7) = 118, rnd(-118, 2) = -116 >> 2 = -29,
    # phi = 0 + rnd(118, 7) - rnd(-118, 2) = (182 >> 7) + 29 = 30
    echo = model.echo_finish(100 << 23, -300 << 23, 0, -500, -1, 100, 0, 0, 2, 7)
    assert (echo.y_near, echo.z_re, echo.e, echo.d, echo.q, echo.pe) == (100, -300, -300, -151,
                                                                            400, -118)
    assert (echo.freq, echo.phi) == (118, 30)


def test_detector_terms_of_opposite_sign():
    # phi = 0x2000: c = s = 23170, y_far = (1000, 200).
    # z_re = (800 * 23170 + 2**14) >> 15 = 566, z_im = (1200 * 23170 + 2**14) >> 15 = 849,
    # e = 1000 - 566 = 434, d = (434 - 600) >> 1 = -83, q = 3566 - 566 = 3000,
    # e * z_im = 368466, d * q = -249000, pe = (119466 + 256) >> 9 = 233,
    # freq = 10 - rnd(233 * 128, 8) = 10 - (29952 >> 8) = 10 - 117 = -107,
    # phi = 8192 + rnd(-107, 7) - rnd(233, 3) = 8192 + (-43 >> 7) - (237 >> 3) = 8192 - 1 - 29
    # = 8162
    echo = model.echo_finish(0, 1000 << 23, 200 << 23, 1000, -600, 3566, 0x2000, 10, 3, 8)
    assert (echo.z_re, echo.z_im, echo.e, echo.d, echo.q) == (566, 849, 434, -83, 3000)
    assert echo.e * echo.z_im > 0 > echo.d * echo.q
    assert (echo.pe, echo.freq, echo.phi) == (233, -107, 8162)
    assert (echo.far_err_re, echo.far_err_im) == (307, -307)

    # phi = -0x2000: c = 23170, s = -23170.
    # z_re = (1200 * 23170 + 2**14) >> 15 = 849, z_im = floor(-565.17) = -566,
    # e = 500 - 849 = -349, d = -1349 >> 1 = -675, q = 1549 - 849 = 700,
    # e * z_im = 197534, d * q = -472500, pe = (-274966 + 256) >> 9 = floor(-536.5) = -537,
    # freq = 0 - rnd(-537 * 128, 7) = -(-68672 >> 7) = 537,
    # phi = -8192 + rnd(537, 7) - rnd(-537, 2) = -8192 + (601 >> 7) - (-535 >> 2) = -8192 + 4 + 134
    # = -8054
    echo = model.echo_finish(0, 1000 << 23, 200 << 23, 500, -1000, 1549, -0x2000, 0, 2, 7)
    assert (echo.z_re, echo.z_im, echo.e, echo.d, echo.q) == (849, -566, -349, -675, 700)
    assert echo.e * echo.z_im > 0 > echo.d * echo.q
    assert (echo.pe, echo.freq, echo.phi) == (-537, 537, -8054)


def test_detector_sum_rounded_once():
    # phi = 0x4000: c = 0, s = 32767, so z_re = 0 and z_im = (255 * 32767 + 2**14) >> 15 = 255.
    # e * z_im = 255 and d * q = 1 give (256 + 256) >> 9 = 1, where each term rounded on its
    # own gives 0.
    echo = model.echo_finish(0, 255 << 23, 0, 1, 1, 1, 0x4000, 0, 1, 6)
    assert (echo.z_re, echo.z_im, echo.e, echo.d, echo.q, echo.pe) == (0, 255, 1, 1, 1, 1)
    assert (255 + 256) >> 9 == 0 and (1 + 256) >> 9 == 0


def test_detector_sum_saturates():
    # z_im = 4000, e = d = 3000, q = 2000: the terms 12,000,000 and 6,000,000 each stay under
    # 32767 * 2**9 but their sum gives 35156, which saturates.
    # freq = 0 - rnd(32767 * 128, 15) = -(4210560 >> 15) = -128,
    # phi = 16384 + rnd(-128, 7) - rnd(32767, 15) = 16384 + (-64 >> 7) - 1 = 16382
    echo = model.echo_finish(0, 4000 << 23, 0, 3000, 3000, 2000, 0x4000, 0, 15, 15)
    assert (echo.z_re, echo.z_im, echo.e, echo.d, echo.q) == (0, 4000, 3000, 3000, 2000)
    assert (12000000 + 256) >> 9 < 32767 and (6000000 + 256) >> 9 < 32767
    assert (echo.pe, echo.freq, echo.phi) == (32767, -128, 16382)

    # freq = 0 - rnd(-32768 * 128, 15) = -(-4177920 >> 15) = 128,
    # phi = 16384 + rnd(128, 7) - rnd(-32768, 15) = 16384 + 1 + 1 = 16386
    echo = model.echo_finish(0, 4000 << 23, 0, -3000, -3000, 2000, 0x4000, 0, 15, 15)
    assert (echo.e, echo.d, echo.pe, echo.freq, echo.phi) == (-3000, -3000, -32768, 128, 16386)


def test_loop_k1_zero_stops_the_frequency_term():
    # The opposite-sign case above, pe = 233, with freq at 1280 (10 steps). loop_k1 = 0 with
    # loop_k2 = 8 leaves freq at 1280 and phi = 8192 + rnd(1280, 7) = 8202, and loop_k2 = 0 still
    # lets the phase term through: phi = 8192 + 10 - rnd(233, 3) = 8173.
    arguments = (0, 1000 << 23, 200 << 23, 1000, -600, 3566, 0x2000, 1280)
    echo = model.echo_finish(*arguments, 0, 8)
    assert (echo.pe, echo.freq, echo.phi) == (233, 1280, 8202)
    echo = model.echo_finish(*arguments, 0, 1)
    assert (echo.pe, echo.freq, echo.phi) == (233, 1280, 8202)
    echo = model.echo_finish(*arguments, 3, 0)
    assert (echo.pe, echo.freq, echo.phi) == (233, 1280, 8173)
    echo = model.echo_finish(*arguments, 0, 0)
    assert (echo.pe, echo.freq, echo.phi) == (233, 1280, 8202)


def test_detector_saturation_and_wrap():
    # freq = 0 - rnd(32767 * 128, 15) = -128, phi = rnd(-128, 7) - rnd(32767, 15) = -1 - 1 = -2
    echo = model.echo_finish(0, 0, 0, 32767, 32767, 32767, 0, 0, 15, 15)
    assert (echo.d, echo.q, echo.pe) == (32767, 32767, 32767)
    assert (echo.freq, echo.phi) == (-128, -2)

    # freq is held within 14 bits at both ends.
    # -8192 - 128 gives -8192, phi = rnd(-8192, 7) - 1 = (-8128 >> 7) - 1 = -64 - 1 = -65
    echo = model.echo_finish(0, 0, 0, 32767, 32767, 32767, 0, -8192, 15, 15)
    assert (echo.freq, echo.phi) == (-8192, -65)
    # pe = sat16((-32768 * 32767 + 256) >> 9) = -32768, a term of
    # (-4194304 + 16384 - 1) >> 15 = -128, 8191 + 128 gives 8191,
    # phi = rnd(8191, 7) - rnd(-32768, 15) = (8255 >> 7) + 1 = 65
    echo = model.echo_finish(0, 0, 0, -32768, -32768, 32767, 0, 8191, 15, 15)
    assert (echo.d, echo.q, echo.pe) == (-32768, 32767, -32768)
    assert (echo.freq, echo.phi) == (8191, 65)

    echo = model.echo_finish(0, 32767 << 23, 0, 0, 0, -32768, 0, 0, 0, 0)
    assert echo.z_re == 32766 and echo.q == -32768

    # phi wraps both ways: 32767 + rnd(128, 7) = 32768, and -32768 + rnd(-8192, 7) = -32832.
    echo = model.echo_finish(0, 0, 0, 0, 0, 2000, 32767, 128, 4, 9)
    assert (echo.q, echo.pe, echo.freq, echo.phi) == (2000, 0, 128, -32768)
    echo = model.echo_finish(0, 0, 0, 0, 0, 0, -32768, -8192, 0, 0)
    assert (echo.freq, echo.phi) == (-8192, 32704)


def test_frequency_term_ties_round_away_from_zero():
    # No far echo, so z = 0. rx = e_prev = 16 and z_prev = 16 give pe = (256 + 256) >> 9 = 1,
    # and rx = e_prev = -32 give d * q = -512 and pe = (-512 + 256) >> 9 = -1. At loop_k2 = 8
    # the terms are (128 + 128) >> 8 = 1 and (-128 + 128 - 1) >> 8 = -1, where rounding half
    # up gives 0 for the second, so that alternate frames drift freq down.
    echo = model.echo_finish(0, 0, 0, 16, 16, 16, 0, 0, 4, 8)
    assert (echo.pe, echo.freq) == (1, -1)
    echo = model.echo_finish(0, 0, 0, -32, -32, 16, 0, 0, 4, 8)
    assert (echo.pe, echo.freq) == (-1, 1)
    assert model.rnd(-128, 8) == 0 and model.rnd_away(-128, 8) == -1

    freq = 0
    for frame in range(100):
        rx = 16 if frame % 2 else -32
        freq = model.echo_finish(0, 0, 0, rx, rx, 16, 0, freq, 4, 8).freq
    assert freq == 0


def test_small_pe_moves_freq():
    # With no far echo z = 0 at any phi. rx = e_prev = 100 and z_prev = 102 give d = 100,
    # q = 102 and pe = (10200 + 256) >> 9 = 20 in every frame.
    echo = model.echo_finish(0, 0, 0, 100, 100, 102, 0, 0, 4, 10)
    assert (echo.z_re, echo.z_im, echo.d, echo.q, echo.pe) == (0, 0, 100, 102, 20)
    # freq = 0 - rnd(20 * 128, 10) = -(3072 >> 10) = -3, where the integer term rnd(20, 10) was 0.
    assert echo.freq == -3 and model.rnd(20, 10) == 0

    # At loop_k2 = 14 the term now needs pe of 64 rather than 2**13:
    # rnd(20 * 128, 14) = 10752 >> 14 = 0 and rnd(64 * 128, 14) = 16384 >> 14 = 1.
    echo = model.echo_finish(0, 0, 0, 100, 100, 102, 0, 0, 4, 14)
    assert (echo.pe, echo.freq) == (20, 0)
    echo = model.echo_finish(0, 0, 0, 128, 128, 256, 0, 0, 4, 14)
    assert (echo.d, echo.q, echo.pe, echo.freq) == (128, 256, 64, -1)
    assert model.rnd(64, 14) == 0

    # 128 frames of pe = 64 take freq one whole step, to -128, where the integer law held 0.
    # phi gets rnd(64, 4) = 4 off each frame, and rnd(-n, 7) = -1 for n = 65 to 128 from freq:
    # phi = -4 * 128 - 64 = -576.
    phi = freq = 0
    for frame in range(128):
        echo = model.echo_finish(0, 0, 0, 128, 128, 256, phi, freq, 4, 14)
        assert echo.pe == 64
        phi, freq = echo.phi, echo.freq
    assert (freq, phi) == (-128, -576)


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


def test_echo_state_carried_between_frames(monkeypatch):
    calls = []
    original = model.echo_finish

    def logged(*arguments):
        calls.append((arguments, original(*arguments)))
        return calls[-1][1]

    monkeypatch.setattr(model, "echo_finish", logged)
    line = gen_cases.Line(transmit_dbm0=-12, far_end_dbm0=None, far_delay=3, far_gain=0.5,
                          far_offset_hz=20)
    settings = dict(far_shift=2, loop_k1=2, loop_k2=6)
    for chip in run_single_call(line, settings, 60, seed=9):
        pass
    words = chip.calls[10].words
    assert calls[0][0][4:8] == (0, 0, 0, 0)
    for (_, before), (arguments, _) in zip(calls, calls[1:]):
        assert arguments[4:8] == (before.e, before.z_re, before.phi, before.freq)
    last = calls[-1][1]
    assert [model.get_field(words, name) for name in ("e_prev", "z_prev", "phi", "freq")] == [
        last.e, last.z_re, last.phi, last.freq]
    assert sum(1 for _, echo in calls if echo.z_re) > 40
    assert len({echo.freq for _, echo in calls}) > 5


# PHASE-ROLL LOOP

# A passing pair of the roll study at 24 dB, with runs kept short for CI.
ROLL_LEVEL_DB = 24.0
ROLL_GAINS = (1, 7)
ROLL_MARGIN_DB = 10.0
ROLL_SECONDS = 2.0
HOLD_SECONDS = 3.0
HOLD_SEEDS = (1, 2, 3)
SPECIFIED_FINISH = model.echo_finish


def relooped(echo, pe, phi, freq, loop_k1, loop_k2):
    freq = model.sat16(freq - model.rnd(pe << model.FREQ_FRACTION, loop_k2 if loop_k1 else 0))
    phi = model.wrap16(phi + model.rnd(freq, model.FREQ_FRACTION) - model.rnd(pe, loop_k1))
    return dataclasses.replace(echo, pe=pe, freq=freq, phi=phi)


def old_detector(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq, loop_k1,
                 loop_k2):
    # The first form of the loop, with pe = mulq(e, z_im) alone and floor shifts.
    echo = SPECIFIED_FINISH(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq,
                            loop_k1, loop_k2)
    pe = model.sat16(model.mulq(echo.e, echo.z_im))
    freq = model.wrap16(freq - (pe >> loop_k2 if loop_k2 else 0))
    phi = model.wrap16(phi + freq - (pe >> loop_k1 if loop_k1 else 0))
    return dataclasses.replace(echo, pe=pe, freq=freq, phi=phi)


def reversed_detector(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq, loop_k1,
                      loop_k2):
    echo = SPECIFIED_FINISH(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq,
                            loop_k1, loop_k2)
    return relooped(echo, -echo.pe, phi, freq, loop_k1, loop_k2)


def time_detector(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq, loop_k1,
                  loop_k2):
    # d * q alone, the second form of the loop
    echo = SPECIFIED_FINISH(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq,
                            loop_k1, loop_k2)
    pe = model.sat16((echo.d * echo.q + (1 << 8)) >> 9)
    return relooped(echo, pe, phi, freq, loop_k1, loop_k2)


def phase_detector(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq, loop_k1,
                   loop_k2):
    # e * z_im alone
    echo = SPECIFIED_FINISH(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq,
                            loop_k1, loop_k2)
    pe = model.sat16((echo.e * echo.z_im + (1 << 8)) >> 9)
    return relooped(echo, pe, phi, freq, loop_k1, loop_k2)


DETECTORS = dict(specified=SPECIFIED_FINISH, old=old_detector, reversed=reversed_detector,
                 time=time_detector, phase=phase_detector)


def simulate_with(item):
    # Runs in a worker process, which takes the detector from its own copy of the model.
    detector, run = item
    model.echo_finish = DETECTORS[detector]
    try:
        return roll_study.simulate(run)
    finally:
        model.echo_finish = SPECIFIED_FINISH


def roll_run(roll_hz, gains, seconds, seed=1):
    return roll_study.Run(roll_hz, ROLL_LEVEL_DB, *gains, seconds=seconds, seed=seed)


@pytest.fixture(scope="module")
def loop_runs():
    items = {}
    for detector in ("specified", "old", "reversed", "phase"):
        items[(detector, 7.0, 1)] = (detector, roll_run(7.0, ROLL_GAINS, ROLL_SECONDS))
    items[("off", 7.0, 1)] = ("specified", roll_run(7.0, (0, 0), ROLL_SECONDS))
    for seed in HOLD_SEEDS:
        for detector in ("specified", "reversed", "time"):
            items[(detector, 0.0, seed)] = (detector, roll_run(0.0, ROLL_GAINS, HOLD_SECONDS,
                                                               seed))
        items[("off", 0.0, seed)] = ("specified", roll_run(0.0, (0, 0), HOLD_SECONDS, seed))
    with ProcessPoolExecutor(max_workers=6) as pool:
        return dict(zip(items, pool.map(simulate_with, items.values())))


def acquisition_problems(runs, detector):
    return roll_study.roll_check(runs[(detector, 7.0, 1)], runs[("off", 7.0, 1)],
                                 ROLL_MARGIN_DB)


def hold_problems(runs, detector):
    problems = {}
    for seed in HOLD_SEEDS:
        found = roll_study.roll_check(runs[(detector, 0.0, seed)], runs[("off", 0.0, seed)],
                                      -roll_study.HOLD_DB)
        if found:
            problems[seed] = found
    return problems


def test_loop_acquires_a_7_hz_roll(loop_runs):
    assert acquisition_problems(loop_runs, "specified") == []


def test_loop_holds_an_echo_without_roll(loop_runs):
    assert hold_problems(loop_runs, "specified") == {}


# The old detector never leaves 0, the reversed one runs away from the roll, and without d * q
# the loop cannot start from phi = 0.
@pytest.mark.parametrize("detector", ["old", "reversed", "phase"])
def test_acquisition_check_rejects_a_bad_detector(loop_runs, detector):
    problems = acquisition_problems(loop_runs, detector)
    assert [text.split()[0] for text in problems] == ["freq", "far"], problems


# Without e * z_im the loop lets freq drift about two steps below 0 in seeds 1 and 3, and the
# taps lose the echo while they chase the turn of phi. The old detector holds 0 Hz trivially and
# is left to the 7 Hz check.
@pytest.mark.parametrize("detector, seeds", [("time", [1, 3]), ("reversed", [1, 2, 3])])
def test_hold_check_rejects_a_bad_detector(loop_runs, detector, seeds):
    problems = hold_problems(loop_runs, detector)
    assert sorted(problems) == seeds, problems
    assert all(any(text.startswith("far residual") for text in found)
               for found in problems.values()), problems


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
    assert len(used) == 505
    moved = {name: model.FIELDS[name][:3] for name in ("hist_count", "z_prev", "np_b3")}
    assert moved == {"hist_count": (1, 55, 9), "z_prev": (3, 48, 16), "np_b3": (4, 49, 12)}
    assert model.LISTED_MASK[1] == (1 << 64) - 1 and model.LISTED_MASK[4] == (1 << 61) - 1
