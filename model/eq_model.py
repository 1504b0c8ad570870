"""Bit-exact reference model of the hull_eq burst equalizer."""

# CONSTANTS
BURST_BEATS = 156
TRELLIS_STEPS = 148
TRAINING_START = 61
CORR_START = 66
CORR_LENGTH = 16
LAGS = 13
WINDOWS = 9
TAPS = 5
COV_START = 68
COV_LENGTH = 16
CONTEXTS = 192
CARRIERS = 24

LOAD_FLOOR = 2
LOAD_SHIFT = 7
WINDOW_MARGIN_SHIFT = 3
BM_SHIFT = 4
BM_MAX = 4095
REL_SHIFT = 6
REL_MAX = 63
PM_BITS = 16
PM_INIT = 4096
TABLE_LIMIT_BITS = 8
SAMPLE_BITS = 10

# GSM normal burst training sequences 0 to 7, bit 0 first
DEFAULT_TSC = [
    0b00100101110000100010010111,
    0b00101101110111100010110111,
    0b01000011101110100100001110,
    0b01000111101101000100011110,
    0b00011010111001000001101011,
    0b01001110101100000100111010,
    0b10100111110110001010011111,
    0b11101111000100101110111100,
]

SOFT_BITS = list(range(3, 61)) + list(range(87, 145))


def tsc_bit(code, index):
    # register layout: bit 25 holds training bit 0
    return (code >> (25 - index)) & 1


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def isqrt(value):
    root = 0
    bit = 1 << 30
    while bit > value:
        bit >>= 2
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def log2q(value):
    # 8 x floor(log2) plus the three bits below the leading one
    if value <= 0:
        return 0
    position = value.bit_length() - 1
    if position >= 3:
        fraction = (value >> (position - 3)) & 7
    else:
        fraction = (value << (3 - position)) & 7
    return 8 * position + fraction


def derotate(i, q, index):
    phase = index & 3
    if phase == 0:
        return i, q
    if phase == 1:
        return q, sat(-i, 12)
    if phase == 2:
        return sat(-i, 12), sat(-q, 12)
    return sat(-q, 12), i


# CHANNEL ESTIMATOR
def estimate_channel(samples, code, chooser=None):
    """samples[a][n] = (i, q) derotated; returns window, taps and the chosen window's energy."""
    train = [1 - 2 * tsc_bit(code, 5 + j) for j in range(CORR_LENGTH)]
    taps_all = []
    for antenna in range(2):
        lags = []
        for lag in range(LAGS):
            acc_i = 0
            acc_q = 0
            for j in range(CORR_LENGTH):
                i, q = samples[antenna][CORR_START + j + lag]
                acc_i += train[j] * i
                acc_q += train[j] * q
            # a full-scale input can reach +2048, one past the 12-bit range
            lags.append((sat(acc_i >> 4, 12), sat(acc_q >> 4, 12)))
        taps_all.append(lags)
    power = []
    for lag in range(LAGS):
        total = 0
        for antenna in range(2):
            i, q = taps_all[antenna][lag]
            total += i * i + q * q
        power.append(total)
    energy = [sum(power[w:w + TAPS]) for w in range(WINDOWS)]
    window = (chooser or choose_window)(energy)
    taps = [taps_all[a][window:window + TAPS] for a in range(2)]
    return window, taps, energy[window]


def choose_window(energy):
    """Last window of the longest run within the margin; ties to the larger peak, then the earlier run."""
    best = max(energy)
    threshold = best - (best >> WINDOW_MARGIN_SHIFT)
    window = 0
    run_length = run_peak = 0
    chosen_length = chosen_peak = 0
    for w, value in enumerate(energy):
        if value < threshold:
            run_length = run_peak = 0
            continue
        run_length += 1
        run_peak = max(run_peak, value)
        if (run_length, run_peak) > (chosen_length, chosen_peak):
            chosen_length, chosen_peak = run_length, run_peak
            window = w
    return window


def training_symbol(code, bit_index):
    return 1 - 2 * tsc_bit(code, bit_index - TRAINING_START)


# RESIDUAL COVARIANCE
def residual_covariance(samples, code, window, taps):
    s00 = 0
    s11 = 0
    s10_re = 0
    s10_im = 0
    for j in range(COV_LENGTH):
        n = window + COV_START + j
        err = []
        for antenna in range(2):
            i, q = samples[antenna][n]
            for lag in range(TAPS):
                symbol = training_symbol(code, n - window - lag)
                i -= symbol * taps[antenna][lag][0]
                q -= symbol * taps[antenna][lag][1]
            err.append((i, q))
        (e0i, e0q), (e1i, e1q) = err
        s00 += e0i * e0i + e0q * e0q
        s11 += e1i * e1i + e1q * e1q
        # e1 times the conjugate of e0
        s10_re += e1i * e0i + e1q * e0q
        s10_im += e1q * e0i - e1i * e0q
    return {
        "r00": sat_unsigned(s00 >> 12, 12),
        "r11": sat_unsigned(s11 >> 12, 12),
        "r10_re": sat(s10_re >> 12, 12),
        "r10_im": sat(s10_im >> 12, 12),
    }


# CONTEXT STATISTICS
def empty_record():
    return {"valid": 0, "timing": 0, "power": 0, "r00": 0, "r11": 0, "r10_re": 0, "r10_im": 0}


def pack_record(record):
    word0 = (record["r00"] & 0xFFF) | ((record["r11"] & 0xFFF) << 12) | ((record["power"] & 0xFF) << 24)
    word1 = ((record["r10_re"] & 0xFFF) | ((record["r10_im"] & 0xFFF) << 12)
             | (((record["power"] >> 8) & 0x7) << 24) | ((record["timing"] & 0xF) << 27)
             | ((record["valid"] & 1) << 31))
    return word0, word1


def unpack_record(word0, word1):
    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value
    return {
        "r00": word0 & 0xFFF,
        "r11": (word0 >> 12) & 0xFFF,
        "power": ((word0 >> 24) & 0xFF) | (((word1 >> 24) & 0x7) << 8),
        "r10_re": signed(word1 & 0xFFF, 12),
        "r10_im": signed((word1 >> 12) & 0xFFF, 12),
        "timing": signed((word1 >> 27) & 0xF, 4),
        "valid": (word1 >> 31) & 1,
    }


def average(old, new, shift):
    # rounded, because a floor shift lets the average follow every fall and miss small rises
    return old + ((new - old + ((1 << shift) >> 1)) >> shift)


def update_record(old, measured, power_code, timing, avg_enable, cov_shift, power_shift):
    restart = (not old["valid"]) or (not avg_enable) or abs(timing - old["timing"]) > 1
    if restart:
        record = dict(measured)
        record["power"] = power_code
    else:
        record = {key: average(old[key], measured[key], cov_shift)
                  for key in ("r00", "r11", "r10_re", "r10_im")}
        record["power"] = average(old["power"], power_code, power_shift)
    record["timing"] = timing
    record["valid"] = 1
    return record, restart


# REGULARIZATION AND WHITENING PARAMETERS
def whitening(record, irc_enable):
    r00 = record["r00"]
    r11 = record["r11"]
    r10_re = record["r10_re"] if irc_enable else 0
    r10_im = record["r10_im"] if irc_enable else 0
    delta = max(LOAD_FLOOR, (r00 + r11) >> LOAD_SHIFT)
    d0 = r00 + delta
    l10_re = sat(trunc_div(r10_re * 1024, d0), 13)
    l10_im = sat(trunc_div(r10_im * 1024, d0), 13)
    cross = (r10_re * r10_re + r10_im * r10_im) // d0
    d1 = max(r11 + delta - cross, delta)
    g0 = isqrt((1 << 30) // d0)
    g1 = isqrt((1 << 30) // d1)
    return {"delta": delta, "d0": d0, "d1": d1, "l10_re": l10_re, "l10_im": l10_im, "g0": g0, "g1": g1}


def whiten_pair(y0, y1, params):
    """Full-precision whitened pair; y0, y1 are (i, q)."""
    l_re = params["l10_re"]
    l_im = params["l10_im"]
    prod_re = (l_re * y0[0] - l_im * y0[1]) >> 10
    prod_im = (l_re * y0[1] + l_im * y0[0]) >> 10
    u = (y1[0] - prod_re, y1[1] - prod_im)
    z0 = (y0[0] * params["g0"], y0[1] * params["g0"])
    z1 = (u[0] * params["g1"], u[1] * params["g1"])
    return z0, z1


def reference_table(taps, params):
    whitened = [[None] * TAPS for _ in range(2)]
    for lag in range(TAPS):
        whitened[0][lag], whitened[1][lag] = whiten_pair(taps[0][lag], taps[1][lag], params)
    peak = 0
    for antenna in range(2):
        peak = max(peak, sum(abs(v[0]) for v in whitened[antenna]), sum(abs(v[1]) for v in whitened[antenna]))
    shift = 0
    while (peak >> shift) >= (1 << TABLE_LIMIT_BITS):
        shift += 1
    truncated = [[(v[0] >> shift, v[1] >> shift) for v in whitened[a]] for a in range(2)]
    # base[a][index]: taps 0..3 with symbol 0 at +1; index bits are symbols 1, 2, 3 (msb first, 1 means -1)
    base = []
    for antenna in range(2):
        entries = []
        for index in range(8):
            symbols = [1, 1 - 2 * ((index >> 2) & 1), 1 - 2 * ((index >> 1) & 1), 1 - 2 * (index & 1)]
            re = sum(symbols[k] * truncated[antenna][k][0] for k in range(4))
            im = sum(symbols[k] * truncated[antenna][k][1] for k in range(4))
            entries.append((re, im))
        base.append(entries)
    tap4 = [truncated[a][4] for a in range(2)]
    return {"shift": shift, "base": base, "tap4": tap4, "whitened": truncated}


def reference(table, antenna, pattern):
    """pattern bits: 4 = input bit x, 3..1 = state bits b1 b2 b3, 0 = fifth bit f."""
    x = (pattern >> 4) & 1
    index = (pattern >> 1) & 7
    fifth = pattern & 1
    if x:
        re, im = table["base"][antenna][index ^ 7]
        re, im = -re, -im
    else:
        re, im = table["base"][antenna][index]
    t_re, t_im = table["tap4"][antenna]
    if fifth:
        return re - t_re, im - t_im
    return re + t_re, im + t_im


def scaled_sample(z, shift):
    return (sat(z[0] >> shift, SAMPLE_BITS), sat(z[1] >> shift, SAMPLE_BITS))


def branch_metric(zs, table, pattern):
    total = 0
    for antenna in range(2):
        ref_re, ref_im = reference(table, antenna, pattern)
        d_re = zs[antenna][0] - ref_re
        d_im = zs[antenna][1] - ref_im
        total += d_re * d_re + d_im * d_im
    return min(BM_MAX, total >> BM_SHIFT)


# TRELLIS
def pm_less(a, b):
    diff = (a - b) & ((1 << PM_BITS) - 1)
    return diff >= (1 << (PM_BITS - 1))


def pm_delta(a, b):
    diff = (a - b) & ((1 << PM_BITS) - 1)
    if diff >= (1 << (PM_BITS - 1)):
        diff -= 1 << PM_BITS
    return abs(diff)


def run_trellis(scaled, table, window):
    mask = (1 << PM_BITS) - 1
    metrics = [PM_INIT] * 8
    metrics[0] = 0
    decisions = [0] * 8
    survivors = []
    for step in range(TRELLIS_STEPS):
        zs = scaled[step + window]
        new_metrics = [0] * 8
        new_decisions = [0] * 8
        reliabilities = [0] * 8
        for state in range(8):
            x = (state >> 2) & 1
            b1 = (state >> 1) & 1
            b2 = state & 1
            candidates = []
            for b3 in range(2):
                pred = (b1 << 2) | (b2 << 1) | b3
                pattern = (x << 4) | (b1 << 3) | (b2 << 2) | (b3 << 1) | decisions[pred]
                bm = branch_metric(zs, table, pattern)
                candidates.append((metrics[pred] + bm) & mask)
            decision = 1 if pm_less(candidates[1], candidates[0]) else 0
            new_metrics[state] = candidates[decision]
            new_decisions[state] = decision
            reliabilities[state] = min(REL_MAX, pm_delta(candidates[0], candidates[1]) >> REL_SHIFT)
        metrics = new_metrics
        decisions = new_decisions
        survivors.append([(new_decisions[s], reliabilities[s]) for s in range(8)])
    return survivors


def survivor_words(entry):
    word0 = 0
    word1 = 0
    for state in range(4):
        d, r = entry[state]
        word0 |= ((r << 1) | d) << (7 * state)
        d, r = entry[state + 4]
        word1 |= ((r << 1) | d) << (7 * state)
    return word0, word1


def traceback(survivors):
    bits = [0] * TRELLIS_STEPS
    soft = {}
    state = 0
    # bits 0 to 2 are tail bits and are not read back
    for step in range(TRELLIS_STEPS - 1, 5, -1):
        bits[step] = (state >> 2) & 1
        decision, reliability = survivors[step][state]
        bit_index = step - 3
        bits[bit_index] = decision
        magnitude = reliability >> 1
        # the sign bit is the decision, so a zero reliability still gives the hard bit
        soft[bit_index] = -(magnitude + 1) if decision else magnitude
        state = ((state & 3) << 1) | decision
    return bits, soft


def soft_beats(soft):
    values = [soft[k] for k in SOFT_BITS]
    beats = []
    for beat in range(15):
        word = 0
        for slot in range(8):
            position = beat * 8 + slot
            if position < len(values):
                word |= (values[position] & 0x3F) << (6 * slot)
        beats.append(word)
    return beats


def snr_code(record):
    noise = log2q(record["r00"] + record["r11"])
    return sat_unsigned((record["power"] >> 3) - noise - 64, 8)


# ONE BURST
def equalize(raw, code, old_record, config, chooser=None):
    """raw[n] = (i0, q0, i1, q1) as received; returns outputs and the new record."""
    samples = [[], []]
    for n, (i0, q0, i1, q1) in enumerate(raw):
        samples[0].append(derotate(i0, q0, n))
        samples[1].append(derotate(i1, q1, n))
    window, taps, energy = estimate_channel(samples, code, chooser)
    timing = window - 4
    measured = residual_covariance(samples, code, window, taps)
    power_code = log2q(energy) << 3
    record, restart = update_record(old_record, measured, power_code, timing,
                                    config["avg_enable"], config["cov_shift"], config["power_shift"])
    params = whitening(record, config["irc_enable"])
    table = reference_table(taps, params)
    scaled = []
    for n in range(BURST_BEATS):
        z0, z1 = whiten_pair(samples[0][n], samples[1][n], params)
        scaled.append((scaled_sample(z0, table["shift"]), scaled_sample(z1, table["shift"])))
    survivors = run_trellis(scaled, table, window)
    bits, soft = traceback(survivors)
    return {
        "timing": timing,
        "snr": snr_code(record),
        "soft": soft,
        "bits": bits,
        "beats": soft_beats(soft),
        "record": record,
        "restart": restart,
        "internals": {
            "samples": samples, "window": window, "taps": taps, "energy": energy,
            "measured": measured, "params": params, "table": table, "scaled": scaled,
            "survivors": survivors,
        },
    }
