#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py: equalizer unit-bench bursts and expected soft values
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import equalizer  # noqa: E402
from model import modem      # noqa: E402

RECORD_WORDS = 674
SEED         = 20261220

# ----------------------------------------------------------------------------
# Bursts: (modulation, channel gain, noise, stop cycle)
# ----------------------------------------------------------------------------

# A stop cycle ends the burst early with burst_abort, or with a core reset
# when RESET_STOP is added. Stop cycles 1 to 5 abort in the table build, that
# many cycles after the burst is offered and before detect_ready.
RESET_STOP = 0x8000

# A gain of None marks a stress burst: taps over the whole 13-bit range and
# samples over the whole derotated range, so every saturation is reached.

# Channel power profile of the five taps, before a random phase per tap
PROFILE = np.array([1.0, 0.5, 0.3, 0.15, 0.1])

BURSTS = (
    (modem.GMSK, 1.0, 20.0,  0),
    (modem.PSK8, 1.0, 20.0,  0),
    (modem.GMSK, 1.0, 90.0,  0),
    (modem.PSK8, 1.0, 60.0,  0),
    (modem.GMSK, 0.6, 150.0, 0),
    (modem.PSK8, 0.8, 120.0, 0),
    (modem.PSK8, 3.5, 40.0,  0),
    (modem.GMSK, 3.5, 40.0,  0),
    (modem.PSK8, 1.0, 30.0,  700),
    (modem.GMSK, 1.0, 30.0,  300),
    (modem.PSK8, 1.0, 30.0,  RESET_STOP + 1000),
    (modem.GMSK, 1.0, 30.0,  RESET_STOP + 200),
    (modem.PSK8, 1.2, 10.0,  0),
    (modem.GMSK, 0.3, 5.0,   0),
    (modem.PSK8, None, 0.0,  0),
    (modem.GMSK, None, 0.0,  0),
    (modem.GMSK, 1.0, 30.0,  1),
    (modem.PSK8, 1.0, 30.0,  0),
    (modem.PSK8, 1.0, 30.0,  1),
    (modem.GMSK, 1.0, 30.0,  0),
    (modem.GMSK, 1.0, 30.0,  3),
    (modem.PSK8, 1.0, 30.0,  0),
    (modem.PSK8, 1.0, 30.0,  3),
    (modem.GMSK, 1.0, 30.0,  0),
    (modem.GMSK, 1.0, 30.0,  5),
    (modem.PSK8, 1.0, 30.0,  0),
    (modem.PSK8, 1.0, 30.0,  5),
    (modem.GMSK, 1.0, 30.0,  0),
)

SAMPLE_LIMIT = 2896


def word(value):
    return "%04x" % (value & 0xFFFF)


def make_stress_burst(generator, modulation):
    tsc = int(generator.integers(0, 8))
    taps = [(int(generator.integers(-4096, 4096)), int(generator.integers(-4096, 4096)))
            for _ in range(5)]
    derotated = [(int(generator.integers(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1)),
                  int(generator.integers(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1)))
                 for _ in range(modem.BURST_SAMPLES)]
    soft = equalizer.equalize(derotated, modulation, taps, tsc)
    return modulation, tsc, taps, derotated, soft, 0


def make_burst(generator, modulation, gain, noise):
    if gain is None:
        return make_stress_burst(generator, modulation)
    bits = [int(bit) for bit in generator.integers(0, 2, modem.DATA_BITS[modulation])]
    tsc = int(generator.integers(0, 8))
    phases = generator.uniform(0.0, 2.0 * np.pi, 5)
    channel = gain * PROFILE * np.exp(1j * phases)
    noise_seed = int(generator.integers(0, 1 << 30))
    raw = modem.burst_samples(bits, tsc, modulation, list(channel), noise, noise_seed)

    detected, taps, _fits = modem.detect(raw, tsc)
    derotated = modem.derotate_burst(raw, detected)
    soft = equalizer.equalize(derotated, detected, taps, tsc)

    errors = 0
    if detected == modulation:
        errors = sum(1 for bit, value in zip(bits, soft) if value != 0 and (value < 0) != bool(bit))
    return detected, tsc, taps, derotated, soft, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="burst whose first expected value is altered")
    arguments = parser.parse_args()

    generator = np.random.Generator(np.random.PCG64(SEED))
    lines = [word(len(BURSTS))]
    for number, (modulation, gain, noise, stop_cycle) in enumerate(BURSTS):
        detected, tsc, taps, derotated, soft, errors = make_burst(
            generator, modulation, gain, noise)
        if number == arguments.corrupt:
            soft[0] = -soft[0] if soft[0] != 0 else 1

        record = [detected, tsc, stop_cycle, len(soft)]
        for tap_i, tap_q in taps:
            record += [tap_i, tap_q]
        for sample_i, sample_q in derotated:
            record += [sample_i, sample_q]
        record += soft
        record += [0] * (RECORD_WORDS - len(record))
        lines += [word(value) for value in record]

        kind = "stress" if gain is None else "noise %5.1f" % noise
        print("burst %2d modulation %d tsc %d %s soft values %3d hard errors %3d"
              % (number, detected, tsc, kind, len(soft), errors))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
