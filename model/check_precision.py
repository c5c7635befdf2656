import argparse
import random
import sys

import srr_model as model

ECHOES = 2000
SIGMA = 1.6
PEAK_RANGE = (8.0, 24.0)
AMPLITUDE_RANGE = (100.0, 6000.0)
SEED = 16

# The time bound is 0.015 sample because below about 200 LSB the rounding of
# the samples alone moves an exact least-squares fit by more than 0.01 sample.
TIME_BOUND = 0.015
AMPLITUDE_BOUND = 0.01

BANDS = ((100, 200), (200, 1023), (1023, 6000))


def main():
    parser = argparse.ArgumentParser(description="Fit noise-free Gaussian echoes and check the errors.")
    parser.add_argument("--revision", choices=model.REVISIONS, default="base")
    arguments = parser.parse_args()

    values, slopes = model.gaussian_tables(SIGMA)
    rng = random.Random(SEED)
    errors = []

    # fit every echo
    for _ in range(ECHOES):
        peak = rng.uniform(*PEAK_RANGE)
        amplitude = rng.uniform(*AMPLITUDE_RANGE)
        samples, flags = model.gaussian_echo(peak, amplitude, SIGMA)
        result = model.fit_window(samples, flags, model.CLIP_RESET, values, slopes,
                                  arguments.revision)
        time_error = result.time256 / 256 - peak
        amplitude_error = (result.amplitude / 8 - amplitude) / amplitude
        errors.append((amplitude, time_error, amplitude_error,
                       result.degenerate or result.saturated, result.clamped, result.large_update))

    # summary by amplitude band
    print(f"{'band (LSB)':>14} {'echoes':>7} {'worst time':>11} {'rms time':>9} "
          f"{'worst amplitude':>16}")
    for low, high in BANDS:
        band = [entry for entry in errors if low <= entry[0] < high]
        if not band:
            continue
        worst_time = max(abs(entry[1]) for entry in band)
        rms_time = (sum(entry[1] ** 2 for entry in band) / len(band)) ** 0.5
        worst_amplitude = max(abs(entry[2]) for entry in band)
        print(f"{low:>6} - {high:<5} {len(band):>7} {worst_time:>11.5f} {rms_time:>9.5f} "
              f"{worst_amplitude * 100:>15.3f}%")

    worst_time = max(abs(entry[1]) for entry in errors)
    worst_amplitude = max(abs(entry[2]) for entry in errors)
    flagged = sum(entry[3] for entry in errors)
    if arguments.revision == "respin":
        print(f"clamp acts in {sum(entry[4] for entry in errors)} echoes, "
              f"large update flagged in {sum(entry[5] for entry in errors)}")
    print(f"{arguments.revision}, all {len(errors)} echoes: worst time error {worst_time:.5f} sample "
          f"(bound {TIME_BOUND}), worst amplitude error {worst_amplitude * 100:.3f}% "
          f"(bound {AMPLITUDE_BOUND * 100:.1f}%), degenerate or saturated {flagged}")

    failed = (len(errors) != ECHOES or worst_time > TIME_BOUND
              or worst_amplitude > AMPLITUDE_BOUND or flagged)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
