import argparse
import cmath
import math
import random
from dataclasses import dataclass, field
from pathlib import Path

import laoag_model as model

ROOT = Path(__file__).resolve().parent.parent
SAMPLE_RATE = 8000
CARRIER_1800 = 14746
TSTEP_3429 = 10915
TSTEP_2400 = 43691
BAUD = {TSTEP_3429: 3429, TSTEP_2400: 2400}
DBM0_RMS = 16000                  # sine RMS of 0 dBm0 on the 16-bit scale

# TIMING BUDGET

CLK_PS = 11428
REAL_HALF_PS = 244140
ROUND_CYCLES = 72
CALL_TAIL_CYCLES = 8
FRAME_MARGIN = 300
START_LATENCY = 20                # frame sync to first round
FINISH_CYCLES = 16                # end of a call's last echo round to its residual
SAMPLE_LATENCY = 10               # slot's last bit to its write in the core
SPI_FRAME = 460                   # one 6-byte SPI frame at 10 MHz with select timing
SPI_ISSUE = 360                   # SPI frame start to the write reaching the core
RACE_MARGIN = 64


def frame_cycles(half_ps):
    return 512 * (half_ps or REAL_HALF_PS) / CLK_PS


def half_period(cycles):
    return math.ceil(cycles * CLK_PS / 512)


# STIMULUS

def raised_cosine(t, beta=0.3):
    if abs(t) < 1e-9:
        return 1.0
    denominator = 1 - (2 * beta * t) ** 2
    if abs(denominator) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * beta * t) / denominator


def normalize(signal, rms):
    power = sum(abs(value.real) ** 2 for value in signal) / len(signal)
    scale = rms / math.sqrt(power) if power else 0.0
    return [value * scale for value in signal]


def qam_passband(rng, start, length, baud, carrier_hz, rms, channel=(1.0,)):
    # Analytic passband signal of 16-QAM through a complex baseband channel.
    span = 5
    period = SAMPLE_RATE / baud
    first = math.floor(start / period) - span - len(channel)
    last = math.ceil((start + length) / period) + span
    symbols = {k: complex(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3)))
               for k in range(first, last + 1)}
    phase = rng.uniform(0, 2 * math.pi)
    baseband = []
    for n in range(start - len(channel), start + length):
        t = n / period
        value = 0j
        for k in range(math.floor(t) - span, math.ceil(t) + span + 1):
            value += symbols[k] * raised_cosine(t - k)
        baseband.append(value)
    signal = []
    for index in range(length):
        n = start + index
        value = sum(tap * baseband[index + len(channel) - m] for m, tap in enumerate(channel))
        signal.append(value * cmath.exp(1j * (2 * math.pi * carrier_hz * n / SAMPLE_RATE + phase)))
    return normalize(signal, rms)


def band_noise(rng, start, length, rms):
    # Complex noise low-passed to 1,400 Hz and shifted to 1,850 Hz, so 450 to 3,250 Hz.
    taps = []
    for k in range(-15, 16):
        window = 0.54 + 0.46 * math.cos(math.pi * k / 16)
        taps.append(window * (2 * 1400 / SAMPLE_RATE) * (
            1.0 if k == 0 else math.sin(2 * math.pi * 1400 * k / SAMPLE_RATE)
            / (2 * math.pi * 1400 * k / SAMPLE_RATE)))
    raw = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(length + len(taps))]
    signal = []
    for index in range(length):
        value = sum(tap * raw[index + m] for m, tap in enumerate(taps))
        n = start + index
        signal.append(value * cmath.exp(2j * math.pi * 1850 * n / SAMPLE_RATE))
    return normalize(signal, rms)


@dataclass
class Line:
    law: int = model.MU_LAW
    transmit: str = "qam"             # qam or noise
    transmit_dbm0: float = -12.0
    transmit_baud: int = 3429
    far_end_dbm0: float = -14.0       # None for no far-end signal
    far_end_baud: int = 3429
    near_echo: tuple = ()
    far_delay: int = 0
    far_gain: complex = 0j
    far_taps: tuple = (1.0,)
    far_offset_hz: float = 0.0
    far_phase: float = None           # None: a random start phase
    noise_rms: float = 12.0
    law_change: tuple = None          # (frame, law) from which the codes take another law


HISTORY = 600


def line_codes(rng, line, frames):
    rms = DBM0_RMS * 10 ** (line.transmit_dbm0 / 20)
    start = -HISTORY
    length = frames + HISTORY
    if line.transmit == "qam":
        transmit = qam_passband(rng, start, length, line.transmit_baud, 1800, rms)
    else:
        transmit = band_noise(rng, start, length, rms)

    far_end = [0j] * length
    if line.far_end_dbm0 is not None:
        far_rms = DBM0_RMS * 10 ** (line.far_end_dbm0 / 20)
        far_end = qam_passband(rng, start, length, line.far_end_baud, 1800, far_rms,
                               channel=(1.0, 0.18 - 0.12j, -0.07j))

    received = []
    roll = rng.uniform(0, 2 * math.pi) if line.far_phase is None else line.far_phase
    for index in range(HISTORY, length):
        n = index + start
        value = far_end[index].real
        for k, tap in enumerate(line.near_echo):
            value += tap * transmit[index - k].real
        if line.far_gain:
            echo = sum(tap * transmit[index - line.far_delay - k]
                       for k, tap in enumerate(line.far_taps))
            rotation = cmath.exp(1j * (2 * math.pi * line.far_offset_hz * n / SAMPLE_RATE + roll))
            value += (line.far_gain * rotation * echo).real
        value += rng.gauss(0, line.noise_rms)
        received.append(value)

    laws = [line.law] * frames
    if line.law_change:
        first, law = line.law_change
        laws[first:] = [law] * (frames - first)
    tx_codes = [model.compress(round(value.real), law)
                for value, law in zip(transmit[HISTORY:], laws)]
    rx_codes = [model.compress(round(value), law) for value, law in zip(received, laws)]
    return rx_codes, tx_codes


def near_echo(rng, taps, loss_db):
    shape = [rng.uniform(-1, 1) * math.exp(-k / 3) for k in range(taps)]
    energy = math.sqrt(sum(value * value for value in shape))
    gain = 10 ** (-loss_db / 20)
    return tuple(value * gain / energy for value in shape)


def far_taps(rng):
    return (1.0, complex(rng.uniform(-0.4, 0.4), rng.uniform(-0.4, 0.4)),
            complex(rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2)))


# CASE DESCRIPTION

def word0(bulk_delay=0, near_shift=0, far_shift=0, loop_k1=0, loop_k2=0, eq_shift=0,
          np_shift=0, slicer_shift=0, slicer_levels=0):
    return model.pack_word(0, dict(bulk_delay=bulk_delay, near_shift=near_shift,
                                   far_shift=far_shift, loop_k1=loop_k1, loop_k2=loop_k2,
                                   eq_shift=eq_shift, np_shift=np_shift,
                                   slicer_shift=slicer_shift, slicer_levels=slicer_levels))


def word1(carrier_inc=CARRIER_1800, tstep_frac=TSTEP_3429):
    return model.pack_word(1, dict(carrier_inc=carrier_inc, tstep_frac=tstep_frac))


@dataclass
class Case:
    name: str
    frames: int
    seed: int
    half_ps: int = None               # None picks the shortest frame that fits, 0 the real clock
    lines: dict = field(default_factory=dict)
    config: list = field(default_factory=list)
    events: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    summary: dict = field(default_factory=dict)

    def window_write(self, target, call, word, value, high=None, frame=None):
        # Word 1's host fields sit in its low half, so its CS_DATA_HI write is skipped
        # unless asked for, and the stale high half must be ignored.
        writes = [(model.REG_CS_DATA_LO, value & 0xFFFFFFFF)]
        if high is not None or word != 1:
            writes.append((model.REG_CS_DATA_HI, (value >> 32) if high is None else high))
        writes.append((model.REG_CS_CTRL, model.cs_ctrl(call, word, True)))
        if frame is None:
            target.extend(writes)
        else:
            target.extend((frame, address, data) for address, data in writes)


def law_words(laws):
    value = sum(law << call for call, law in laws.items())
    return [(model.REG_LAW_LO, value & 0xFFFFFFFF), (model.REG_LAW_HI, value >> 32)]


def enable_words(calls):
    value = sum(1 << call for call in calls)
    return [(model.REG_CALL_EN_LO, value & 0xFFFFFFFF), (model.REG_CALL_EN_HI, value >> 32)]


# MODEL RUN

@dataclass
class FrameLog:
    jobs: list
    active: list
    window_controls: int
    checks: int
    older: set = field(default_factory=set)       # calls whose older half runs
    t2_count: dict = field(default_factory=dict)  # at the frame start


def slot_codes(stimulus, frame, law_of):
    slots = []
    for slot in range(32):
        codes = []
        for highway in (0, 1):
            call = 2 * slot + highway
            if call in stimulus:
                codes.append((stimulus[call][0][frame], stimulus[call][1][frame]))
            else:
                idle = model.IDLE_CODE[law_of(call)]
                codes.append((idle, idle))
        slots.append((codes[0][0], codes[1][0], codes[0][1], codes[1][1]))
    return slots


def enabled_again(number, events):
    register = model.REG_CALL_EN_HI if number >= 32 else model.REG_CALL_EN_LO
    for address, data in events:
        if address == register:
            return bool((data >> (number % 32)) & 1)
    return False


def run_case(case):
    rng = random.Random(case.seed)
    stimulus = {call: line_codes(rng, line, case.frames) for call, line in case.lines.items()}

    chip = model.Chip()
    for address, data in case.config:
        chip.write_register(address, data)

    records = []
    logs = []
    check_values = []
    pcm = []
    states = {}
    finishes = {}
    for frame in range(case.frames):
        events = [(address, data) for when, address, data in case.events if when == frame]
        for index, (address, data) in enumerate(events):
            if address in (model.REG_CALL_EN_LO, model.REG_CALL_EN_HI):
                dropped = [n for n in range(64) if chip.calls[n].active
                           and not (data >> (n % 32)) & 1
                           and (address == model.REG_CALL_EN_HI) == (n >= 32)]
                for number in dropped:
                    # Whether activation resets the equalizer phase is left open, so a
                    # call is only ever dropped with no half due. The late_frame case needs
                    # one exception: a call enabled again by a later write of the same frame,
                    # which the model activates with its phase idle.
                    if (chip.calls[number].phase != model.PHASE_IDLE
                            and not enabled_again(number, events[index + 1:])):
                        raise RuntimeError(f"{case.name}: call {number} dropped in frame "
                                           f"{frame} with an equalizer half due")
            before = chip.law
            chip.write_register(address, data)
            for number in range(64):
                # A law write lands in the middle of a PCM frame, so it may only change
                # calls whose samples are masked until a later activation.
                if (before ^ chip.law) >> number & 1 and chip.calls[number].active:
                    raise RuntimeError(f"{case.name}: law of active call {number} changed")

        slots = slot_codes(stimulus, frame, chip.law_of)
        for when, call, word in case.checks:
            if when == frame:
                value = chip.read_word(call, word)
                fresh_rx = model.expand(slots[call // 2][call % 2], chip.law_of(call))
                check_values.append((frame, call, word, value, fresh_rx))
        pcm.append(slots)

        chip.capture(frame, slots)
        jobs = chip.job_list()
        logs.append(FrameLog(jobs, [n for n, c in enumerate(chip.calls) if c.active],
                             sum(1 for address, _ in events if address == model.REG_CS_CTRL),
                             sum(1 for when, _, _ in case.checks if when == frame),
                             {n for n, c in enumerate(chip.calls)
                              if c.active and c.phase == model.PHASE_OLDER},
                             {n: model.get_field(c.words, "t2_count")
                              for n, c in enumerate(chip.calls) if c.active}))
        for number in case.lines:
            chip.calls[number].echo = None
        records += chip.run_frame(frame)
        for number in case.lines:
            states.setdefault(number, []).append(list(chip.calls[number].words))
            finishes.setdefault(number, []).append(chip.calls[number].echo)
    return chip, records, logs, check_values, pcm, states, finishes


# TIMING CHECKS

def core_cycles(log, lanes):
    placed = model.job_rounds(log.jobs, lanes)
    rounds = (placed[-1] + 1) if placed else 0
    return placed, ROUND_CYCLES * rounds + CALL_TAIL_CYCLES * len(log.active)


def window_done(start, performed):
    # CS_CTRL, then STATUS polls until the access has been performed.
    return max(start + 2 * SPI_FRAME, performed + SPI_FRAME)


def timing_problems(case, logs, check_values, cycles):
    hard = []
    races = {}
    spi_free = 0.0
    issues = []
    for frame, log in enumerate(logs):
        base = frame * cycles
        last_issue = base + cycles - 60

        # core frame length and the call's next samples
        for lanes in (2, 3, 4):
            placed, busy = core_cycles(log, lanes)
            if busy + FRAME_MARGIN > cycles:
                hard.append(f"frame {frame}: core frame {busy} + {FRAME_MARGIN} cycles "
                            f"at LANES {lanes} exceeds {cycles:.0f}")
            last_round = {}
            for (call, job), number in zip(log.jobs, placed):
                if job != "eq":
                    last_round[call] = number
            for call, number in last_round.items():
                done = START_LATENCY + ROUND_CYCLES * (number + 1) + FINISH_CYCLES
                arrival = (8 * (call // 2) + 7) * cycles / 256 + SAMPLE_LATENCY
                key = (call, lanes)
                races[key] = min(races.get(key, (1e9, 0, 0)), (arrival - done, done, arrival))

        # SPI traffic of this PCM frame, one frame after another on the bus
        busy_until = base
        if frame > 0:
            busy_until += START_LATENCY + max(core_cycles(logs[frame - 1], lanes)[1]
                                              for lanes in (2, 3, 4)) + 100
        controls = log.window_controls + log.checks
        spi_free = max(spi_free, base + cycles / 4)
        for when, address, data in case.events:
            if when != frame:
                continue
            issue = spi_free + SPI_ISSUE
            if issue > last_issue:
                hard.append(f"frame {frame}: an event lands {issue - base:.0f} cycles in")
            if address == model.REG_CS_CTRL:
                if controls > 1 and issue < busy_until:
                    hard.append(f"frame {frame}: window access queued behind another")
                spi_free = window_done(spi_free, max(issue, busy_until))
            else:
                spi_free += SPI_FRAME
        spi_free = max(spi_free, base + cycles / 2)
        for when, call, word in case.checks:
            if when != frame:
                continue
            issue = spi_free + SPI_ISSUE
            if issue > last_issue:
                hard.append(f"frame {frame}: a check lands {issue - base:.0f} cycles in")
            if controls > 1 and issue < busy_until:
                hard.append(f"frame {frame}: window read queued behind another")
            performed = max(issue, busy_until)
            issues.append((issue - base, performed - base))
            spi_free = window_done(spi_free, performed) + 2 * SPI_FRAME

    soft = []
    for (call, lanes), (margin, done, arrival) in sorted(races.items()):
        if margin < RACE_MARGIN:
            text = (f"call {call} at LANES {lanes} finishes about {done} cycles into the frame, "
                    f"{arrival - done:.0f} cycles before its next sample lands")
            (soft if case.half_ps == 0 else hard).append(text)

    resolved = []
    for (frame, call, word, value, fresh_rx), (issue, performed) in zip(check_values, issues):
        if word == 2:
            # The PCM port writes rx at any time, so a read of word 2 sees this frame's
            # sample when the call's slot lands before the read.
            lands = (8 * (call // 2) + 7) * cycles / 256 + SAMPLE_LATENCY
            if lands + 60 < issue:
                value = (value & ~0xFFFF) | (fresh_rx & 0xFFFF)
            elif lands < performed + 100:
                hard.append(f"frame {frame}: rx of call {call} may land during its check")
        resolved.append((frame, call, word, value))
    return hard, soft, resolved


def choose_clock(case, logs, check_values):
    if case.half_ps is not None:
        cycles = frame_cycles(case.half_ps)
        hard, soft, checks = timing_problems(case, logs, check_values, cycles)
        return case.half_ps, cycles, hard, soft, checks
    cycles = 512
    while True:
        half = half_period(cycles)
        actual = frame_cycles(half)
        hard, soft, checks = timing_problems(case, logs, check_values, actual)
        if not hard:
            return half, actual, hard, soft, checks
        cycles += 32
        if cycles > 10937:
            raise RuntimeError(f"{case.name}: no PCM clock fits: {hard[0]}")


def spill_halves(logs, lanes):
    # Older halves that run in the first lane of their round and read both spills.
    count = 0
    for log in logs:
        placed = model.job_rounds(log.jobs, lanes)
        for index, (call, job) in enumerate(log.jobs):
            first = index == 0 or placed[index - 1] != placed[index]
            if job == "eq" and first and call in log.older and log.t2_count[call] >= 34:
                count += 1
    return count


# OUTPUT

def write_hex(path, words, digits, comments=None):
    lines = []
    for index, word in enumerate(words):
        text = f"{word:0{digits}x}"
        if comments and index in comments:
            text += f" // {comments[index]}"
        lines.append(text)
    path.write_text("".join(line + "\n" for line in lines))


def detector_counts(states, finishes):
    # frames per call in which the case shows a corner of the phase-roll detector
    counts = dict(saturated={}, opposite={}, held={})
    for call, series in finishes.items():
        for words, echo in zip(states[call], series):
            if echo is None:
                continue
            shown = dict(saturated=echo.pe in (-32768, 32767),
                         opposite=echo.e * echo.z_im * echo.d * echo.q < 0,
                         held=not model.get_field(words, "loop_k1")
                         and model.rnd(echo.pe << model.FREQ_FRACTION,
                                       model.get_field(words, "loop_k2")) != 0)
            for name, value in shown.items():
                if value:
                    counts[name][call] = counts[name].get(call, 0) + 1
    return counts


def write_case(case, out):
    chip, records, logs, check_values, pcm, states, finishes = run_case(case)
    half, cycles, hard, soft, checks = choose_clock(case, logs, check_values)
    for frame, call, word, value in checks:
        if word == 5 and model.get_field(states[call][frame - 1], "t2_count") < 34:
            # Before 34 pushes the spills hold delay-line contents from before activation.
            hard.append(f"frame {frame}: word 5 of call {call} read before 34 pushes")
    if hard:
        raise RuntimeError(f"{case.name}: " + "; ".join(hard[:4]))

    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    last_frame = records[-1].frame if records else 0
    meta = [case.frames, len(case.config), len(case.events), len(records), len(checks),
            half if case.half_ps != 0 else 0, 0, last_frame]
    write_hex(folder / "meta.hex", meta, 8,
              {5: f"frame of {cycles:.1f} clk cycles"})
    write_hex(folder / "config.hex", [(a << 32) | d for a, d in case.config], 10)
    write_hex(folder / "pcm.hex", [(s[0] << 24) | (s[1] << 16) | (s[2] << 8) | s[3]
                                   for slots in pcm for s in slots], 8)
    write_hex(folder / "events.hex", [(f << 40) | (a << 32) | d for f, a, d in case.events], 14)
    write_hex(folder / "records.hex", [r.value for r in records], 12)
    write_hex(folder / "checks.hex", [(f << 80) | (c << 72) | (w << 64) | v
                                      for f, c, w, v in checks], 24)
    (folder / "README.txt").write_text(
        "Generated by model/gen_cases.py. Remake with python3 model/gen_cases.py "
        "from the repository root.\n")

    spi_frames = len(case.config) + sum(1 for a, _ in case.config if a == model.REG_CS_CTRL)
    sim_cycles = spi_frames * SPI_FRAME + (case.frames + 1) * cycles
    case.summary = dict(frames=case.frames, records=len(records), checks=len(checks),
                        frame_cycles=round(cycles), config=len(case.config),
                        events=len(case.events), last_frame=last_frame,
                        sim_cycles=round(sim_cycles), warnings=soft,
                        residual=[(f, model.unpack_word(2, v)["e_prev"])
                                  for f, c, w, v in checks if w == 2],
                        loop={call: [(model.get_field(words, "phi"),
                                      model.get_field(words, "freq")) for words in series]
                              for call, series in states.items()},
                        loop_checks=[(c, model.unpack_word(2, v)["phi"],
                                      model.unpack_word(2, v)["freq"])
                                     for f, c, w, v in checks if w == 2],
                        detector=detector_counts(states, finishes),
                        lane0_spills=spill_halves(logs, 2),
                        t2_max=max(model.get_field(words, "t2_count")
                                   for series in states.values() for words in series))


# CASES

def workload():
    rng = random.Random(101)
    case = Case("workload", frames=8, seed=1, half_ps=0)
    laws = {}
    delays = [0, 0, 1, 2, 3, 4, 6, 7, 480, 480, 480, 480, 500, 511]
    delays += [round(480 * k / 51) for k in range(1, 51)]
    rng.shuffle(delays)
    settings = {}
    corners = {
        13: dict(slicer_shift=15, slicer_levels=7),
        29: dict(slicer_shift=0, slicer_levels=0),
        44: dict(near_shift=0, far_shift=0, loop_k1=0, loop_k2=0, eq_shift=0, np_shift=0),
        51: dict(near_shift=15, far_shift=15, eq_shift=15, np_shift=15, loop_k1=15, loop_k2=15),
        60: dict(loop_k1=1, loop_k2=2),
    }
    for call in range(64):
        laws[call] = model.A_LAW if (0xA5C30F96_3C5AF00F >> call) & 1 else model.MU_LAW
        # Steps as slow as 11 or 12 change the output by less than one LSB in 8 frames,
        # so most calls take fast steps, which bring the update paths into the records.
        chosen = dict(bulk_delay=delays[call], near_shift=rng.choice((2, 3, 4, 11)),
                      far_shift=rng.choice((2, 3, 4, 12)), loop_k1=rng.choice((6, 7, 8)),
                      loop_k2=rng.choice((10, 11, 12)), eq_shift=rng.choice((1, 2, 2, 13)),
                      np_shift=rng.choice((2, 3, 3, 4)), slicer_shift=rng.choice((9, 10)),
                      slicer_levels=rng.choice((3, 3, 3, 1, 7)))
        chosen.update(corners.get(call, {}))
        settings[call] = chosen
        case.lines[call] = Line(
            law=laws[call], transmit="noise" if call % 5 == 2 else "qam",
            transmit_dbm0=rng.uniform(-15, -9), transmit_baud=rng.choice((2400, 3429)),
            far_end_dbm0=rng.uniform(-17, -11), near_echo=near_echo(rng, 12, rng.uniform(9, 16)),
            far_delay=min(delays[call], 480) + rng.randint(2, 12),
            far_gain=0.04 * cmath.exp(1j * rng.uniform(0, 6.3)), far_taps=far_taps(rng),
            far_offset_hz=rng.uniform(-0.8, 0.8))

    # Word 1 is the same for every call, so its low half is written once.
    case.config += law_words(laws)
    case.config.append((model.REG_CS_DATA_LO, word1() & 0xFFFFFFFF))
    for call in range(64):
        case.config.append((model.REG_CS_CTRL, model.cs_ctrl(call, 1, True)))
    high = None
    for call in sorted(range(64), key=lambda c: word0(**settings[c]) >> 32):
        value = word0(**settings[call])
        case.config.append((model.REG_CS_DATA_LO, value & 0xFFFFFFFF))
        if value >> 32 != high:
            high = value >> 32
            case.config.append((model.REG_CS_DATA_HI, high))
        case.config.append((model.REG_CS_CTRL, model.cs_ctrl(call, 0, True)))
    case.config += enable_words(range(64))
    case.checks += [(1, 3, 4), (2, 18, 1), (3, 33, 3), (4, 50, 7), (5, 9, 2), (6, 62, 0),
                    (7, 41, 6)]
    return case


def eq_single():
    rng = random.Random(202)
    case = Case("eq_single", frames=50, seed=2)
    call = 5
    case.lines[call] = Line(law=model.A_LAW, transmit_dbm0=-11, far_end_dbm0=-12,
                            near_echo=near_echo(rng, 10, 12), far_delay=9, far_gain=0.08,
                            far_taps=far_taps(rng), far_offset_hz=0.4)
    case.config += law_words({call: model.A_LAW})
    case.window_write(case.config, call, 0, word0(bulk_delay=0, near_shift=4, far_shift=4,
                                                  loop_k1=7, loop_k2=11, eq_shift=1, np_shift=3,
                                                  slicer_shift=10, slicer_levels=3))
    case.window_write(case.config, call, 1, word1())
    case.config += enable_words([call])
    words = [6, 1, 4, 7]
    for index, frame in enumerate(range(4, 34, 3)):
        case.checks.append((frame, call, words[index % 4]))
    case.checks += [(frame, call, word) for frame, word in (
        (34, 6), (35, 7), (36, 1), (37, 4), (38, 6), (39, 5), (40, 7), (41, 5), (43, 6), (45, 5),
        (47, 4), (49, 5))]
    return case


def eq_neighbours():
    # Three neighbouring calls at different symbol rates. When a call has no half due,
    # the next call's older half opens a round, so at two lanes it runs in the first lane.
    # The first two calls are never the last of the tail, so their spills are written back
    # while the next call's samples are read.
    rng = random.Random(707)
    case = Case("eq_neighbours", frames=56, seed=7)
    calls = {11: TSTEP_2400, 12: TSTEP_3429, 13: 20000}
    for call, tstep in calls.items():
        case.lines[call] = Line(transmit_dbm0=-11, far_end_dbm0=-12,
                                far_end_baud=2400 if tstep == TSTEP_2400 else 3429,
                                near_echo=near_echo(rng, 10, 12), far_delay=call - 4,
                                far_gain=0.06, far_taps=far_taps(rng), far_offset_hz=0.3)
        case.window_write(case.config, call, 0, word0(bulk_delay=call - 8, near_shift=4,
                                                      far_shift=4, loop_k1=7, loop_k2=11,
                                                      eq_shift=1, np_shift=3, slicer_shift=10,
                                                      slicer_levels=3))
        case.window_write(case.config, call, 1, word1(tstep_frac=tstep))
    case.config += enable_words(calls)
    case.checks += [(frame, call, word) for frame, call, word in (
        (20, 11, 6), (30, 12, 7), (42, 12, 5), (44, 13, 5), (46, 12, 5), (48, 13, 5),
        (50, 12, 5), (52, 13, 6), (54, 12, 5), (55, 13, 5))]
    return case


def bulk480():
    case = Case("bulk480", frames=640, seed=3)
    call = 63
    case.lines[call] = Line(transmit_dbm0=-4, far_end_dbm0=None, far_delay=511, far_gain=0.5,
                            far_taps=(1.0,), far_phase=0.0, noise_rms=6)
    case.window_write(case.config, call, 0, word0(bulk_delay=480, near_shift=0, far_shift=1,
                                                  loop_k1=0, loop_k2=0, eq_shift=2, np_shift=3,
                                                  slicer_shift=9, slicer_levels=3))
    case.window_write(case.config, call, 1, word1())
    case.config += enable_words([call])
    case.checks += [(frame, call, 2) for frame in range(10, case.frames, 10)]
    return case


def window():
    rng = random.Random(404)
    case = Case("window", frames=13, seed=4)
    calls = (6, 21)
    laws = {6: model.MU_LAW, 21: model.A_LAW}
    settings = {6: dict(bulk_delay=2, near_shift=4, far_shift=3, loop_k1=7, loop_k2=11,
                        eq_shift=1, np_shift=3, slicer_shift=9, slicer_levels=3),
                21: dict(bulk_delay=5, near_shift=5, far_shift=4, loop_k1=6, loop_k2=12,
                         eq_shift=2, np_shift=2, slicer_shift=10, slicer_levels=3)}
    for call in calls:
        case.lines[call] = Line(law=laws[call], transmit="noise" if call == 21 else "qam",
                                transmit_dbm0=-10, far_end_dbm0=-13,
                                near_echo=near_echo(rng, 12, 11),
                                far_delay=settings[call]["bulk_delay"] + 4, far_gain=0.06,
                                far_taps=far_taps(rng), far_offset_hz=-0.5)
    case.config += law_words(laws)
    for call in calls:
        case.window_write(case.config, call, 0, word0(**settings[call]))
        case.window_write(case.config, call, 1, word1())
    case.config += enable_words(calls)

    # Each frame rewrites one call's configuration with junk in the bits that the
    # window must not write, and reads back words 0 and 2 of that call.
    changes = [dict(slicer_shift=11), dict(near_shift=8, bulk_delay=0), dict(slicer_levels=1),
               dict(loop_k1=3, loop_k2=5), dict(eq_shift=3, np_shift=1), dict(bulk_delay=500),
               None, dict(near_shift=0, far_shift=0),
               dict(near_shift=12, far_shift=6, loop_k1=0), dict(slicer_shift=8, eq_shift=0),
               dict(np_shift=0, bulk_delay=3), dict(slicer_shift=10, near_shift=9)]
    rates = [(CARRIER_1800, TSTEP_3429), (CARRIER_1800 + 40, TSTEP_3429),
             (CARRIER_1800, TSTEP_2400), (CARRIER_1800 - 25, TSTEP_3429)]
    for frame in range(1, 13):
        call = calls[frame % 2]
        if frame == 7:
            case.window_write(case.events, call, 2, rng.getrandbits(64), frame=frame)
        else:
            settings[call].update(changes[frame - 1])
            value = word0(**settings[call])
            case.window_write(case.events, call, 0, value,
                              high=(value >> 32) | (rng.getrandbits(24) << 8), frame=frame)
            carrier, tstep = rates[frame % 4]
            case.window_write(case.events, call, 1, word1(carrier, tstep),
                              high=rng.getrandbits(32), frame=frame)
        case.checks += [(frame, call, 0), (frame, call, 2)]
    return case


def reuse():
    rng = random.Random(505)
    case = Case("reuse", frames=34, seed=5)
    call = 7
    case.lines[call] = Line(transmit_dbm0=-12, far_end_dbm0=-12, far_end_baud=2400,
                            near_echo=near_echo(rng, 12, 12), far_delay=6, far_gain=0.07,
                            far_taps=far_taps(rng), far_offset_hz=0.3,
                            law_change=(12, model.A_LAW))
    case.config += law_words({call: model.MU_LAW})
    case.window_write(case.config, call, 0, word0(bulk_delay=1, near_shift=4, far_shift=3,
                                                  loop_k1=6, loop_k2=10, eq_shift=1, np_shift=2,
                                                  slicer_shift=10, slicer_levels=3))
    case.window_write(case.config, call, 1, word1(tstep_frac=TSTEP_2400))
    case.config += enable_words([call])

    # Active in core frames 0 to 10, which leave no half due, then dropped in 11 to 13.
    # The new configuration is written while the call is dropped, the law included, so
    # no sample that the call uses again was expanded by the old law.
    second = word0(bulk_delay=3, near_shift=5, far_shift=4, loop_k1=8, loop_k2=12,
                   eq_shift=2, np_shift=3, slicer_shift=9, slicer_levels=7)
    case.events += [(11, model.REG_CALL_EN_LO, 0),
                    (12, model.REG_LAW_LO, 1 << call),
                    (12, model.REG_CS_DATA_LO, second & 0xFFFFFFFF),
                    (12, model.REG_CS_DATA_HI, second >> 32),
                    (13, model.REG_CS_CTRL, model.cs_ctrl(call, 0, True)),
                    (13, model.REG_CS_DATA_LO, word1() & 0xFFFFFFFF),
                    (13, model.REG_CS_CTRL, model.cs_ctrl(call, 1, True)),
                    (14, model.REG_CALL_EN_LO, 1 << call)]
    case.checks += [(4, call, 6), (8, call, 7), (10, call, 2), (11, call, 0), (14, call, 7),
                    (15, call, 0), (16, call, 2), (17, call, 3), (18, call, 6), (22, call, 4),
                    (26, call, 7), (30, call, 1), (33, call, 6)]
    return case


def lanes_any():
    rng = random.Random(606)
    case = Case("lanes_any", frames=24, seed=6)
    calls = (8, 15, 22, 29, 36, 43, 50, 57)
    laws = {call: (model.A_LAW if index % 3 == 1 else model.MU_LAW)
            for index, call in enumerate(calls)}
    case.config += law_words(laws)
    for index, call in enumerate(calls):
        tstep = TSTEP_2400 if index in (2, 5, 7) else TSTEP_3429
        case.lines[call] = Line(law=laws[call], transmit="noise" if index % 4 == 3 else "qam",
                                transmit_dbm0=rng.uniform(-14, -9),
                                far_end_dbm0=rng.uniform(-16, -11),
                                far_end_baud=BAUD[tstep], near_echo=near_echo(rng, 10, 12),
                                far_delay=index + 3, far_gain=0.05, far_taps=far_taps(rng),
                                far_offset_hz=rng.uniform(-0.6, 0.6))
        case.window_write(case.config, call, 0,
                          word0(bulk_delay=index, near_shift=3 + index % 3, far_shift=3 + index % 2,
                                loop_k1=7, loop_k2=11, eq_shift=1 + index % 2, np_shift=3,
                                slicer_shift=9 + index % 2, slicer_levels=3))
        case.window_write(case.config, call, 1, word1(tstep_frac=tstep))
    case.config += enable_words(calls)
    return case


def roll():
    # Strong far echoes with fast rolls and hot loop gains, so that phi and freq move from the
    # first frames on. Word 2 of each call is read while they move.
    rng = random.Random(808)
    case = Case("roll", frames=64, seed=8)
    calls = {26: dict(law=model.MU_LAW, offset=30.0, gains=dict(loop_k1=1, loop_k2=3)),
             41: dict(law=model.A_LAW, offset=-22.0, gains=dict(loop_k1=2, loop_k2=1))}

    # Call 57 has loop_k1 = 0 under a loop_k2 that would move freq in most frames, and call 60 a
    # far echo loud enough to saturate pe.
    calls[57] = dict(law=model.MU_LAW, offset=30.0, gains=dict(loop_k1=0, loop_k2=1),
                     transmit=-6, far_gain=0.9)
    calls[60] = dict(law=model.A_LAW, offset=-15.0, gains=dict(loop_k1=1, loop_k2=2),
                     transmit=-6, far_gain=1.0)

    for index, (call, choice) in enumerate(calls.items()):
        case.lines[call] = Line(law=choice["law"], transmit_dbm0=choice.get("transmit", -9),
                                far_end_dbm0=-18, near_echo=near_echo(rng, 10, 15),
                                far_delay=4 + 3 * index, far_gain=choice.get("far_gain", 0.5),
                                far_taps=far_taps(rng), far_offset_hz=choice["offset"])
        case.window_write(case.config, call, 0,
                          word0(bulk_delay=1 + 2 * index, near_shift=4, far_shift=1,
                                eq_shift=1, np_shift=3, slicer_shift=10, slicer_levels=3,
                                **choice["gains"]))
        case.window_write(case.config, call, 1, word1())
    case.config += law_words({call: choice["law"] for call, choice in calls.items()})
    case.config += enable_words(calls)
    for frame in range(4, 64, 3):
        case.checks.append((frame, 26 if frame % 2 else 41, 2))
    for frame in range(5, 64, 6):
        case.checks.append((frame, 57 if frame % 4 == 1 else 60, 2))
    case.checks += [(14, 26, 3), (38, 41, 3), (62, 26, 3)]
    return case


def late_frame():
    # Calls 0 and 1 carry lines and every other call idle codes. Calls 32 to 63 are enabled in
    # frames 21 and 27 and dropped again after one frame; all 64 calls are disabled and enabled
    # again in frame 29, and calls 2 to 63 dropped in frame 30. The bench sets this case's
    # timing itself, so the core frames 21, 27 and 29 start late behind the activations.
    rng = random.Random(909)
    case = Case("late_frame", frames=48, seed=9, half_ps=0)
    for call in (0, 1):
        case.lines[call] = Line(transmit_dbm0=-10, far_end_dbm0=-13,
                                near_echo=near_echo(rng, 12, 10), far_delay=7 + call,
                                far_gain=0.08, far_taps=far_taps(rng), far_offset_hz=0.5)
        case.window_write(case.config, call, 0, word0(bulk_delay=4 + call, near_shift=4,
                                                      far_shift=3, loop_k1=6, loop_k2=10,
                                                      eq_shift=1, np_shift=3, slicer_shift=10,
                                                      slicer_levels=3))
        case.window_write(case.config, call, 1, word1(tstep_frac=0))

    # The idle calls share one word 0 and one word 1.
    for word, value in ((0, word0(bulk_delay=129, near_shift=11, far_shift=12, loop_k1=7,
                                  loop_k2=11, eq_shift=13, slicer_shift=9, slicer_levels=3)),
                        (1, word1(carrier_inc=0x2000, tstep_frac=0))):
        case.config.append((model.REG_CS_DATA_LO, value & 0xFFFFFFFF))
        if word == 0:
            case.config.append((model.REG_CS_DATA_HI, value >> 32))
        for call in range(2, 64):
            case.config.append((model.REG_CS_CTRL, model.cs_ctrl(call, word, True)))
    case.config += enable_words([0, 1])

    every = 0xFFFFFFFF
    case.events += [(21, model.REG_CALL_EN_HI, every), (22, model.REG_CALL_EN_HI, 0),
                    (27, model.REG_CALL_EN_HI, every),
                    (29, model.REG_CALL_EN_LO, 0), (29, model.REG_CALL_EN_HI, 0),
                    (29, model.REG_CALL_EN_LO, every), (29, model.REG_CALL_EN_HI, every),
                    (30, model.REG_CALL_EN_HI, 0), (30, model.REG_CALL_EN_LO, 3)]
    case.checks += [(22, 1, 2), (22, 0, 2), (28, 1, 2), (28, 0, 2), (30, 1, 2), (32, 0, 2),
                    (47, 1, 2)]
    return case


CASES = (workload, eq_single, eq_neighbours, bulk480, window, reuse, lanes_any, roll, late_frame)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    total = 0
    for make in CASES:
        case = make()
        if arguments.cases and case.name not in arguments.cases:
            continue
        write_case(case, arguments.out)
        summary = case.summary
        total += summary["sim_cycles"]
        print(f"{case.name}: {summary['frames']} frames of {summary['frame_cycles']} cycles, "
              f"{summary['records']} records (last in frame {summary['last_frame']}), "
              f"{summary['checks']} checks, {summary['config']} config writes, "
              f"{summary['events']} events, t2_count up to {summary['t2_max']}, "
              f"about {summary['sim_cycles']} clk cycles")
        if summary["lane0_spills"]:
            print(f"  {summary['lane0_spills']} older halves with both spills in use open a "
                  f"round at LANES 2")
        moving = [(call, values) for call, values in summary["loop"].items()
                  if any(freq for _, freq in values)]
        if moving:
            spans = []
            for call, values in moving:
                phis = [phi for phi, _ in values]
                freqs = [freq for _, freq in values]
                spans.append(f"call {call} phi {min(phis)} to {max(phis)}, "
                             f"freq {min(freqs)} to {max(freqs)}")
            read = summary["loop_checks"]
            print(f"  loop moves in {len(moving)} of {len(summary['loop'])} calls; "
                  + "; ".join(spans[:3]) + ("; ..." if len(spans) > 3 else ""))
            if read:
                print(f"  word 2 reads: {len(read)}, {len({(p, f) for _, p, f in read})} "
                      f"distinct (phi, freq), {sum(1 for _, p, f in read if f)} with freq not 0")
        corners = []
        for name, text in (("saturated", "pe saturates"),
                           ("opposite", "e * z_im and d * q differ in sign"),
                           ("held", "loop_k1 = 0 holds freq against loop_k2")):
            counts = summary["detector"][name]
            if counts:
                corners.append(f"{text} in {sum(counts.values())} frames (calls "
                               f"{', '.join(str(call) for call in sorted(counts))})")
        if corners:
            print("  " + "; ".join(corners))
        for text in summary["warnings"]:
            print(f"  timing margin: {text}")
        residual = summary["residual"]
        if residual and residual[-1][0] > 500:
            early = [value for frame, value in residual if frame <= 500]
            late = [value for frame, value in residual[-6:]]
            rms = [math.sqrt(sum(v * v for v in part) / len(part)) for part in (early, late)]
            print(f"  e_prev at the checks: {rms[0]:.0f} RMS up to frame 500, "
                  f"{rms[1]:.0f} RMS over the last six")
    print(f"all cases: about {total} clk cycles")


if __name__ == "__main__":
    main()
