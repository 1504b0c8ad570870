import cmath
import math

from eq_model import BURST_BEATS, TAPS, TRAINING_START, tsc_bit

BURST_BITS = 148
TRAINING_BITS = 26
DATA_BITS = list(range(3, 60)) + list(range(88, 145))
STEALING_BITS = [60, 87]
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048
MAX_BEATS = 160
WINDOWS = 9

# Relative tap powers, lag 0 first. Every profile keeps lag 0 above one eighth of
# the total so that the estimator's window rule lands on the true window.
PROFILES = {
    "urban": (1.0, 0.55, 0.3, 0.15, 0.08),
    "single": (1.0, 0.0, 0.0, 0.0, 0.0),
    "pair": (1.0, 1.0, 0.0, 0.0, 0.0),
    "spread": (1.0, 1.0, 1.0, 1.0, 1.0),
}

ROTATION = (1, 1j, -1, -1j)


# BURST
def burst_bits(rng, code):
    bits = [0] * BURST_BITS
    for k in DATA_BITS + STEALING_BITS:
        bits[k] = rng.getrandbits(1)
    for index in range(TRAINING_BITS):
        bits[TRAINING_START + index] = tsc_bit(code, index)
    return bits


def symbol(bits, k):
    if 0 <= k < len(bits):
        return 1 - 2 * bits[k]
    return 1


# CHANNELS
def make_channel(rng, profile, amplitudes, jitter=0.25):
    """Per-antenna tap lists; amplitudes[a] is the root of antenna a's total tap power in LSB."""
    powers = PROFILES[profile]
    channel = []
    for amplitude in amplitudes:
        taps = []
        for power in powers:
            magnitude = math.sqrt(power)
            if profile == "urban":
                magnitude *= 1 + jitter * (2 * rng.random() - 1)
            taps.append(magnitude * cmath.exp(2j * math.pi * rng.random()))
        total = math.sqrt(sum(abs(tap) ** 2 for tap in taps))
        channel.append([amplitude * tap / total for tap in taps])
    return channel


def integer_channel(channel):
    return [[complex(math.floor(tap.real + 0.5), math.floor(tap.imag + 0.5)) for tap in taps]
            for taps in channel]


def spatial_signature(ratio, phase):
    """Antenna gains of an interferer, normalized to unit mean power."""
    scale = math.sqrt(2 / (1 + ratio * ratio))
    return (scale, scale * ratio * cmath.exp(1j * phase))


def interferer(rng, power, signature, beats=BURST_BEATS):
    """A co-channel burst: random symbols through one urban channel, spread over the antennas by signature."""
    taps = make_channel(rng, "urban", [math.sqrt(power)])[0]
    delay = rng.randrange(WINDOWS)
    margin = TAPS + WINDOWS
    symbols = [rng.choice((-1, 1)) for _ in range(beats + margin)]
    base = []
    for n in range(beats):
        base.append(sum(taps[lag] * symbols[n - delay - lag + margin] for lag in range(TAPS)))
    return [[gain * value for value in base] for gain in signature]


# RECEIVER INPUT
def receive(rng, bits, window, channel, noise_sigma=0.0, interference=None, beats=BURST_BEATS):
    """Complex baseband field per antenna before rotation, sample n = 0 .. beats - 1."""
    field = []
    for antenna in range(2):
        values = []
        for n in range(beats):
            value = 0j
            for lag in range(TAPS):
                value += channel[antenna][lag] * symbol(bits, n - window - lag)
            if interference is not None:
                value += interference[antenna][n]
            if noise_sigma:
                value += complex(rng.gauss(0, noise_sigma), rng.gauss(0, noise_sigma))
            values.append(value)
        field.append(values)
    return field


def quantize(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, math.floor(value + 0.5)))


def rotate_and_quantize(field):
    """Raw beats (i0, q0, i1, q1): each sample turned by j^n, rounded and saturated to 12 bits."""
    raw = []
    for n in range(len(field[0])):
        beat = []
        for antenna in range(2):
            value = field[antenna][n] * ROTATION[n & 3]
            beat.append(quantize(value.real))
            beat.append(quantize(value.imag))
        raw.append(tuple(beat))
    return raw


def noise_sigma(amplitude, snr_db):
    """Per-component deviation for a per-antenna SNR in dB; None means noise-free."""
    if snr_db is None:
        return 0.0
    return amplitude / math.sqrt(2 * 10 ** (snr_db / 10))


def interference_power(amplitude, ci_db):
    return amplitude * amplitude / 10 ** (ci_db / 10)
