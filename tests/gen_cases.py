#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : case files of the top-level testbench
# ============================================================================
"""Case files of the bimini_cir testbench.

tests/cases/NAME.txt is read by tb/bimini_cir_tb.sv in the run +test=NAME.
It is a sequence of lines, each a letter and its fields separated by spaces.
Numbers are decimal, words and beats are hexadecimal without a prefix, times
are in ns unless named _ps.

W <us>                              fail if the run has not ended after us of simulated time
# <text>                            ignored
n <name>                            start case name
p <cmd_gap> <stall> <valid_gap> <fill> <seed>
                                    traffic from here on: percent of host cycles with cmd_tvalid
                                    held low between words, percent with res_tready low, percent
                                    of smp_clk cycles with sample_valid low inside file words,
                                    fill 1 to stream random words with sample_valid high and no
                                    marker when no file word is due (0 leaves sample_valid low),
                                    seed of the bench's random numbers (hexadecimal, not 0);
                                    whenever sample_valid is low, sample_frame and sample_data
                                    are random
c <tlast> <word>                    queue a command word
a <settle> <timeout>                wait until every queued command word is taken, then settle;
                                    fail if no word is taken for timeout
f <spacing>                         the next sample word starts an offered frame, numbered from 0
                                    within the case; its smp_clk edge follows the edge of the
                                    previous file word by at least spacing, rounded up to whole
                                    smp_clk periods
x                                   the sample words that follow belong to no offered frame
s <marker> <word>                   queue a sample word, sample_frame = marker
u <count>                           queue count random sample words without marker
k <count> <times>                   queue the last count sample words of the frame times more,
                                    without marker
y <left>                            wait until at most left sample words are queued (0: until
                                    the last one has been sampled)
o                                   the next record is optional: it may be missing, but if its
                                    first beat matches it must arrive whole
e <tlast> <beat>                    expected result beat
m <tlast> <beat> <mask>             expected result beat, compared where mask is 1
t <frame> <beat> <mask>             expected first beat of a frame record, compared where mask
                                    is 1; TIMESTAMP must be that of the marker of offered frame
                                    <frame> of the case (-1: of any marker after the last
                                    accepted one), and REFUSED is checked against the markers
                                    that the bench drove
r <timeout>                         wait until every expected beat that is not optional has
                                    arrived; fail if no beat arrives for timeout
R <domains> <anchor> <count> <delay_ps> <length_ps>
                                    start a reset pulse and go on reading: domains adds 1 for
                                    core_rst_n, 2 smp_rst_n, 4 host_rst_n, 8 to drop the queued
                                    command words and 16 to drop the queued sample words when the
                                    pulse begins; anchor is w (the count-th sample word from now
                                    is sampled), c (the count-th command word from now is taken),
                                    b (the count-th result beat from now is taken) or n (now); the
                                    pulse begins delay_ps after the anchor and lasts length_ps,
                                    both moved to stay clear of clock edges
q                                   wait until the reset pulse has ended; command and sample words
                                    queued before time moves on are offered at once
d <time>                            wait
T <mode>                            1: stop core_clk, smp_clk and host_clk while all are low and
                                    set test_mode with scan_en low, so that scan_clk clocks the
                                    design and both sides of the bench; 0: clear test_mode and
                                    start the functional clocks again
A                                   the last command word taken ends an ARM packet: the marker
                                    accepted by the next record with frame -1 must come after it
                                    and no later than the first smp_clk edge 300 ns after it
J                                   records that match no expected record are skipped until one
                                    matches
M <name>                            print FIGURE name <time in ns>
P                                   print FIGURE input_rate_pct for the frames of the case
z                                   end of case: no expected beat may be left
"""

import argparse
import copy
import pathlib
import sys
import zlib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import packets, records, signals          # noqa: E402
from model.bimini_model import Block                  # noqa: E402

# ============================================================================
# Constants
# ============================================================================

LANES         = 16
WINDOW        = 4 * LANES
SMP_NS        = 8.0128
HOST_NS       = 10.0
RESET_PS      = 40000

CORE          = 1
SMP           = 2
HOST          = 4
FLUSH_COMMAND = 8
FLUSH_SAMPLE  = 16

FULL_MASK     = (1 << 64) - 1
HEADER_MASK   = FULL_MASK & ~((1 << 48) - 1)
SEQUENCE_MASK = 0xFFFF << 48
FRAMES_MASK   = 0xFFFF
COUNTS_MASK   = 0xFFFF_FFFF << 16

GENERATED = "# generated by tests/gen_cases.py from the reference model, do not edit"

QUICK = dict(n_sym=16, k=16, l16=0, n_acc=2, fp_win=8)

# ============================================================================
# Case file writer
# ============================================================================


class Run:

    def __init__(self, name):
        self.name = name
        self.lines = [GENERATED]
        self.block = Block(lanes=LANES)
        self.frames = 0
        self.time_ns = 0.0
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))

    def line(self, *items):
        self.lines.append(" ".join(str(item) for item in items))

    def write(self, folder, watchdog_us):
        self.lines.insert(1, f"W {watchdog_us}")
        path = folder / f"{self.name}.txt"
        path.write_text("\n".join(self.lines) + "\n")
        return path

    # ------------------------------------------------------------------
    # Case structure
    # ------------------------------------------------------------------

    def case(self, name):
        self.line("n", name)
        self.frames = 0

    def end(self):
        self.line("z")

    def traffic(self, cmd_gap=0, stall=0, valid_gap=0, fill=0, seed=1):
        self.line("p", cmd_gap, stall, valid_gap, fill, f"{seed:x}")

    def delay(self, ns):
        self.line("d", f"{ns:.3f}")
        self.time_ns += ns

    # ------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------

    def offer(self, words, last=True):
        for index, word in enumerate(words):
            self.line("c", int(last and index == len(words) - 1), f"{word:08x}")
        self.time_ns += HOST_NS * len(words)

    def send(self, words):
        """Offer a packet and expect what the model says it returns."""
        self.offer(words)
        beats = self.block.packet(words)
        if beats:
            self.expect(beats)
        return beats

    def settle(self, ns=400, timeout=400_000):
        self.line("a", ns, timeout)
        self.time_ns += ns

    def configure(self, settings, code, template=None, signs=None, arm=0):
        self.send(packets.config(**settings))
        self.send(packets.code(code))
        self.send(packets.template(template or signals.default_template()))
        for segment in range(settings.get("sts_segs", 0)):
            self.send(packets.signs(segment, signs[segment]))
        if arm is not None:
            self.send(packets.arm(arm))
        self.settle()

    # ------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------

    def frame(self, words, spacing=0.0, markers=(0,), period=None):
        """Offer one frame; words of a repeated block go out as a repeat line."""
        self.line("f", f"{spacing:.3f}")
        index = 0
        while index < len(words):
            if period and index >= period and words[index:index + period] == words[index - period:index]:
                times = 1
                while words[index + times * period:index + (times + 1) * period] == words[index - period:index]:
                    times += 1
                self.line("k", period, times)
                index += times * period
                continue
            self.line("s", int(index in markers), f"{words[index]:032x}")
            index += 1
        self.time_ns += spacing + SMP_NS * len(words)
        number = self.frames
        self.frames += 1
        return number

    def loose(self, count):
        self.line("x")
        self.line("u", count)
        self.time_ns += SMP_NS * count

    def drain(self, left=0):
        self.line("y", left)

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def expect(self, beats, frame=None, masks=None, optional=False):
        if optional:
            self.line("o")
        for index, (beat, last) in enumerate(beats):
            mask = FULL_MASK if masks is None else masks[index]
            if index == 0 and frame is not None:
                self.line("t", frame, f"{beat:016x}", f"{mask & HEADER_MASK:016x}")
            elif mask == FULL_MASK:
                self.line("e", int(last), f"{beat:016x}")
            else:
                self.line("m", int(last), f"{beat:016x}", f"{mask:016x}")

    def accept(self, frame, words):
        beats = self.block.frame(words)
        self.expect(beats, frame=frame)
        return beats

    def results(self, timeout=200_000):
        self.line("r", int(timeout))

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def reset(self, domains, anchor="n", count=0, delay_ps=0, length_ps=RESET_PS):
        self.line("R", domains, anchor, count, int(delay_ps), int(length_ps))

    def reset_done(self):
        self.line("q")
        self.time_ns += RESET_PS / 1000.0

    def test_mode(self, mode):
        self.line("T", int(mode))


# ============================================================================
# Outcomes that depend on timing
# ============================================================================

def merge(outcomes, order):
    """Expected records over several possible outcomes.

    Each outcome maps a label to (beats, frame). A record missing from some
    outcome becomes optional, and bits that differ between outcomes are masked.
    """
    result = []
    for label in order:
        present = [outcome[label] for outcome in outcomes if label in outcome]
        if not present:
            continue
        beats, frame = present[0]
        masks = [FULL_MASK] * len(beats)
        for other, other_frame in present[1:]:
            if len(other) != len(beats) or other_frame != frame:
                raise ValueError(f"record {label} differs in length between outcomes")
            for index, ((word, last), (other_word, other_last)) in enumerate(zip(beats, other)):
                if last != other_last:
                    raise ValueError(f"record {label} differs in tlast between outcomes")
                masks[index] &= FULL_MASK & ~(word ^ other_word)
        result.append((label, beats, frame, masks, len(present) < len(outcomes)))

    # An optional status record must not be mistaken for the record after it
    for (label, beats, frame, masks, optional), following in zip(result, result[1:]):
        if optional and frame is None and following[2] is None:
            mask = masks[0] & following[3][0]
            if not (beats[0][0] ^ following[1][0][0]) & mask:
                raise ValueError(f"optional record {label} cannot be told from {following[0]}")
    return result


def expect_merged(run, merged):
    for label, beats, frame, masks, optional in merged:
        run.expect(beats, frame=frame, masks=masks, optional=optional)


# ============================================================================
# Stimulus
# ============================================================================

def channel(rng, paths=3):
    delays = np.sort(rng.uniform(2.0, 24.0, size=paths))
    gains = [complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(paths)]
    gains[0] = 40.0 * gains[0] / max(abs(gains[0]), 0.1)
    return tuple((float(delay), gain * (30.0 if index else 1.0)) for index, (delay, gain)
                 in enumerate(zip(delays, gains)))


def sts_settings(pulses, segments, w0=0, skip=16, gap=8):
    reach = w0 + WINDOW - 1 + 16 * (pulses - 1)
    span = max(16, reach // 8 + 2)
    return dict(sts_segs=segments, sts_pulses=pulses, skip_words=skip, span_words=span,
                gap_words=gap, sts_w0=w0)


def words_for(run, code, signs, rng, noise=2.0, paths=None, **options):
    return signals.frame_words(run.block.settings, code, signs, channel=paths or channel(rng), noise=noise,
                               seed=int(rng.integers(1 << 30)), **options)


def t_min(run):
    return run.block.t_min_ns()


def frame_time(run):
    return run.block.frame_words() * SMP_NS + t_min(run)


def quick(segments=0, **changes):
    settings = dict(QUICK)
    if segments:
        settings.update(sts_settings(8, segments))
    settings.update(changes)
    return settings


def setup(run, settings, seed, arm=0):
    code = signals.random_code(settings["k"], seed=seed)
    signs = [signals.random_signs(seed + segment) for segment in range(4)]
    run.configure(settings, code, signs=signs, arm=arm)
    return code, signs


def fresh(run, settings, seed):
    """Core reset and a new configuration, so that every case starts from a known state."""
    run.reset(CORE | FLUSH_COMMAND | FLUSH_SAMPLE)
    run.reset_done()
    run.block.reset_core()
    return setup(run, settings, seed)


def random_words(rng, count):
    return [int(rng.integers(1 << 63)) << 65 | int(rng.integers(1 << 63)) for _ in range(count)]


# ============================================================================
# Runs
# ============================================================================

WORKLOAD = dict(n_sym=128, k=127, l16=0, n_acc=4, fp_win=32, **sts_settings(64, 4))


def workload():
    run = Run("workload")
    run.case("workload")
    run.traffic(fill=1, seed=11)
    code, signs = setup(run, WORKLOAD, seed=1)
    spacing = t_min(run)
    run.line("M", "workload_start_ns")
    for number in range(3):
        words = words_for(run, code, signs, run.rng)
        frame = run.frame(words, spacing=spacing if number else 0.0)
        run.accept(frame, words)
    run.results(4 * frame_time(run))
    run.line("M", "workload_end_ns")
    run.line("P")
    run.end()
    return run


def idle():
    run = Run("idle")
    run.case("idle")
    run.traffic(fill=1, seed=12)
    setup(run, WORKLOAD, seed=1)
    run.delay(2000)
    run.line("M", "idle_start_ns")
    run.delay(40_000)
    run.line("M", "idle_end_ns")
    run.send(packets.status())
    run.results()
    run.end()
    return run


def frames_case(run, name, settings, count, seed, stall=0, cmd_gap=0, valid_gap=0, back_to_back=True,
                full_scale=False):
    run.case(name)
    run.traffic(cmd_gap=cmd_gap, stall=stall, valid_gap=valid_gap, fill=1, seed=seed)
    code, signs = setup(run, settings, seed=seed)
    rng = np.random.default_rng(seed)
    for number in range(count):
        if full_scale:
            words = signals.frame_words(run.block.settings, code, signs, full_scale=True,
                                        seed=int(rng.integers(1 << 30)))
        else:
            words = words_for(run, code, signs, rng)
        if back_to_back:
            frame = run.frame(words, spacing=t_min(run) if number else 0.0, period=settings["n_sym"])
        else:
            frame = run.frame(words, period=settings["n_sym"])
        beats = run.accept(frame, words)
        if not back_to_back:
            run.results(2 * frame_time(run) * (1 + stall / 50))
            run.delay(1500)
    run.results(4 * frame_time(run) * (1 + stall / 50))
    run.end()
    return beats


def sizes_a():
    run = Run("sizes_a")
    frames_case(run, "nsym16_no_sts", quick(), 2, seed=21)
    frames_case(run, "nsym16_one_segment", quick(segments=1, n_acc=8), 2, seed=22)
    frames_case(run, "nsym91_two_segments",
                dict(n_sym=91, k=91, l16=0, n_acc=3, fp_win=24, **sts_settings(24, 2, w0=3)),
                1, seed=23, valid_gap=20)
    frames_case(run, "nsym127_three_segments",
                dict(n_sym=127, k=127, l16=0, n_acc=2, fp_win=40, **sts_settings(16, 3, skip=5, gap=3)),
                1, seed=24, stall=30, cmd_gap=30, back_to_back=False)
    frames_case(run, "window_beyond_cir_threshold_zero",
                quick(fp_win=200, fp_thr=0, **sts_settings(8, 1, w0=300)), 1, seed=25)
    frames_case(run, "threshold_full", quick(fp_thr=255, **sts_settings(8, 1, w0=5)), 1, seed=26)

    # Spans that end before the last pulse, in two frames
    frames_case(run, "spans_shorter_than_pulses",
                quick(sts_segs=2, sts_pulses=32, skip_words=16, span_words=16, gap_words=8, sts_w0=0),
                2, seed=27)
    return run


def sizes_b():
    run = Run("sizes_b")
    frames_case(run, "nsym124_k31_l16",
                dict(n_sym=124, k=31, l16=1, n_acc=2, fp_win=32, **sts_settings(32, 1)),
                2, seed=31, stall=25, cmd_gap=25, back_to_back=False)
    frames_case(run, "nsym128_four_segments",
                dict(n_sym=128, k=127, l16=0, n_acc=2, fp_win=32, **sts_settings(48, 4, w0=2, skip=40, gap=17)),
                1, seed=32, valid_gap=10)
    frames_case(run, "nsym128_no_sts_stalls",
                dict(n_sym=128, k=127, l16=0, n_acc=2, fp_win=255),
                1, seed=33, stall=60, back_to_back=False)
    return run


def full_scale(pulses=4096):
    run = Run("full_scale")
    settings = dict(n_sym=128, k=127, l16=0, n_acc=2, fp_win=32, **sts_settings(pulses, 4, skip=0, gap=0))
    beats = frames_case(run, "four_full_segments_full_scale", settings, 1, seed=41, full_scale=True)
    fields = records.decode(beats)
    peak = max(max(abs(i), abs(q)) for i, q in fields["sts_cir"])
    print(f"  full_scale: STS peak part {peak} (2^21 is {1 << 21}), STS_SAT {fields['sts_sat']}")

    # Ipatov saturation needs a long preamble, which the repeat line keeps short in the file
    run.case("ipatov_saturation")
    settings = dict(n_sym=128, k=127, l16=0, n_acc=600, fp_win=32)
    code = signals.random_code(127, seed=42, ternary=False)
    run.configure(settings, code)
    words = signals.frame_words(run.block.settings, code, [], full_scale=True, seed=43)
    fields = records.decode(run.accept(run.frame(words, spacing=t_min(run), period=128), words))
    if not fields["ip_sat"]:
        raise ValueError("ipatov_saturation: the model gives no IP_SAT")
    run.results(2 * frame_time(run))
    run.end()
    return run


# ----------------------------------------------------------------------------
# Review cases: frames
# ----------------------------------------------------------------------------

def review_frames():
    run = Run("review_frames")

    # Bank use
    run.case("bank_use_back_to_back")
    run.traffic(fill=1, seed=51)
    settings = quick(segments=1, n_acc=4)
    code, signs = setup(run, settings, seed=51)
    for number in range(3):
        words = words_for(run, code, signs, run.rng)
        frame = run.frame(words, spacing=t_min(run) if number else 0.0)
        run.accept(frame, words)
    run.results(4 * frame_time(run))
    run.end()

    # First path outside the STS window
    run.case("first_path_outside_window")
    settings = quick(**sts_settings(8, 1, w0=40))
    code, signs = setup(run, settings, seed=52)
    words = words_for(run, code, signs, run.rng, paths=((30.0, 45.0), (33.5, 20 + 12j)))
    beats = run.accept(run.frame(words, spacing=t_min(run)), words)
    if not records.decode(beats)["fp_out"]:
        raise ValueError("first_path_outside_window: the model gives no FP_OUT")
    run.results(3 * frame_time(run))
    run.end()

    # Frame without STS, continuing samples, next frame
    run.case("no_sts_then_continuing_samples")
    settings = quick()
    code, signs = setup(run, settings, seed=53)
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.loose(400)
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.results(3 * frame_time(run))
    run.end()

    # Marker before ARM
    run.case("marker_before_arm")
    run.send(packets.disarm())
    run.settle()
    words = words_for(run, code, signs, run.rng)
    run.frame(words)
    run.drain()
    run.delay(500)
    run.send(packets.arm(0))
    run.settle()
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.results(3 * frame_time(run))
    run.end()

    # Markers in each of the first cycles after ARM
    run.case("markers_after_arm")
    run.send(packets.disarm())
    run.settle()
    run.results()
    run.delay(500)
    word = int(run.rng.integers(1 << 62)) << 66 | int(run.rng.integers(1 << 62))
    burst = 24
    run.send(packets.arm(2))
    run.line("a", 0, 400_000)
    run.line("A")
    words = [word] * (burst + run.block.frame_words())
    run.frame(words, markers=range(burst))
    beats = run.block.frame(words)
    run.expect(beats, frame=-1)
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.results(3 * frame_time(run))
    words = words_for(run, code, signs, run.rng)
    run.frame(words, spacing=t_min(run))
    run.drain()
    run.send(packets.arm(0))
    run.settle()
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.results(3 * frame_time(run))
    run.end()

    # Early marker for the next frame
    run.case("early_marker")
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    words = words_for(run, code, signs, run.rng)
    run.frame(words, spacing=1000.0)
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.results(4 * frame_time(run))
    run.end()

    # Pulse check at its ceiling: equal taps against a flat template give PQ 255
    run.case("pulse_check_ceiling")
    settings = quick()
    run.send(packets.config(**settings))
    run.send(packets.template([40] * 16))
    run.send(packets.arm(0))
    run.settle()
    word = signals.pack([37] * 8, [-21] * 8)[0]
    words = [word] * run.block.frame_words()
    fields = records.decode(run.accept(run.frame(words), words))
    if fields["pq"] != 255:
        raise ValueError("pulse_check_ceiling: the model gives PQ below 255")
    run.results(3 * frame_time(run))
    run.send(packets.template(signals.default_template()))
    run.send(packets.arm(0))
    run.settle()
    run.end()

    # Refused count saturates at 255
    run.case("refused_count_saturates")
    run.send(packets.disarm())
    run.settle()
    run.frame(random_words(run.rng, 300), markers=range(300))
    run.drain()
    run.send(packets.arm(0))
    run.settle()
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words), words)
    run.results(3 * frame_time(run))
    run.end()
    return run


# ----------------------------------------------------------------------------
# Review cases: commands
# ----------------------------------------------------------------------------

def review_commands():
    run = Run("review_commands")

    # Malformed packets, each followed by a good one
    run.case("malformed_packets")
    run.traffic(cmd_gap=25, stall=25, fill=1, seed=61)
    settings = quick(segments=1)
    code, signs = setup(run, settings, seed=61)
    run.send(packets.status())
    good = quick(segments=1, fp_thr=90, fp_win=12)
    run.send(packets.config(**good)[:3])
    run.send(packets.config(**good))
    template = [int(tap) for tap in run.rng.integers(-100, 100, size=16)]
    run.send(packets.template(template) + [0x1234_5678, 0x9ABC_DEF0])
    run.send(packets.template(template))
    run.send(packets.raw(0x7F, 0, [1, 2]))
    run.send(packets.raw(packets.CODE, 0, packets.code(code)[1:8]))
    run.send(packets.config(**dict(good, n_sym=200)))
    run.send(packets.config(**dict(good, sts_segs=5)))
    run.send(packets.status())
    run.send(packets.arm(0))
    run.settle()
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words), words)
    run.results(3 * frame_time(run))
    run.end()

    # SIGNS of the wrong length
    run.case("signs_wrong_length")
    settings = quick(segments=2)
    run.send(packets.config(**settings))
    run.send(packets.signs(0, signs[0]))
    run.send(packets.signs(1, signs[1])[:65])
    run.send(packets.arm(0))
    run.send(packets.status())
    run.settle()
    run.results()
    words = words_for(run, code, signs, run.rng)
    run.frame(words)
    run.drain()
    run.delay(500)
    run.send(packets.signs(1, signs[1]))
    run.send(packets.arm(0))
    run.settle()
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words), words)
    run.results(3 * frame_time(run))
    run.send(packets.status())
    run.results()
    run.end()

    # Commands while a frame is in progress
    run.case("commands_mid_frame")
    settings = quick(segments=1, n_acc=8)
    code, signs = setup(run, settings, seed=63)
    words = words_for(run, code, signs, run.rng)
    frame = run.frame(words)
    run.drain(60)
    status = packets.status()
    later = packets.config(**dict(settings, fp_thr=120, pc_off=6))
    run.offer(status)
    run.offer(later)
    run.accept(frame, words)
    run.expect(run.block.packet(status))
    run.block.packet(later)
    run.send(packets.arm(0))
    run.settle()
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.results(4 * frame_time(run))
    run.end()

    # DISARM and ARM while a frame is in progress
    run.case("disarm_and_arm_mid_frame")
    words = words_for(run, code, signs, run.rng)
    frame = run.frame(words, spacing=t_min(run))
    run.drain(60)
    run.offer(packets.disarm())
    run.accept(frame, words)
    run.block.packet(packets.disarm())
    run.results(3 * frame_time(run))
    words = words_for(run, code, signs, run.rng)
    run.frame(words, spacing=t_min(run) + 3000)
    run.drain()
    run.send(packets.arm(1))
    run.settle()
    words = words_for(run, code, signs, run.rng)
    frame = run.frame(words)
    run.drain(60)
    run.offer(packets.arm(2))
    run.accept(frame, words)
    run.block.packet(packets.arm(2))
    run.results(3 * frame_time(run))
    for number in range(3):
        run.delay(1500)
        words = words_for(run, code, signs, run.rng)
        frame = run.frame(words, spacing=t_min(run))
        if number < 2:
            run.accept(frame, words)
        run.results(3 * frame_time(run))
    run.drain()
    run.send(packets.status())
    run.results()
    run.end()

    # A packet and a marker close together: more than 300 ns after the packet's
    # first word the marker is refused, well before it the frame runs first
    for offset in (-400, -100, -30, 0, 40, 90, 140, 220, 400):
        run.case(f"packet_marker_race_{offset}")
        race = quick()
        code, signs = fresh(run, race, seed=64)
        words = words_for(run, code, signs, run.rng)
        status = packets.status()
        frame = run.frames
        outcomes = []
        for taken in (True, False):
            if (taken and offset > 300) or (not taken and offset <= -400):
                continue
            block = copy.deepcopy(run.block)
            outcome = {}
            if taken:
                outcome["frame"] = (block.frame(words), frame)
            outcome["status"] = (block.packet(status), None)
            outcomes.append(outcome)
        expect_merged(run, merge(outcomes, ["frame", "status"]))
        if offset < 0:
            run.frame(words)
            run.drain(len(words) - 1)
            run.delay(-offset)
            run.offer(status)
        else:
            run.offer(status)
            run.line("a", 0, 400_000)
            run.delay(offset)
            run.frame(words)
        run.drain()
        run.results(3 * frame_time(run))
        run.block = block
        run.end()

    # Test mode with scan_en low: scan_clk alone moves malformed packets
    # through the host side and the decoder, so the errors they count show in
    # the status record read after test mode, and the timestamp of the next
    # frame includes the smp_clk edges that scan_clk replaced. The storage
    # behind the unit clock gates is loaded in every cycle of test mode, so
    # each packet is the same single word, which stays on cmd_tdata.
    run.case("test_mode_scan_clock")
    run.traffic(fill=0, seed=65)
    run.reset(CORE | FLUSH_COMMAND | FLUSH_SAMPLE)
    run.reset_done()
    run.block.reset_core()
    run.delay(500)
    malformed = packets.raw(0x7F, 0, [])
    run.test_mode(True)
    for _ in range(32):
        run.offer(malformed)
        run.block.packet(malformed)
    run.settle(ns=4000, timeout=4000)
    run.test_mode(False)
    run.send(packets.status())
    run.results()
    code, signs = setup(run, quick(), seed=65)
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words), words)
    run.results(3 * frame_time(run))
    run.end()

    return run


# ============================================================================
# Resets
# ============================================================================

NAMES = {CORE: "core", SMP: "smp", HOST: "host"}


def tag(domains):
    return "_".join(NAMES[bit] for bit in (CORE, SMP, HOST) if domains & bit)


def reset_mid():
    run = Run("reset_mid")
    settings = quick(segments=1, n_acc=8)

    # core_rst_n while a frame takes samples
    run.case("core_reset_mid_frame")
    run.traffic(fill=1, seed=71)
    code, signs = setup(run, settings, seed=71)
    words = words_for(run, code, signs, run.rng)
    run.reset(CORE | FLUSH_SAMPLE, "w", 40, 1300)
    run.frame(words)
    run.reset_done()
    run.block.reset_core()
    run.send(packets.status())
    run.frame(random_words(run.rng, 20))
    run.settle()
    run.results()
    code, signs = setup(run, settings, seed=72)
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.results(3 * frame_time(run))
    run.end()

    # smp_rst_n while a frame takes samples
    run.case("smp_reset_mid_frame")
    code, signs = fresh(run, settings, seed=73)
    words = words_for(run, code, signs, run.rng)
    run.reset(SMP | FLUSH_SAMPLE, "w", 40, 2100)
    aborted = run.frame(words)
    run.expect(run.block.aborted_frame(0, 0), frame=aborted)
    run.reset_done()
    first = words_for(run, code, signs, run.rng)
    first_frame = run.frame(first)
    after = words_for(run, code, signs, run.rng)
    after_frame = run.frame(after, spacing=t_min(run))
    outcomes = []
    for taken in (False, True):
        block = copy.deepcopy(run.block)
        outcome = {}
        if taken:
            outcome["first"] = (block.frame(first), first_frame)
        outcome["after"] = (block.frame(after), after_frame)
        outcome["status"] = (block.packet(packets.status()), None)
        outcomes.append(outcome)
    merged = merge(outcomes, ["first", "after", "status"])
    expect_merged(run, merged[:2])
    run.results(4 * frame_time(run))
    run.offer(packets.status())
    expect_merged(run, merged[2:])
    run.results()
    run.block = block
    run.end()

    # host_rst_n while a record is output and a packet is half sent
    run.case("host_reset_mid_record")
    code, signs = fresh(run, settings, seed=74)
    run.traffic(stall=50, fill=1, seed=74)
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words), words)
    run.offer(packets.config(**dict(settings, fp_thr=10))[:3], last=False)
    run.reset(HOST | FLUSH_COMMAND, "b", 100, 1700)
    run.reset_done()
    run.block.reset_host()
    run.send(packets.status())
    run.results(3 * frame_time(run))
    run.traffic(fill=1, seed=75)
    run.send(packets.arm(0))
    run.settle()
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.drain()
    run.send(packets.status())
    run.results(3 * frame_time(run))
    run.end()
    return run


# ----------------------------------------------------------------------------
# Minimum-length resets swept across transfers between clocks
# ----------------------------------------------------------------------------

SWEEP_DOMAINS = (CORE, SMP, HOST, CORE | SMP | HOST)


def flushes(domains):
    """Queues to drop when the pulse begins, so that the first words after it are new ones."""
    return (FLUSH_SAMPLE if domains & (CORE | SMP) else 0) | (FLUSH_COMMAND if domains & (CORE | HOST) else 0)


def recover(run, code, signs, settings, seed):
    """After a core reset: configure again and check one frame."""
    setup(run, settings, seed)
    words = words_for(run, code, signs, run.rng)
    run.accept(run.frame(words, spacing=t_min(run)), words)
    run.results(3 * frame_time(run))


def sweep_marker(points=14):
    run = Run("sweep_marker")
    settings = quick()
    for domains in SWEEP_DOMAINS:
        for point in range(points):
            run.case(f"marker_{tag(domains)}_{point}")
            run.traffic(fill=1, seed=100 + point)
            code, signs = fresh(run, settings, seed=80)
            run.reset(domains | flushes(domains), "w", 1, 450 + point * 5611)
            run.loose(4)
            marker = words_for(run, code, signs, run.rng)
            marker_frame = run.frame(marker)
            run.reset_done()
            status = packets.status()

            if domains & CORE:
                run.block.reset_core()
                run.send(status)
                run.frame(random_words(run.rng, 8))
                run.settle()
                run.results()
                recover(run, code, signs, settings, seed=80)

            elif domains == HOST:
                run.offer(status)
                run.block.reset_host()
                run.accept(marker_frame, marker)
                run.expect(run.block.packet(status))
                run.results(3 * frame_time(run))

            else:
                first = words_for(run, code, signs, run.rng)
                first_frame = run.frame(first)
                after = words_for(run, code, signs, run.rng)
                after_frame = run.frame(after, spacing=t_min(run))
                outcomes = []
                for aborted in (False, True):
                    for taken in (False, True):
                        block = copy.deepcopy(run.block)
                        outcome = {}
                        if aborted:
                            outcome["marker"] = (block.aborted_frame(0, 0), marker_frame)
                        if taken:
                            outcome["first"] = (block.frame(first), first_frame)
                        outcome["after"] = (block.frame(after), after_frame)
                        outcome["status"] = (block.packet(status), None)
                        outcomes.append(outcome)
                merged = merge(outcomes, ["marker", "first", "after", "status"])
                expect_merged(run, merged[:-1])
                run.results(4 * frame_time(run))
                run.offer(status)
                expect_merged(run, merged[-1:])
                run.results()
                run.block = block
            run.end()
    return run


def sweep_command(points=14):
    run = Run("sweep_command")
    settings = quick()
    malformed = packets.raw(0x7F, 0, [])
    for domains in SWEEP_DOMAINS:
        for point in range(points):
            run.case(f"command_{tag(domains)}_{point}")
            run.traffic(fill=1, seed=200 + point)
            code, signs = fresh(run, settings, seed=81)
            status = packets.status()
            run.reset(domains | flushes(domains), "c", 1, 600 + point * 6607)
            run.offer(status)
            run.reset_done()
            before = copy.deepcopy(run.block)
            swept = before.packet(status)

            if domains & CORE:
                run.block.reset_core()
                config = packets.config(**settings)
                run.offer(config)
                run.block.packet(config)
                merged = merge([{"swept": (swept, None), "status": (run.block.packet(status), None)},
                                {"status": (copy.deepcopy(run.block).packet(status), None)}],
                               ["swept", "status"])
                run.offer(status)
                expect_merged(run, merged)
                run.settle()
                run.results()
                recover(run, code, signs, settings, seed=81)

            elif domains == HOST:
                before.reset_host()
                run.block.reset_host()
                run.offer(malformed)
                before.packet(malformed)
                run.block.packet(malformed)
                run.offer(status)
                merged = merge([{"swept": (swept, None), "status": (before.packet(status), None)},
                                {"status": (run.block.packet(status), None)}],
                               ["swept", "status"])
                expect_merged(run, merged)
                run.settle()
                run.results()

            else:
                # The swept STATUS disarms the block, unless the first marker comes before it
                first = words_for(run, code, signs, run.rng)
                after = words_for(run, code, signs, run.rng)
                first_frame = run.frame(first)
                outcomes = []
                for taken in (False, True):
                    block = copy.deepcopy(run.block)
                    outcome = {}
                    if taken:
                        outcome["first"] = (block.frame(first), first_frame)
                    outcome["swept"] = (block.packet(status), None)
                    block.packet(packets.arm(0))
                    outcome["after"] = (block.frame(after), first_frame + 1)
                    outcomes.append(outcome)
                merged = merge(outcomes, ["first", "swept", "after"])
                expect_merged(run, merged[:2])
                run.drain()
                run.results(3 * frame_time(run))
                run.delay(1000)
                run.offer(packets.arm(0))
                run.settle()
                run.frame(after, spacing=t_min(run))
                expect_merged(run, merged[2:])
                run.results(3 * frame_time(run))
                run.block = block
            run.end()
    return run


def sweep_beat(points=12):
    run = Run("sweep_beat")
    settings = quick()
    for domains in SWEEP_DOMAINS:
        for point in range(points):
            run.case(f"beat_{tag(domains)}_{point}")
            run.traffic(fill=1, seed=300 + point)
            code, signs = fresh(run, settings, seed=82)
            words = words_for(run, code, signs, run.rng)
            run.accept(run.frame(words), words)
            run.reset(domains | flushes(domains), "b", 20, 350 + point * 4513)
            run.reset_done()
            status = packets.status()

            if domains & CORE:
                run.block.reset_core()
                run.send(status)
                run.frame(random_words(run.rng, 8))
                run.settle()
                run.results()
                recover(run, code, signs, settings, seed=82)

            elif domains == HOST:
                run.block.reset_host()
                run.send(status)
                run.settle()
                run.results(3 * frame_time(run))

            else:
                run.frame(random_words(run.rng, 8))
                after = words_for(run, code, signs, run.rng)
                run.accept(run.frame(after, spacing=t_min(run)), after)
                run.results(3 * frame_time(run))
            run.end()
    return run


# ----------------------------------------------------------------------------
# Minimum-length resets from a random start state
# ----------------------------------------------------------------------------

def random_traffic(run, rng):
    """Valid packets and frames of random shape, none of them checked."""
    n_sym = int(rng.choice([16, 24, 32]))
    settings = dict(n_sym=n_sym, k=int(rng.integers(4, n_sym + 1)), l16=0, n_acc=int(rng.integers(1, 3)), fp_win=8)
    if rng.random() < 0.5:
        settings.update(sts_settings(8, 1))
    run.offer(packets.config(**settings))
    run.offer(packets.code(signals.random_code(settings["k"], seed=int(rng.integers(1000)))))
    run.offer(packets.template(signals.default_template()))
    run.offer(packets.signs(0, signals.random_signs(int(rng.integers(1000)))))
    run.offer(packets.arm(int(rng.integers(0, 4))))
    for _ in range(int(rng.integers(3, 7))):
        length = 8 * n_sym + int(rng.integers(-8, 40))
        extra = set(int(position) for position in rng.integers(1, length, size=int(rng.integers(0, 3))))
        words = random_words(rng, length)
        run.frame(words, spacing=float(rng.uniform(0, 9000)), markers={0} | extra)
        if rng.random() < 0.3:
            run.offer(packets.arm(int(rng.integers(0, 3))) if rng.random() < 0.6 else packets.disarm())


def reset_random():
    run = Run("reset_random")
    settings = quick(segments=1)
    subsets = (CORE, SMP, HOST, CORE | SMP, SMP | HOST, CORE | HOST, CORE | SMP | HOST)
    for number, domains in enumerate(subsets):
        rng = np.random.default_rng(400 + number)
        run.case(f"random_start_{tag(domains)}")
        run.traffic(cmd_gap=int(rng.integers(0, 40)), stall=int(rng.integers(0, 40)),
                    valid_gap=int(rng.integers(0, 20)), fill=1, seed=400 + number)
        run.line("J")
        run.reset(domains | FLUSH_SAMPLE | flushes(domains), "n", 0, int(rng.integers(3_000_000, 25_000_000)))
        random_traffic(run, rng)
        run.reset_done()
        run.traffic(fill=1, seed=500 + number)
        code = signals.random_code(settings["k"], seed=number)
        signs = [signals.random_signs(number + segment) for segment in range(4)]

        if domains & CORE:
            run.block.reset_core()
            run.send(packets.status())
            run.settle()
            run.results()
            recover(run, code, signs, settings, seed=number)

        else:
            # Counts, SEQUENCE and the signs of unloaded segments are left from the random traffic
            run.block = Block(lanes=LANES)
            run.delay(20_000)
            run.configure(settings, code, signs=signs, arm=None)
            unknown = (0xE << 51) | COUNTS_MASK | FRAMES_MASK
            run.offer(packets.status())
            run.expect(run.block.packet(packets.status()), masks=[FULL_MASK & ~unknown])
            run.offer(packets.status())
            run.expect(run.block.packet(packets.status()), masks=[FULL_MASK & ~((0xE << 51) | FRAMES_MASK)])
            run.send(packets.arm(1))
            run.settle()
            words = words_for(run, code, signs, run.rng)
            frame = run.frame(words)
            beats = run.block.frame(words)
            run.expect(beats, frame=frame, masks=[FULL_MASK, FULL_MASK & ~SEQUENCE_MASK] + [FULL_MASK] * (len(beats) - 2))
            run.results(6 * frame_time(run))
        run.end()
    return run


# ============================================================================
# Main
# ============================================================================

RUNS = {
    "workload":        workload,
    "idle":            idle,
    "sizes_a":         sizes_a,
    "sizes_b":         sizes_b,
    "full_scale":      full_scale,
    "review_frames":   review_frames,
    "review_commands": review_commands,
    "reset_mid":       reset_mid,
    "sweep_marker":    sweep_marker,
    "sweep_command":   sweep_command,
    "sweep_beat":      sweep_beat,
    "reset_random":    reset_random,
}


def main():
    parser = argparse.ArgumentParser(description="Write the case files of the top-level testbench.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        run = RUNS[name]()
        path = run.write(folder, watchdog_us=int(3 * run.time_ns / 1000) + 500)
        print(f"{path.name}: {len(run.lines)} lines, {path.stat().st_size // 1024} KiB")


if __name__ == "__main__":
    main()
