# ============================================================================
# signals.py  Synthetic sample stimulus for bimini_cir
# ============================================================================

import numpy as np

PULSE_REACH       = 8
PULSE_SPACING     = 16
TEMPLATE_PEAK_TAP = 4

# Settings that a frame without STS may leave out
STS_DEFAULTS = {
    "sts_segs":   0,
    "sts_pulses": 1,
    "skip_words": 0,
    "span_words": 16,
    "gap_words":  0,
    "sts_w0":     0,
}


# ----------------------------------------------------------------------------
# Pulse shape and template
# ----------------------------------------------------------------------------

def pulse(t):
    """Band-limited pulse sampled at t samples from its peak (zero beyond 8 samples)."""
    t = np.asarray(t, dtype=float)
    window = np.where(np.abs(t) < PULSE_REACH, 0.5 + 0.5 * np.cos(np.pi * t / PULSE_REACH), 0.0)
    return np.sinc(t / 2) * window


# Template peak sits at tap 4, matching the default PC_OFF
TEMPLATE = tuple(int(round(127 * float(pulse(tap - TEMPLATE_PEAK_TAP)))) for tap in range(16))


def default_template():
    return list(TEMPLATE)


# ----------------------------------------------------------------------------
# Codes and signs
# ----------------------------------------------------------------------------

def random_code(k, seed=0, ternary=True):
    """K chips; with ternary set about a quarter are 0, and at least one is not."""
    rng = np.random.default_rng(seed)
    choices = [-1, 0, 1] if ternary else [-1, 1]
    weights = [0.375, 0.25, 0.375] if ternary else [0.5, 0.5]
    chips = rng.choice(choices, size=k, p=weights)
    if not chips.any():
        chips[0] = 1
    return [int(chip) for chip in chips]


def random_signs(seed, count=4096):
    rng = np.random.default_rng(seed)
    return [int(sign) for sign in rng.choice([-1, 1], size=count)]


# ----------------------------------------------------------------------------
# Waveforms
# ----------------------------------------------------------------------------

def _add_pulses(samples, positions, weights, circular):
    # Each pulse lands on the 17 samples around its (fractional) position
    positions = np.asarray(positions, dtype=float)
    weights = np.asarray(weights, dtype=complex)
    size = len(samples)
    base = np.floor(positions).astype(np.int64)
    for offset in range(-PULSE_REACH, PULSE_REACH + 1):
        index = base + offset
        values = weights * pulse(index - positions)
        if circular:
            np.add.at(samples, index % size, values)
        else:
            inside = (index >= 0) & (index < size)
            np.add.at(samples, index[inside], values[inside])


def ipatov_symbol(code, l16, n_sym, channel=((0.0, 1.0),), phase=0):
    """One preamble symbol of 8 * N_SYM complex samples, chip k at sample 2 * L * k.

    channel holds (delay in samples, complex gain) pairs, and phase delays the
    whole symbol. The symbol is periodic, so delays wrap around.
    """
    size = 8 * n_sym
    spread = 16 if l16 else 4
    chips = np.asarray(code, dtype=float)
    symbol = np.zeros(size, dtype=complex)
    starts = 2 * spread * np.arange(len(chips), dtype=float)
    for delay, gain in channel:
        _add_pulses(symbol, starts + delay + phase, gain * chips, circular=True)
    return symbol


def _full_scale(pattern):
    # I at -128 where the pattern is +1 and 127 where it is -1, Q the opposite way
    real = np.where(pattern > 0, -128, 127)
    return real + 1j * (-1 - real)


def frame_words(settings, code, signs, channel=((0.0, 40.0),), noise=0.0, seed=0,
                marker_phase=0, full_scale=False):
    """FRAME_WORDS sample words of one frame, as 128-bit integers.

    settings uses the CONFIG field names (the model's Block.settings). channel
    gains are in LSB, noise is the standard deviation of I and of Q in LSB,
    and the marker lies marker_phase samples ahead of a symbol boundary of the
    signal. With full_scale set every sample is -128 or 127, following the
    spread code in the preamble and the signs in each span, so that the sums
    reach their largest magnitude.
    """
    rng = np.random.default_rng(seed)
    settings = {**STS_DEFAULTS, **settings}
    n_sym = settings["n_sym"]
    size = 8 * n_sym
    spread = 16 if settings["l16"] else 4
    chips = list(code[:settings["k"]])
    segments = settings["sts_segs"]
    pulses = settings["sts_pulses"]
    acc_words = settings["n_acc"] * n_sym
    total = acc_words
    if segments:
        total += settings["skip_words"] + segments * settings["span_words"] + (segments - 1) * settings["gap_words"]
    span_starts = [8 * (acc_words + settings["skip_words"] + i * (settings["span_words"] + settings["gap_words"]))
                   for i in range(segments)]

    def segment_signs(i):
        given = list(signs[i]) if i < len(signs) else []
        return np.asarray((given + [1] * pulses)[:pulses], dtype=float)

    # Full-scale pattern
    if full_scale:
        pattern = rng.choice([-1, 1], size=8 * total)
        symbol = rng.choice([-1, 1], size=size)
        for k, chip in enumerate(chips):
            if chip:
                symbol[2 * spread * k:2 * spread * (k + 1)] = chip
        pattern[:8 * acc_words] = np.tile(np.roll(symbol, marker_phase), settings["n_acc"])
        w0 = settings["sts_w0"]
        for i, start in enumerate(span_starts):
            span = pattern[start:start + 8 * settings["span_words"]]
            lag = np.arange(len(span)) - w0
            inside = (lag >= 0) & (lag < PULSE_SPACING * pulses)
            span[inside] = segment_signs(i)[lag[inside] // PULSE_SPACING]
        samples = _full_scale(pattern)

    # Preamble, STS pulses and noise
    else:
        samples = np.zeros(8 * total, dtype=complex)
        symbol = ipatov_symbol(chips, settings["l16"], n_sym, channel, marker_phase)
        samples[:8 * acc_words] = np.tile(symbol, settings["n_acc"])
        tail = np.zeros(8 * (total - acc_words), dtype=complex)
        for i, start in enumerate(span_starts):
            starts = start - 8 * acc_words + PULSE_SPACING * np.arange(pulses) + marker_phase
            for delay, gain in channel:
                _add_pulses(tail, starts + delay, gain * segment_signs(i), circular=False)
        samples[8 * acc_words:] = tail
        if noise:
            samples += noise * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))

    real = np.clip(np.rint(samples.real), -128, 127)
    imag = np.clip(np.rint(samples.imag), -128, 127)
    return pack(real, imag)


def pack(real, imag):
    """128-bit sample words from I and Q, eight samples a word, sample 0 lowest."""
    interleaved = np.stack([np.asarray(real), np.asarray(imag)], axis=1).astype(np.int8)
    data = interleaved.tobytes()
    if len(data) % 16:
        raise ValueError("sample count is not a multiple of 8")
    return [int.from_bytes(data[offset:offset + 16], "little") for offset in range(0, len(data), 16)]
