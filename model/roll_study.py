import argparse
import cmath
import math
import random
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass

import gen_cases
import laoag_model as model

SAMPLE_RATE = 8000
WINDOW = 4000                         # frames in half a second
SETTLE = 4                            # freq steps from the roll that acquisition allows
HOLD_DB = 3.0                         # loss against the loop off that a held echo may show
TRANSMIT_DBFS = -21.0                 # RMS against a full-scale square wave
TRANSMIT_BAUD = 2400
ECHO_PATH = (0.8, 0.45, -0.25, 0.1)
FAR_DELAY = 40                        # samples to the first echo tap
BULK_DELAY = 26                       # so the echo sits in the middle of the 32 taps
FAR_SHIFT = 3
FAR_END_CHANNEL = (1.0, 0.18 - 0.12j, -0.07j)
FAR_END_SEED = 1000                   # added to the run's seed, so the echo is the same with it
CALL = 0

ROLLS = (7.0, -7.0, 1.0, 0.0)
LEVELS = (6.0, 12.0, 24.0)
LOOP_OFF = (0, 0)
SWEEP_K1 = (1, 7)
FAR_END_DBFS = -40.0

LATE_SECONDS = 10.0
LATE_START_S = 6.0
LATE_ROLL = 7.0
LATE_PAIRS = ((6.0, (6, 15)), (12.0, (6, 15)), (24.0, (3, 12)), (24.0, (1, 7)))


def sweep(first, last):
    return tuple((k1, k1 + step) for k1 in range(first, last + 1) for step in range(5, 10)
                 if k1 + step <= 15)


def far_end_level(text):
    return None if text == "none" else float(text)


def roll_freq(hz):
    return hz * 65536 / SAMPLE_RATE


@dataclass
class Run:
    roll_hz: float
    echo_db: float                    # far echo level below the transmit signal
    loop_k1: int
    loop_k2: int
    seconds: float = 4.0
    seed: int = 1
    near_db: float = None             # near echo below the transmit signal, None for none
    far_end_dbfs: float = None        # far-end modem signal, None for none
    echo_start_s: float = None        # far echo silent before this time, None for from the start
    noise_rms: float = 2.0
    law: int = model.MU_LAW


# LINE SIGNALS

def line_signals(run):
    rng = random.Random(run.seed)
    frames = round(run.seconds * SAMPLE_RATE)
    rms = 32768 * 10 ** (TRANSMIT_DBFS / 20)
    start = -FAR_DELAY - len(ECHO_PATH)
    analytic = gen_cases.qam_passband(rng, start, frames - start, TRANSMIT_BAUD, 1800, rms)
    offset = -start

    phase0 = rng.uniform(0, 2 * math.pi)
    far = []
    for n in range(frames):
        path = sum(tap * analytic[offset + n - FAR_DELAY - k] for k, tap in enumerate(ECHO_PATH))
        roll = cmath.exp(1j * (2 * math.pi * run.roll_hz * n / SAMPLE_RATE + phase0))
        far.append((path * roll).real)
    scale = 10 ** (-run.echo_db / 20) * rms / math.sqrt(power(far))
    far = [value * scale for value in far]
    if run.echo_start_s is not None:
        # The level is set on the whole path output first, so it holds for the part that is
        # heard, and a start at or after the run's end leaves no far echo at all.
        silent = min(frames, round(run.echo_start_s * SAMPLE_RATE))
        far[:silent] = [0.0] * silent

    transmit = [value.real for value in analytic[offset:]]
    near = [0.0] * frames
    if run.near_db is not None:
        taps = gen_cases.near_echo(rng, 10, run.near_db)
        near = [sum(tap * transmit[n - k] for k, tap in enumerate(taps) if n >= k)
                for n in range(frames)]

    far_end = [0.0] * frames
    if run.far_end_dbfs is not None:
        far_end_rms = 32768 * 10 ** (run.far_end_dbfs / 20)
        signal = gen_cases.qam_passband(random.Random(FAR_END_SEED + run.seed), 0, frames,
                                        TRANSMIT_BAUD, 1800, far_end_rms,
                                        channel=FAR_END_CHANNEL)
        far_end = [value.real for value in signal]

    received = [f + r + g + rng.gauss(0, run.noise_rms) for f, r, g in zip(far, near, far_end)]
    return transmit, received, far, far_end


# CHIP RUN

def configure(chip, run):
    chip.write_register(model.REG_LAW_LO, run.law << CALL)
    chip.write_register(model.REG_CS_DATA_LO, gen_cases.word1(tstep_frac=gen_cases.TSTEP_2400))
    chip.write_register(model.REG_CS_CTRL, model.cs_ctrl(CALL, 1, True))
    value = gen_cases.word0(bulk_delay=BULK_DELAY, near_shift=0 if run.near_db is None else 6,
                            far_shift=FAR_SHIFT, loop_k1=run.loop_k1, loop_k2=run.loop_k2)
    chip.write_register(model.REG_CS_DATA_LO, value & 0xFFFFFFFF)
    chip.write_register(model.REG_CS_DATA_HI, value >> 32)
    chip.write_register(model.REG_CS_CTRL, model.cs_ctrl(CALL, 0, True))
    chip.write_register(model.REG_CALL_EN_LO, 1 << CALL)


def simulate(run):
    transmit, received, far, far_end = line_signals(run)
    chip = model.Chip()
    configure(chip, run)
    slots = chip.idle_slots()
    idle = slots[CALL // 2]
    residual = []
    freq = []
    for frame, (tx, rx) in enumerate(zip(transmit, received)):
        slots[CALL // 2] = (model.compress(round(rx), run.law), idle[1],
                            model.compress(round(tx), run.law), idle[3])
        chip.capture(frame, slots)
        chip.run_frame(frame)
        words = chip.calls[CALL].words
        residual.append(model.get_field(words, "e_prev"))
        freq.append(model.get_field(words, "freq") / (1 << model.FREQ_FRACTION))
    return Result(run, residual, freq, far, far_end)


# FIGURES

def power(values):
    return sum(value * value for value in values) / len(values)


def decibels(numerator, denominator):
    return 10 * math.log10(numerator / denominator) if numerator > 0 else -math.inf


@dataclass
class Result:
    run: Run
    residual: list                    # e of each frame
    freq: list                        # in whole steps, with the fraction
    far: list
    far_end: list

    def echo_left(self, part):
        # The far-end signal passes the canceller, so it is taken out of e before the echo
        # left in it is measured.
        return [e - g for e, g in zip(self.residual[part], self.far_end[part])]

    def far_residual(self, part):
        return decibels(power(self.echo_left(part)), power(self.far[part]))

    def windows(self):
        rows = []
        for start in range(0, len(self.freq) - WINDOW + 1, WINDOW):
            part = slice(start, start + WINDOW)
            rows.append((self.far_residual(part), self.freq[start + WINDOW - 1],
                         min(self.freq[part]), max(self.freq[part])))
        return rows

    def acquisition(self, start=0):
        # Counted in windows from frame start. None when freq leaves the band in the last
        # window, since nothing shows it stays.
        target = roll_freq(self.run.roll_hz)
        after = self.freq[start:]
        misses = [n for n, value in enumerate(after) if abs(value - target) > SETTLE]
        if not misses:
            return 0.0
        window = misses[-1] // WINDOW + 1
        if window * WINDOW >= len(after):
            return None
        return window * WINDOW / SAMPLE_RATE

    def final_residual(self):
        return self.far_residual(slice(len(self.freq) - SAMPLE_RATE, len(self.freq)))

    def stall(self):
        # freq held at one value through the last second, inside the band but a step or more
        # from the roll
        last = set(self.freq[-SAMPLE_RATE:])
        if len(last) != 1:
            return None
        value = last.pop()
        offset = value - roll_freq(self.run.roll_hz)
        return value if 1 <= abs(offset) <= SETTLE else None


def roll_check(on, off, margin_db):
    problems = []
    if on.acquisition() is None:
        problems.append(f"freq ends at {on.freq[-1]:.1f}, not settled within {SETTLE} of "
                        f"{roll_freq(on.run.roll_hz):.1f}")
    gain = off.final_residual() - on.final_residual()
    if gain < margin_db:
        problems.append(f"far residual {on.final_residual():.1f} dB with the loop on against "
                        f"{off.final_residual():.1f} dB off, {gain:.1f} dB better where "
                        f"{margin_db} dB is asked")
    return problems


def acquires(on):
    return on.acquisition() is not None


def holds(on, off):
    return on.final_residual() - off.final_residual() <= HOLD_DB


# REPORT

def condition_text(far_end_dbfs):
    return "no far-end signal" if far_end_dbfs is None else f"far end at {far_end_dbfs:.0f} dBFS"


def print_windows(on, off):
    run = on.run
    print(f"roll {run.roll_hz:+.0f} Hz (freq {roll_freq(run.roll_hz):+.1f}), far echo "
          f"{run.echo_db:.0f} dB below, loop_k1 {run.loop_k1}, loop_k2 {run.loop_k2}, "
          f"seed {run.seed}, {condition_text(run.far_end_dbfs)}")
    print("    time   on: residual    freq  (window)            off: residual")
    for index, (window, window_off) in enumerate(zip(on.windows(), off.windows())):
        residual, freq, low, high = window
        span = f"({low:.1f} to {high:.1f})"
        print(f"  {0.5 * (index + 1):4.1f} s   {residual:9.1f} dB {freq:7.1f}  {span:21s}"
              f"{window_off[0]:9.1f} dB")
    acquisition = on.acquisition()
    print(f"  acquisition {'none' if acquisition is None else f'{acquisition:.1f} s'}, last "
          f"second {on.final_residual():.1f} dB on, {off.final_residual():.1f} dB off")


def roll_cell(results):
    times = [result.acquisition() for result in results]
    missed = sum(1 for value in times if value is None)
    worst = max(result.final_residual() for result in results)
    if missed:
        return f"{missed}/{len(results)} none {worst:6.1f}"
    return f"{max(times):4.1f} s  {worst:6.1f}"


def hold_cell(pairs):
    # worst loss against the loop off over the seeds, and the freq values of the last frame
    loss = max(on.final_residual() - off.final_residual() for on, off in pairs)
    ends = sorted({on.freq[-1] for on, _ in pairs})
    return f"{loss:+6.1f} dB ({','.join(f'{value:.1f}' for value in ends)})"


def seconds_text(value):
    return "never" if value is None else f"{value:.1f} s"


def late_echo_study(seeds, jobs):
    start = round(LATE_START_S * SAMPLE_RATE)
    pairs = tuple(dict.fromkeys(gain for _, gain in LATE_PAIRS))
    levels = tuple(dict.fromkeys(level for level, _ in LATE_PAIRS))
    runs = {}
    for level, gain in tuple((level, LOOP_OFF) for level in levels) + LATE_PAIRS:
        for seed in seeds:
            runs[("late", level, *gain, seed)] = Run(
                LATE_ROLL, level, *gain, seconds=LATE_SECONDS, seed=seed,
                far_end_dbfs=FAR_END_DBFS, echo_start_s=LATE_START_S)
    for level, gain in LATE_PAIRS:
        for seed in seeds:
            runs[("none", *gain, seed)] = Run(
                LATE_ROLL, level, *gain, seconds=LATE_SECONDS, seed=seed,
                far_end_dbfs=FAR_END_DBFS, echo_start_s=LATE_SECONDS)
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip(runs, pool.map(simulate, runs.values(), chunksize=1)))

    print(f"Transmit 16-QAM at {TRANSMIT_BAUD} baud on 1,800 Hz, {TRANSMIT_DBFS} dBFS, "
          f"mu-law; echo path {ECHO_PATH} at {FAR_DELAY} samples, bulk_delay {BULK_DELAY}, "
          f"far_shift {FAR_SHIFT}; no near echo; far end at {FAR_END_DBFS:.0f} dBFS throughout; "
          f"{LATE_SECONDS} s a run, seeds {seeds}")

    print()
    print(f"LATE FAR ECHO: roll {LATE_ROLL:+.0f} Hz (freq {roll_freq(LATE_ROLL):+.1f}), far echo "
          f"from {LATE_START_S} s")
    print("  before: largest |freq| from the call start to the echo's start, and mean freq over "
          "the half second before it")
    print(f"  re-acquisition: end of the first half-second window from the echo's start after "
          f"which freq stays within {SETTLE} of the roll")
    print("  end: mean freq over the last half second")
    print("  residual: the far echo left in e (e less the far-end signal) in the last second, "
          "against the far echo, with the loop on and off")
    print("  level  k1/k2  seed   largest |freq|  mean freq  re-acquisition    end   "
          "residual on     off")
    for level, gain in tuple((level, LOOP_OFF) for level in levels) + LATE_PAIRS:
        rows = []
        for seed in seeds:
            on = results[("late", level, *gain, seed)]
            off = results[("late", level, *LOOP_OFF, seed)]
            largest = max(abs(value) for value in on.freq[:start])
            mean = sum(on.freq[start - WINDOW:start]) / WINDOW
            end = sum(on.freq[-WINDOW:]) / WINDOW
            rows.append((str(seed), largest, mean, on.acquisition(start), end,
                         on.final_residual(), off.final_residual()))
        times = [row[3] for row in rows]
        target = roll_freq(LATE_ROLL)
        rows.append(("worst", max(row[1] for row in rows),
                     max((row[2] for row in rows), key=abs),
                     None if None in times else max(times),
                     max((row[4] for row in rows), key=lambda value: abs(value - target)),
                     max(row[5] for row in rows), max(row[6] for row in rows)))
        for seed, largest, mean, time, end, residual_on, residual_off in rows:
            print(f"  {level:4.0f}   {gain[0]:2d}/{gain[1]:<2d}  {seed:5s}  {largest:10.1f}  "
                  f"{mean:11.1f}  {seconds_text(time):>12s}  {end:7.1f}   {residual_on:7.1f} dB "
                  f"{residual_off:6.1f} dB")

    print()
    print(f"NO FAR ECHO: {LATE_SECONDS} s with the far-end signal alone; largest |freq| and freq "
          f"at the end")
    print("  k1/k2  seed   largest |freq|  freq at end")
    for gain in pairs:
        for seed in seeds:
            freq = results[("none", *gain, seed)].freq
            largest = max(abs(value) for value in freq)
            print(f"  {gain[0]:2d}/{gain[1]:<2d}  {seed:4d}  {largest:12.1f}  {freq[-1]:11.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seconds", type=float, default=4.0)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--levels", type=float, nargs="+", default=list(LEVELS))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--near", type=float, default=None,
                        help="near echo in dB below the transmit signal")
    parser.add_argument("--far-end", type=far_end_level, nargs="+",
                        default=[None, FAR_END_DBFS],
                        help="far-end signal levels in dBFS, or none")
    parser.add_argument("--k1", type=int, nargs=2, default=list(SWEEP_K1),
                        metavar=("FIRST", "LAST"), help="loop_k1 range of the sweep")
    parser.add_argument("--detail", nargs="*", default=[],
                        help="gain pairs K1/K2 whose half-second windows are printed")
    parser.add_argument("--late-echo", action="store_true",
                        help="far echo starting in mid-run, and no far echo, with the far-end "
                             "signal")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 6))
    if arguments.late_echo:
        late_echo_study(arguments.seeds, jobs)
        return
    conditions = arguments.far_end
    gains = (LOOP_OFF,) + sweep(*arguments.k1)

    runs = {}
    for condition in conditions:
        for level in arguments.levels:
            for roll in ROLLS:
                for k1, k2 in gains:
                    for seed in arguments.seeds:
                        runs[(condition, level, roll, k1, k2, seed)] = Run(
                            roll, level, k1, k2, seconds=arguments.seconds, seed=seed,
                            near_db=arguments.near, far_end_dbfs=condition)
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip(runs, pool.map(simulate, runs.values(), chunksize=1)))

    def series(condition, level, roll, gain):
        return [results[(condition, level, roll, *gain, seed)] for seed in arguments.seeds]

    print(f"Transmit 16-QAM at {TRANSMIT_BAUD} baud on 1,800 Hz, {TRANSMIT_DBFS} dBFS, "
          f"mu-law; echo path {ECHO_PATH} at {FAR_DELAY} samples, bulk_delay {BULK_DELAY}, "
          f"far_shift {FAR_SHIFT}; near echo "
          f"{'none' if arguments.near is None else f'{arguments.near} dB below'}; "
          f"{arguments.seconds} s a run, seeds {arguments.seeds}; loop_k1 {arguments.k1[0]} to "
          f"{arguments.k1[1]} with loop_k2 five to nine above, up to 15")
    print("Residual: the far echo left in e (e less the far-end signal) in the last second, "
          "against the far echo")

    for condition in conditions:
        print()
        print(f"LOOP OFF, {condition_text(condition)}: worst last-second residual over the seeds")
        for level in arguments.levels:
            cells = [max(result.final_residual()
                         for result in series(condition, level, roll, LOOP_OFF))
                     for roll in ROLLS]
            print(f"  {level:4.0f} dB   " + "   ".join(f"{roll:+.0f} Hz {value:6.1f} dB"
                                                     for roll, value in zip(ROLLS, cells)))

        print()
        print(f"GAIN SWEEP, {condition_text(condition)}: for a roll, the latest acquisition and "
              f"the worst residual (dB); at 0 Hz, the worst loss against the loop off and the "
              f"final freq values")
        print("  level  k1/k2   " + "".join(f"{roll:+5.0f} Hz            " for roll in ROLLS))
        for level in arguments.levels:
            for gain in gains[1:]:
                cells = [roll_cell(series(condition, level, roll, gain))
                         for roll in ROLLS if roll]
                cells.append(hold_cell(list(zip(series(condition, level, 0.0, gain),
                                                series(condition, level, 0.0, LOOP_OFF)))))
                print(f"  {level:4.0f}   {gain[0]:2d}/{gain[1]:<2d}   " + "   ".join(
                    f"{cell:17s}" for cell in cells))

        print()
        print(f"PASSING GAINS, {condition_text(condition)}: every seed acquires "
              f"{', '.join(f'{roll:+.0f} Hz' for roll in ROLLS if roll)} and holds 0 Hz within "
              f"{HOLD_DB} dB of the loop off")
        for level in arguments.levels:
            passing = []
            for gain in gains[1:]:
                rolling = all(acquires(on) for roll in ROLLS if roll
                              for on in series(condition, level, roll, gain))
                held = all(holds(on, off) for on, off in zip(
                    series(condition, level, 0.0, gain), series(condition, level, 0.0, LOOP_OFF)))
                if rolling and held:
                    passing.append(f"{gain[0]}/{gain[1]}")
            print(f"  {level:4.0f} dB   {' '.join(passing) if passing else 'none'}")

        print()
        print(f"STALLS, {condition_text(condition)}: freq held through the last second 1 to "
              f"{SETTLE} from the roll; cost against the loop off at 0 Hz, against the best "
              f"gain pair of the same seed otherwise")
        for level in arguments.levels:
            for roll in ROLLS:
                for seed in arguments.seeds:
                    best = min(results[(condition, level, roll, *gain, seed)].final_residual()
                               for gain in gains[1:])
                    reference = (results[(condition, level, roll, *LOOP_OFF, seed)]
                                 .final_residual() if roll == 0 else best)
                    for gain in gains[1:]:
                        result = results[(condition, level, roll, *gain, seed)]
                        value = result.stall()
                        if value is None:
                            continue
                        print(f"  {level:4.0f} dB {roll:+3.0f} Hz  {gain[0]}/{gain[1]:<2d} "
                              f"seed {seed}: freq {value:.1f} ({value - roll_freq(roll):+.1f}), "
                              f"{result.final_residual():6.1f} dB, cost "
                              f"{result.final_residual() - reference:+5.1f} dB")

    for text in arguments.detail:
        gain = tuple(int(part) for part in text.split("/"))
        for condition in conditions:
            for level in arguments.levels:
                for roll in ROLLS:
                    for seed in arguments.seeds:
                        print()
                        print_windows(results[(condition, level, roll, *gain, seed)],
                                      results[(condition, level, roll, *LOOP_OFF, seed)])


if __name__ == "__main__":
    main()
