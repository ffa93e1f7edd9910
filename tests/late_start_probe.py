#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LATE_SHORT = 6                  # as in the bench
ACTIVATION_CYCLES = 9
CALLS = [4, 8, 16, 24, 26, 28, 30, 32]
FAMILIES = [(32, 0), (48, 4)]   # activations, calls active beside call 0
CHECK_CALLS = 28
FAR_CYCLES = 2000.0             # a frame sync after every activation
COARSE_STEP = 10.0
FINE_STEP = 0.5
expected_lanes = None

START_LINE = re.compile(
    r"^LATE_START lanes (\d+) calls (\d+) background (\d+) pair (\d) seed (-?\d+) alter (-?\d+) copy (-?\d+) "
    r"plain (\d+) frame_cycles (\d+) distance (-?[\d.]+) work_left (-?[\d.]+)$")
RECORD_LINE = re.compile(r"^LATE_RECORD call (\d) index (\d+) frame (\d+) record ([0-9a-f]{12})$")


class ProbeError(Exception):
    pass


class Variant:
    def __init__(self, name, calls, cycles=None, extra=()):
        self.name = name
        self.calls = calls
        self.cycles = cycles
        self.extra = list(extra)
        self.start = None
        self.records = {}

    def plusargs(self):
        args = ["+test=late_start", f"+late_calls={self.calls}"] + self.extra
        if self.cycles is not None:
            args.append(f"+late_cycles={self.cycles:.2f}")
        return args

    @property
    def work_left(self):
        return self.start["work_left"]


# RUNS
def build(lanes):
    result = subprocess.run([str(ROOT / "tests/lanes.sh"), "--build-only", str(lanes)], cwd=ROOT,
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise ProbeError(f"bench build failed at LANES={lanes}")
    bench = ROOT / f"build/lanes/lanes_{lanes}/obj/bench"
    if not bench.is_file():
        raise ProbeError(f"no bench at {bench}")
    return bench


def parse_log(text, name):
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    problem = next((line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)), None)
    if problem:
        raise ProbeError(f"{name}: {problem[:300]}")
    if not lines or lines[-1] != "BENCH PASS":
        raise ProbeError(f"{name}: last line is '{lines[-1] if lines else ''}', not BENCH PASS")
    starts = [START_LINE.match(line) for line in lines if line.startswith("LATE_START")]
    if len(starts) != 1 or starts[0] is None:
        raise ProbeError(f"{name}: no single readable LATE_START line")
    fields = starts[0].groups()
    start = {"lanes": int(fields[0]), "calls": int(fields[1]), "background": int(fields[2]), "plain": int(fields[7]),
             "frame_cycles": int(fields[8]), "distance": float(fields[9]), "work_left": float(fields[10])}
    records = {}
    for line in lines:
        if not line.startswith("LATE_RECORD"):
            continue
        match = RECORD_LINE.match(line)
        if not match:
            raise ProbeError(f"{name}: unreadable record line '{line}'")
        call, index, frame, value = int(match[1]), int(match[2]), int(match[3]), match[4]
        sequence = records.setdefault(call, [])
        if index != len(sequence):
            raise ProbeError(f"{name}: call {call} record {index} follows record {len(sequence) - 1}")
        sequence.append((frame, value))
    if 0 not in records:
        raise ProbeError(f"{name}: no record of call 0")
    return start, records


def run_variant(bench, period, variant, folder):
    log = folder / f"{variant.name}.log"
    command = [str(bench)] + variant.plusargs() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise ProbeError(f"{variant.name}: no end within 300 s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ProbeError(f"{variant.name}: exit status {result.returncode}, see {log}")
    variant.start, variant.records = parse_log(result.stdout, variant.name)
    if variant.start["lanes"] != expected_lanes:
        raise ProbeError(f"{variant.name}: ID gives LANES = {variant.start['lanes']}, not {expected_lanes}")
    return variant


def run_all(bench, period, variants, folder, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_variant, bench, period, variant, folder) for variant in variants]
        for future in futures:
            future.result()
    return variants


# COMPARISON
def first_difference(reference, other, call=0):
    expected = reference.get(call, [])
    got = other.get(call, [])
    for index in range(max(len(expected), len(got))):
        if index >= len(expected) or index >= len(got) or expected[index] != got[index]:
            return (index, expected[index] if index < len(expected) else None,
                    got[index] if index < len(got) else None)
    return None


def describe(difference):
    if difference is None:
        return "same"
    index, expected, got = difference
    def show(entry):
        return "none" if entry is None else f"{entry[1]} (frame {entry[0]})"
    return f"record {index}: {show(got)}, reference {show(expected)}"


def check_sensitive(reference, call=0):
    values = {value for _, value in reference.records.get(call, [])}
    if len(values) < 8:
        raise ProbeError(f"reference records of call {call} take only {len(values)} values, "
                         "the probe would miss a change")


def compared(reference, emulated, variant, call):
    difference = first_difference(reference.records, variant.records, call)
    if difference is None:
        return "same"
    if first_difference(emulated.records, variant.records, call) is None:
        return f"differ from record {difference[0]}, = next sample"
    return f"differ, {describe(difference)}"


# TABLE
def print_table(reference, emulated, variants, calls=(0,)):
    print()
    print(f"{'variant':<18} {'calls':>5} {'other':>5} {'distance':>9} {'frame':>6} {'work left':>10} "
          f"{'activations':>11}  " + "  ".join(f"{'call ' + str(call) + ' records':<36}" for call in calls))
    for variant in variants:
        start = variant.start
        print(f"{variant.name:<18} {start['calls']:>5} {start['background']:>5} {start['distance']:>9.2f} "
              f"{start['frame_cycles']:>6} {variant.work_left:>10.2f} {variant.work_left / ACTIVATION_CYCLES:>11.1f}  "
              + "  ".join(f"{compared(reference, emulated, variant, call):<36}" for call in calls))


def threshold(reference, variants, call=0):
    ordered = sorted(variants, key=lambda variant: variant.work_left)
    differing = [variant for variant in ordered if first_difference(reference.records, variant.records, call)]
    if not differing:
        return None, ordered[-1], True
    first = differing[0]
    monotonic = all(first_difference(reference.records, variant.records, call) for variant in ordered
                    if variant.work_left >= first.work_left)
    matching = [variant for variant in ordered if variant.work_left < first.work_left]
    return first, matching[-1] if matching else None, monotonic


# PROBE
def sweep(bench, period, folder, jobs, reference, extra, calls, background, start=160.0, call=0):
    tag = f"K{calls}" + (f"_B{background}" if background else "") + ("_pair" if "+late_pair" in extra else "")
    options = extra + ([f"+late_background={background}"] if background else [])
    base = Variant(f"{tag}_far", calls, FAR_CYCLES, options)
    run_all(bench, period, [base], folder, jobs)
    earliest = base.start["plain"] + 16.0
    coarse = []
    work = start
    while base.start["frame_cycles"] - work >= earliest:
        coarse.append(Variant(f"{tag}_W{work:g}", calls, base.start["frame_cycles"] - work, options))
        work += COARSE_STEP
    run_all(bench, period, coarse, folder, jobs)
    first, last_match, _ = threshold(reference, coarse, call)
    fine = []
    if first is not None and last_match is not None:
        work = last_match.work_left + FINE_STEP
        while work < first.work_left - 0.01:
            fine.append(Variant(f"{tag}_W{work:g}", calls, base.start["frame_cycles"] - work, options))
            work += FINE_STEP
        run_all(bench, period, fine, folder, jobs)
    return [base] + sorted(coarse + fine, key=lambda variant: variant.work_left)


def verdict(label, reference, emulated, variants, call=0):
    first, last_match, monotonic = threshold(reference, variants, call)
    if first is None:
        print(f"{label}: call {call}'s records match the reference up to {last_match.work_left:.2f} cycles of work "
              f"left ({last_match.work_left / ACTIVATION_CYCLES:.1f} activations), the most this setting reaches")
        return None, True
    low = last_match.work_left if last_match else float("nan")
    print(f"{label}: call {call}'s records first differ at {first.work_left:.2f} cycles of work left "
          f"({first.work_left / ACTIVATION_CYCLES:.1f} activations, variant {first.name}) and match at "
          f"{low:.2f} ({low / ACTIVATION_CYCLES:.1f} activations)")
    print(f"  first differing record: {describe(first_difference(reference.records, first.records, call))}")
    same = all(first_difference(emulated.records, variant.records, call) is None for variant in variants
               if first_difference(reference.records, variant.records, call))
    print(f"  every differing variant has {'exactly' if same else 'NOT'} the records of the reference run with "
          f"PCM frame {LATE_SHORT + 1}'s codes in PCM frame {LATE_SHORT}")
    if not monotonic:
        print("  NOT MONOTONIC: a variant with more work left matches the reference")
    return first.work_left, monotonic and same


def probe(bench, period, folder, jobs, seed, wrong_reference):
    extra = [f"+late_seed={seed}"]
    reference = Variant("reference", CALLS[0], None, [f"+late_seed={seed + 1}"] if wrong_reference else extra)
    emulated = Variant("next_sample", CALLS[0], None, extra + [f"+late_copy={LATE_SHORT}"])
    steps = [Variant(f"K{calls}", calls, None, extra) for calls in CALLS]
    run_all(bench, period, [reference, emulated] + steps, folder, jobs)
    check_sensitive(reference)
    if first_difference(reference.records, emulated.records) is None:
        raise ProbeError("the run with the next PCM frame's sample in the late frame gives the reference records")
    if first_difference(reference.records, steps[0].records) is not None:
        raise ProbeError(f"{steps[0].name} repeats the reference's settings, but its records differ")

    families = {}
    for calls, background in FAMILIES:
        families[(calls, background)] = sweep(bench, period, folder, jobs, reference, extra, calls, background)

    # The edge of the first setting with fewer activations
    first, last_match, _ = threshold(reference, families[FAMILIES[0]])
    checks = []
    if first is not None and last_match is not None:
        check = next(variant for variant in steps if variant.calls == CHECK_CALLS).start
        for work in (last_match.work_left, first.work_left):
            cycles = check["frame_cycles"] - work
            if cycles >= check["plain"] + 16.0:
                checks.append(Variant(f"K{CHECK_CALLS}_W{work:g}", CHECK_CALLS, cycles, extra))
        run_all(bench, period, checks, folder, jobs)

    # Call 1 beside call 0, from no work left up
    pair_extra = extra + ["+late_pair"]
    pair_reference = Variant("pair_reference", CALLS[0], FAR_CYCLES, pair_extra)
    pair_emulated = Variant("pair_next_sample", CALLS[0], FAR_CYCLES, pair_extra + [f"+late_copy={LATE_SHORT}"])
    run_all(bench, period, [pair_reference, pair_emulated], folder, jobs)
    check_sensitive(pair_reference, 1)
    pair = sweep(bench, period, folder, jobs, pair_reference, pair_extra, *FAMILIES[-1], 0.0, 1)

    families_all = [variant for family in families.values() for variant in family]
    everything = steps + checks + families_all
    print_table(reference, emulated, [reference, emulated] + everything)
    print_table(pair_reference, pair_emulated, [pair_reference, pair_emulated] + pair, (0, 1))
    print()
    lanes = reference.start["lanes"]
    good = True
    edges = []
    for (calls, background), family in families.items():
        edge, sound = verdict(f"LANES={lanes}, {calls} activations, {background} calls active beside call 0",
                              reference, emulated, family)
        good = good and sound
        if edge is not None:
            edges.append(edge)
    if checks:
        edge, sound = verdict(f"LANES={lanes}, {CHECK_CALLS} activations at that edge", reference, emulated, checks)
        good = good and sound
        if edge is not None:
            edges.append(edge)
    label = f"LANES={lanes}, call 1 active too, {FAMILIES[-1][0]} activations, {FAMILIES[-1][1]} calls beside"
    _, sound = verdict(label, pair_reference, pair_emulated, pair, 0)
    good = good and sound
    pair_edge, sound = verdict(label, pair_reference, pair_emulated, pair, 1)
    good = good and sound
    print()
    edge, sound = verdict(f"VERDICT LANES={lanes}", reference, emulated, everything)
    good = good and sound
    if len(set(edges)) > 1:
        print(f"  the settings disagree on the edge: {', '.join(f'{edge:.2f}' for edge in edges)} cycles")
        good = False
    if pair_edge is not None:
        print(f"  call 1's records first differ at {pair_edge:.2f} cycles ({pair_edge / ACTIVATION_CYCLES:.1f} "
              "activations)")
    print("  every variant ran without OVERRUN or irq (BENCH PASS)")
    return 0 if good else 1


# SELF-TEST
def self_test(bench, period, folder, jobs):
    reference = Variant("reference", 4)
    rerun = Variant("rerun", 4)
    seed = Variant("seed_2", 4, None, ["+late_seed=2"])
    altered = Variant("alter_late", 4, None, [f"+late_alter={LATE_SHORT}"])
    run_all(bench, period, [reference, rerun, seed, altered], folder, jobs)

    edited = {0: list(reference.records[0])}
    index = len(edited[0]) // 2
    frame, value = edited[0][index]
    edited[0][index] = (frame, f"{int(value, 16) ^ 1:012x}")
    cases = [("rerun of the reference", rerun.records, False),
             ("other rx sequence (+late_seed=2)", seed.records, True),
             (f"PCM frame {LATE_SHORT} code changed (+late_alter={LATE_SHORT})", altered.records, True),
             (f"reference with record {index} edited", edited, True)]
    failed = 0
    for what, records, bad in cases:
        difference = first_difference(reference.records, records)
        flagged = difference is not None
        status = "ok" if flagged == bad else "WRONG"
        failed += flagged != bad
        print(f"{status:<5} {what}: {'MISMATCH at ' + describe(difference) if flagged else 'records match'}")

    # A log with a record left out must not parse
    log = (folder / "reference.log").read_text().splitlines()
    dropped = next((position for position, line in enumerate(log) if line.startswith("LATE_RECORD call 0 index 3 ")),
                   None)
    if dropped is None:
        raise ProbeError("the reference log has no record 3 of call 0")
    try:
        parse_log("\n".join(log[:dropped] + log[dropped + 1:]), "reference log less record 3")
        print("WRONG reference log less record 3: parsed")
        failed += 1
    except ProbeError as error:
        print(f"ok    {error}")
    print(f"self-test {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Late frame start probe: call 0's records against the work left "
                                                 "when a frame sync meets the activations.")
    parser.add_argument("--lanes", type=int, default=2, choices=[2, 3, 4])
    parser.add_argument("--jobs", type=int, default=3, choices=[1, 2, 3])
    parser.add_argument("--seed", type=int, default=1, help="seed of the received codes")
    parser.add_argument("--self-test", action="store_true",
                        help="show that the comparison flags a changed rx sequence and an edited record")
    parser.add_argument("--wrong-reference", action="store_true",
                        help="run the reference on the next seed's codes, which the probe must reject")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    global expected_lanes
    expected_lanes = options.lanes
    try:
        period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
        bench = build(options.lanes)
        folder = ROOT / f"build/late_start/lanes_{options.lanes}" / ("self_test" if options.self_test else "probe")
        folder.mkdir(parents=True, exist_ok=True)
        if options.self_test:
            return self_test(bench, period, folder, options.jobs)
        return probe(bench, period, folder, options.jobs, options.seed, options.wrong_reference)
    except ProbeError as error:
        print(f"late_start_probe: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
