#!/usr/bin/env python3
"""Decoder-side reconstruction of the model's coefficients across block switches.

A decoder inverts each block exactly (the long kernel, or the two short
kernels of the block-switched pair), windows it with the sine window and
overlap-adds it to its neighbours by 256 samples. We bound the error of every
sample that two blocks reconstruct, in LSB of the 24-bit input.

Rounding. Seen at the FFT input, an error of modulus e at the output of FFT
stage s stands for at most 2^s e, since undoing one halving butterfly at most
doubles a value. A stage rounds each part within -3/4 to 1/4 (rnd15 of t,
halved, then the shift), and the pre- and post-twiddle within 1/2. With
P = 2^S points this gives, at the FFT input,

    A = sqrt(2) (1/2 + 3/4 (2^(S+1) - 2) + 2^(S-1))

which is 360.6 for a long block and 179.6 for a short one. The decoder scales
the FFT input by 4 (the fold's shift), and the window's rnd15 (1/2 on each of
two samples) and the shift itself (3/4, times 4) add 1 + 3, so a block's
samples are off by at most a = 4 A + 4 (1446.5 long, 722.4 short).

Tables. A Q15 entry is its exact value times (1 + lambda). In the FFT this
multiplies a DFT by lambda, which convolves the FFT input with
h = IDFT(lambda) and grows no value by more than the sum of |h|.
R = prod(1 + sum |h|) - 1 over the pre-twiddle, the S stages and the
post-twiddle (17.8 * 2^-15 long, 13.8 * 2^-15 short), and the window's entries
are within omega = 1.46 * 2^-15 of the sine. The FFT input of a block whose
512 samples peak at p is at most p / 2, so the block's samples are off by

    E = (1 + R) (a + 2 omega p) + 2 R p

and overlap sample n (0 to 255) by w[255 - n] E(previous) + w[n] E(current).
Terms below 0.01 LSB are left out. No step saturates (the model raises when a
value leaves 24 bits), so nothing else adds to the error.
"""

import os
import sys
import traceback

# one BLAS thread, so that runs repeat and leave the other cores alone
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aenc import tables, transform, transient, window  # noqa: E402

FULL_SCALE = (1 << 23) - 1
BLOCKS = 12
FRAMES = BLOCKS * window.BLOCK
LOUD = list(range(16))
QUIET = list(range(16, 32))
BURSTS = [8, 9, 10, 11]
SEQUENCE = np.array([0, 0, 1, 1, 0, 1, 0, 0, 1, 1, 1, 0], dtype=bool)
ONSETS = {2: 64, 3: 150, 5: 40, 8: 100, 9: 100, 10: 40}
RELEASES = {2: 220, 4: 120, 7: 100, 8: 230, 9: 180}
ALL_SWITCHES = ["LL", "LS", "SL", "SS"]


# Transform definition and decoder

def kernel(points, alpha):
    n = np.arange(points)
    k = np.arange(points // 2)[:, None]
    return np.cos(2 * np.pi * (2 * n + 1) * (2 * k + 1) / (4 * points)
                  + np.pi * (2 * k + 1) * (1 + alpha) / 4)


LONG = kernel(512, 0)
FIRST = kernel(256, -1)
SECOND = kernel(256, 1)
SINE = np.sin(np.pi * (np.arange(512) + 0.5) / 512)

# fold shift times FFT halvings
LONG_SCALE = 1 / (4 * 128)
SHORT_SCALE = 1 / (4 * 64)


def definition(windowed, short):
    """X[k] of the definition, no scale, for windowed blocks of shape (..., 512)."""
    long_coefficients = windowed @ LONG.T
    short_coefficients = np.empty_like(long_coefficients)
    short_coefficients[..., 0::2] = windowed[..., :256] @ FIRST.T
    short_coefficients[..., 1::2] = windowed[..., 256:] @ SECOND.T
    return np.where(short[..., None], short_coefficients, long_coefficients)


def inverse(coefficients, short, swap=False, gain=2.0):
    """Windowed output of every block, shape (..., 512).

    The inverse of a kernel with K coefficients is gain / K times its
    transpose, divided by the model's scale. Gain 2 makes up for the window
    being applied twice.
    """
    coefficients = coefficients.astype(np.float64)
    long_samples = coefficients @ LONG * gain / (256 * LONG_SCALE)
    halves = (1, 0) if swap else (0, 1)
    first = coefficients[..., halves[0]::2] @ FIRST
    second = coefficients[..., halves[1]::2] @ SECOND
    short_samples = np.concatenate([first, second], axis=-1) * gain / (128 * SHORT_SCALE)
    return SINE * np.where(short[..., None], short_samples, long_samples)


def overlap_add(samples):
    """Samples that two blocks reach: (blocks, channels, 512) to (channels, samples)."""
    joined = samples[:-1, :, 256:] + samples[1:, :, :256]
    return joined.transpose(1, 0, 2).reshape(samples.shape[1], -1)


# Error bound

def entries(table, name):
    return (table[name][:, 0] + 1j * table[name][:, 1]) / 32768


def table_growth(table, points):
    """R of the docstring for an FFT of the given points."""
    prefix = "long" if points == 128 else "short"
    n = np.arange(points)
    pre = entries(table, f"{prefix}_pre") / np.exp(-1j * np.pi * (n + 0.25) / (2 * points)) - 1
    post = entries(table, f"{prefix}_post") / np.exp(-1j * np.pi * n / (2 * points)) - 1
    growth = [np.abs(pre).max(), np.abs(np.fft.ifft(post)).sum()]
    fft = entries(table, "fft")
    for stage in range(1, points.bit_length()):
        index = np.arange(1 << (stage - 1))
        twiddle = fft[index * 128 >> stage] / np.exp(-2j * np.pi * index / (1 << stage)) - 1
        growth.append(np.abs(np.fft.ifft(twiddle)).sum())
    return np.prod(1 + np.array(growth)) - 1


def rounding(points):
    """a of the docstring."""
    stages = points.bit_length() - 1
    at_input = np.sqrt(2) * (0.5 + 0.75 * (2 ** (stages + 1) - 2) + 2 ** (stages - 1))
    return 4 * at_input + 4


def bound_terms(table):
    window_error = np.abs(table["window"] / 32768 - SINE[:256]).max()
    terms = {}
    for name, points in (("long", 128), ("short", 64)):
        terms[name] = {"rounding": rounding(points), "growth": table_growth(table, points)}
    return terms, window_error


def bound(old, new, short, terms, window_error):
    """Largest error of every reconstructed sample, shape (channels, samples)."""
    peak = np.maximum(np.abs(old).max(axis=-1), np.abs(new).max(axis=-1)).astype(np.float64)
    block_bound = np.empty_like(peak)
    for name, chosen in (("long", ~short), ("short", short)):
        growth = terms[name]["growth"]
        value = ((1 + growth) * (terms[name]["rounding"] + 2 * window_error * peak)
                 + 2 * growth * peak)
        block_bound[chosen] = value[chosen]
    rising = SINE[:256]
    falling = rising[::-1]
    joined = falling * block_bound[:-1, :, None] + rising * block_bound[1:, :, None]
    return joined.transpose(1, 0, 2).reshape(block_bound.shape[1], -1)


# Stimulus

def tone(frequency, level, phase=0.0):
    n = np.arange(FRAMES)
    return level * np.sin(2 * np.pi * frequency / 48000 * n + phase)


def chirp(level):
    n = np.arange(FRAMES)
    return level * np.sin(2 * np.pi * (20 + 20000 * n / (2 * FRAMES)) * n / 48000)


def square(level, period):
    return level * np.where(np.arange(FRAMES) % period < period // 2, 1.0, -1.0)


def clicks(level, spacing):
    signal = np.zeros(FRAMES)
    signal[37::spacing] = level
    signal[37 + spacing // 2::spacing] = -level
    return signal


def noise(level, generator):
    return generator.uniform(-level, level, FRAMES)


def families(level, generator):
    return [tone(997, level), tone(15000, level, 0.3), noise(level, generator), chirp(level),
            square(level, 96), clicks(level, 301), tone(40, level, 1.0),
            0.5 * tone(440, level) + 0.5 * tone(7000, level)]


def bursts(carrier):
    """Carrier over a quiet tone, switched on and off so the detector follows SEQUENCE."""
    releases = [block * window.BLOCK + sample for block, sample in RELEASES.items()]
    gate = np.zeros(FRAMES)
    for block, sample in ONSETS.items():
        start = block * window.BLOCK + sample
        gate[start:min([end for end in releases if end > start], default=FRAMES)] = 1
    return gate * carrier + tone(300, 1000)


def stimulus():
    generator = np.random.default_rng(2024)
    columns = families(0.99 * FULL_SCALE, generator)
    columns += [bursts(tone(3000, 0.95 * FULL_SCALE)), bursts(noise(FULL_SCALE, generator)),
                bursts(square(0.95 * FULL_SCALE, 40)), bursts(chirp(0.95 * FULL_SCALE))]
    columns += [np.full(FRAMES, -FULL_SCALE - 1.0), tone(23900, 0.99 * FULL_SCALE),
                noise(0.5 * FULL_SCALE, generator),
                0.7 * tone(5000, FULL_SCALE) + 0.29 * tone(20, FULL_SCALE)]
    columns += families(FULL_SCALE * 1e-3, generator)
    columns += families(FULL_SCALE * 10 ** -4.5, generator)[:6]
    columns += [np.zeros(FRAMES), generator.integers(-1, 2, FRAMES).astype(np.float64)]
    captured = np.clip(np.round(np.stack(columns, axis=1)), -FULL_SCALE - 1, FULL_SCALE)
    return captured.astype(np.int64)


# Checks

def switches(short):
    """Counts of long-long, long-short, short-long and short-short between neighbours."""
    before, after = short[:-1], short[1:]
    return {"LL": int((~before & ~after).sum()), "LS": int((~before & after).sum()),
            "SL": int((before & ~after).sum()), "SS": int((before & after).sum())}


def worst(error, limit, channels):
    ratio = error[channels] / limit[channels]
    channel, sample = np.unravel_index(np.argmax(ratio), ratio.shape)
    return {"channel": channels[channel], "region": sample // 256, "sample": sample % 256,
            "error": error[channels].max(), "there": error[channels][channel, sample],
            "limit": limit[channels][channel, sample]}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.table = tables.load()
        self.captured = stimulus()
        self.new, self.old = window.block_slots(self.captured, BLOCKS)
        self.terms, self.window_error = bound_terms(self.table)
        self.reference = self.captured[:(BLOCKS - 1) * window.BLOCK].T.astype(np.float64)

    def report(self, name, problems, lines=()):
        for line in lines:
            print(f"     {line}")
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"     {problem}")
        else:
            self.passed += 1
            print(f"pass {name}")

    def run(self, name, function, *arguments):
        try:
            function(name, *arguments)
        except Exception:
            self.failed += 1
            print(f"FAIL {name}: crashed")
            traceback.print_exc(limit=4)

    def errors(self, short, coefficients=None, **damage):
        if coefficients is None:
            coefficients = transform.spectrum(self.old, self.new, short, self.table)
        rebuilt = overlap_add(inverse(coefficients, short, **damage))
        error = np.abs(rebuilt - self.reference)
        limit = bound(self.old, self.new, short, self.terms, self.window_error)
        return error, limit

    def bound_figures(self, name):
        lines = []
        for kind in ("long", "short"):
            terms = self.terms[kind]
            lines.append(f"{kind:5s}  a = {terms['rounding']:.1f} LSB, "
                         f"R = {terms['growth'] * 32768:.2f} * 2^-15")
        lines.append(f"window omega = {self.window_error * 32768:.2f} * 2^-15")
        self.report(name, [], lines)

    def scale(self, name):
        """Gain of each transform against the definition, on a near full-scale block."""
        generator = np.random.default_rng(7)
        samples = generator.integers(-FULL_SCALE, FULL_SCALE + 1, (2, 512))
        short = np.array([False, True])
        model = transform.spectrum(samples[:, :256], samples[:, 256:], short, self.table)
        exact = definition(samples * SINE, short)
        parts = {"long": (0, slice(None), LONG_SCALE, "long"),
                 "short, first half": (1, slice(0, None, 2), SHORT_SCALE, "short"),
                 "short, second half": (1, slice(1, None, 2), SHORT_SCALE, "short")}
        problems, lines = [], []
        for part, (row, picked, nominal, kind) in parts.items():
            ideal = exact[row, picked] * nominal
            gain = np.dot(model[row, picked], ideal) / np.dot(ideal, ideal)
            # rounding moves the fit by less than 0.1 * 2^-15 on a full-scale block
            allowed = self.terms[kind]["growth"] + 2 ** -15
            lines.append(f"{part:19s} gain {gain:.6f} of nominal, allowed 1 +- {allowed:.6f}")
            if abs(gain - 1) > allowed:
                problems.append(f"{part}: gain {gain:.6f}")
        self.report(name, problems, lines)

    def reconstruction(self, name, short, needed, groups, watched):
        problems, lines = [], []
        for channel in watched:
            counts = switches(short[:, channel])
            missing = [kind for kind in needed if counts[kind] == 0]
            if missing:
                problems.append(f"channel {channel} has no {', '.join(missing)} switch")
        error, limit = self.errors(short)
        if error.size == 0 or not np.isfinite(error).all():
            problems.append("no finite reconstruction to compare")
        for group, channels in groups.items():
            figures = worst(error, limit, channels)
            lines.append(f"{group:6s} max error {figures['error']:9.1f}, worst against bound: "
                         f"{figures['there']:.1f} of {figures['limit']:.1f} "
                         f"(channel {figures['channel']}, overlap {figures['region']}, "
                         f"sample {figures['sample']})")
            over = error[channels] > limit[channels]
            if over.any():
                problems.append(f"{group}: {int(over.sum())} samples over the bound")
        counts = switches(short[:, watched[0]])
        lines.append(f"switches of channel {watched[0]}: "
                     + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
        self.report(name, problems, lines)

    def detector(self, name, block_mode):
        short = transient.detect(self.old, self.new, block_mode)
        problems = []
        for channel in BURSTS:
            if not np.array_equal(short[:, channel], SEQUENCE):
                decided = "".join("S" if flag else "L" for flag in short[:, channel])
                problems.append(f"channel {channel}: detector chose {decided}")
        if problems:
            self.report(name, problems)
            return
        self.reconstruction(name, short, ALL_SWITCHES,
                            {"bursts": BURSTS, "loud": LOUD, "quiet": QUIET}, BURSTS)

    def damage(self, name):
        """Decoder and coefficient faults that the bound must catch.

        A fault counts as caught when it puts samples over the bound that the
        sound decode keeps within it, so that a failing fold cannot hide it.
        """
        short = np.broadcast_to(SEQUENCE[:, None], (BLOCKS, 32))
        coefficients = transform.spectrum(self.old, self.new, short, self.table)
        nudged = coefficients.copy()
        nudged[1, 16, 40] += 1000
        faults = {"inverse scale 1/K instead of 2/K": {"gain": 1.0},
                  "short halves swapped": {"swap": True},
                  "one coefficient of a quiet channel off by 1000": {"coefficients": nudged}}
        error, limit = self.errors(short, coefficients)
        within = error <= limit
        problems, lines = [], []
        for fault, arguments in faults.items():
            arguments = dict(arguments)
            given = arguments.pop("coefficients", coefficients)
            error, limit = self.errors(short, given, **arguments)
            over = int((within & (error > limit)).sum())
            lines.append(f"{fault}: {over} more samples over the bound, "
                         f"max error {error.max():.1f}")
            if over == 0:
                problems.append(f"{fault} went unnoticed")
        self.report(name, problems, lines)


def main():
    checks = Checks()
    everything = {"loud": LOUD, "quiet": QUIET}
    sequence = np.broadcast_to(SEQUENCE[:, None], (BLOCKS, 32))
    checks.run("bound terms", checks.bound_figures)
    checks.run("scale", checks.scale)
    checks.run("given sequence", checks.reconstruction, sequence, ALL_SWITCHES, everything,
               list(range(32)))
    checks.run("BLOCK_MODE 0", checks.detector, 0)
    checks.run("BLOCK_MODE 3", checks.detector, 3)
    for block_mode, kind in ((transient.LONG_ONLY, "LL"), (transient.SHORT_ONLY, "SS")):
        short = transient.detect(checks.old, checks.new, block_mode)
        checks.run(f"BLOCK_MODE {block_mode}", checks.reconstruction, short, [kind], everything,
                   list(range(32)))
    checks.run("damage", checks.damage)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed or checks.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
