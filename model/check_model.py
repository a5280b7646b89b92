#!/usr/bin/env python3
"""Self-checks of the reference model, each shown once to fail on a bad input."""

import argparse
import json
import math
import os
import subprocess
import sys
import traceback

# one BLAS thread, so that runs repeat and leave the other cores alone
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aenc import casefiles, pack, quant, stream, tables, transform  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
FULL_SCALE = (1 << 23) - 1


# Scalar reference in plain integers

def scalar_log(value):
    if value == 0:
        return 0
    lead = value.bit_length() - 1
    below = (value >> (lead - 1)) & 1 if lead > 0 else 0
    return 2 * lead + below


def scalar_transient(old, new, block_mode):
    if block_mode == 1:
        return False
    if block_mode == 2:
        return True
    u = {m: new[m] for m in range(256)}
    u.update({m: old[256 + m] for m in range(-33, 0)})
    h = {m: u[m] - u[m - 1] for m in range(-32, 256)}
    peak = {i: max(abs(h[m]) for m in range(32 * i, 32 * i + 32)) for i in range(-1, 8)}
    return any(peak[i] > 8 * peak[i - 1] and peak[i] >= 16384 for i in range(8))


def rnd15(value):
    return (value + 16384) >> 15


def complex_multiply(b, w):
    return (rnd15(b[0] * w[0] - b[1] * w[1]), rnd15(b[0] * w[1] + b[1] * w[0]))


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def scalar_dct4(v, pre, post, twiddle):
    points = len(v) // 2
    width = points.bit_length() - 1
    memory = [None] * points
    for n in range(points):
        memory[reverse_bits(n, width)] = complex_multiply((v[2 * n], v[len(v) - 1 - 2 * n]), pre[n])
    for stage in range(1, width + 1):
        span = 1 << (stage - 1)
        for j in range(points // 2):
            a = (j >> (stage - 1)) * 2 * span + (j & (span - 1))
            b = a + span
            t = complex_multiply(memory[b], twiddle((j & (span - 1)) * points // (2 * span)))
            top = memory[a]
            memory[a] = ((top[0] + t[0]) >> 1, (top[1] + t[1]) >> 1)
            memory[b] = ((top[0] - t[0]) >> 1, (top[1] - t[1]) >> 1)
    y = [complex_multiply(memory[k], post[k]) for k in range(points)]
    out = [0] * len(v)
    for k in range(points):
        out[2 * k] = y[k][0]
        out[len(v) - 1 - 2 * k] = -y[k][1]
    return out


def scalar_transform(x, short, table):
    w = table["window"]
    xw = [rnd15(x[n] * w[n]) if n < 256 else rnd15(x[n] * w[511 - n]) for n in range(512)]
    if not short:
        v = [(-xw[383 - n] - xw[384 + n]) >> 2 if n < 128 else (xw[n - 128] - xw[383 - n]) >> 2
             for n in range(256)]
        return scalar_dct4(v, table["long_pre"], table["long_post"], lambda m: table["fft"][m])
    coefficients = [0] * 256
    for half in range(2):
        y = xw[256 * half:256 * half + 256]
        v = [(-y[191 - n] - y[192 + n]) >> 2 if n < 64 else (y[n - 64] - y[191 - n]) >> 2
             for n in range(128)]
        s = scalar_dct4(v, table["short_pre"], table["short_post"], lambda m: table["fft"][2 * m])
        for j in range(128):
            coefficients[2 * j + half] = s[j]
    return coefficients


BAND_GROUPS = [1] * 42 + [2, 2, 3, 3, 4, 4, 4]
BAND_EDGES = [4 * sum(BAND_GROUPS[:b]) for b in range(50)]


def scalar_mask(e, previous_e, previous_t, short, offset):
    f = [e[0]]
    for b in range(1, 49):
        f.append(max(e[b], f[b - 1] - 10))
    g = [0] * 49
    g[48] = f[48]
    for b in range(47, -1, -1):
        g[b] = max(f[b], g[b + 1] - 16)
    t = []
    for b in range(49):
        m = g[b] - (12 if abs(e[b] - previous_e[b]) <= 2 else 8)
        if not short:
            m = max(m, previous_t[b] - 4)
        m = max(m, 20 + 4 * max(0, 3 - b) + 3 * max(0, b - 38))
        t.append(min(max(m + offset, 0), 127))
    return t


def scalar_length(q):
    for limit, length in ((0, 1), (1, 3), (2, 4), (4, 6), (8, 8), (16, 10)):
        if q <= limit:
            return length
    return 20


def scalar_pass(x, g, sf, t):
    bits = 0
    clipped = False
    d_band = [0] * 49
    levels = []
    for b in range(49):
        e = g - sf[b] + 32
        u = e + 16
        multiplier = (32768, 27554, 23170, 19484)[u & 3]
        for k in range(BAND_EDGES[b], BAND_EDGES[b + 1]):
            y = (abs(x[k]) * multiplier) >> (3 + (u >> 2))
            q = (y + 128) >> 8
            if q > 8191:
                q, d = 8191, 16384
                clipped = True
            else:
                d = (y - 256 * q) ** 2
            bits += scalar_length(q)
            d_band[b] += d
            levels.append(-q if x[k] < 0 else q)
    exceed = [d_band[b] > 0 and scalar_log(d_band[b]) + (g - sf[b] + 32) - 32 > t[b] for b in range(49)]
    return bits, clipped, exceed, levels


def scalar_loops(x, t, budget):
    sf = [0] * 49
    passes = 0
    best = None
    while True:
        lo, hi, fitted = 0, 63, False
        while lo < hi:
            mid = (lo + hi) >> 1
            bits, clipped, exceed, _ = scalar_pass(x, mid, sf, t)
            passes += 1
            if bits <= budget and not clipped:
                hi, fitted = mid, True
                best = (mid, list(sf), exceed)
            else:
                lo = mid + 1
        if passes == 96 or not fitted:
            break
        raise_bands = [b for b in range(49) if best[2][b] and sf[b] < 15]
        if not raise_bands:
            break
        for b in raise_bands:
            sf[b] += 1
    levels = scalar_pass(x, best[0], best[1], t)[3]
    return best[0], best[1], levels, passes


def scalar_encode(captured, blocks, channels, offset, block_mode, table):
    """Per-channel records of the scalar reference for the listed channels."""
    records = {}
    for channel in channels:
        samples = [int(v) for v in captured[:256 * blocks, channel]]
        previous_e, previous_t = [0] * 49, [0] * 49
        old = [0] * 256
        for block in range(blocks):
            new = samples[256 * block:256 * block + 256]
            short = scalar_transient(old, new, block_mode)
            x = scalar_transform(old + new, short, table)
            e = [scalar_log(sum(v * v for v in x[BAND_EDGES[b]:BAND_EDGES[b + 1]])) for b in range(49)]
            t = scalar_mask(e, previous_e, previous_t, short, offset)
            step, scale, levels, passes = scalar_loops(x, t, quant.BUDGET[block % 6])
            records[block, channel] = {"short": short, "coefficients": x, "energy": e,
                                       "threshold": t, "step": step, "scale": scale,
                                       "values": levels, "passes": passes}
            previous_e, previous_t = e, t
            old = new
    return records


def compare_scalar(result, records):
    problems = []
    jobs = {(job["block"], job["channel"]): job for job in result["jobs"]}
    for key, reference in records.items():
        job = jobs[key]
        for name, value in reference.items():
            if not np.array_equal(np.asarray(job[name]), np.asarray(value)):
                problems.append(f"block {key[0]} channel {key[1]}: {name} differs")
    return problems


# Floating-point MDCT

def float_mdct(values, size, scale):
    n = np.arange(2 * size)[:, None]
    k = np.arange(size)[None, :]
    basis = np.cos(np.pi / size * (n + 0.5 + size / 2) * (k + 0.5))
    return values.astype(np.float64) @ basis / scale


def compare_float(windowed, long_coefficients, short_coefficients):
    """Largest excess of |X - MDCT| over peak/4096 + 4, per transform."""
    excess = []
    reference = float_mdct(windowed, 256, 512)
    error = np.abs(long_coefficients - reference).max(axis=1)
    excess.append((error - np.abs(reference).max(axis=1) / 4096 - 4).max())
    for half in range(2):
        reference = float_mdct(windowed[:, 256 * half:256 * half + 256], 128, 256)
        error = np.abs(short_coefficients[:, half::2] - reference).max(axis=1)
        excess.append((error - np.abs(reference).max(axis=1) / 4096 - 4).max())
    return [f"transform {name} exceeds the bound by {value:.1f}"
            for name, value in zip(("long", "short 0", "short 1"), excess) if value > 0]


# Stream decoder and CRC checks, bit by bit

def serial_crc(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x8005
    return register


def read_field(bits, positions, cursor, width):
    value = 0
    for _ in range(width):
        value = (value << 1) | int(bits[positions[cursor]])
        cursor += 1
    return value, cursor


def decode_chunk(bits, block):
    start = 48 if block == 0 else 0
    end = 1008 if block == 5 else 1024
    positions = [p for p in range(start, end) if not (block == 3 and 752 <= p < 768)]
    short, cursor = read_field(bits, positions, 0, 1)
    step, cursor = read_field(bits, positions, cursor, 6)
    scale = []
    for _ in range(49):
        value, cursor = read_field(bits, positions, cursor, 4)
        scale.append(value)
    code_start = cursor
    values = []
    for _ in range(256):
        ones = 0
        while ones < 6 and bits[positions[cursor]]:
            ones += 1
            cursor += 1
        if ones < 6:
            cursor += 1
        if ones == 0:
            values.append(0)
            continue
        offset, width = {1: (1, 0), 2: (2, 0), 3: (3, 1), 4: (5, 2), 5: (9, 3), 6: (0, 13)}[ones]
        magnitude, cursor = read_field(bits, positions, cursor, width)
        sign, cursor = read_field(bits, positions, cursor, 1)
        values.append(-(magnitude + offset) if sign else magnitude + offset)
    tail = [int(bits[p]) for p in positions[cursor:]]
    return {"short": short, "step": step, "scale": scale, "values": values,
            "code_bits": cursor - code_start, "tail_zero": not any(tail)}


def check_stream(chunks, jobs):
    problems = []
    blocks, channels, width = chunks.shape
    if width != 1024:
        problems.append(f"chunk length {width}")
    for job in jobs:
        block, channel = job["block"], job["channel"]
        bits = chunks[block, channel]
        where = f"block {block} channel {channel}"
        in_frame = block % 6
        try:
            decoded = decode_chunk(bits, in_frame)
        except IndexError:
            problems.append(f"{where}: code stream runs past the chunk")
            continue
        if decoded["code_bits"] > quant.BUDGET[in_frame]:
            problems.append(f"{where}: {decoded['code_bits']} code bits over budget")
        if not decoded["tail_zero"]:
            problems.append(f"{where}: fill after the codes is not zero")
        for name in ("short", "step", "scale", "values"):
            if not np.array_equal(np.asarray(decoded[name]), np.asarray(job[name])):
                problems.append(f"{where}: decoded {name} differs")
        if in_frame == 0:
            sync = int("".join(str(b) for b in bits[:16]), 2)
            header = bits[32:48]
            crc1 = int("".join(str(b) for b in bits[16:32]), 2)
            fields = int("".join(str(b) for b in header), 2)
            if sync != 0x0B77:
                problems.append(f"{where}: sync word {sync:04x}")
            if crc1 != serial_crc(header):
                problems.append(f"{where}: crc1 is not the header CRC")
            if fields >> 11 != channel or fields & 0x7FF != (block // 6) % 2048:
                problems.append(f"{where}: header {fields:04x}")
    for frame in range(blocks // 6):
        for channel in range(channels):
            bits = chunks[6 * frame:6 * frame + 6, channel].reshape(-1)
            if serial_crc(bits[16:3840]):
                problems.append(f"frame {frame} channel {channel}: first CRC check not zero")
            if serial_crc(bits[3840:]):
                problems.append(f"frame {frame} channel {channel}: second CRC check not zero")
    return problems


def check_loops(jobs, frames, lanes):
    problems = []
    period = 256 // lanes + 8
    for job in jobs:
        where = f"block {job['block']} channel {job['channel']}"
        passes = job["passes"]
        if passes % 6 or not 6 <= passes <= 96:
            problems.append(f"{where}: {passes} passes")
        if job["stage"] != passes * period + 320:
            problems.append(f"{where}: stage cycles {job['stage']}")
        if passes > 1 and (job["span"] - passes * (256 // lanes)) != 8 * (passes - 1):
            problems.append(f"{where}: turnaround is not 8 cycles")
    for figure in frames:
        frame_jobs = [j for j in jobs if j["block"] // 6 == figure["frame"]]
        worst = max(j["stage"] for j in frame_jobs)
        first = next(j for j in frame_jobs if j["stage"] == worst)
        expected = (worst, first["passes"], ((first["block"] % 6) << 8) | first["channel"])
        if (figure["stage"], figure["passes"], figure["where"]) != expected:
            problems.append(f"frame {figure['frame']}: worst channel-block figures")
    return problems


def table_file_problems(path, words):
    try:
        if tables.read_hex(path) != words:
            return [f"{os.path.basename(path)} differs from the model"]
    except (OSError, ValueError) as error:
        return [f"{os.path.basename(path)}: {error}"]
    return []


def coverage_problems(jobs, detected):
    problems = []
    if not any(job["passes"] == 96 for job in jobs):
        problems.append("no 96-pass channel-block")
    if not any(job["step"] >= 48 for job in jobs):
        problems.append("no channel-block at the coarsest steps")
    if not any(job["short"] for job in detected) or all(job["short"] for job in detected):
        problems.append("the detector picks one transform only")
    if not any(np.abs(job["values"]).max() > 16 for job in jobs):
        problems.append("no 20-bit code")
    return problems


# Synthetic stimuli

def tone(frames, frequency, level, phase=0.0):
    n = np.arange(frames)
    return np.round(level * FULL_SCALE * np.sin(2 * np.pi * frequency / 48000 * n + phase))


def mixed_stimulus(frames, seed):
    """Different material on every channel: tones, noise, silence, clicks, onsets."""
    rng = np.random.default_rng(seed)
    columns = []
    for channel in range(32):
        kind = channel % 8
        if kind == 0:
            signal = tone(frames, 440 * (1 + channel // 8), 0.5 / (1 + channel // 8))
        elif kind == 1:
            signal = rng.integers(-FULL_SCALE - 1, FULL_SCALE + 1, frames)
        elif kind == 2:
            signal = np.zeros(frames)
        elif kind == 3:
            signal = rng.integers(-50, 51, frames).astype(np.float64)
            signal[rng.integers(0, frames, 6)] = FULL_SCALE
        elif kind == 4:
            signal = tone(frames, 3000 + 500 * channel, 0.02)
            signal[frames // 3:] += tone(frames - frames // 3, 200, 0.9)
        elif kind == 5:
            signal = rng.normal(0, 2 ** (8 + channel // 2), frames)
        elif kind == 6:
            signal = tone(frames, 1000, 0.001) + tone(frames, 9000, 0.0005)
        else:
            signal = np.where(np.arange(frames) % 2, FULL_SCALE, -FULL_SCALE - 1).astype(np.float64)
            signal[: frames // 2] = 0
        columns.append(np.clip(signal, -FULL_SCALE - 1, FULL_SCALE))
    return np.stack(columns, axis=1).astype(np.int64)


CASES = {
    "mixed_long": {"seed": 1, "blocks_out": 13, "thr_offset": 0, "block_mode": 0, "lanes": 4},
    "mixed_short": {"seed": 2, "blocks_out": 7, "thr_offset": -20, "block_mode": 2, "lanes": 2},
    "forced_long": {"seed": 3, "blocks_out": 6, "thr_offset": 30, "block_mode": 1, "lanes": 4},
    "gaps": {"seed": 4, "blocks_out": 6, "thr_offset": -5, "block_mode": 3, "lanes": 2,
             "start_frame": 37, "frame_gaps": [10, 400, 401, 402, 900]},
}


def case_stimulus(settings):
    """Stimulus with a few frames to spare, and the frames that the window captures."""
    start = settings.get("start_frame", 0)
    gaps = settings.get("frame_gaps", [])
    frames = start + 256 * settings["blocks_out"] + len([g for g in gaps if g >= start]) + 11
    stimulus = mixed_stimulus(frames, settings["seed"])
    captured = stimulus[[i for i in range(start, frames) if i not in gaps]]
    return stimulus, captured


def write_case(root, name, settings):
    start = settings.get("start_frame", 0)
    gaps = settings.get("frame_gaps", [])
    stimulus, _ = case_stimulus(settings)
    frames = len(stimulus)
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    case = {key: settings[key] for key in ("thr_offset", "block_mode", "lanes", "blocks_out")}
    case.update({"frames": frames, "start_frame": start, "frame_gaps": gaps})
    with open(os.path.join(directory, "case.json"), "w") as handle:
        json.dump(case, handle, indent=1)
    with open(os.path.join(directory, "stim.hex"), "w") as handle:
        handle.write("// mixed stimulus from check_model.py\n")
        for row in stimulus:
            handle.write(" ".join(f"{int(v) & 0xFFFFFF:06x}" for v in row) + "\n")
    return case, stimulus


def run_cases(*arguments):
    command = [sys.executable, os.path.join(HERE, "run_cases.py"), *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


# Checks

class Checks:
    def __init__(self, build):
        self.build = build
        self.passed = 0
        self.failed = 0
        self.table = tables.load()
        self.results = {}

    def expect(self, name, problems, bad_problems=None):
        """A check passes on good data and, where given, reports its bad input."""
        if bad_problems is not None and not bad_problems:
            problems = list(problems) + ["the bad input was not caught"]
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"     {problem}")
        else:
            self.passed += 1
            caught = f" (bad input caught: {bad_problems[0]})" if bad_problems else ""
            print(f"pass {name}{caught}")

    def run(self, name, function):
        try:
            function()
        except Exception:
            self.failed += 1
            print(f"FAIL {name}: crashed")
            traceback.print_exc(limit=4)

    def encoded(self, name):
        if name not in self.results:
            settings = CASES[name]
            _, captured = case_stimulus(settings)
            result = stream.encode(captured, settings["blocks_out"], settings["thr_offset"],
                                   settings["block_mode"], settings["lanes"], self.table)
            self.results[name] = (captured, result)
        return self.results[name]

    def tables(self):
        words = tables.to_words(tables.entries())
        problems = []
        unpacked = tables.from_words(words)
        raw = tables.entries()
        if unpacked["window"].tolist() != raw["window"]:
            problems.append("window entries do not survive packing")
        for name in tables.TWIDDLE_ORDER:
            if unpacked[name].tolist() != [list(p) for p in raw[name]]:
                problems.append(f"{name} entries do not survive packing")
        spot = {"w[0]": (raw["window"][0], 101), "w[255]": (raw["window"][255], 32767),
                "fft[0]": (raw["fft"][0], (32767, 0)), "fft[32]": (raw["fft"][32], (0, -32767)),
                "fft[16]": (raw["fft"][16], (23170, -23170)),
                "word 192": (words[192], 0x7FFF0000_7FD8F9B8)}
        problems += [f"{key} is {got}, expected {want}" for key, (got, want) in spot.items()
                     if got != want]
        path = os.path.join(REPOSITORY, "tests", "cases", "tables.hex")
        problems += table_file_problems(path, words)
        bad_path = os.path.join(self.build, "tables_bad.hex")
        with open(path if os.path.exists(path) else os.devnull) as source:
            lines = source.read().splitlines()
        if len(lines) > 101:
            lines[101] = lines[101][:-1] + ("1" if lines[101][-1] != "1" else "2")
        with open(bad_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        self.expect("tables: packing, spot values and tables.hex", problems,
                    table_file_problems(bad_path, words))

    def float_transform(self):
        rng = np.random.default_rng(7)
        n = np.arange(512)
        rows = [np.round(rng.uniform(1e-4, 1) * FULL_SCALE
                         * np.sin(2 * np.pi * f / 48000 * n + rng.uniform(0, 6)))
                for f in np.linspace(20, 23980, 120)]
        rows += [rng.integers(-s, s + 1, 512) for s in (1, 300, 70000, FULL_SCALE)]
        rows += [np.full(512, FULL_SCALE), np.full(512, -FULL_SCALE - 1),
                 np.where(n % 2, FULL_SCALE, -FULL_SCALE - 1), np.zeros(512)]
        impulse = np.zeros(512)
        impulse[300] = -FULL_SCALE - 1
        rows.append(impulse)
        samples = np.array(rows, dtype=np.int64)
        windowed = transform.window(samples, self.table)
        long_coefficients = transform.long_block(windowed, self.table)
        short_coefficients = transform.short_block(windowed, self.table)
        problems = compare_float(windowed, long_coefficients, short_coefficients)
        disturbed = long_coefficients.copy()
        disturbed[3, 17] += 2000
        bad_problems = compare_float(windowed, disturbed, short_coefficients)
        self.expect("transform within peak/4096 + 4 of a float MDCT (long and short)",
                    problems, bad_problems)

    def scalar(self, name, channels):
        captured, result = self.encoded(name)
        settings = CASES[name]
        records = scalar_encode(captured, settings["blocks_out"], channels, settings["thr_offset"],
                                settings["block_mode"], tables.entries())
        problems = compare_scalar(result, records)
        key = next(iter(records))
        records[key]["values"] = list(records[key]["values"])
        records[key]["values"][5] += 1
        bad_problems = compare_scalar(result, records)
        self.expect(f"{name}: bit-exact against the scalar reference, {len(channels)} channels",
                    problems, bad_problems)

    def stream(self, name):
        _, result = self.encoded(name)
        problems = check_stream(result["chunks"], result["jobs"])
        # one fault for each check, outside the decoded fields where possible
        faults = {"crc1 is not": (0, 2, 20), "first CRC": (3, 4, 760), "second CRC": (5, 9, 1010),
                  "sync word": (0, 5, 3), "header": (0, 6, 40), "decoded values": (1, 4, 250)}
        bad = result["chunks"].copy()
        for block, channel, bit in faults.values():
            bad[block, channel, bit] ^= 1
        bad_problems = check_stream(bad, result["jobs"])
        missed = [kind for kind in faults if not any(kind in p for p in bad_problems)]
        if missed:
            bad_problems = []
            problems = problems + [f"bad input not caught: {', '.join(missed)}"]
        self.expect(f"{name}: decode, sync, header, crc1, both frame CRC checks, fill",
                    problems, bad_problems)

    def loops(self, name):
        _, result = self.encoded(name)
        problems = check_loops(result["jobs"], result["frames"], CASES[name]["lanes"])
        if len(result["frames"]) != CASES[name]["blocks_out"] // 6:
            problems.append("missing frame figures")
        bad_jobs = [dict(job) for job in result["jobs"]]
        bad_jobs[40]["passes"] += 1
        bad_problems = check_loops(bad_jobs, result["frames"], CASES[name]["lanes"])
        self.expect(f"{name}: loop invariants and frame figures", problems, bad_problems)

    def coverage(self):
        jobs = [job for name in CASES for job in self.encoded(name)[1]["jobs"]]
        detected = self.encoded("mixed_long")[1]["jobs"]
        silence = stream.encode(np.zeros((256 * 2, 32), dtype=np.int64), 2, table=self.table)
        self.expect("stimuli reach 96 passes, the coarsest steps, short blocks and long codes",
                    coverage_problems(jobs, detected),
                    coverage_problems(silence["jobs"], silence["jobs"]))

    def files(self):
        root = os.path.join(self.build, "cases")
        problems = []
        for name in CASES:
            write_case(root, name, CASES[name])
        outcome = run_cases("--root", root)
        if outcome.returncode:
            problems.append(f"run_cases.py failed: {outcome.stdout[-400:]}{outcome.stderr[-400:]}")
        for name in CASES:
            _, result = self.encoded(name)
            directory = os.path.join(root, name)
            try:
                with open(os.path.join(directory, "expect.hex")) as handle:
                    lines = [line.strip() for line in handle if not line.startswith("//")]
                with open(os.path.join(directory, "loop.txt")) as handle:
                    loop_lines = [line.strip() for line in handle if not line.startswith("//")]
            except OSError as error:
                problems.append(str(error))
                continue
            chunks = np.array([np.unpackbits(np.frombuffer(bytes.fromhex(line), dtype=np.uint8))
                               for line in lines])
            if chunks.shape != (32 * CASES[name]["blocks_out"], 1024):
                problems.append(f"{name}: expect.hex holds {chunks.shape}")
            elif not np.array_equal(chunks.reshape(result["chunks"].shape), result["chunks"]):
                problems.append(f"{name}: expect.hex differs from the model run here")
            if loop_lines != casefiles.loop_lines(result):
                problems.append(f"{name}: loop.txt differs from the model run here")
        if run_cases("--root", root, "--check").returncode:
            problems.append("run_cases.py --check fails on fresh files")

        # each of these must make run_cases.py fail
        bad_problems = []
        expect_path = os.path.join(root, "gaps", "expect.hex")
        with open(expect_path) as handle:
            text = handle.read().splitlines()
        text[5] = ("0" if text[5][0] != "0" else "1") + text[5][1:]
        with open(expect_path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        if run_cases("--root", root, "--check", "gaps").returncode:
            bad_problems.append("stale expect.hex caught by --check")
        else:
            problems.append("--check passed a changed expect.hex")
        stimulus_path = os.path.join(root, "gaps", "stim.hex")
        with open(stimulus_path, "a") as handle:
            handle.write("00000g\n")
        if run_cases("--root", root, "gaps").returncode == 0:
            problems.append("run_cases.py accepted a malformed stim.hex line")
        os.remove(stimulus_path)
        if run_cases("--root", root, "gaps").returncode == 0:
            problems.append("run_cases.py passed without stim.hex")
        write_case(root, "gaps", CASES["gaps"])
        run_cases("--root", root, "gaps")
        self.expect("run_cases.py files match the model; --check and bad inputs fail",
                    problems, bad_problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "model"),
                        help="scratch folder for the generated cases")
    parser.add_argument("--quick", action="store_true",
                        help="compare fewer channels against the scalar reference")
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)

    checks = Checks(options.build)
    channels = [1, 3, 4, 9] if options.quick else list(range(32))
    checks.run("tables", checks.tables)
    checks.run("float", checks.float_transform)
    for name in CASES:
        checks.run(f"{name} scalar", lambda name=name: checks.scalar(
            name, channels if name == "mixed_long" else channels[:8]))
        checks.run(f"{name} stream", lambda name=name: checks.stream(name))
        checks.run(f"{name} loops", lambda name=name: checks.loops(name))
    checks.run("coverage", checks.coverage)
    checks.run("files", checks.files)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
