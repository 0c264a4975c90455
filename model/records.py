# ============================================================================
# records.py  Result record encoder and decoder
# ============================================================================

FRAME_TYPE   = 0xF1
STATUS_TYPE  = 0x5A
HEADER_BEATS = 5
KIND_IPATOV  = 0x1
KIND_STS     = 0x2

# ----------------------------------------------------------------------------
# Frame record header
# ----------------------------------------------------------------------------

#   name        beat  high  low
FRAME_FIELDS = (
    ("type",       0,   63,  56),
    ("flags",      0,   55,  48),
    ("refused",    0,   47,  40),
    ("timestamp",  0,   39,   0),
    ("sequence",   1,   63,  48),
    ("fp_ip",      1,   47,  32),
    ("fp_sts",     1,   31,  16),
    ("pq",         1,   15,   8),
    ("peak_ip",    2,   41,  32),
    ("mag_ip",     2,   24,   0),
    ("peak_sts",   3,   38,  32),
    ("mag_sts",    3,   24,   0),
    ("taps_ip",    4,   10,   0),
    ("taps_sts",   4,   22,  16),
)

#   name        bit
FLAGS = (
    ("ip_sat",     48),
    ("sts_sat",    49),
    ("fp_out",     50),
    ("pulse_ok",   51),
    ("sts",        52),
    ("aborted",    53),
)

# ----------------------------------------------------------------------------
# Tap beat
# ----------------------------------------------------------------------------

#   name        high  low
TAP_FIELDS = (
    ("kind",       63,  60),
    ("index",      57,  48),
    ("q",          47,  24),
    ("i",          23,   0),
)

# ----------------------------------------------------------------------------
# Status record
# ----------------------------------------------------------------------------

#   name        high  low
STATUS_FIELDS = (
    ("type",       63,  56),
    ("cfg_ok",     48,  48),
    ("code_ok",    49,  49),
    ("tpl_ok",     50,  50),
    ("sign_ok",    54,  51),
    ("cmd_err",    47,  32),
    ("arm_ref",    31,  16),
    ("frames",     15,   0),
)


def _put(name, value, high, low):
    value = int(value)
    if not 0 <= value < 1 << (high - low + 1):
        raise ValueError(f"{name} = {value} does not fit bits {high}:{low}")
    return value << low


def _get(beat, high, low):
    return beat >> low & ((1 << (high - low + 1)) - 1)


def _mask(fields):
    mask = 0
    for field in fields:
        high, low = field[-2:]
        mask |= ((1 << (high - low + 1)) - 1) << low
    return mask


def _signed24(value):
    return value - (1 << 24) if value & 1 << 23 else value


def _last_flags(words):
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Encoders
# ----------------------------------------------------------------------------

def encode_frame(fields):
    """Beats of a frame record from a field dict (flags as booleans, taps as (I, Q) lists)."""
    values = dict(fields)
    values["type"] = FRAME_TYPE
    values["flags"] = sum(1 << (bit - 48) for name, bit in FLAGS if values.get(name))
    ipatov = values.get("ipatov", [])
    sts = values.get("sts_cir", [])
    if values["taps_ip"] != len(ipatov) or values["taps_sts"] != len(sts):
        raise ValueError("tap counts disagree with the tap lists")

    words = [0] * HEADER_BEATS
    for name, beat, high, low in FRAME_FIELDS:
        words[beat] |= _put(name, values[name], high, low)

    for kind, taps in ((KIND_IPATOV, ipatov), (KIND_STS, sts)):
        for index, (real, imag) in enumerate(taps):
            if not -(1 << 23) <= real < 1 << 23 or not -(1 << 23) <= imag < 1 << 23:
                raise ValueError("tap outside 24 bits")
            words.append(kind << 60 | index << 48 | (imag & 0xFFFFFF) << 24 | (real & 0xFFFFFF))
    return _last_flags(words)


def encode_status(fields):
    values = dict(fields)
    values["type"] = STATUS_TYPE
    values["sign_ok"] = sum(1 << segment for segment, ok in enumerate(values["sign_ok"]) if ok)
    word = 0
    for name, high, low in STATUS_FIELDS:
        word |= _put(name, values[name], high, low)
    return _last_flags([word])


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def split(beats):
    """Cut a result stream of (beat, last) pairs into records."""
    records, current = [], []
    for beat, last in beats:
        current.append((beat, last))
        if last:
            records.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a record")
    return records


def decode(beats, strict=True):
    """Field dict of one record, from (beat, last) pairs or plain beats.

    With strict set, a record that breaks the format (bits that must be 0,
    tap kind or index, beat count, res_tlast placement) raises ValueError.
    """
    pairs = [beat if isinstance(beat, tuple) else (beat, None) for beat in beats]
    words = [int(word) for word, _ in pairs]
    if not words:
        raise ValueError("empty record")

    def fail(text):
        if strict:
            raise ValueError(text)

    for index, (_, last) in enumerate(pairs):
        if last is not None and bool(last) != (index == len(pairs) - 1):
            fail(f"res_tlast wrong on beat {index}")

    record_type = words[0] >> 56
    if record_type == STATUS_TYPE:
        if len(words) != 1:
            fail("status record longer than one beat")
        if words[0] & ~_mask(STATUS_FIELDS):
            fail("status record has bits set outside its fields")
        fields = {name: _get(words[0], high, low) for name, high, low in STATUS_FIELDS}
        fields["record"] = "status"
        for name in ("cfg_ok", "code_ok", "tpl_ok"):
            fields[name] = bool(fields[name])
        fields["sign_ok"] = [bool(fields["sign_ok"] >> segment & 1) for segment in range(4)]
        return fields

    if record_type != FRAME_TYPE:
        raise ValueError(f"unknown record type 0x{record_type:02X}")
    if len(words) < HEADER_BEATS:
        raise ValueError("frame record shorter than its header")

    fields = {"record": "frame"}
    for name, beat, high, low in FRAME_FIELDS:
        fields[name] = _get(words[beat], high, low)
    for beat in range(HEADER_BEATS):
        used = _mask([field[1:] for field in FRAME_FIELDS if field[1] == beat])
        if words[beat] & ~used:
            fail(f"header beat {beat} has bits set outside its fields")
    for name, bit in FLAGS:
        fields[name] = bool(words[0] >> bit & 1)
    if fields["flags"] >> 6:
        fail("reserved flag set")

    taps = words[HEADER_BEATS:]
    if len(taps) != fields["taps_ip"] + fields["taps_sts"]:
        fail(f"{len(taps)} tap beats, header gives {fields['taps_ip']} + {fields['taps_sts']}")
    fields["ipatov"], fields["sts_cir"] = [], []
    tap_mask = _mask(TAP_FIELDS)
    for position, word in enumerate(taps):
        kind = _get(word, 63, 60)
        index = _get(word, 57, 48)
        if position < fields["taps_ip"]:
            expected_kind, expected_index, target = KIND_IPATOV, position, fields["ipatov"]
        else:
            expected_kind, expected_index, target = KIND_STS, position - fields["taps_ip"], fields["sts_cir"]
        if kind != expected_kind or index != expected_index:
            fail(f"tap beat {position} has kind {kind} index {index}")
        if word & ~tap_mask:
            fail(f"tap beat {position} has bits set outside its fields")
        target.append((_signed24(_get(word, 23, 0)), _signed24(_get(word, 47, 24))))
    return fields
