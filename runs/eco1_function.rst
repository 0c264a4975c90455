..
   ===========================================================================
   eco1_function.rst : bench, mutants and coverage of the clipping count
   ===========================================================================

Bench, mutants and coverage of the clipping count
=================================================

1 Run
-----

Release 1.1 adds CLIPPED (beat 4, bits 62:40) and the CLIP flag (beat 0, bit
54) to the frame record. The RTL, model, case generator and testbench changes
are the patches in ``eco/``, applied to a copy under ``build/eco1``, whose case
files are written again by the patched generator. The function checks ran on
that copy at commit f2fbddc::

    make eco-copy
    python3 build/eco1/model/selfcheck.py
    signoff run signoff/bimini_cir_eco1.toml --only lock,design,bench,mutants,coverage \
      --out build/signoff_eco1_function -j 4

The model's self-check passed (53 frame cases, 57 corners reached), and
sign-off passed every check it ran::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 341 s
            note: survivor 90 (control): ../build/eco1/rtl/pulse_check.sv:243: u_pulse_check.done is never reset
            note: survivor 110 (control): ../build/eco1/rtl/first_path.sv:484: the case match for 'FLAG: begin' inverted, in the logic of u_first_path.fp_out
    SIGNOFF PARTIAL bimini_cir_eco1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Two generations of the copy's case files were byte for byte the same. The
runs of sections 4 and 5 used a copy made before the commits were rebased onto
the main line, with the same patches, case files and configuration. There the
function checks also passed, with the same mutant and coverage counts.

2 Cases
-------

The testbench keeps its twelve runs, and the cases below were added to them
or given clipped values. Every count is checked against the model, and the
case generator stops if the model's count differs from the one that the case
was built for.

=============== ============================== ======================================== ===========
Run             Case                           Content                                  CLIPPED
=============== ============================== ======================================== ===========
sizes_a         clipped_values, frame 0        Clipped values in the marker, ACC,       68
                                               skip, span, gap and last words, -127
                                               and 126 at every position, eight
                                               clipped words after the last word
sizes_a         clipped_values, frame 1        -127 and 126 only, after frame 0         0
sizes_a         clipped_values, frame 2        One value of 127, in the last word       1
full_scale      four_full_segments_full_scale  33,052 full-scale words                  528,832
full_scale      ipatov_saturation              76,800 full-scale words                  1,228,800
full_scale      longest_frame_full_scale       458,744 full-scale words, every frame    7,339,904
                                               length setting at its limit
reset_mid       core_reset_mid_frame           Clipped values before core_rst_n, then   2
                                               a frame with two
reset_mid       smp_reset_mid_frame            Clipped values before smp_rst_n, in      0
                                               the ABORTED record
review_frames   early_marker                   Clipped values in a refused frame, in    0
                                               the next frame's record
=============== ============================== ======================================== ===========

The longest frame is the bound of the interface datasheet (section 5.4), and
the only case that sets bits 21 and 22 of the count.

3 Figures
---------

The table below compares the function figures with those of release 1.0's
sign-off run (release_1_0). Bench time is the sum of the twelve runs' own
wall times.

============================== ======================= =======================
Figure                         Release 1.0             Release 1.1 copy
============================== ======================= =======================
Bench time, twelve runs        5.2 s                   10.2 s
Run full_scale                 1.3 s                   5.5 s
Mutants, all modules           30 of 30                30 of 30
Mutants, control               18 of 20                18 of 20
Lines covered                  99.66 % (1757 of 1763)  99.66 % (1776 of 1782)
Branches covered               98.70 % (757 of 767)    98.71 % (764 of 774)
============================== ======================= =======================

The uncovered lines and branches are those of release 1.0. Every line and
branch of the count is covered.

4 Wrong RTL
-----------

To show that the cases catch a wrong count, each change below was planted by
hand in its own copy of the patched RTL in the build folder, and the twelve
runs were repeated on it. Every one failed at least one run, while the
unchanged copy passes all twelve.

=============================================== ===========================================
Change                                          Runs that fail
=============================================== ===========================================
Compare at -127 in place of -128                sizes_a, full_scale, reset_mid
Compare at 126 in place of 127                  sizes_a, full_scale, reset_mid
Clear at the frame start removed                sizes_a, full_scale, reset_mid, reset_random
Count keyed on the spine's valid, not the pop   sizes_a, full_scale
Add in every cycle, not only after a pop        sizes_a, full_scale, reset_mid
Count one stage early (on the buffer output)    sizes_a
Position 15 of the word not compared            sizes_a, full_scale
Per-word count without its bit 4                sizes_a, full_scale
Bit 21 of the count held at 0                   full_scale
Bit 22 of the count held at 0                   full_scale
CLIP taken from bit 0 of the count              sizes_a, full_scale, reset_mid
CLIP not cleared in an ABORTED record           reset_mid
=============================================== ===========================================

Some of the failures read::

    BENCH FAIL: case clipped_values at 175112.459 ns: record 0 beat 4 field CLIPPED:
    expected 0000440000400080 (mask ffffffffffffffff, tlast 0), got 0000330000400080 (tlast 0)
    BENCH FAIL: case clipped_values at 184712.459 ns: record 1 beat 0 field FLAGS.CLIP:
    expected f110000000000000 (mask ffff000000000000, tlast 0), got f15000000000571f (tlast 0)
    BENCH FAIL: case longest_frame_full_scale at 4669022.459 ns: record 0 beat 4 field CLIPPED:
    expected 6fff800000400400 (mask ffffffffffffffff, tlast 0), got 2fff800000400400 (tlast 0)
    BENCH FAIL: case smp_reset_mid_frame at 23512.459 ns: record 0 beat 0 field FLAGS.CLIP:
    expected f130000000000000 (mask ffff000000000000, tlast 0), got f170000000000b33 (tlast 0)

The first is the compare at -127, the second the missing clear, the third bit
22 held at 0 and the last CLIP in an ABORTED record. A count one stage early
is caught only by clipped_values, whose clipped words lie beside words
without any.

5 Not checked
-------------

Sign-off draws its mutants from each expression's text, so the copy got
release 1.0's draw of 50 mutants with the same verdicts. One lies in the
sample spine's first stage (``data_s1[38]`` stuck at 0, caught by reset_mid),
and none in the count itself. Three further draws were run for review on the
same copy (``--seed 2``, ``3`` and ``4``, folders
``build/signoff_eco1_seed2`` to ``build/signoff_eco1_seed4``, lock, design,
bench and mutants only). Their results are given in the table below.

====== ================= ================= ===============================================
Seed   All modules       Control           Mutants in the count
====== ================= ================= ===============================================
2      28 of 30          18 of 20          ``pop_s2`` never reset, survived
3      25 of 30          18 of 20          none
4      24 of 30          15 of 20          none
====== ================= ================= ===============================================

The survivors of draws 3 and 4 all lie in logic that release 1.0 already
had, and the default draw is the one that sign-off judges. They are not
followed up here.

The survivor of draw 2 cannot be shown at the ports. ``pop_s2`` is high at a
core_rst_n that cuts a frame in mid-pop. After the reset the spine's clock
gate stays shut until the next S_START, and its first edge then adds
``clipped_s2``, which the reset has cleared, so the count stays 0. The clear
follows in the first cycle of S_TAKE, before the add of the frame's first
word. The mutant was planted by hand (``pop_s2`` held through reset) and all
twelve runs passed from zeros, all ones and a random start (Verilator's rand
reset 0, 1 and 2). A copy that printed ``pop_s2`` at each core_rst_n showed
it high at the reset of core_reset_mid_frame. A further copy held all four
registers of the count (``pop_s1``, ``pop_s2``, ``clipped_s2`` and the count)
through reset, and the twelve runs passed from the same three starts. No
record reads the count before the clear of the next accepted frame, so no
port test can show these resets, and no test is added for them.

Gate simulation, equivalence and every layout check are left to the sign-off
run of the ECO layout.

6 Second version of the adds
----------------------------

The first ECO layout missed setup at slow by 0.380 ns on the count's 12-bit
low add (``runs/eco1.rst``). The patch's second version (commit 5d937d8)
keeps the 48 registers and their cycle behaviour and changes only how the
count is added: the low part adds the word's count to its bits 4:0 and
selects bits 11:5 or their increment by that sum's carry, and the high part
increments by the registered carry, each increment's carry into a bit being
the AND of the bits below it (specification, section 2.5).

``eco/add_equiv.sh`` applies both versions of the patch to copies of the
released RTL and proves the two ``sample_spine`` modules equal with Yosys's
equiv passes: 383 of 383 equiv cells proven. With a wrong increment planted
in the second version (``PLANT=1``: the carry into bit 7 taken from bit 5
alone) the same script fails, with 1 cell unproven (``low_sum[8]``).

The function checks of section 1 ran again in continuous integration's
command at commit dee608a, in a clean checkout (``.ci/run`` with an empty
HOME, 18 minutes, ``test: 10 passed, 0 failed``). The lines of the ECO's
function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 331 s
            note: survivor 90 (control): build/eco1/rtl/pulse_check.sv:243: u_pulse_check.done is never reset
            note: survivor 110 (control): build/eco1/rtl/first_path.sv:484: the case match for 'FLAG: begin' inverted, in the logic of u_first_path.fp_out

Sign-off's draw has no mutant in the count (section 5), so
``eco/add_plants.sh`` plants five wrong adds in turn in the patched copy and
runs sign-off's bench on each. The unchanged copy passes 18 of 18, and every
planted change fails:

=============================================== ===========================================
Change                                          Runs that fail
=============================================== ===========================================
Carry into bit 7 from bit 5 alone               sizes_a, full_scale
Carry out of the low part held at 0             full_scale
Bits 11:5 selected by bit 4 of the sum          sizes_a
Carry into bit 21 ignores bit 20                full_scale (ipatov_saturation)
High part's increment without its bit 0         full_scale
=============================================== ===========================================

The script itself was seen to fail once, with the unchanged copy marked as
one that must fail (``add_plants: none expected to fail``).
