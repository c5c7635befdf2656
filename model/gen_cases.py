"""Generate the echo-link streams and expected reports in tests/cases (NAME.stream.hex, NAME.reports.hex,
and respin/NAME.reports.hex for the respin)."""

import argparse
import math
import os
import random
import sys

import srr_model as model

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RESPIN_DIRECTORY = "respin"
SIGMA = 1.6

# header bits that the link ignores, by kind
SPARE_HEADER_BITS = {
    model.KIND_WINDOW: 0x3 << 60 | 0xFFFFFF << 32,
    model.KIND_TABLE: 0x1F << 57 | 0xFF << 48 | 0x3 << 38 | 0xFFFFFFFF,
    model.KIND_CLIP: ((1 << 52) - 1) << 10,
    model.KIND_RESERVED: (1 << 62) - 1,
}


# STREAM BUILDER
class Builder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.beats = []
        self.reports = []
        self.values = [0] * model.TABLE_WORDS
        self.slopes = [0] * model.TABLE_WORDS
        self.clip_level = model.CLIP_RESET
        self.timestamp = self.random.randrange(1 << 24)

    def load_tables(self, sigma, beats_per_packet=64):
        values, slopes = model.gaussian_tables(sigma)
        self.beats += model.table_load(model.TABLE_VALUE, values, beats_per_packet)
        self.beats += model.table_load(model.TABLE_SLOPE, slopes, beats_per_packet)
        self.values = list(values)
        self.slopes = list(slopes)

    def load_partial(self, table, start, words, spare_header=0):
        self.beats += model.table_packet(table, start, words, spare_header)
        target = self.slopes if table == model.TABLE_SLOPE else self.values
        for offset, word in enumerate(words):
            target[(start + offset) & 255] = model.signed16(word)

    def set_clip(self, level, spare_header=0):
        self.beats += model.clip_packet(level, spare_header)
        self.clip_level = level

    def reserved(self, spare_header=0):
        self.beats += model.reserved_packet(spare_header)

    def window(self, samples, flags, channel=None, timestamp=None, spare_header=0,
               spare_words=None):
        if channel is None:
            channel = self.random.randrange(16)
        if timestamp is None:
            self.timestamp += 32 + self.random.randrange(200)
            timestamp = self.timestamp
        self.beats += model.window_packet(channel, timestamp, samples, flags, spare_header,
                                          spare_words)
        result = model.fit_window(samples, flags, self.clip_level, self.values, self.slopes)
        self.reports.append(model.format_report(result, channel, timestamp))

    def echo(self, peak, amplitude, sigma=SIGMA, noise=0.0, **options):
        samples, flags = model.gaussian_echo(peak, amplitude, sigma)
        if noise:
            samples = [max(0, min(1023, sample + round(self.random.gauss(0, noise))))
                       if not flag else sample for sample, flag in zip(samples, flags)]
        self.window(samples, flags, **options)

    def spare(self, kind):
        return self.random.randrange(1 << 62) & SPARE_HEADER_BITS[kind]


def no_flags():
    return [False] * model.SAMPLES


# CASES
def case_basic():
    build = Builder(101)
    build.load_tables(SIGMA)
    build.set_clip(1000)

    # unclipped echoes
    for peak, amplitude in ((10.3, 150), (15.7, 420), (20.05, 800), (12.5, 990), (8.9, 60),
                            (23.45, 300), (17.0, 640), (5.2, 910)):
        build.echo(peak, amplitude)

    # window edges
    for peak, amplitude in ((1.0, 600), (30.0, 700), (1.3, 250), (30.6, 850), (-0.8, 500),
                            (32.4, 500)):
        build.echo(peak, amplitude)

    # clipped by the detector flag and by the clip level
    for peak, amplitude in ((14.2, 1010), (9.6, 1100), (16.25, 1500), (21.8, 2500),
                            (12.1, 4000), (18.4, 6000), (26.7, 6138), (3.3, 3000)):
        build.echo(peak, amplitude)

    # every sample clipped, then flat zero
    build.window([1023] * model.SAMPLES, [True] * model.SAMPLES)
    build.window([0] * model.SAMPLES, no_flags())

    # negative-going dip and a double pulse
    dip, _ = model.gaussian_echo(15.4, 400, SIGMA)
    build.window([500 - sample for sample in dip], no_flags())
    first, _ = model.gaussian_echo(9.0, 700, SIGMA)
    second, _ = model.gaussian_echo(14.5, 500, SIGMA)
    build.window([a + b for a, b in zip(first, second)], no_flags())

    # peak time near the 40-bit wrap
    build.echo(20.0, 700, timestamp=0xFFFFFFF0)
    build.echo(16.6, 2200, timestamp=0xFFFFFFFF)
    build.echo(4.0, 500, timestamp=0xFFFFFFFB)

    # noisy echoes with random channels
    for _ in range(4):
        build.echo(build.random.uniform(6, 26), build.random.uniform(100, 5000), noise=3.0)
    return build


def case_noclip():
    build = Builder(202)
    build.load_tables(SIGMA)

    # full scale without the flag counts as clipped at the reset level
    build.echo(12.0, 1023)
    build.echo(18.0, 1023.4)
    samples, _ = model.gaussian_echo(15.5, 1400, SIGMA)
    build.window(samples, no_flags())
    samples = [0] * model.SAMPLES
    samples[7] = 1023
    build.window(samples, no_flags())

    # just below full scale
    build.echo(10.0, 1022)
    build.echo(21.0, 1022.4)
    samples, _ = model.gaussian_echo(14.5, 1200, SIGMA)
    build.window([min(1022, sample) for sample in samples], no_flags())

    # unclipped and flagged echoes
    for peak, amplitude in ((9.4, 200), (13.8, 560), (24.1, 870), (16.3, 2000), (19.9, 5000)):
        build.echo(peak, amplitude)

    # Clip flags scattered over the window, as from a noisy detector. Each
    # window goes out three times in a row, so that round robin gives one copy
    # to every engine.
    for _ in range(45):
        samples, flags = model.gaussian_echo(build.random.uniform(8.0, 24.0),
                                             build.random.uniform(300, 3000), SIGMA)
        flags = [flag or build.random.random() < 0.4 for flag in flags]
        for _ in range(3):
            build.window(samples, flags)

    # two or three samples left under the support, the rest flagged
    for kept in ((14, 17), (12, 13), (15, 16, 19), (10, 20)):
        samples, _ = model.gaussian_echo(15.7, 3000, SIGMA)
        flags = [n not in kept for n in range(model.SAMPLES)]
        samples = [min(sample, 1022) if n in kept else sample for n, sample in enumerate(samples)]
        build.window(samples, flags)
    return build


def case_config_mix():
    build = Builder(303)
    values, slopes = model.gaussian_tables(SIGMA)
    build.beats += model.table_packet(model.TABLE_VALUE, 0, values, build.spare(model.KIND_TABLE))
    build.beats += model.table_packet(model.TABLE_SLOPE, 0, slopes, build.spare(model.KIND_TABLE))
    build.values = list(values)
    build.slopes = list(slopes)

    # the same echoes at three clip levels
    echoes = ((12.4, 1010), (17.9, 760), (20.3, 1600))
    for peak, amplitude in echoes:
        build.echo(peak, amplitude)
    build.set_clip(1000, build.spare(model.KIND_CLIP))
    for peak, amplitude in echoes:
        build.echo(peak, amplitude)
    build.set_clip(700)
    for peak, amplitude in echoes:
        build.echo(peak, amplitude)

    # ignored header bits and sample bits 15:11
    for peak, amplitude in ((11.1, 450), (22.7, 3000)):
        samples, flags = model.gaussian_echo(peak, amplitude, SIGMA)
        build.window(samples, flags, spare_header=build.spare(model.KIND_WINDOW),
                     spare_words=[build.random.randrange(32) for _ in range(model.SAMPLES)])

    # partial loads that wrap past address 255
    build.set_clip(1023)
    build.load_partial(model.TABLE_SLOPE, 250,
                       [(-3000 + 400 * index) & 0xFFFF for index in range(20)],
                       build.spare(model.KIND_TABLE))
    build.load_partial(model.TABLE_VALUE, 254, [5000, 6000, 7000, 8000])
    for peak, amplitude in ((15.0, 600), (10.6, 900), (19.2, 2500)):
        build.echo(peak, amplitude, sigma=3.0)
    build.reserved(build.spare(model.KIND_RESERVED))
    build.echo(16.4, 820, sigma=3.0)

    # full reload with a wider pulse in 16-beat packets
    build.load_tables(2.2, beats_per_packet=16)
    for peak, amplitude in ((9.3, 300), (15.55, 980), (21.0, 1900), (13.7, 5500)):
        build.echo(peak, amplitude, sigma=2.2)
    build.reserved()
    build.set_clip(900)
    for peak, amplitude in ((17.25, 950), (6.8, 700)):
        build.echo(peak, amplitude, sigma=2.2)
    return build


def case_phase():
    build = Builder(404)
    build.load_tables(SIGMA)

    # fractions of 8/256 and 20/256 either side of it
    for base in (9, 14, 19, 23):
        for fraction in (8, 28, -12):
            for amplitude in (700, 2500):
                build.echo(base + fraction / 256, amplitude)

    # other sub-sample positions
    for fraction in (0, 4, 64, 120, 128, 136, 200, 248, 252):
        build.echo(16 + fraction / 256, 900)
        build.echo(12 + fraction / 256, 3500)

    # An intermediate time that lands one step from the rounding point of the
    # 1/16 grid shows an error of one in the low bit of the update.
    found = 0
    while found < 12:
        peak = build.random.uniform(6.0, 26.0)
        amplitude = build.random.uniform(150, 5000)
        samples, flags = model.gaussian_echo(peak, amplitude, SIGMA)
        samples = [max(0, min(1023, sample + round(build.random.gauss(0, 2.0))))
                   if not flag else sample for sample, flag in zip(samples, flags)]
        result = model.fit_window(samples, flags, build.clip_level, build.values, build.slopes)
        if any(step["time256"] % 16 in (7, 8) for step in result.steps[:3]):
            build.window(samples, flags)
            found += 1
    return build


def case_workload():
    build = Builder(505)
    build.load_tables(SIGMA)
    build.set_clip(1000)
    for _ in range(200):
        peak = build.random.uniform(4.0, 28.0)
        amplitude = math.exp(build.random.uniform(math.log(60), math.log(6000)))
        build.echo(peak, amplitude, noise=2.0)
    return build


def case_fill():
    build = Builder(606)
    build.load_tables(SIGMA)
    for index in range(300):
        build.echo(build.random.uniform(6.0, 26.0), build.random.uniform(80, 3000),
                   channel=index & 15)
    return build


def case_clamp():
    build = Builder(707)
    build.load_tables(SIGMA)

    # Flagged runs beside the peak move the first estimate up to three samples
    # off, so the respin's clamp spreads the correction over several iterations.
    for offset in (-3, -2, -1, 1, 2, 3):
        for peak in (11.3, 16.6, 20.85):
            samples, flags = model.gaussian_echo(peak, 1800, SIGMA)
            start = int(peak) + min(0, 2 * offset)
            end = int(peak) + max(0, 2 * offset)
            flags = [flag or start <= n <= end for n, flag in enumerate(flags)]
            build.window(samples, flags)

    # a noise spike above a small pulse takes the first estimate
    for peak, spike in ((12.2, 15), (18.7, 15), (15.4, 18), (20.1, 17)):
        samples, flags = model.gaussian_echo(peak, 400, SIGMA)
        samples[spike] = 460
        build.window(samples, flags)

    # Windows whose updates land on either side of the clamp's bound (any
    # iteration) and of the flag's bound (fourth iteration), found by search.
    wanted = {("any", value) for value in (-129, -128, -127, 127, 128, 129)}
    wanted |= {("last", value) for value in (-17, -16, -15, 15, 16, 17)}
    while wanted:
        peak = build.random.uniform(8.0, 24.0)
        samples, flags = model.gaussian_echo(peak, build.random.uniform(300, 4000), SIGMA)
        start = int(peak) + build.random.randint(-3, 1)
        end = start + build.random.randint(0, 4)
        flags = [flag or start <= n <= end for n, flag in enumerate(flags)]
        samples = [max(0, min(1023, sample + round(build.random.gauss(0, 3.0))))
                   if not flag else sample for sample, flag in zip(samples, flags)]
        result = model.fit_window(samples, flags, build.clip_level, build.values, build.slopes,
                                  "respin")
        deltas = [step["delta"] for step in result.steps]
        found = {("any", delta) for delta in deltas} | {("last", deltas[-1])}
        if found & wanted:
            wanted -= found
            build.window(samples, flags)

    # First amplitude estimates whose reciprocal product lies just below a carry into bit 16,
    # with updates large enough that a change of one in that product moves dT (found by search)
    for clip, peak, amplitude, first, last in ((907, 19.958, 263.2, 8, 18),
                                               (949, 10.255, 835.7, 1, 9),
                                               (1015, 18.9, 573.3, 9, 15),
                                               (993, 19.675, 213.3, 10, 16)):
        build.set_clip(clip)
        samples, _ = model.gaussian_echo(peak, amplitude, SIGMA)
        build.window(samples, [first <= n <= last for n in range(model.SAMPLES)])
    return build


def case_twin():
    build = Builder(303)
    build.load_tables(SIGMA)

    # Two separate pulses whose heights differ by one count, so that only an
    # exact running maximum starts the fit on the later pulse. Each window goes
    # out three times, so that every engine fits one.
    for first, second in ((400, 401), (600, 601), (200, 201)):
        early, _ = model.gaussian_echo(8.0, first, SIGMA)
        late, _ = model.gaussian_echo(22.0, second, SIGMA)
        samples = [a + b for a, b in zip(early, late)]
        for _ in range(3):
            build.window(samples, no_flags())

    # the same pulses in the other order
    early, _ = model.gaussian_echo(8.0, 601, SIGMA)
    late, _ = model.gaussian_echo(22.0, 600, SIGMA)
    for _ in range(3):
        build.window([a + b for a, b in zip(early, late)], no_flags())
    return build


CASES = {
    "basic": case_basic,
    "noclip": case_noclip,
    "config_mix": case_config_mix,
    "phase": case_phase,
    "workload": case_workload,
    "fill": case_fill,
    "clamp": case_clamp,
}

def case_basic_twin():
    """The basic stream unchanged, then a clip packet back to its reset value and
    the twin-peak stream (with its own table load), so that one vectors run checks
    both. The basic part and its reports must stay byte-equal to the basic case's
    files, which check_prefix compares."""
    basic = case_basic()
    twin = case_twin()
    build = Builder(0)
    build.beats = basic.beats + model.clip_packet(model.CLIP_RESET) + twin.beats
    build.reports = basic.reports + twin.reports
    return build


# Further streams under their own folder, each run by the bench's vectors test
# with +cases=tests/cases/FOLDER, which reads the stream named basic there.
FOLDERS = {
    "basic_twin": {"basic": case_basic_twin},
}

# Folder streams that begin with a whole case of the main folder: (folder, case)
PREFIXES = [("basic_twin", "basic")]


# GENERATION
def generate():
    files = {}
    sets = [("", CASES)] + [(folder + "/", cases) for folder, cases in FOLDERS.items()]
    for prefix, cases in sets:
        generate_set(files, prefix, cases)
    return files


def generate_set(files, prefix, cases):
    for name, make in cases.items():
        build = make()

        # The link model parses the beats on its own and must agree with the builder
        reports = model.run_stream(build.beats)
        if reports != build.reports:
            raise SystemExit(f"{prefix}{name}: link model disagrees with the direct fit")

        respin = model.Receiver("respin")
        respin_reports = [report for report in map(respin.push, build.beats) if report is not None]
        clamped = sum(entry[5].clamped for entry in respin.trace)
        changed = sum((base ^ new) & ~(1 << 63) != 0
                      for base, new in zip(reports, respin_reports))

        files[f"{prefix}{name}.stream.hex"] = model.format_hex(build.beats)
        files[f"{prefix}{name}.reports.hex"] = model.format_hex(reports)
        files[f"{prefix}{RESPIN_DIRECTORY}/{name}.reports.hex"] = model.format_hex(respin_reports)
        flags = [model.decode_report(report) for report in reports]
        print(f"{prefix}{name}: {len(build.beats)} beats, {len(reports)} windows, "
              f"clipped {sum(f['clipped'] for f in flags)}, "
              f"degenerate {sum(f['degenerate'] for f in flags)}, "
              f"time saturated {sum(f['saturated'] for f in flags)}; respin: "
              f"clamp acts in {clamped}, changes {changed}, "
              f"large update {sum(report >> 63 for report in respin_reports)}")
    return files


def check(files, directory):
    failures = 0
    for name, text in files.items():
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            print(f"MISSING {path}")
            failures += 1
            continue
        with open(path) as handle:
            if handle.read() != text:
                print(f"DIFFERS {path}")
                failures += 1
    folders = ["", RESPIN_DIRECTORY]
    for folder in FOLDERS:
        folders += [folder, f"{folder}/{RESPIN_DIRECTORY}"]
    for folder in folders:
        path = os.path.join(directory, folder)
        for name in sorted(os.listdir(path)) if os.path.isdir(path) else []:
            name = f"{folder}/{name}" if folder else name
            if name.endswith((".stream.hex", ".reports.hex")) and name not in files:
                print(f"UNKNOWN {os.path.join(directory, name)}")
                failures += 1
    print(f"{'FAIL' if failures else 'PASS'}: {len(files)} files, {failures} differ")
    return 1 if failures else 0


def read_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    if not lines or int(lines[0], 16) != len(lines) - 1:
        raise SystemExit(f"{path}: entry count does not match its lines")
    return lines


def check_prefix(directory):
    """Each folder stream named in PREFIXES begins with the entries of its case in the
    main folder, byte for byte, and so do its expected reports of both revisions. The
    files on disk are compared, not a fresh generation."""
    failures = 0
    compared = 0
    for folder, name in PREFIXES:
        for kind in (f"{name}.stream.hex", f"{name}.reports.hex",
                     f"{RESPIN_DIRECTORY}/{name}.reports.hex"):
            locked = os.path.join(directory, kind)
            joined = os.path.join(directory, folder, kind)
            missing = [path for path in (locked, joined) if not os.path.exists(path)]
            for path in missing:
                print(f"MISSING {path}")
                failures += 1
            if missing:
                continue
            head = read_lines(locked)[1:]
            whole = read_lines(joined)[1:]
            compared += 1
            if len(whole) <= len(head):
                print(f"SHORT {joined}: {len(whole)} entries, no more than {locked}'s {len(head)}")
                failures += 1
            elif "".join(whole[:len(head)]).encode() != "".join(head).encode():
                first = next(i for i, (a, b) in enumerate(zip(head, whole)) if a != b)
                print(f"DIFFERS {joined}: entry {first + 1} is not {locked}'s")
                failures += 1
            else:
                print(f"same {len(head)} entries: {locked} at the head of {joined} "
                      f"({len(whole) - len(head)} more)")
    if compared == 0:
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'}: {compared} prefixes, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare the files on disk with a fresh generation")
    parser.add_argument("--check-prefix", action="store_true",
                        help="compare the locked cases with the head of the folder streams that extend them")
    parser.add_argument("--directory", default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    if arguments.check_prefix:
        return check_prefix(arguments.directory)
    files = generate()
    if arguments.check:
        return check(files, arguments.directory)

    os.makedirs(os.path.join(arguments.directory, RESPIN_DIRECTORY), exist_ok=True)
    for folder in FOLDERS:
        os.makedirs(os.path.join(arguments.directory, folder, RESPIN_DIRECTORY), exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(arguments.directory, name), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
