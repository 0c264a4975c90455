#!/usr/bin/env python3
# ============================================================================
# selfcheck.py  Model against a direct evaluation of the datasheet
# ============================================================================

import argparse
import os
import sys
import time

# One thread for numpy's pools
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np                                    # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import packets, records, signals           # noqa: E402
from model.bimini_model import Block                  # noqa: E402

failures = []


def expect(condition, text):
    if not condition:
        failures.append(text)
        print(f"FAIL {text}")


# ----------------------------------------------------------------------------
# Direct evaluation
# ----------------------------------------------------------------------------

def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def sample(words, q):
    word = words[q // 8]
    s = q % 8
    return signed(word >> 16 * s & 0xFF, 8), signed(word >> (16 * s + 8) & 0xFF, 8)


def saturate24(value):
    return max(-8388608, min(8388607, value))


def direct_first_path(cir, fp_thr, fp_win, circular, M, corners, name):
    m = [max(abs(i), abs(q)) + min(abs(i), abs(q)) // 2 for i, q in cir]
    size = len(m)
    largest = max(m)
    p = min(index for index in range(size) if m[index] == largest)
    T = m[p] * fp_thr // 256
    W = min(fp_win, M - 1)
    if circular:
        positions = [(p - W + step) % M for step in range(W + 1)]
    else:
        positions = list(range(max(0, p - W), p + 1))
    first = next(step for step in range(len(positions)) if m[positions[step]] >= T)
    k = positions[first]
    if m[k] == T:
        corners.add(f"{name} first path tap equals threshold")
    if first == 0:
        D = 0
    else:
        m0 = m[(k - 1) % M] if circular else m[k - 1]
        D = (64 * (m[k] - T)) // (m[k] - m0)
        expect(m0 < T and 0 <= D <= 63, f"{name} first path: m0 {m0}, T {T}, D {D}")
    FP = 64 * k - D
    if circular:
        FP %= 64 * M

    corners.add(f"{name} peak tie" if m.count(m[p]) > 1 else f"{name} single peak")
    corners.add(f"{name} interpolated" if D else f"{name} not interpolated")
    if p - W < 0:
        corners.add(f"{name} window wraps" if circular else f"{name} window clipped")
    if circular and k > p:
        corners.add("ipatov first path before tap 0")
    if circular and k == 0 and D > 0:
        corners.add("ipatov first path modulo 64 M")
    return p, m[p], FP


def direct_pq(c, template, s):
    I_ = [tap[0] >> s for tap in c]
    Q_ = [tap[1] >> s for tap in c]
    X = sum(I_[i] * template[i] for i in range(16))
    Y = sum(Q_[i] * template[i] for i in range(16))
    U = X ** 2 + Y ** 2
    E = sum(I_[i] ** 2 + Q_[i] ** 2 for i in range(16))
    G = sum(template[i] ** 2 for i in range(16))
    V = E * G
    return 0 if V == 0 else min(255, (256 * U) // V)


def direct_record(settings, lanes, chips, sign_lists, template, words, timestamp, refused, sequence, corners):
    n_sym = settings["n_sym"]
    M = 8 * n_sym
    L = 16 if settings["l16"] else 4
    K = settings["k"]
    n_acc = settings["n_acc"]
    segments = settings["sts_segs"]
    window = 4 * lanes

    # 5.1 accumulation and Ipatov CIR
    A = []
    for p in range(M):
        total_i = total_q = 0
        for n in range(n_acc):
            i, q = sample(words, n * M + p)
            total_i += i
            total_q += q
        A.append((total_i, total_q))
    C, ip_sat = [], False
    for l in range(M):
        total_i = total_q = 0
        for k in range(K):
            total_i += chips[k] * A[(l + 2 * L * k) % M][0]
            total_q += chips[k] * A[(l + 2 * L * k) % M][1]
        ip_sat |= saturate24(total_i) != total_i or saturate24(total_q) != total_q
        C.append((saturate24(total_i), saturate24(total_q)))
    if ip_sat:
        corners.add("ipatov saturated")

    # 5.2 STS CIR
    S, sts_sat = [], False
    if segments:
        span_samples = 8 * settings["span_words"]
        for j in range(window):
            total_i = total_q = 0
            for i in range(segments):
                start = 8 * (n_acc * n_sym + settings["skip_words"] + i * (settings["span_words"] + settings["gap_words"]))
                for n in range(settings["sts_pulses"]):
                    index = 16 * n + settings["sts_w0"] + j
                    if index < span_samples:
                        y_i, y_q = sample(words, start + index)
                        total_i += sign_lists[i][n] * y_i
                        total_q += sign_lists[i][n] * y_q
                    else:
                        corners.add("sts lag beyond span")
            sts_sat |= saturate24(total_i) != total_i or saturate24(total_q) != total_q
            S.append((saturate24(total_i), saturate24(total_q)))
            if max(abs(total_i), abs(total_q)) == 1 << 21:
                corners.add("sts sum at 2^21")

    # 5.3 first path
    peak_ip, mag_ip, fp_ip = direct_first_path(C, settings["fp_thr"], settings["fp_win"], True, M, corners, "ipatov")
    peak_sts = mag_sts = fp_sts = 0
    fp_out = False
    if segments:
        peak_sts, mag_sts, fp_sts = direct_first_path(S, settings["fp_thr"], settings["fp_win"], False, M, corners, "sts")
        offset = (fp_ip // 64 - settings["sts_w0"]) % M
        fp_out = offset >= window
        corners.add("fp_out set" if fp_out else "fp_out clear")
        if offset in (window - 1, window):
            corners.add("fp_out edge set" if fp_out else "fp_out edge clear")

    # 5.3 pulse check
    c = [C[(peak_ip - settings["pc_off"] + i) % M] for i in range(16)]
    s = 0
    while not all(-2048 <= (part >> s) <= 2047 for tap in c for part in tap):
        s += 1
    PQ = direct_pq(c, template, s)
    if -2048 in [part >> s for tap in c for part in tap]:
        corners.add("pulse part at -2048")
    pulse_ok = PQ >= settings["pc_thr"]
    corners.add(f"pulse shift {s}" if s in (0, 12) else "pulse shift between")
    corners.add("pulse_ok set" if pulse_ok else "pulse_ok clear")

    # 5.4 record beats
    flags = ip_sat << 0 | sts_sat << 1 | fp_out << 2 | pulse_ok << 3 | (segments > 0) << 4
    beats = [
        0xF1 << 56 | flags << 48 | refused << 40 | timestamp,
        sequence << 48 | fp_ip << 32 | fp_sts << 16 | PQ << 8,
        peak_ip << 32 | mag_ip,
        peak_sts << 32 | mag_sts,
        M | (window if segments else 0) << 16,
    ]
    for l, (i, q) in enumerate(C):
        beats.append(0x1 << 60 | l << 48 | (q & 0xFFFFFF) << 24 | (i & 0xFFFFFF))
    for j, (i, q) in enumerate(S):
        beats.append(0x2 << 60 | j << 48 | (q & 0xFFFFFF) << 24 | (i & 0xFFFFFF))
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


# ----------------------------------------------------------------------------
# Frame cases
# ----------------------------------------------------------------------------

def describe_difference(got, wanted):
    got_fields = records.decode(got, strict=False)
    wanted_fields = records.decode(wanted, strict=False)
    lines = []
    for name in wanted_fields:
        if got_fields.get(name) == wanted_fields[name]:
            continue
        if isinstance(wanted_fields[name], list):
            first = next((index for index, (a, b) in enumerate(zip(got_fields[name], wanted_fields[name])) if a != b), None)
            lines.append(f"{name} differs first at {first}")
        else:
            lines.append(f"{name} model {got_fields.get(name)} direct {wanted_fields[name]}")
    if len(got) != len(wanted):
        lines.append(f"beats model {len(got)} direct {len(wanted)}")
    return "; ".join(lines)


def run_frame_case(name, settings, lanes, chips, sign_lists, template, channel, noise, seed,
                   marker_phase=0, full_scale=False, corners=None, words=None):
    blk = Block(lanes=lanes)
    blk.packet(packets.config(**settings))
    blk.packet(packets.code(chips))
    for segment in range(settings["sts_segs"]):
        blk.packet(packets.signs(segment, sign_lists[segment]))
    blk.packet(packets.template(template))
    blk.packet(packets.arm(1))
    expect(blk.armed, f"{name}: ARM refused")
    if not blk.armed:
        return

    if words is None:
        words = signals.frame_words(blk.settings, chips, sign_lists, channel, noise, seed, marker_phase, full_scale)
    expect(len(words) == blk.frame_words(), f"{name}: stimulus has {len(words)} words")
    timestamp, refused = (seed * 7919) % (1 << 40), seed % 300

    try:
        got = blk.frame(words + [(1 << 128) - 1], timestamp=timestamp, refused=refused)
    except Exception as error:
        expect(False, f"{name}: model raised {error!r}")
        return None
    wanted = direct_record(settings, lanes, chips, [list(s) + [1] * 4096 for s in sign_lists], template,
                           words, timestamp, min(255, refused), 0, corners)
    expect(got == wanted, f"{name}: {describe_difference(got, wanted) if got != wanted else ''}")
    expect(records.encode_frame(records.decode(got)) == got, f"{name}: decode and encode disagree")
    expect(not blk.armed, f"{name}: still armed after an ARM count of 1")

    corners.add(f"n_sym {settings['n_sym']}")
    corners.add(f"spreading {16 if settings['l16'] else 4}")
    corners.add(f"segments {settings['sts_segs']}")
    corners.add(f"lanes {lanes}")
    if settings["l16"] and settings["k"] == 31:
        corners.add("k 31 with spreading 16")
    if full_scale:
        corners.add("full scale")
    return records.decode(got)


def settings_for(n_sym, k, l16, n_acc, **rest):
    values = dict(n_sym=n_sym, k=k, l16=l16, n_acc=n_acc, sts_segs=0, sts_pulses=1, skip_words=0,
                  span_words=16, gap_words=0, sts_w0=0, fp_thr=64, fp_win=32, pc_thr=164, pc_off=4)
    values.update(rest)
    return values


def targeted_cases(corners):
    template = signals.default_template()
    plus = [[1] * 4096 for _ in range(4)]
    signs = [signals.random_signs(100 + segment) for segment in range(4)]

    run_frame_case("n_sym 16, L 4", settings_for(16, 16, 0, 3), 13,
                   signals.random_code(16, seed=1), [], template, ((3.3, 40),), 2.0, 11, corners=corners)
    run_frame_case("n_sym 91, one segment", settings_for(91, 91, 0, 2, sts_segs=1, sts_pulses=150, span_words=300,
                                                         skip_words=5, sts_w0=20), 24,
                   signals.random_code(91, seed=2), signs, template, ((25.5, 30), (31.2, 12j)), 3.0, 12,
                   marker_phase=3, corners=corners)
    run_frame_case("n_sym 124, K 31, L 16", settings_for(124, 31, 1, 2, sts_segs=2, sts_pulses=120, span_words=250,
                                                        gap_words=7, sts_w0=0), 16,
                   signals.random_code(31, seed=3), signs, template, ((10.7, 35),), 2.0, 13,
                   marker_phase=1, corners=corners)
    run_frame_case("ipatov full scale", settings_for(127, 127, 0, 600, pc_off=0), 16,
                   signals.random_code(127, seed=4, ternary=False), [], template, (), 0.0, 14,
                   full_scale=True, corners=corners)
    run_frame_case("sts full scale", settings_for(128, 32, 1, 1, sts_segs=4, sts_pulses=4096, span_words=8192,
                                                  gap_words=3, skip_words=2, sts_w0=5), 16,
                   signals.random_code(32, seed=5), plus, template, (), 0.0, 15,
                   full_scale=True, corners=corners)
    run_frame_case("first path modulo 64 M", settings_for(16, 16, 0, 2, fp_thr=128, fp_win=3), 16,
                   signals.random_code(16, seed=6, ternary=False), [], template, ((0.6, 50),), 0.0, 16,
                   corners=corners)
    run_frame_case("first path before tap 0", settings_for(128, 127, 0, 1, fp_thr=40, fp_win=12, sts_segs=3,
                                                          sts_pulses=60, span_words=130, sts_w0=1000), 16,
                   signals.random_code(127, seed=7, ternary=False), signs, template,
                   ((2.0, 50), (-4.0, 30)), 0.0, 17, corners=corners)
    run_frame_case("n_sym 127 outside STS window", settings_for(127, 31, 0, 2, sts_segs=4, sts_pulses=40,
                                                               span_words=90, gap_words=2, sts_w0=300), 13,
                   signals.random_code(31, seed=8), signs, template, ((40.2, 40),), 1.0, 18, corners=corners)

    # STS window edges around the Ipatov first path
    settings = settings_for(91, 45, 0, 2, sts_segs=1, sts_pulses=30, span_words=64)
    chips = signals.random_code(45, seed=9)
    first = run_frame_case("fp_out probe", settings, 16, chips, signs, template, ((7.7, 40),), 1.0, 19,
                           marker_phase=600, corners=corners)
    for edge in (64, 63):
        settings["sts_w0"] = (first["fp_ip"] // 64 - edge) % (8 * 91)
        run_frame_case(f"fp_out edge {edge}", settings, 16, chips, signs, template, ((7.7, 40),), 1.0, 19,
                       marker_phase=600, corners=corners)


def crafted_case(corners):
    # With K 1 and chip +1 the Ipatov CIR is the accumulated symbol, so its taps can be set directly.
    # The pulse taps are drawn until one more shift would change PQ, so that the -2048 limit is tested.
    template = signals.default_template()
    n_acc, size = 16, 128
    for seed in range(1000):
        rng = np.random.default_rng(seed)
        target = rng.integers(-151, 152, size=(2, size)) | 1
        target[:, 40] = (-2048, 0)
        target[:, 38] = (1024, 0)
        target[:, 37] = (301, 3)
        taps = [(int(target[0, l]), int(target[1, l])) for l in range(36, 52)]
        if direct_pq(taps, template, 0) != direct_pq(taps, template, 1):
            break
    samples = np.zeros((2, n_acc, size), dtype=np.int64)
    for n in range(n_acc):
        samples[:, n, :] = target // n_acc + (n < target % n_acc)
    expect((samples.sum(axis=1) == target).all(), "crafted samples sum to the taps")
    words = signals.pack(samples[0].reshape(-1), samples[1].reshape(-1))
    run_frame_case("crafted taps", settings_for(16, 1, 0, n_acc, fp_thr=128, fp_win=10), 16, [1], [],
                   template, (), 0.0, 20, corners=corners, words=words)


def random_cases(count, seed, corners):
    rng = np.random.default_rng(seed)
    for case in range(count):
        n_sym = int(rng.choice([16, 91, 124, 127, 128, int(rng.integers(16, 129))]))
        l16 = int(n_sym >= 16 and rng.random() < 0.4)
        k_limit = min(127, n_sym // 4 if l16 else n_sym)
        k = int(rng.integers(1, k_limit + 1))
        lanes = int(rng.choice([13, 16, 24, 12, 19]))
        segments = int(rng.integers(0, 5))
        pulses = int(rng.integers(1, 160))
        size = 8 * n_sym
        phase = int(rng.integers(0, size))
        delay = float(rng.uniform(0, 30))
        path = int(phase + delay) % size
        w0 = int(rng.integers(0, 1024)) if rng.random() < 0.4 else max(0, path - int(rng.integers(0, 4 * lanes)))
        settings = settings_for(
            n_sym, k, l16, int(rng.integers(1, 4)),
            sts_segs=segments, sts_pulses=pulses, skip_words=int(rng.integers(0, 40)),
            span_words=int(rng.integers(16, 2 * pulses + 40)), gap_words=int(rng.integers(0, 20)), sts_w0=w0,
            fp_thr=int(rng.integers(0, 256)), fp_win=int(rng.integers(1, 256)),
            pc_thr=int(rng.integers(0, 256)), pc_off=int(rng.integers(0, 16)))
        channel = [(delay, complex(rng.uniform(-60, 60), rng.uniform(-60, 60)))]
        for _ in range(int(rng.integers(0, 3))):
            channel.append((delay + float(rng.uniform(-6, 40)), complex(rng.uniform(-30, 30), rng.uniform(-30, 30))))
        if rng.random() < 0.7:
            template = signals.default_template()
        else:
            template = [int(value) for value in rng.integers(-128, 128, size=16)]
        signs = [signals.random_signs(int(rng.integers(0, 1 << 30))) for _ in range(4)]
        run_frame_case(f"random {case}", settings, lanes, signals.random_code(k, seed=int(rng.integers(0, 1 << 30))),
                       signs, template, channel, float(rng.uniform(0, 8)), int(rng.integers(0, 1 << 30)),
                       marker_phase=phase, full_scale=bool(rng.random() < 0.1), corners=corners)


REQUIRED_CORNERS = (
    "n_sym 16", "n_sym 91", "n_sym 124", "n_sym 127", "n_sym 128",
    "spreading 4", "spreading 16", "k 31 with spreading 16",
    "segments 0", "segments 1", "segments 2", "segments 3", "segments 4",
    "lanes 13", "lanes 16", "lanes 24", "full scale",
    "ipatov saturated", "sts sum at 2^21", "ipatov peak tie", "ipatov single peak",
    "ipatov window wraps", "ipatov first path before tap 0", "ipatov first path modulo 64 M",
    "sts window clipped", "ipatov interpolated", "ipatov not interpolated",
    "sts interpolated", "sts not interpolated",
    "fp_out set", "fp_out clear", "pulse_ok set", "pulse_ok clear",
    "pulse shift 0", "pulse shift 12", "pulse shift between", "pulse part at -2048",
    "fp_out edge set", "fp_out edge clear", "ipatov first path tap equals threshold",
    "sts lag beyond span",
)


# ----------------------------------------------------------------------------
# Command rules
# ----------------------------------------------------------------------------

def loaded_block(lanes=16, segments=2, **config):
    blk = Block(lanes=lanes)
    settings = dict(n_sym=64, k=31, l16=0, n_acc=2, sts_segs=segments, sts_pulses=100, span_words=200)
    settings.update(config)
    blk.packet(packets.config(**settings))
    blk.packet(packets.code(signals.random_code(31, seed=1)))
    for segment in range(4):
        blk.packet(packets.signs(segment, signals.random_signs(segment)))
    blk.packet(packets.template(signals.default_template()))
    return blk


def command_checks():
    # CONFIG layout
    words = packets.config(128, 31, 1, 64, sts_segs=4, sts_pulses=4096, skip_words=9, span_words=8192,
                           gap_words=11, sts_w0=1023, fp_thr=1, fp_win=2, pc_thr=3, pc_off=15)
    expect(words == [0x01000005, 128 | 31 << 8 | 1 << 15 | 64 << 16, 4 | 4096 << 16, 9 | 8192 << 16,
                     11 | 1023 << 16, 1 | 2 << 8 | 3 << 16 | 15 << 24], "CONFIG layout")
    expect(packets.code([1, -1, 0, 1])[1] == 0b01_00_11_01, "CODE chip layout")
    expect(packets.signs(3, [1, -1] + [1] * 31 + [-1])[0:3] == [0x03030080, 0b10, 0b10], "SIGNS layout")
    expect(packets.template([1, -1, 2, -128] + [0] * 12)[1] == 0x80_02_FF_01, "TEMPLATE layout")

    # Range checks
    blk = loaded_block()
    before = dict(blk.settings)
    bad = [dict(n_sym=15), dict(n_sym=129), dict(k=0), dict(n_acc=0), dict(n_acc=1025), dict(sts_segs=5),
           dict(sts_pulses=0), dict(sts_pulses=4097), dict(span_words=15), dict(fp_win=0),
           dict(n_sym=123, k=31, l16=1)]
    for change in bad:
        settings = dict(n_sym=64, k=31, l16=0, n_acc=2, sts_segs=2, sts_pulses=100, span_words=200)
        settings.update(change)
        errors = blk.cmd_errors
        blk.packet(packets.config(**settings))
        expect(blk.cmd_errors == errors + 1 and blk.settings == before and blk.cfg_ok,
               f"CONFIG {change} is out of range and leaves the settings")
    for change in [dict(n_sym=124, k=31, l16=1), dict(sts_segs=0, sts_pulses=0, span_words=0),
                   dict(n_sym=16, k=16), dict(n_acc=1024, n_sym=128, k=127)]:
        settings = dict(n_sym=64, k=31, l16=0, n_acc=2, sts_segs=2, sts_pulses=100, span_words=200)
        settings.update(change)
        errors = blk.cmd_errors
        blk.packet(packets.config(**settings))
        expect(blk.cmd_errors == errors and blk.settings["n_sym"] == settings["n_sym"], f"CONFIG {change} accepted")

    # Wrong opcode or LENGTH writes nothing
    blk = loaded_block()
    chips = list(blk.chips)
    blk.packet(packets.raw(packets.CODE, 0, [0xFFFFFFFF] * 7))
    blk.packet(packets.raw(0x05, 0, [0xFFFFFFFF] * 8))
    blk.command(packets.header(0x13, 0), True)
    expect(blk.cmd_errors == 3 and blk.chips == chips and blk.code_ok, "wrong opcode or LENGTH writes nothing")

    # Chip value 10 and reserved bits
    blk.packet(packets.raw(packets.CODE, 0, [0x99999999] + [0] * 7))
    expect(blk.chips[:16] == [1, 0] * 8 and blk.code_ok, "CODE chip values 01 and 10")
    config = packets.config(n_sym=100, k=25, l16=1, n_acc=3)
    reserved = [0xFC0000, 0xF800_0000, 0xF8, 0xC000_0000, 0xFC00_0000, 0xF000_0000]
    blk.packet([word | extra for word, extra in zip(config, reserved)])
    expect(blk.cfg_ok and blk.cmd_errors == 3 and blk.settings["n_sym"] == 100 and blk.settings["sts_segs"] == 0,
           "CONFIG reserved bits ignored")

    # Early and late cmd_tlast
    blk = loaded_block()
    blk.packet(packets.code(signals.random_code(31, seed=9))[:4])
    expect(not blk.code_ok and blk.cmd_errors == 1, "CODE with early cmd_tlast marks the code invalid")
    blk.packet(packets.arm(0))
    expect(not blk.armed and blk.arm_refusals == 1, "ARM refused while the code is invalid")
    blk.packet(packets.code(signals.random_code(31, seed=1)))
    blk.packet(packets.template(signals.default_template()) + [0, 0])
    expect(not blk.tpl_ok and blk.cmd_errors == 2, "TEMPLATE with late cmd_tlast marks the template invalid")
    blk.command(packets.header(packets.SIGNS, 128, 3), True)
    expect(blk.sign_ok == [True, True, True, False] and blk.cmd_errors == 3, "SIGNS header alone marks its segment invalid")
    blk.packet(packets.template(signals.default_template()))
    blk.packet(packets.arm(0))
    expect(blk.armed, "ARM with segment 3 invalid and two segments configured")
    blk.packet(packets.config(n_sym=64, k=31, l16=0, n_acc=2, sts_segs=4, sts_pulses=100, span_words=200))
    blk.packet(packets.arm(0))
    expect(not blk.armed and blk.arm_refusals == 2, "ARM refused with four segments configured")

    # Malformed ARM, DISARM and STATUS
    blk = loaded_block()
    blk.packet(packets.arm(3))
    blk.packet(packets.status() + [0])
    blk.packet(packets.raw(packets.ARM, 0, [0, 0], length=1))
    expect(not blk.armed and blk.cmd_errors == 2, "malformed packets disarm and count")
    expect(records.decode(blk.packet(packets.status()))["cmd_err"] == 2, "status reports the errors")

    # Status record and counters
    blk = loaded_block()
    for _ in range(70000):
        blk.command(0xFF000000, True)
    blk.packet(packets.arm(0))
    blk.packet(packets.config(n_sym=64, k=31, l16=0, n_acc=2, sts_segs=3, sts_pulses=100, span_words=200))
    blk.command(packets.header(packets.SIGNS, 128, 2), True)
    blk.packet(packets.arm(0))
    status = records.decode(blk.packet(packets.status()))
    expect(status["cmd_err"] == 65535 and status["arm_ref"] == 1, "command errors saturate at 65535")
    expect(status["cfg_ok"] and status["code_ok"] and status["tpl_ok"] and status["sign_ok"] == [True, True, False, True],
           "status validity flags")
    status = records.decode(blk.packet(packets.status()))
    expect(status["cmd_err"] == 0 and status["arm_ref"] == 0, "status clears the counts")
    expect(packets.status() == [0x12000000] and blk.packet(packets.status())[0][0] >> 48 == 0x5A5F,
           "status record layout")

    # ARM count, SEQUENCE and bank
    blk = loaded_block(segments=0)
    blk.packet(packets.arm(2))
    frame = [0] * blk.frame_words()
    first = records.decode(blk.frame(frame, timestamp=5, refused=300))
    second = records.decode(blk.frame(frame))
    expect(first["sequence"] == 0 and second["sequence"] == 1 and first["refused"] == 255, "SEQUENCE and REFUSED")
    expect(not blk.armed and blk.bank == 0, "ARM count of 2 disarms after two frames")
    try:
        blk.frame(frame)
        expect(False, "frame accepted while disarmed")
    except RuntimeError:
        pass
    expect(records.decode(blk.packet(packets.status()))["frames"] == 2, "status FRAMES")

    # Any packet disarms, ARM restarts the count
    blk.packet(packets.arm(0))
    blk.packet(packets.status())
    expect(not blk.armed, "STATUS while armed disarms")
    blk.packet(packets.arm(0))
    for _ in range(3):
        blk.frame(frame)
    expect(blk.armed, "ARM count 0 has no limit")

    # Aborted frame
    blk = loaded_block(segments=2)
    blk.packet(packets.arm(1))
    aborted = blk.aborted_frame(timestamp=(1 << 40) + 9, refused=4)
    fields = records.decode(aborted)
    expect(len(aborted) == 5 and fields["aborted"] and fields["sts"] and fields["timestamp"] == 9 and fields["refused"] == 4
           and fields["fp_ip"] == 0 and fields["taps_ip"] == 0 and fields["flags"] == 0x30, "ABORTED record")
    expect(not blk.armed and blk.sequence == 1, "ABORTED frame uses the ARM count and SEQUENCE")

    # Host and core resets
    blk = loaded_block()
    blk.packet(packets.arm(0))
    for word in packets.code(signals.random_code(31, seed=1))[:5]:
        blk.command(word, False)
    blk.reset_host()
    blk.packet(packets.status())
    expect(blk.cmd_errors == 0 and not blk.code_ok and not blk.armed,
           "host reset drops a partial CODE without an error and marks the code invalid")
    blk.command(packets.header(packets.TEMPLATE, 4), False)
    blk.reset_host()
    blk.command(packets.header(packets.CONFIG, 5), False)
    blk.reset_host()
    blk.command(packets.header(packets.SIGNS, 7, 1), False)
    blk.reset_host()
    expect(blk.cmd_errors == 0 and not blk.tpl_ok and blk.cfg_ok and blk.sign_ok[1],
           "host reset after a header alone")
    blk.command(0xFF000000, True)
    blk.reset_core()
    expect(not (blk.cfg_ok or blk.code_ok or blk.tpl_ok or any(blk.sign_ok) or blk.armed)
           and blk.cmd_errors == 0 and blk.sequence == 0, "core reset")

    # Minimum frame spacing of the datasheet example
    blk = loaded_block(n_sym=128, sts_segs=4, fp_win=32)
    expect(abs(blk.t_min_ns() - (5626 * 7.1428 + 8 * 8.0128)) < 1e-6 and round(blk.t_min_ns() / 1000, 2) == 40.25,
           f"T_MIN {blk.t_min_ns():.1f} ns")


# ----------------------------------------------------------------------------
# Speed
# ----------------------------------------------------------------------------

def speed_check():
    settings = settings_for(128, 31, 1, 64, sts_segs=4, sts_pulses=4096, span_words=8192, skip_words=10,
                            gap_words=20, sts_w0=8)
    chips = signals.random_code(31, seed=21)
    signs = [signals.random_signs(segment) for segment in range(4)]
    blk = Block(lanes=16)
    blk.packet(packets.config(**settings))
    blk.packet(packets.code(chips))
    for segment in range(4):
        blk.packet(packets.signs(segment, signs[segment]))
    blk.packet(packets.template(signals.default_template()))
    blk.packet(packets.arm(0))
    words = signals.frame_words(blk.settings, chips, signs, ((9.4, 30),), 4.0, 22, marker_phase=5)
    start = time.perf_counter()
    blk.frame(words)
    elapsed = time.perf_counter() - start
    print(f"frame of N_ACC 64, N_SYM 128, four segments of 4096 pulses: {elapsed:.3f} s")
    expect(elapsed < 1.0, f"frame took {elapsed:.3f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40, help="random frame cases")
    options = parser.parse_args()

    corners = set()
    stages = ((command_checks,), (targeted_cases, corners), (crafted_case, corners),
              (random_cases, options.random, options.seed, corners), (speed_check,))
    for function, *arguments in stages:
        try:
            function(*arguments)
        except Exception as error:
            expect(False, f"{function.__name__} stopped: {error!r}")

    missing = [corner for corner in REQUIRED_CORNERS if corner not in corners]
    expect(not missing, f"corners not reached: {', '.join(missing)}")

    print(f"{12 + options.random} frame cases, {len(corners)} corners reached")
    if failures:
        print(f"selfcheck FAILED: {len(failures)} failures")
        return 1
    print("selfcheck PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
