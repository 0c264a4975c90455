# ============================================================================
# bimini_model.py  Bit-exact reference model of bimini_cir
# ============================================================================

import numpy as np

from model import packets, records

TAP_MIN          = -(1 << 23)
TAP_MAX          = (1 << 23) - 1
SEGMENTS         = 4
PULSE_SPACING    = 16
PULSE_TAPS       = 16
PULSE_LIMIT      = 2047
CORE_PERIOD_NS   = 7.1428
SAMPLE_PERIOD_NS = 8.0128
COUNT_MAX        = 0xFFFF
REFUSED_MAX      = 255

#   name          low   high   checked only with STS
CONFIG_RANGES = (
    ("n_sym",        16,   128,   False),
    ("k",             1,   127,   False),
    ("n_acc",         1,  1024,   False),
    ("sts_segs",      0,     4,   False),
    ("fp_win",        1,   255,   False),
    ("sts_pulses",    1,  4096,   True),
    ("span_words",   16, 16383,   True),
)


# ----------------------------------------------------------------------------
# Sample words
# ----------------------------------------------------------------------------

def unpack(words, first, count):
    """I and Q (int64) of the 8 * count samples in words[first:first + count]."""
    data = b"".join(int(word).to_bytes(16, "little") for word in words[first:first + count])
    if len(data) != 16 * count:
        raise ValueError("sample words run short")
    pairs = np.frombuffer(data, dtype=np.int8).reshape(-1, 2).astype(np.int64)
    return pairs.T.copy()


# ----------------------------------------------------------------------------
# Accumulation and Ipatov CIR
# ----------------------------------------------------------------------------

def accumulate(x, n_acc, size):
    """A[p] = sum over n of x[n * M + p], I and Q in rows."""
    return x.reshape(2, n_acc, size).sum(axis=1)


def ipatov_cir(accumulated, chips, spread):
    """Exact C[l] = sum over k of c[k] * A[(l + 2 * L * k) mod M]."""
    cir = np.zeros_like(accumulated)
    for k, chip in enumerate(chips):
        if chip:
            cir += chip * np.roll(accumulated, -2 * spread * k, axis=1)
    return cir


def saturate(cir):
    clipped = np.clip(cir, TAP_MIN, TAP_MAX)
    return clipped, bool((clipped != cir).any())


# ----------------------------------------------------------------------------
# STS CIR
# ----------------------------------------------------------------------------

def sts_cir(span_samples, signs, sts_pulses, w0, window):
    """Exact S[j] = sum over i, n of s[i][n] * y_i[16 * n + W0 + j], y_i = 0 beyond the span."""
    lags = w0 + np.arange(window)[:, None] + PULSE_SPACING * np.arange(sts_pulses)[None, :]
    reach = int(lags.max()) + 1
    total = np.zeros((2, window), dtype=np.int64)
    for y, segment_signs in zip(span_samples, signs):
        padded = np.zeros((2, max(reach, y.shape[1])), dtype=np.int64)
        padded[:, :y.shape[1]] = y
        weights = np.asarray(segment_signs[:sts_pulses], dtype=np.int64)
        total += padded[:, lags] @ weights
    return total


# ----------------------------------------------------------------------------
# First path
# ----------------------------------------------------------------------------

def magnitudes(cir):
    """m = max(|I|, |Q|) + floor(min(|I|, |Q|) / 2)."""
    absolute = np.abs(cir)
    return absolute.max(axis=0) + absolute.min(axis=0) // 2


def first_path(m, fp_thr, fp_win, circular):
    """Peak index, peak magnitude and first path in 1/64 sample."""
    m = [int(value) for value in m]
    size = len(m)
    peak = m.index(max(m))
    threshold = m[peak] * fp_thr // 256
    width = min(fp_win, size - 1)

    if circular:
        window = [(peak - width + step) % size for step in range(width + 1)]
    else:
        window = list(range(max(0, peak - width), peak + 1))

    position = next(step for step, tap in enumerate(window) if m[tap] >= threshold)
    k = window[position]
    if position == 0:
        d = 0
    else:
        m0 = m[(k - 1) % size]
        d = 64 * (m[k] - threshold) // (m[k] - m0)

    fp = 64 * k - d
    if circular:
        fp %= 64 * size
    return peak, m[peak], fp


# ----------------------------------------------------------------------------
# Pulse check
# ----------------------------------------------------------------------------

def pulse_quality(cir, peak, pc_off, template):
    size = cir.shape[1]
    taps = [(int(cir[0, (peak - pc_off + i) % size]), int(cir[1, (peak - pc_off + i) % size]))
            for i in range(PULSE_TAPS)]

    shift = 0
    while any(not -PULSE_LIMIT - 1 <= part >> shift <= PULSE_LIMIT for tap in taps for part in tap):
        shift += 1
    real = [tap[0] >> shift for tap in taps]
    imag = [tap[1] >> shift for tap in taps]

    x = sum(real[i] * template[i] for i in range(PULSE_TAPS))
    y = sum(imag[i] * template[i] for i in range(PULSE_TAPS))
    u = x * x + y * y
    e = sum(real[i] ** 2 + imag[i] ** 2 for i in range(PULSE_TAPS))
    g = sum(tap * tap for tap in template)
    v = e * g
    return 0 if v == 0 else min(255, 256 * u // v)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:

    def __init__(self, lanes=16):
        if not 1 <= lanes <= 31:
            raise ValueError("4 * LANES must fit the 7-bit STS tap fields")
        self.lanes = lanes
        self.reset_core()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def reset_core(self):
        self.settings = None
        self.cfg_ok = False
        self.code_ok = False
        self.tpl_ok = False
        self.sign_ok = [False] * SEGMENTS
        self.chips = [0] * packets.CODE_CHIPS
        self.template = [0] * packets.TEMPLATE_TAPS
        self.signs = [[1] * packets.SIGN_PULSES for _ in range(SEGMENTS)]
        self.armed = False
        self.arm_left = None
        self.sequence = 0
        self.bank = 0
        self.cmd_errors = 0
        self.arm_refusals = 0
        self.last_frame = None
        self._drop_packet()

    def reset_host(self):
        # Only a packet with a well-formed header can have written its target
        if self._state == "payload":
            self._invalidate_target()
        self._drop_packet()

    def reset_smp(self):
        """No model state lives on the sample side.

        The caller restarts its timestamp and refused-marker counts, and a frame
        cut short is given by aborted_frame().
        """

    @property
    def valid(self):
        return {"cfg": self.cfg_ok, "code": self.code_ok, "template": self.tpl_ok,
                "signs": list(self.sign_ok)}

    # ------------------------------------------------------------------
    # Command stream
    # ------------------------------------------------------------------

    def _drop_packet(self):
        self._state = "header"
        self._opcode = None
        self._arg = 0
        self._payload = []

    def _count_error(self):
        self.cmd_errors = min(COUNT_MAX, self.cmd_errors + 1)

    def _invalidate_target(self):
        if self._opcode == packets.CODE:
            self.code_ok = False
        elif self._opcode == packets.SIGNS:
            self.sign_ok[self._arg] = False
        elif self._opcode == packets.TEMPLATE:
            self.tpl_ok = False

    def _fault(self, last, invalidate):
        if invalidate:
            self._invalidate_target()
        if last:
            self._count_error()
            self._drop_packet()
        else:
            self._state = "discard"
        return []

    def packet(self, words):
        beats = []
        for index, word in enumerate(words):
            beats += self.command(word, index == len(words) - 1)
        return beats

    def command(self, word, last):
        word = int(word)
        if not 0 <= word < 1 << 32:
            raise ValueError("command words are 32 bits")

        if self._state == "discard":
            if last:
                self._count_error()
                self._drop_packet()
            return []

        if self._state == "header":
            self.armed = False
            self.arm_left = None
            opcode = word >> 24
            length = word & 0xFFFF
            self._opcode = opcode
            self._arg = word >> 16 & 0x3
            self._payload = []
            if packets.LENGTH.get(opcode) != length:
                return self._fault(last, invalidate=False)
            if length == 0:
                return self._execute() if last else self._fault(last, invalidate=True)
            if last:
                return self._fault(last, invalidate=True)
            self._state = "payload"
            return []

        self._payload.append(word)
        self._write(len(self._payload) - 1, word)
        if len(self._payload) < packets.LENGTH[self._opcode]:
            return self._fault(last, invalidate=True) if last else []
        if not last:
            return self._fault(last, invalidate=True)
        return self._execute()

    def _write(self, index, word):
        # Code, signs and template are written as they arrive
        if self._opcode == packets.CODE:
            for chip in range(16):
                bits = word >> 2 * chip & 0b11
                self.chips[16 * index + chip] = {0b01: 1, 0b11: -1}.get(bits, 0)
        elif self._opcode == packets.SIGNS:
            for pulse in range(32):
                self.signs[self._arg][32 * index + pulse] = -1 if word >> pulse & 1 else 1
        elif self._opcode == packets.TEMPLATE:
            for tap in range(4):
                value = word >> 8 * tap & 0xFF
                self.template[4 * index + tap] = value - 256 if value & 0x80 else value

    def _execute(self):
        opcode = self._opcode
        segment = self._arg
        payload = self._payload
        self._drop_packet()

        if opcode == packets.CONFIG:
            settings = {name: payload[word] >> low & ((1 << width) - 1)
                        for name, word, low, width in packets.CONFIG_FIELDS}
            if not config_in_range(settings):
                self._count_error()
                return []
            self.settings = settings
            self.cfg_ok = True
        elif opcode == packets.CODE:
            self.code_ok = True
        elif opcode == packets.SIGNS:
            self.sign_ok[segment] = True
        elif opcode == packets.TEMPLATE:
            self.tpl_ok = True
        elif opcode == packets.ARM:
            if self._arm_allowed():
                count = payload[0] & 0xFFFF
                self.armed = True
                self.arm_left = count or None
            else:
                self.arm_refusals = min(COUNT_MAX, self.arm_refusals + 1)
        elif opcode == packets.STATUS:
            beats = records.encode_status({
                "cfg_ok": self.cfg_ok, "code_ok": self.code_ok, "tpl_ok": self.tpl_ok,
                "sign_ok": self.sign_ok, "cmd_err": self.cmd_errors,
                "arm_ref": self.arm_refusals, "frames": self.sequence})
            self.cmd_errors = 0
            self.arm_refusals = 0
            return beats
        return []

    def _arm_allowed(self):
        if not (self.cfg_ok and self.code_ok and self.tpl_ok):
            return False
        return all(self.sign_ok[segment] for segment in range(self.settings["sts_segs"]))

    # ------------------------------------------------------------------
    # Frame geometry and spacing
    # ------------------------------------------------------------------

    def _settings(self):
        if self.settings is None:
            raise RuntimeError("no valid settings")
        return self.settings

    def frame_words(self):
        settings = self._settings()
        segments = settings["sts_segs"]
        words = settings["n_acc"] * settings["n_sym"]
        if segments > 0:
            words += settings["skip_words"] + segments * settings["span_words"] + (segments - 1) * settings["gap_words"]
        return words

    def record_beats(self):
        settings = self._settings()
        return records.HEADER_BEATS + 8 * settings["n_sym"] + (4 * self.lanes if settings["sts_segs"] > 0 else 0)

    def t_min_ns(self):
        settings = self._settings()
        p = self.lanes // 2
        c_corr = -(-settings["n_sym"] // p) * (settings["n_sym"] + p - 1)
        c_save = 4 * self.lanes + 16 if settings["sts_segs"] > 0 else 0
        c_fp = 4 * settings["n_sym"] + 8 * self.lanes + 2 * settings["fp_win"] + 400
        c_out = 2 * self.record_beats() + 32
        c_post = c_corr + c_save + c_fp + c_out + 64
        return c_post * CORE_PERIOD_NS + 8 * SAMPLE_PERIOD_NS

    # ------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------

    def _accept(self):
        if not self.armed:
            raise RuntimeError("block is not armed")
        sequence = self.sequence
        self.bank ^= 1
        self.sequence = (self.sequence + 1) & 0xFFFF
        if self.arm_left is not None:
            self.arm_left -= 1
            if self.arm_left == 0:
                self.armed = False
                self.arm_left = None
        return sequence

    def frame(self, words, timestamp=0, refused=0):
        if not self.armed:
            raise RuntimeError("block is not armed")
        if len(words) < self.frame_words():
            raise ValueError(f"frame needs {self.frame_words()} words, got {len(words)}")
        fields = self.analyse(words)
        fields["timestamp"] = timestamp % (1 << 40)
        fields["refused"] = min(REFUSED_MAX, refused)
        fields["sequence"] = self._accept()
        self.last_frame = fields
        return records.encode_frame(fields)

    def aborted_frame(self, timestamp, refused):
        settings = self._settings()
        fields = {name: 0 for name, *_ in records.FRAME_FIELDS}
        fields.update(aborted=True, sts=settings["sts_segs"] > 0,
                      timestamp=timestamp % (1 << 40), refused=min(REFUSED_MAX, refused))
        fields["sequence"] = self._accept()
        self.last_frame = fields
        return records.encode_frame(fields)

    def analyse(self, words):
        """Record fields of one frame, without timestamp, refused count and SEQUENCE."""
        settings = self._settings()
        n = settings["n_sym"]
        size = 8 * n
        spread = 16 if settings["l16"] else 4
        window = 4 * self.lanes
        sts = settings["sts_segs"] > 0

        # Ipatov CIR
        x = unpack(words, 0, settings["n_acc"] * n)
        accumulated = accumulate(x, settings["n_acc"], size)
        exact = ipatov_cir(accumulated, self.chips[:settings["k"]], spread)
        cir, ip_sat = saturate(exact)
        peak_ip, mag_ip, fp_ip = first_path(magnitudes(cir), settings["fp_thr"], settings["fp_win"], circular=True)
        pq = pulse_quality(cir, peak_ip, settings["pc_off"], self.template)

        fields = {
            "ip_sat": ip_sat, "sts_sat": False, "fp_out": False, "pulse_ok": pq >= settings["pc_thr"],
            "sts": sts, "aborted": False,
            "fp_ip": fp_ip, "fp_sts": 0, "pq": pq,
            "peak_ip": peak_ip, "mag_ip": mag_ip, "peak_sts": 0, "mag_sts": 0,
            "taps_ip": size, "taps_sts": 0,
            "ipatov": list(zip(cir[0].tolist(), cir[1].tolist())), "sts_cir": [],
        }
        if not sts:
            return fields

        # STS CIR, reading only the span words that a lag can reach
        reach = settings["sts_w0"] + window - 1 + PULSE_SPACING * (settings["sts_pulses"] - 1)
        span_read = min(settings["span_words"], reach // 8 + 1)
        spans = []
        for i in range(settings["sts_segs"]):
            start = settings["n_acc"] * n + settings["skip_words"] + i * (settings["span_words"] + settings["gap_words"])
            spans.append(unpack(words, start, span_read))
        exact = sts_cir(spans, self.signs, settings["sts_pulses"], settings["sts_w0"], window)
        cir_sts, sts_sat = saturate(exact)
        peak_sts, mag_sts, fp_sts = first_path(magnitudes(cir_sts), settings["fp_thr"], settings["fp_win"], circular=False)

        fields.update({
            "sts_sat": sts_sat,
            "fp_out": (fp_ip // 64 - settings["sts_w0"]) % size >= window,
            "fp_sts": fp_sts, "peak_sts": peak_sts, "mag_sts": mag_sts, "taps_sts": window,
            "sts_cir": list(zip(cir_sts[0].tolist(), cir_sts[1].tolist())),
        })
        return fields


def config_in_range(settings):
    for name, low, high, sts_only in CONFIG_RANGES:
        if sts_only and settings["sts_segs"] == 0:
            continue
        if not low <= settings[name] <= high:
            return False
    spread = 16 if settings["l16"] else 4
    return (spread // 4) * settings["k"] <= settings["n_sym"]
