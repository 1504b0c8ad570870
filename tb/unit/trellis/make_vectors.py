#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import eq_model as model  # noqa: E402

KINDS = ["clean", "noisy", "interferer", "dead", "identical", "clipped", "record", "impulse"]


# BURST SYNTHESIS
def rotate(value, index):
    # inverse of the ingress derotation, so the model's derotate gives the value back
    i, q = value
    phase = index & 3
    if phase == 0:
        return i, q
    if phase == 1:
        return -q, i
    if phase == 2:
        return -i, -q
    return q, -i


def random_channel(rng, amplitude):
    taps = []
    for lag in range(model.TAPS):
        spread = amplitude * math.exp(-lag * rng.uniform(0.2, 1.5))
        taps.append(complex(rng.gauss(0, spread), rng.gauss(0, spread)))
    return taps


def convolve(symbols, taps, position, guard):
    total = 0j
    for lag, tap in enumerate(taps):
        k = position - lag
        symbol = symbols[k] if 0 <= k < len(symbols) else guard[k % len(guard)]
        total += tap * symbol
    return total


def make_burst(rng, kind):
    code = model.DEFAULT_TSC[rng.randrange(8)]
    bits = [0] * model.TRELLIS_STEPS
    for k in range(3, 145):
        bits[k] = rng.randrange(2)
    for i in range(26):
        bits[model.TRAINING_START + i] = model.tsc_bit(code, i)
    symbols = [1 - 2 * b for b in bits]
    guard = [1 - 2 * rng.randrange(2) for _ in range(16)]
    first_tap = 4 + rng.randint(-4, 4)

    amplitude = rng.uniform(40, 400)
    noise = rng.uniform(2, 60)
    if kind == "clean":
        noise = 0.0
    if kind == "clipped":
        amplitude = rng.uniform(900, 2500)
    channels = [random_channel(rng, amplitude), random_channel(rng, amplitude)]
    if kind == "identical":
        channels[1] = channels[0]

    interferer = None
    if kind == "interferer":
        level = amplitude * rng.uniform(0.3, 3.0)
        interferer = ([1 - 2 * rng.randrange(2) for _ in range(model.TRELLIS_STEPS)],
                      [random_channel(rng, level), random_channel(rng, level)])

    # spikes outside the midamble drive the whitened samples into saturation
    spikes = set()
    if kind in ("impulse", "record"):
        spikes = set(rng.sample(list(range(0, 60)) + list(range(100, 156)), rng.randint(3, 20)))

    raw = []
    for n in range(model.BURST_BEATS):
        pair = []
        for antenna in range(2):
            value = convolve(symbols, channels[antenna], n - first_tap, guard)
            if interferer:
                value += convolve(interferer[0], interferer[1][antenna], n - first_tap, guard)
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            if kind == "dead" and antenna == 1:
                value = complex(rng.gauss(0, 1), rng.gauss(0, 1))
            if kind == "identical" and antenna == 1:
                value = pair[0]
            if n in spikes:
                value += complex(rng.choice([-1, 1]) * 2047, rng.choice([-1, 1]) * 2047)
            pair.append(value)
        beat = []
        for antenna in range(2):
            value = pair[antenna]
            i, q = rotate((round(value.real), round(value.imag)), n)
            beat += [model.sat(i, 12), model.sat(q, 12)]
        raw.append(tuple(beat))
    return raw, code


def random_record(rng):
    return {
        "valid": 1,
        "timing": rng.randint(-4, 4),
        "power": rng.randrange(2048),
        "r00": rng.choice([0, 1, rng.randrange(64), rng.randrange(4096)]),
        "r11": rng.choice([0, 1, rng.randrange(64), rng.randrange(4096)]),
        "r10_re": rng.choice([0, rng.randrange(-2048, 2048), rng.randrange(-64, 64)]),
        "r10_im": rng.choice([0, rng.randrange(-2048, 2048), rng.randrange(-64, 64)]),
    }


def make_case(rng, kind):
    raw, code = make_burst(rng, kind)
    config = {
        "irc_enable": rng.random() < 0.8,
        "avg_enable": rng.random() < 0.5,
        "cov_shift": rng.randrange(8),
        "power_shift": rng.randrange(8),
    }
    old = random_record(rng) if rng.random() < 0.5 else model.empty_record()
    result = model.equalize(raw, code, old, config)
    inside = result["internals"]
    case = {
        "samples": inside["samples"],
        "window": inside["window"],
        "params": inside["params"],
        "table": inside["table"],
        "scaled": inside["scaled"],
        "survivors": inside["survivors"],
        "timing": result["timing"],
        "snr": result["snr"],
    }
    if kind == "record":
        # whitening from an arbitrary stored record reaches the extremes of l10 and the gains
        params = model.whitening(random_record(rng), True)
        table = model.reference_table(inside["taps"], params)
        scaled = []
        for n in range(model.BURST_BEATS):
            z0, z1 = model.whiten_pair(inside["samples"][0][n], inside["samples"][1][n], params)
            scaled.append((model.scaled_sample(z0, table["shift"]), model.scaled_sample(z1, table["shift"])))
        case.update(params=params, table=table, scaled=scaled,
                    survivors=model.run_trellis(scaled, table, inside["window"]))
    return case


# FILE WRITERS
def sample_word(value):
    i, q = value
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def trellis_record(case):
    params = case["params"]
    table = case["table"]
    words = [case["window"], params["g0"], params["g1"], params["l10_re"] & 0x1FFF,
             params["l10_im"] & 0x1FFF, table["shift"]]
    for antenna in range(2):
        for index in range(8):
            re, im = table["base"][antenna][index]
            words += [re & 0x3FF, im & 0x3FF]
    for antenna in range(2):
        re, im = table["tap4"][antenna]
        words += [re & 0x3FF, im & 0x3FF]
    for n in range(model.BURST_BEATS):
        words += [sample_word(case["samples"][0][n]), sample_word(case["samples"][1][n])]
    for step in range(model.TRELLIS_STEPS):
        words += list(model.survivor_words(case["survivors"][step]))
    for step in range(model.TRELLIS_STEPS):
        (r0, i0), (r1, i1) = case["scaled"][case["window"] + step]
        packed = (r0 & 0x3FF) | ((i0 & 0x3FF) << 10) | ((r1 & 0x3FF) << 20) | ((i1 & 0x3FF) << 30)
        words += [packed & 0xFFFFFFFF, packed >> 32]
    return words


def traceback_record(rng, case):
    survivors = case["survivors"]
    if rng.random() < 0.5:
        survivors = [[(rng.randrange(2), rng.randrange(64)) for _ in range(8)]
                     for _ in range(model.TRELLIS_STEPS)]
    _, soft = model.traceback(survivors)
    beats = model.soft_beats(soft)
    words = [rng.randrange(model.CARRIERS), rng.randrange(8), case["timing"] & 0xF, case["snr"],
             rng.randrange(2)]
    for step in range(model.TRELLIS_STEPS):
        words += list(model.survivor_words(survivors[step]))
    for beat in beats:
        words += [beat & 0xFFFFFFFF, beat >> 32]
    return words


def write_hex(path, records, corrupt):
    words = [len(records)]
    for record in records:
        words += record
    if corrupt is not None:
        words[corrupt] ^= 1
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip bit 0 of this word of both files, to see the benches fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    trellis = []
    traceback = []
    for number in range(args.bursts):
        case = make_case(rng, KINDS[number % len(KINDS)])
        trellis.append(trellis_record(case))
        traceback.append(traceback_record(rng, case))
    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "trellis.hex"), trellis, args.corrupt)
    write_hex(os.path.join(args.out, "traceback.hex"), traceback, args.corrupt)


if __name__ == "__main__":
    main()
