import math
from dataclasses import dataclass, field

CALLS = 64
RING = 512
DELAY_LINE = 32
MAX_DELAY = 480
FREQ_FRACTION = 7                     # fraction bits of freq
FREQ_BITS = 14                        # freq's range, within its 16-bit field


# ARITHMETIC

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return sat(value, 16)


def sat32(value):
    return sat(value, 32)


def wrap16(value):
    return wrap(value, 16)


def mulq(a, b):
    return (a * b + (1 << 14)) >> 15


def rnd(value, shift):
    # A shift of 0 turns the term off instead of passing it at full weight.
    return (value + (1 << (shift - 1))) >> shift if shift else 0


def rnd_away(value, shift):
    # Ties round away from zero, so a term of noise alone has no mean.
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift if shift else 0


# SINE TABLE

SIN = [math.floor(32767 * math.sin(math.pi * i / 128) + 0.5) for i in range(65)]


def sin16(phase):
    phase &= 0xFFFF
    quadrant = phase >> 14
    index = (phase >> 8) & 0x3F
    if quadrant == 0:
        return SIN[index]
    if quadrant == 1:
        return SIN[64 - index]
    if quadrant == 2:
        return -SIN[index]
    return -SIN[64 - index]


def cos16(phase):
    return sin16(phase + 16384)


# G.711

MU_LAW = 0
A_LAW = 1
IDLE_CODE = {MU_LAW: 0xFF, A_LAW: 0xD5}


def mulaw_expand(code):
    v = ~code & 0xFF
    t = ((v & 0x0F) << 3) + 0x84
    t <<= (v & 0x70) >> 4
    return 0x84 - t if v & 0x80 else t - 0x84


def alaw_expand(code):
    v = (code ^ 0x55) & 0xFF
    t = (v & 0x0F) << 4
    segment = (v & 0x70) >> 4
    if segment == 0:
        t += 8
    else:
        t = (t + 0x108) << (segment - 1)
    return t if v & 0x80 else -t


EXPANDED = {MU_LAW: [mulaw_expand(code) for code in range(256)],
            A_LAW: [alaw_expand(code) for code in range(256)]}


def expand(code, law):
    return EXPANDED[A_LAW if law == A_LAW else MU_LAW][code & 0xFF]


def mulaw_compress(sample):
    sample = sat16(int(sample))
    sign = 0x80 if sample < 0 else 0
    magnitude = min(-sample if sample < 0 else sample, 32635) + 0x84
    segment = magnitude.bit_length() - 8
    mantissa = (magnitude >> (segment + 3)) & 0x0F
    return ~(sign | (segment << 4) | mantissa) & 0xFF


def alaw_compress(sample):
    sample = sat16(int(sample)) >> 3
    if sample >= 0:
        mask = 0xD5
    else:
        mask = 0x55
        sample = -sample - 1
    segment = max(sample.bit_length() - 5, 0)
    if segment < 2:
        code = (segment << 4) | ((sample >> 1) & 0x0F)
    else:
        code = (segment << 4) | ((sample >> segment) & 0x0F)
    return code ^ mask


def compress(sample, law):
    return alaw_compress(sample) if law == A_LAW else mulaw_compress(sample)


# CALL-STATE WORDS

# name: (word, lsb, width, signed)
FIELDS = {
    "bulk_delay": (0, 0, 9, False),
    "near_shift": (0, 9, 4, False),
    "far_shift": (0, 13, 4, False),
    "loop_k1": (0, 17, 4, False),
    "loop_k2": (0, 21, 4, False),
    "eq_shift": (0, 25, 4, False),
    "np_shift": (0, 29, 4, False),
    "slicer_shift": (0, 33, 4, False),
    "slicer_levels": (0, 37, 3, False),
    "np_b1": (0, 40, 12, True),
    "np_b2": (0, 52, 12, True),
    "carrier_inc": (1, 0, 16, False),
    "tstep_frac": (1, 16, 16, False),
    "theta": (1, 32, 16, False),
    "t2_count": (1, 48, 6, False),
    "sym_parity": (1, 54, 1, False),
    "hist_count": (1, 55, 9, False),
    "rx": (2, 0, 16, True),
    "e_prev": (2, 16, 16, True),
    "phi": (2, 32, 16, True),
    "freq": (2, 48, 16, True),
    "far_err_re": (3, 0, 16, True),
    "far_err_im": (3, 16, 16, True),
    "x_spill": (3, 32, 16, True),
    "z_prev": (3, 48, 16, True),
    "tpos": (4, 0, 17, False),
    "bprev_re": (4, 17, 16, True),
    "bprev_im": (4, 33, 16, True),
    "np_b3": (4, 49, 12, True),
    "spill0_re": (5, 0, 16, True),
    "spill0_im": (5, 16, 16, True),
    "spill1_re": (5, 32, 16, True),
    "spill1_im": (5, 48, 16, True),
    "sym_err_re": (6, 0, 16, True),
    "sym_err_im": (6, 16, 16, True),
    "part_re": (6, 32, 16, True),
    "part_im": (6, 48, 16, True),
    "v1_re": (7, 0, 10, True),
    "v1_im": (7, 10, 10, True),
    "v2_re": (7, 20, 10, True),
    "v2_im": (7, 30, 10, True),
    "v3_re": (7, 40, 10, True),
    "v3_im": (7, 50, 10, True),
}

HOST_FIELDS = ("bulk_delay", "near_shift", "far_shift", "loop_k1", "loop_k2", "eq_shift",
               "np_shift", "slicer_shift", "slicer_levels", "carrier_inc", "tstep_frac")


def field_mask(name):
    word, lsb, width, _ = FIELDS[name]
    return ((1 << width) - 1) << lsb


def word_masks(names):
    masks = [0] * 8
    for name in names:
        masks[FIELDS[name][0]] |= field_mask(name)
    return masks


HOST_MASK = word_masks(HOST_FIELDS)
LISTED_MASK = word_masks(FIELDS)
STATE_MASK = word_masks([name for name in FIELDS if name not in HOST_FIELDS and name != "rx"])


def get_field(words, name):
    word, lsb, width, signed = FIELDS[name]
    value = (words[word] >> lsb) & ((1 << width) - 1)
    return wrap(value, width) if signed else value


def set_field(words, name, value):
    word, lsb, width, _ = FIELDS[name]
    mask = (1 << width) - 1
    words[word] = (words[word] & ~(mask << lsb)) | ((value & mask) << lsb)


def pack_word(word, values):
    words = [0] * 8
    for name, value in values.items():
        if FIELDS[name][0] != word:
            raise ValueError(f"{name} is not in word {word}")
        set_field(words, name, value)
    return words[word]


def unpack_word(word, value):
    words = [0] * 8
    words[word] = value
    return {name: get_field(words, name) for name in FIELDS if FIELDS[name][0] == word}


# HISTORY

def hist(ring, frame, i, hist_count):
    return ring[(frame - i) % RING] if i <= hist_count else 0


# NEAR JOBS

def near_job(taps, first, fresh, ring, frame, hist_count, e_prev, near_shift):
    acc = 0
    for k in range(first, first + 64):
        tap = 0 if fresh else taps[k]
        acc += (tap >> 8) * hist(ring, frame, k, hist_count)
        if near_shift:
            tap = sat32(tap + ((e_prev * hist(ring, frame, k + 1, hist_count)) >> near_shift))
        taps[k] = tap
    return acc


# FAR JOB

def far_job(taps_re, taps_im, fresh, ring, frame, hist_count, bulk_delay, x_spill,
            err_re, err_im, far_shift):
    delay = min(bulk_delay, MAX_DELAY)
    acc_re = 0
    acc_im = 0
    for k in range(32):
        xf = hist(ring, frame, delay + k, hist_count)
        xu = hist(ring, frame, delay + k + 1, hist_count) if k < 31 else x_spill
        tap_re = 0 if fresh else taps_re[k]
        tap_im = 0 if fresh else taps_im[k]
        acc_re += (tap_re >> 8) * xf
        acc_im += (tap_im >> 8) * xf
        if far_shift:
            tap_re = sat32(tap_re + ((err_re * xu) >> far_shift))
            tap_im = sat32(tap_im + ((err_im * xu) >> far_shift))
        taps_re[k] = tap_re
        taps_im[k] = tap_im
    return acc_re, acc_im, hist(ring, frame, delay + 31, hist_count)


# ECHO FINISHING

@dataclass
class EchoResult:
    y_near: int
    y_far_re: int
    y_far_im: int
    z_re: int
    z_im: int
    e: int
    far_err_re: int
    far_err_im: int
    d: int
    q: int
    pe: int
    phi: int
    freq: int


def echo_finish(acc_near, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq, loop_k1,
                loop_k2):
    y_near = sat16((acc_near + (1 << 22)) >> 23)
    y_far_re = sat16((acc_far_re + (1 << 22)) >> 23)
    y_far_im = sat16((acc_far_im + (1 << 22)) >> 23)
    c = cos16(phi)
    s = sin16(phi)
    z_re = sat16((y_far_re * c - y_far_im * s + (1 << 14)) >> 15)
    z_im = sat16((y_far_re * s + y_far_im * c + (1 << 14)) >> 15)
    e = sat16(rx - y_near - z_re)
    far_err_re = sat16(mulq(e, c))
    far_err_im = sat16(mulq(-e, s))

    # phase-roll loop
    d = (e + e_prev) >> 1
    q = sat16(z_prev - z_re)
    pe = sat16((e * z_im + d * q + (1 << 8)) >> 9)
    # Without a phase term the frequency term would run undamped, so loop_k1 = 0 stops both.
    freq_shift = loop_k2 if loop_k1 else 0
    freq = sat(freq - rnd_away(pe << FREQ_FRACTION, freq_shift), FREQ_BITS)
    phi = wrap16(phi + rnd(freq, FREQ_FRACTION) - rnd(pe, loop_k1))
    return EchoResult(y_near, y_far_re, y_far_im, z_re, z_im, e, far_err_re, far_err_im, d, q,
                      pe, phi, freq)


# EQUALIZER FRONT END

@dataclass
class FrontEndResult:
    b_re: int
    b_im: int
    push: bool
    s_re: int
    s_im: int
    theta: int
    tpos: int
    t2_count: int
    sym_parity: int
    hist_count: int

    @property
    def due(self):
        return self.push and self.sym_parity == 0


def front_end(e_prev, theta, carrier_inc, tpos, tstep_frac, bprev_re, bprev_im,
              t2_count, sym_parity, hist_count):
    b_re = sat16(mulq(e_prev, cos16(theta)))
    b_im = sat16(mulq(-e_prev, sin16(theta)))
    theta = (theta + carrier_inc) & 0xFFFF
    push = tpos < 65536
    s_re = s_im = 0
    if push:
        s_re = sat16(bprev_re + (((b_re - bprev_re) * tpos) >> 16))
        s_im = sat16(bprev_im + (((b_im - bprev_im) * tpos) >> 16))
        t2_count = min(t2_count + 1, 63)
        sym_parity ^= 1
        tpos = tpos + tstep_frac
    else:
        tpos = tpos - 65536
    hist_count = min(hist_count + 1, 511)
    return FrontEndResult(b_re, b_im, push, s_re, s_im, theta, tpos, t2_count, sym_parity,
                          hist_count)


# DELAY LINE

def delay_line_push(line, count, sample, spill0):
    # The delay line is not cleared at activation, so the first 32 pushes of a
    # call spill whatever the memory held before.
    position = count % DELAY_LINE
    evicted = line[position]
    line[position] = sample
    return evicted, spill0


def eq_samples(line, count, spill0, spill1, t2_count, sym_parity, older):
    newest = count - 1 - sym_parity
    depth = t2_count if older else t2_count - sym_parity
    samples = []
    for j in range(34):
        if j >= depth:
            samples.append((0, 0))
        elif j == 32:
            samples.append(spill0)
        elif j == 33:
            samples.append(spill1)
        else:
            samples.append(line[(newest - j) % DELAY_LINE])
    return samples


# EQUALIZER HALVES

EQ_START = 1 << 30


def eq_half(taps_re, taps_im, fresh, samples, err_re, err_im, eq_shift, older):
    acc_re = 0
    acc_im = 0
    for j in (range(16, 32) if older else range(16)):
        if fresh:
            tap_re = EQ_START if j == 16 else 0
            tap_im = 0
        else:
            tap_re = taps_re[j]
            tap_im = taps_im[j]
        sf_re, sf_im = samples[j]
        su_re, su_im = samples[j + 2]
        acc_re += (tap_re >> 8) * sf_re - (tap_im >> 8) * sf_im
        acc_im += (tap_re >> 8) * sf_im + (tap_im >> 8) * sf_re
        if eq_shift:
            tap_re = sat32(tap_re + ((err_re * su_re + err_im * su_im) >> eq_shift))
            tap_im = sat32(tap_im + ((err_im * su_re - err_re * su_im) >> eq_shift))
        taps_re[j] = tap_re
        taps_im[j] = tap_im
    return acc_re, acc_im


def older_part(acc):
    return sat16((acc + (1 << 21)) >> 22)


def newer_output(part, acc):
    return sat16(part + ((acc + (1 << 21)) >> 22))


# SYMBOL FINISHING

@dataclass
class SymbolResult:
    p_re: int
    p_im: int
    z_re: int
    z_im: int
    i_re: int
    i_im: int
    clip: bool
    err_re: int
    err_im: int
    v0_re: int
    v0_im: int
    np_b: list


def slice_component(z, shift, levels):
    index = z >> (shift + 1)
    clamped = max(-levels - 1, min(levels, index))
    return clamped, clamped != index, sat16((2 * clamped + 1) << shift)


def symbol_finish(y_re, y_im, np_b, v_re, v_im, slicer_shift, slicer_levels, np_shift):
    p_re = sat16((sum(b * v for b, v in zip(np_b, v_re)) + (1 << 5)) >> 6)
    p_im = sat16((sum(b * v for b, v in zip(np_b, v_im)) + (1 << 5)) >> 6)
    z_re = sat16(y_re - p_re)
    z_im = sat16(y_im - p_im)
    g = min(slicer_shift, 14)
    i_re, clip_re, a_re = slice_component(z_re, g, slicer_levels)
    i_im, clip_im, a_im = slice_component(z_im, g, slicer_levels)
    err_re = sat16(a_re - z_re)
    err_im = sat16(a_im - z_im)
    v0_re = sat((y_re - a_re) >> 4, 10)
    v0_im = sat((y_im - a_im) >> 4, 10)
    new_b = list(np_b)
    if np_shift:
        for i in range(3):
            product = err_re * v_re[i] + err_im * v_im[i]
            new_b[i] = sat(np_b[i] + ((-product) >> (np_shift + 8)), 12)
    return SymbolResult(p_re, p_im, z_re, z_im, i_re, i_im, clip_re or clip_im, err_re, err_im,
                        v0_re, v0_im, new_b)


def host_record(call, first, clip, z_re, z_im, i_re, i_im):
    head = (int(first) << 7) | (int(clip) << 6) | (call & 0x3F)
    return ((head << 40) | ((z_re & 0xFFFF) << 24) | ((z_im & 0xFFFF) << 8)
            | ((i_re & 0xF) << 4) | (i_im & 0xF))


# REGISTERS

REG_CALL_EN_LO = 0x06
REG_CALL_EN_HI = 0x07
REG_LAW_LO = 0x08
REG_LAW_HI = 0x09
REG_CS_CTRL = 0x0A
REG_CS_DATA_LO = 0x0B
REG_CS_DATA_HI = 0x0C
REG_IGNORED = (0x02, 0x03, 0x05)
CS_WRITE = 1 << 16

PHASE_IDLE = 0
PHASE_OLDER = 1
PHASE_NEWER = 2


def cs_ctrl(call, word, write):
    return (call & 0x3F) | ((word & 7) << 6) | (CS_WRITE if write else 0)


# CHIP

@dataclass
class Call:
    words: list = field(default_factory=lambda: [0] * 8)
    near: list = field(default_factory=lambda: [0] * 128)
    far_re: list = field(default_factory=lambda: [0] * 32)
    far_im: list = field(default_factory=lambda: [0] * 32)
    eq_re: list = field(default_factory=lambda: [0] * 32)
    eq_im: list = field(default_factory=lambda: [0] * 32)
    ring: list = field(default_factory=lambda: [0] * RING)
    line: list = field(default_factory=lambda: [(0, 0)] * DELAY_LINE)
    pushes: int = 0                   # samples pushed since activation, unsaturated
    active: bool = False
    fresh_echo: bool = False
    fresh_eq: bool = False
    phase: int = PHASE_IDLE
    echo: EchoResult = None           # the last finishing, kept for the case generator


@dataclass
class Record:
    frame: int
    call: int
    value: int


class Chip:
    def __init__(self):
        self.calls = [Call() for _ in range(CALLS)]
        self.call_en = 0
        self.law = 0
        self.cs_data = 0
        self.cs_read = 0
        self.trace = None

    # registers and window

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CALL_EN_LO:
            self.set_enables((self.call_en & ~0xFFFFFFFF) | data)
        elif address == REG_CALL_EN_HI:
            self.set_enables((self.call_en & 0xFFFFFFFF) | (data << 32))
        elif address == REG_LAW_LO:
            self.law = (self.law & ~0xFFFFFFFF) | data
        elif address == REG_LAW_HI:
            self.law = (self.law & 0xFFFFFFFF) | (data << 32)
        elif address == REG_CS_DATA_LO:
            self.cs_data = (self.cs_data & ~0xFFFFFFFF) | data
        elif address == REG_CS_DATA_HI:
            self.cs_data = (self.cs_data & 0xFFFFFFFF) | (data << 32)
        elif address == REG_CS_CTRL:
            self.window(data & 0x3F, (data >> 6) & 7, bool(data & CS_WRITE))
        elif address not in REG_IGNORED:
            raise NotImplementedError(f"register 0x{address:02x} is not modelled")

    def set_enables(self, value):
        for number in range(CALLS):
            was = (self.call_en >> number) & 1
            now = (value >> number) & 1
            if now and not was:
                self.activate(number)
            elif was and not now:
                self.calls[number].active = False
        self.call_en = value

    def activate(self, number):
        call = self.calls[number]
        for word in range(8):
            call.words[word] &= ~STATE_MASK[word]
        call.pushes = 0
        call.active = True
        call.fresh_echo = True
        call.fresh_eq = True
        call.phase = PHASE_IDLE

    def window(self, number, word, write):
        words = self.calls[number].words
        if write:
            words[word] = (words[word] & ~HOST_MASK[word]) | (self.cs_data & HOST_MASK[word])
        else:
            self.cs_read = words[word]
        return self.cs_read

    def read_word(self, number, word):
        return self.calls[number].words[word] & LISTED_MASK[word]

    def law_of(self, number):
        return (self.law >> number) & 1

    def idle_slots(self):
        slots = []
        for slot in range(32):
            codes = [IDLE_CODE[self.law_of(2 * slot + highway)] for highway in (0, 1)]
            slots.append((codes[0], codes[1], codes[0], codes[1]))
        return slots

    # PCM capture

    def capture(self, frame, slots):
        for slot, (rx0, rx1, tx0, tx1) in enumerate(slots):
            for highway, rx_code, tx_code in ((0, rx0, tx0), (1, rx1, tx1)):
                number = 2 * slot + highway
                call = self.calls[number]
                law = self.law_of(number)
                call.ring[frame % RING] = expand(tx_code, law)
                set_field(call.words, "rx", expand(rx_code, law))

    # core frame

    def job_list(self):
        jobs = []
        for number, call in enumerate(self.calls):
            if call.active:
                jobs += [(number, "near0"), (number, "near1"), (number, "far")]
                if call.phase != PHASE_IDLE:
                    jobs.append((number, "eq"))
        return jobs

    def run_frame(self, frame):
        records = []
        active = [n for n, call in enumerate(self.calls) if call.active]
        for number in active:
            self.echo_jobs(number, frame)
            record = self.eq_job(number)
            if record is not None:
                records.append(Record(frame, number, record))
        for number in active:
            self.tail(number)
        return records

    def echo_jobs(self, number, frame):
        call = self.calls[number]
        words = call.words
        hist_count = get_field(words, "hist_count")
        e_prev = get_field(words, "e_prev")
        near_shift = get_field(words, "near_shift")

        acc_near = near_job(call.near, 0, call.fresh_echo, call.ring, frame, hist_count, e_prev,
                            near_shift)
        acc_near += near_job(call.near, 64, call.fresh_echo, call.ring, frame, hist_count,
                             e_prev, near_shift)

        acc_re, acc_im, x_spill = far_job(
            call.far_re, call.far_im, call.fresh_echo, call.ring, frame, hist_count,
            get_field(words, "bulk_delay"), get_field(words, "x_spill"),
            get_field(words, "far_err_re"), get_field(words, "far_err_im"),
            get_field(words, "far_shift"))
        set_field(words, "x_spill", x_spill)

        echo = echo_finish(acc_near, acc_re, acc_im, get_field(words, "rx"), e_prev,
                           get_field(words, "z_prev"), get_field(words, "phi"),
                           get_field(words, "freq"), get_field(words, "loop_k1"),
                           get_field(words, "loop_k2"))
        set_field(words, "e_prev", echo.e)
        set_field(words, "z_prev", echo.z_re)
        set_field(words, "phi", echo.phi)
        set_field(words, "freq", echo.freq)
        set_field(words, "far_err_re", echo.far_err_re)
        set_field(words, "far_err_im", echo.far_err_im)
        call.echo = echo

    def eq_job(self, number):
        call = self.calls[number]
        if call.phase == PHASE_IDLE:
            return None
        words = call.words
        older = call.phase == PHASE_OLDER
        spill0 = (get_field(words, "spill0_re"), get_field(words, "spill0_im"))
        spill1 = (get_field(words, "spill1_re"), get_field(words, "spill1_im"))
        samples = eq_samples(call.line, call.pushes, spill0, spill1,
                             get_field(words, "t2_count"), get_field(words, "sym_parity"), older)
        acc_re, acc_im = eq_half(call.eq_re, call.eq_im, call.fresh_eq, samples,
                                 get_field(words, "sym_err_re"), get_field(words, "sym_err_im"),
                                 get_field(words, "eq_shift"), older)
        if self.trace is not None:
            self.trace.append((number, older, call.pushes, samples))
        if older:
            set_field(words, "part_re", older_part(acc_re))
            set_field(words, "part_im", older_part(acc_im))
            return None

        y_re = newer_output(get_field(words, "part_re"), acc_re)
        y_im = newer_output(get_field(words, "part_im"), acc_im)
        np_b = [get_field(words, name) for name in ("np_b1", "np_b2", "np_b3")]
        v_re = [get_field(words, name) for name in ("v1_re", "v2_re", "v3_re")]
        v_im = [get_field(words, name) for name in ("v1_im", "v2_im", "v3_im")]
        symbol = symbol_finish(y_re, y_im, np_b, v_re, v_im, get_field(words, "slicer_shift"),
                               get_field(words, "slicer_levels"), get_field(words, "np_shift"))
        for name, value in zip(("np_b1", "np_b2", "np_b3"), symbol.np_b):
            set_field(words, name, value)
        for part, values in (("re", [symbol.v0_re] + v_re[:2]), ("im", [symbol.v0_im] + v_im[:2])):
            for index, value in enumerate(values):
                set_field(words, f"v{index + 1}_{part}", value)
        set_field(words, "sym_err_re", symbol.err_re)
        set_field(words, "sym_err_im", symbol.err_im)
        record = host_record(number, call.fresh_eq, symbol.clip, symbol.z_re, symbol.z_im,
                             symbol.i_re, symbol.i_im)
        call.fresh_eq = False
        return record

    def tail(self, number):
        call = self.calls[number]
        words = call.words
        result = front_end(get_field(words, "e_prev"), get_field(words, "theta"),
                           get_field(words, "carrier_inc"), get_field(words, "tpos"),
                           get_field(words, "tstep_frac"), get_field(words, "bprev_re"),
                           get_field(words, "bprev_im"), get_field(words, "t2_count"),
                           get_field(words, "sym_parity"), get_field(words, "hist_count"))
        if result.push:
            spill0 = (get_field(words, "spill0_re"), get_field(words, "spill0_im"))
            spill0, spill1 = delay_line_push(call.line, call.pushes, (result.s_re, result.s_im),
                                             spill0)
            call.pushes += 1
            set_field(words, "spill0_re", spill0[0])
            set_field(words, "spill0_im", spill0[1])
            set_field(words, "spill1_re", spill1[0])
            set_field(words, "spill1_im", spill1[1])
        for name in ("theta", "tpos", "t2_count", "sym_parity", "hist_count"):
            set_field(words, name, getattr(result, name))
        set_field(words, "bprev_re", result.b_re)
        set_field(words, "bprev_im", result.b_im)

        phase = {PHASE_IDLE: PHASE_IDLE, PHASE_OLDER: PHASE_NEWER,
                 PHASE_NEWER: PHASE_IDLE}[call.phase]
        if result.due:
            if phase != PHASE_IDLE:
                raise AssertionError(f"call {number}: symbol due while a half is pending")
            phase = PHASE_OLDER
        call.phase = phase
        call.fresh_echo = False


# ROUNDS

def job_rounds(jobs, lanes):
    bank = {"near0": 0, "near1": 1, "far": 2, "eq": 3}
    placed = []
    number = 0
    index = 0
    while index < len(jobs):
        taken = set()
        while index < len(jobs) and len(taken) < lanes and bank[jobs[index][1]] not in taken:
            taken.add(bank[jobs[index][1]])
            placed.append(number)
            index += 1
        number += 1
    return placed
