import argparse
import math
import sys

# CONSTANTS
SAMPLES = 32
TAPS = 16
PHASES = 16
TABLE_WORDS = TAPS * PHASES
TABLE_SCALE = 1 << 14
CENTER_TAP = 7
ITERATIONS = 4
CLIP_RESET = 1023
TIME_MAX = 511
TIME256_MAX = 8191
AMPLITUDE_MAX = 65535
DELTA_MIN = -32768
DELTA_MAX = 32767
UPDATE_LIMIT = 128          # respin: half a sample either way, in 1/256 sample
LARGE_UPDATE = 16           # respin: bit 63 when the last update is larger than this
REVISIONS = ("base", "respin")
REPORT_TIME_MASK = (1 << 40) - 1
SEED = [(1 << 23) // (129 + 2 * index) for index in range(64)]

KIND_WINDOW = 0
KIND_TABLE = 1
KIND_CLIP = 2
KIND_RESERVED = 3
WINDOW_BEATS = SAMPLES // 4
TABLE_VALUE = 0
TABLE_SLOPE = 1


# PULSE MODEL
def to_word(value):
    return max(-32768, min(32767, value))


def gaussian_tables(sigma):
    values = [0] * TABLE_WORDS
    slopes = [0] * TABLE_WORDS
    for tap in range(TAPS):
        for phase in range(PHASES):
            tau = tap - CENTER_TAP - phase / PHASES
            pulse = math.exp(-tau * tau / (2 * sigma * sigma))
            slope = -tau / (sigma * sigma) * pulse
            values[tap * PHASES + phase] = to_word(round(pulse * TABLE_SCALE))
            slopes[tap * PHASES + phase] = to_word(round(slope * TABLE_SCALE))
    return values, slopes


def gaussian_echo(peak, amplitude, sigma, full_scale=1023):
    samples = []
    flags = []
    for n in range(SAMPLES):
        tau = n - peak
        level = amplitude * math.exp(-tau * tau / (2 * sigma * sigma))
        samples.append(max(0, min(full_scale, round(level))))
        flags.append(level > full_scale)
    return samples, flags


# ARITHMETIC
def bits_beside_sign(x):
    return x.bit_length() if x >= 0 else (~x).bit_length()


def norm16(*group):
    shift_count = max(0, max(bits_beside_sign(x) for x in group) - 15)
    return [x >> shift_count for x in group], shift_count


def shift(x, count):
    return x << count if count >= 0 else x >> -count


def sat(x, low, high):
    return max(low, min(high, x))


def recip(x):
    length = x.bit_length()
    mantissa = shift(x, 16 - length)
    seed = SEED[(mantissa >> 9) & 63]
    product = mantissa * seed
    assert 1 << 15 <= mantissa < 1 << 16 and product < 1 << 32
    correction = (~product & 0xFFFFFFFF) >> 16
    return min(65535, (seed * correction) >> 15), length


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# FIT
def clip_mask(samples, flags, clip_level):
    return [bool(flag) or sample >= clip_level for sample, flag in zip(samples, flags)]


def initial_estimate(samples, clipped, clip_level):
    if any(clipped):
        first = clipped.index(True)
        last = SAMPLES - 1 - clipped[::-1].index(True)
        return 8 * (first + last), min(AMPLITUDE_MAX, clip_level * (8 + 2 * (last - first + 1)))
    peak = samples.index(max(samples))
    return 16 * peak, 8 * samples[peak]


def accumulate(samples, clipped, values, slopes, time):
    base = (time >> 4) - CENTER_TAP
    phase = time & 15
    sums = {"pp": 0, "pd": 0, "dd": 0, "py": 0, "dy": 0, "n": 0}
    for tap in range(TAPS):
        n = base + tap
        if n < 0 or n >= SAMPLES or clipped[n]:
            continue
        p = values[tap * PHASES + phase]
        d = slopes[tap * PHASES + phase]
        y = samples[n]
        sums["pp"] += p * p
        sums["pd"] += p * d
        sums["dd"] += d * d
        sums["py"] += p * y
        sums["dy"] += d * y
        sums["n"] += 1
    return sums


def solve(sums, amplitude):
    (a, c, e), scale_model = norm16(sums["pp"], sums["pd"], sums["dd"])
    (u, z), scale_data = norm16(sums["py"], sums["dy"])
    det = a * e - c * c
    num_a = e * u - c * z
    num_v = c * u - a * z
    if sums["n"] == 0 or det <= 0 or amplitude == 0:
        return amplitude, 0, True

    recip_det, length_det = recip(det)
    recip_a, length_a = recip(amplitude)
    (n_a,), e_a = norm16(num_a)
    (n_v,), e_v = norm16(num_v)
    (n_q,), e_q = norm16(n_v * recip_a)

    scale = scale_data - scale_model
    new_amplitude = sat(shift(n_a * recip_det, 2 - length_det + scale + e_a), 0, AMPLITUDE_MAX)
    delta = sat(shift(n_q * recip_det, -5 - length_det - length_a + scale + e_v + e_q),
                DELTA_MIN, DELTA_MAX)
    return new_amplitude, delta, False


class FitResult:
    def __init__(self):
        self.amplitude = 0
        self.time256 = 0
        self.clipped = False
        self.degenerate = False
        self.saturated = False
        self.large_update = False
        self.clamped = False
        self.steps = []


def fit_window(samples, flags, clip_level, values, slopes, revision="base"):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    result = FitResult()
    clipped = clip_mask(samples, flags, clip_level)
    result.clipped = any(clipped)
    time, amplitude = initial_estimate(samples, clipped, clip_level)

    for iteration in range(ITERATIONS):
        sums = accumulate(samples, clipped, values, slopes, time)
        new_amplitude, delta, degenerate = solve(sums, amplitude)
        update = delta
        if revision == "respin":
            update = sat(delta, -UPDATE_LIMIT, UPDATE_LIMIT)
            result.clamped |= update != delta
            result.large_update = abs(delta) > LARGE_UPDATE
        time256 = time * 16 + update
        saturated = not 0 <= time256 <= TIME256_MAX
        time256 = sat(time256, 0, TIME256_MAX)
        result.degenerate |= degenerate
        result.saturated |= saturated
        result.steps.append(dict(time=time, amplitude=amplitude, sums=sums, delta=delta,
                                 update=update, new_amplitude=new_amplitude, time256=time256,
                                 degenerate=degenerate, saturated=saturated))

        # Carry the time on the table grid, because the next sums are taken at its phase
        time = min(TIME_MAX, (time256 + 8) >> 4)
        amplitude = new_amplitude

    result.amplitude = new_amplitude
    result.time256 = time256
    return result


# REPORT
def format_report(result, channel, timestamp):
    return (int(result.large_update) << 63
            | int(result.saturated) << 62
            | int(result.degenerate) << 61
            | int(result.clipped) << 60
            | (channel & 15) << 56
            | (result.amplitude & 0xFFFF) << 40
            | ((timestamp * 256 + result.time256) & REPORT_TIME_MASK))


def decode_report(report):
    return dict(large_update=report >> 63 & 1, saturated=report >> 62 & 1,
                degenerate=report >> 61 & 1, clipped=report >> 60 & 1,
                channel=report >> 56 & 15, amplitude=report >> 40 & 0xFFFF,
                time=report & REPORT_TIME_MASK)


# ECHO LINK PACKETS
def window_packet(channel, timestamp, samples, flags, spare_header=0, spare_words=None):
    header = KIND_WINDOW << 62 | (channel & 15) << 56 | (timestamp & 0xFFFFFFFF) | spare_header
    words = []
    for n in range(SAMPLES):
        word = (samples[n] & 0x3FF) | (1 << 10 if flags[n] else 0)
        if spare_words:
            word |= (spare_words[n] & 0x1F) << 11
        words.append(word)
    return [header] + pack_words(words)


def table_packet(table, start, words, spare_header=0):
    assert len(words) % 4 == 0 and 4 <= len(words) <= 256
    beats = len(words) // 4
    header = (KIND_TABLE << 62 | table << 56 | (start & 255) << 40 | (beats - 1) << 32
              | spare_header)
    return [header] + pack_words(words)


def table_load(table, words, beats_per_packet=64):
    packets = []
    for start in range(0, TABLE_WORDS, 4 * beats_per_packet):
        packets += table_packet(table, start, words[start:start + 4 * beats_per_packet])
    return packets


def clip_packet(level, spare_header=0):
    return [KIND_CLIP << 62 | (level & 0x3FF) | spare_header]


def reserved_packet(spare_header=0):
    return [KIND_RESERVED << 62 | spare_header]


def pack_words(words):
    beats = []
    for first in range(0, len(words), 4):
        beat = 0
        for m, word in enumerate(words[first:first + 4]):
            beat |= (word & 0xFFFF) << (16 * m)
        beats.append(beat)
    return beats


def unpack_words(beat):
    return [(beat >> (16 * m)) & 0xFFFF for m in range(4)]


# LINK MODEL
class Receiver:
    def __init__(self, revision="base"):
        self.revision = revision
        self.values = [0] * TABLE_WORDS
        self.slopes = [0] * TABLE_WORDS
        self.clip_level = CLIP_RESET
        self.header = None
        self.remaining = 0
        self.address = 0
        self.words = []
        self.trace = []

    def push(self, beat):
        if self.header is None:
            return self.start(beat)

        self.words += unpack_words(beat)
        self.remaining -= 1
        if self.header >> 62 == KIND_TABLE:
            self.write_table()
            return None
        if self.remaining == 0:
            return self.finish_window()
        return None

    def start(self, header):
        kind = header >> 62
        if kind == KIND_WINDOW:
            self.header = header
            self.remaining = WINDOW_BEATS
            self.words = []
        elif kind == KIND_TABLE:
            self.header = header
            self.remaining = (header >> 32 & 63) + 1
            self.address = header >> 40 & 255
            self.words = []
        elif kind == KIND_CLIP:
            self.clip_level = header & 0x3FF
        return None

    def write_table(self):
        table = self.slopes if self.header >> 56 & 1 else self.values
        for word in self.words:
            table[self.address] = signed16(word)
            self.address = (self.address + 1) & 255
        self.words = []
        if self.remaining == 0:
            self.header = None

    def finish_window(self):
        samples = [word & 0x3FF for word in self.words]
        flags = [bool(word >> 10 & 1) for word in self.words]
        channel = self.header >> 56 & 15
        timestamp = self.header & 0xFFFFFFFF
        result = fit_window(samples, flags, self.clip_level, self.values, self.slopes,
                            self.revision)
        self.trace.append((channel, timestamp, self.clip_level, samples, flags, result))
        self.header = None
        return format_report(result, channel, timestamp)

    @property
    def in_packet(self):
        return self.header is not None


def run_stream(beats, revision="base"):
    receiver = Receiver(revision)
    reports = []
    for beat in beats:
        report = receiver.push(beat)
        if report is not None:
            reports.append(report)
    return reports


# HEX FILES
def format_hex(entries):
    return "".join(f"{value:016x}\n" for value in [len(entries)] + list(entries))


def write_hex(path, entries):
    with open(path, "w") as handle:
        handle.write(format_hex(entries))


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    if count != len(entries):
        raise ValueError(f"{path}: header says {count} entries, file holds {len(entries)}")
    return entries


# COMMAND LINE
def print_trace(receiver, out):
    for index, entry in enumerate(receiver.trace):
        channel, timestamp, clip_level, samples, flags, result = entry
        print(f"window {index} channel {channel} timestamp {timestamp:#x} clip {clip_level}",
              file=out)
        print("  samples " + " ".join(f"{s}{'*' if f else ''}" for s, f in zip(samples, flags)),
              file=out)
        for number, step in enumerate(result.steps, 1):
            sums = step["sums"]
            print(f"  iteration {number}: T {step['time']} A {step['amplitude']} "
                  f"pp {sums['pp']} pd {sums['pd']} dd {sums['dd']} py {sums['py']} "
                  f"dy {sums['dy']} N {sums['n']} -> A' {step['new_amplitude']} "
                  f"dT {step['delta']}"
                  f"{'' if step['update'] == step['delta'] else ' clamped to ' + str(step['update'])}"
                  f" T256 {step['time256']}"
                  f"{' degenerate' if step['degenerate'] else ''}"
                  f"{' saturated' if step['saturated'] else ''}", file=out)


def command_run(arguments):
    receiver = Receiver(arguments.revision)
    reports = []
    for beat in read_hex(arguments.stream):
        report = receiver.push(beat)
        if report is not None:
            reports.append(report)
    if receiver.in_packet:
        print("warning: stream ends inside a packet", file=sys.stderr)
    if arguments.trace:
        print_trace(receiver, sys.stderr)

    text = format_hex(reports)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    if arguments.expect:
        expected = read_hex(arguments.expect)
        mismatches = [index for index, (got, want) in enumerate(zip(reports, expected))
                      if got != want]
        for index in mismatches[:10]:
            print(f"report {index}: model {reports[index]:016x} file {expected[index]:016x}",
                  file=sys.stderr)
        if mismatches or len(reports) != len(expected):
            print(f"FAIL: {len(mismatches)} of {len(expected)} reports differ, "
                  f"model gives {len(reports)}", file=sys.stderr)
            return 1
        print(f"PASS: {len(reports)} reports match", file=sys.stderr)
    return 0


def command_decode(arguments):
    for index, report in enumerate(read_hex(arguments.reports)):
        fields = decode_report(report)
        flags = "".join(name[0].upper() if fields[name] else "-"
                        for name in ("large_update", "saturated", "degenerate", "clipped"))
        print(f"{index:4d} {report:016x} {flags} channel {fields['channel']:2d} "
              f"amplitude {fields['amplitude'] / 8:9.3f} time {fields['time'] / 256:.4f}")
    return 0


def command_tables(arguments):
    values, slopes = gaussian_tables(arguments.sigma)
    for address in range(TABLE_WORDS):
        print(f"{address >> 4:2d} {address & 15:2d} {values[address]:6d} {slopes[address]:6d}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-accurate model of the srr block.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="fit every window of an echo-link stream")
    run.add_argument("stream")
    run.add_argument("--revision", choices=REVISIONS, default="base")
    run.add_argument("-o", "--output")
    run.add_argument("--expect", help="reports file to compare against")
    run.add_argument("--trace", action="store_true", help="print every iteration to stderr")
    run.set_defaults(handler=command_run)

    decode = commands.add_parser("decode", help="print the fields of a reports file")
    decode.add_argument("reports")
    decode.set_defaults(handler=command_decode)

    tables = commands.add_parser("tables", help="print Gaussian value and slope tables")
    tables.add_argument("--sigma", type=float, default=1.6)
    tables.set_defaults(handler=command_tables)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
