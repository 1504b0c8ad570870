#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import eq_model as model  # noqa: E402

BLOCK_WORDS = 384
SAMPLE_OFFSET = 64
CONDITIONS = [
    "normal", "normal", "normal", "interferer", "dead", "identical", "clean",
    "full_scale", "noise_only", "zero", "extreme",
]


def clip(value):
    return max(-2048, min(2047, int(round(value))))


def rotate_back(i, q, index):
    # inverse of the ingress derotation, so that derotate() gives (i, q) back
    phase = index & 3
    if phase == 0:
        return i, q
    if phase == 1:
        return model.sat(-q, 12), i
    if phase == 2:
        return model.sat(-i, 12), model.sat(-q, 12)
    return q, model.sat(-i, 12)


def random_channel(rng, amplitude):
    return [complex(rng.uniform(-amplitude, amplitude), rng.uniform(-amplitude, amplitude))
            for _ in range(model.TAPS)]


def symbol_stream(rng, code):
    bits = [0] * model.TRELLIS_STEPS
    for k in list(range(3, 61)) + list(range(87, 145)):
        bits[k] = rng.randrange(2)
    for k in range(26):
        bits[model.TRAINING_START + k] = model.tsc_bit(code, k)
    return [1 - 2 * b for b in bits]


def received(symbols, channel, window):
    out = []
    for n in range(model.BURST_BEATS):
        total = 0j
        for lag in range(model.TAPS):
            k = n - window - lag
            if 0 <= k < len(symbols):
                total += channel[lag] * symbols[k]
        out.append(total)
    return out


def make_burst(rng, condition, code, window):
    symbols = symbol_stream(rng, code)
    amplitude = rng.choice([60, 150, 300, 500])
    noise = rng.choice([5.0, 20.0, 60.0, 150.0])
    if condition == "full_scale":
        amplitude = rng.choice([900, 1500, 3000])
    if condition == "clean":
        noise = 0.0
    clean = [received(symbols, random_channel(rng, amplitude), window) for _ in range(2)]
    if condition == "interferer":
        victim = rng.randrange(2)
        other = symbol_stream(rng, rng.randrange(1 << 26))
        strength = amplitude * rng.choice([10.0, 30.0, 100.0])
        extra = received(other, random_channel(rng, strength / 3), rng.randrange(9))
        clean[victim] = [a + b for a, b in zip(clean[victim], extra)]
    values = []
    for antenna in range(2):
        row = []
        for n in range(model.BURST_BEATS):
            v = clean[antenna][n]
            if condition == "noise_only":
                v = complex(rng.gauss(0, 700), rng.gauss(0, 700))
            elif condition == "zero":
                v = 0j
            elif condition == "extreme":
                v = complex(rng.choice([-4000, 4000]), rng.choice([-4000, 4000]))
            elif noise:
                v += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            row.append((clip(v.real), clip(v.imag)))
        values.append(row)
    if condition == "dead":
        values[rng.randrange(2)] = [(0, 0)] * model.BURST_BEATS
    if condition == "identical":
        values[1] = list(values[0])
    raw = []
    for n in range(model.BURST_BEATS):
        i0, q0 = rotate_back(*values[0][n], n)
        i1, q1 = rotate_back(*values[1][n], n)
        raw.append((i0, q0, i1, q1))
    samples = [[], []]
    for n, (i0, q0, i1, q1) in enumerate(raw):
        samples[0].append(model.derotate(i0, q0, n))
        samples[1].append(model.derotate(i1, q1, n))
    return samples


def random_record(rng):
    def diagonal():
        return rng.choice([0, 1, rng.randrange(16), rng.randrange(4096), 4095])

    def cross():
        return rng.choice([0, -2048, 2047, rng.randrange(-2048, 2048), rng.randrange(-64, 64)])
    return {
        "valid": rng.randrange(2) if rng.random() < 0.3 else 1,
        "timing": rng.randrange(-8, 8),
        "power": rng.randrange(2048),
        "r00": diagonal(),
        "r11": diagonal(),
        "r10_re": cross(),
        "r10_im": cross(),
    }


def word24(i, q):
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected bit in this burst, to show that the bench fails")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    contexts = [0, 1, 2, 7, 100, 191]
    memory = {c: model.empty_record() for c in range(256)}
    blocks = []
    counts = {}

    def count(name, hit=True):
        counts[name] = counts.get(name, 0) + int(bool(hit))
    for burst in range(args.bursts):
        condition = CONDITIONS[burst % len(CONDITIONS)]
        window = burst % model.WINDOWS if burst < 90 else rng.randrange(model.WINDOWS)
        code = rng.choice(model.DEFAULT_TSC) if rng.random() < 0.7 else rng.randrange(1 << 26)
        samples = make_burst(rng, condition, code, window)

        irc_enable = int(rng.random() < 0.8)
        avg_enable = int(rng.random() < 0.7)
        cov_shift = rng.randrange(8)
        power_shift = rng.randrange(8)
        context = rng.choice(contexts) if rng.random() < 0.8 else rng.randrange(192)
        preload = int(rng.random() < 0.4)
        if preload:
            memory[context] = model.unpack_record(*model.pack_record(random_record(rng)))
        old = memory[context]

        found_window, taps, energy = model.estimate_channel(samples, code)
        timing = found_window - 4
        measured = model.residual_covariance(samples, code, found_window, taps)
        power_code = model.log2q(energy) << 3
        record, restart = model.update_record(old, measured, power_code, timing, avg_enable, cov_shift, power_shift)
        memory[context] = model.unpack_record(*model.pack_record(record))
        params = model.whitening(record, irc_enable)
        table = model.reference_table(taps, params)

        count("window %d" % found_window)
        count("condition " + condition)
        count("restart", restart)
        count("averaged", not restart)
        count("l10 saturated", abs(params["l10_re"]) >= 4095 or abs(params["l10_im"]) >= 4095)
        count("d1 clamped at delta", params["d1"] == params["delta"])
        count("delta at floor", params["delta"] == model.LOAD_FLOOR)
        count("table shift 0", table["shift"] == 0)
        count("table shift over 16", table["shift"] > 16)
        count("snr 0", model.snr_code(record) == 0)
        count("measured r00 saturated", measured["r00"] == 4095)
        count("measured r10 saturated", 2047 <= abs(measured["r10_re"]) or 2047 <= abs(measured["r10_im"]))

        block = [0] * BLOCK_WORDS
        block[0] = code
        block[1] = (irc_enable | (avg_enable << 1) | (cov_shift << 2) | (power_shift << 5)
                    | (context << 8) | (preload << 16))
        block[2], block[3] = model.pack_record(old)
        block[4] = found_window
        block[5] = energy
        for a in range(2):
            for lag in range(model.TAPS):
                block[6 + a * 5 + lag] = word24(*taps[a][lag])
        block[16], block[17] = model.pack_record(record)
        block[18] = model.snr_code(record)
        block[19] = params["g0"]
        block[20] = params["g1"]
        block[21] = params["l10_re"] & 0x1FFF
        block[22] = params["l10_im"] & 0x1FFF
        block[23] = table["shift"]
        for a in range(2):
            for index in range(8):
                re, im = table["base"][a][index]
                block[24 + (a * 8 + index) * 2] = re & 0x3FF
                block[25 + (a * 8 + index) * 2] = im & 0x3FF
            block[56 + a * 2] = table["tap4"][a][0] & 0x3FF
            block[57 + a * 2] = table["tap4"][a][1] & 0x3FF
        block[60] = CONDITIONS.index(condition)
        for n in range(model.BURST_BEATS):
            for a in range(2):
                block[SAMPLE_OFFSET + n * 2 + a] = word24(*samples[a][n])
        if burst == args.corrupt:
            block[21] ^= 1
        blocks.append(block)

    for name in sorted(counts):
        print("%-28s %d" % (name, counts[name]), file=sys.stderr)

    with open(args.output, "w") as handle:
        header = [0] * BLOCK_WORDS
        header[0] = len(blocks)
        for block in [header] + blocks:
            handle.write("\n".join("%08x" % word for word in block))
            handle.write("\n")


if __name__ == "__main__":
    main()
